# PARTITION VIEWS OF THE REVISION
# The flow's scripts read a partition's views from build/PARTITION/handoff. An ECO level names other folders in
# PARTITION_DIRS (PARTITION=FOLDER ...), and read_liberty is wrapped to take the views from there, so that the
# ECO top is timed on the ECO lanes without a change to the flow's scripts.
if {[info exists ::env(PARTITION_DIRS)] && [string trim $::env(PARTITION_DIRS)] ne ""} {
  set ::partition_paths {}
  foreach pair $::env(PARTITION_DIRS) {
    lassign [split $pair =] partition folder
    if {![file exists $folder/handoff/${partition}_ss.lib]} {
      error "eco: no views of $partition in $folder/handoff"
    }
    lappend ::partition_paths build/$partition/handoff/ $folder/handoff/
  }
  rename read_liberty flow_read_liberty
  proc read_liberty {args} {
    set mapped [lmap argument $args {string map $::partition_paths $argument}]
    if {$mapped ne $args} {
      puts "eco: read_liberty [lindex $mapped end]"
    }
    flow_read_liberty {*}$mapped
  }
}
