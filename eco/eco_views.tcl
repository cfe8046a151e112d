source eco/partition_views.tcl
source flow/views.tcl
