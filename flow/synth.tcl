set level $::env(LEVEL)
set out $::env(OUT)
set lib_dir $::env(KIT_LIB)
source flow/levels/$level.tcl

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    yosys read_liberty -lib {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
# Both macros of the project are known at every level, since a partition's RTL names its own even as a black box
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  yosys read_liberty -lib $lib_dir/$macro.lib
}

# ELABORATION
# Partitions are hardened on their own and stand here as black boxes with the ports of their RTL
set blackboxes {}
if {[info exists partitions]} {
  foreach partition $partitions {
    lappend blackboxes --blackboxed-module $partition
  }
}
# One parsing thread, because with several the order of the modules' connections changed from run to run,
# and with it the names and order of the buffers that insbuf adds (four lane runs, four netlists)
yosys read_slang --threads 1 {*}$::env(RTL) --top $level {*}$blackboxes
yosys hierarchy -check -top $level

# GENERIC SYNTHESIS
yosys synth -top $level -flatten -booth -noabc
yosys opt_clean -purge

# Flops take the names of the registers they hold, which keeps equivalence checks short
yosys splitnets
yosys rename -wire t:\$_*DFF*

# splitnets makes its new wires in the order of a map keyed by address, so the lane's netlist differed from run
# to run (247 of 99,350 lines in two runs on one machine, from the buffers that insbuf adds to aliased nets).
# Sorting the module by name takes that order out of every later pass.
yosys sort

# MAPPING
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_*.lib]
set dont_use_flags {}
foreach pattern $dont_use {
  lappend dont_use_flags -dont_use $pattern
}
yosys dfflibmap -liberty $seq_lib {*}$dont_use_flags
yosys opt -purge

set abc_libs {}
foreach vt $logic_vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend abc_libs -liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
yosys abc -D $abc_delay {*}$abc_libs {*}$dont_use_flags
yosys opt_clean -purge

# TIES AND PORT BUFFERS
yosys hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys setundef -zero
yosys insbuf -buf BUFx2_ASAP7_75t_L A Y
yosys opt_clean -purge
yosys check -assert

# PARTITION INSTANCES
# The front end copies the partitions' local parameters onto their instances, which a netlist reader refuses
if {[info exists partitions]} {
  foreach partition $partitions {
    yosys tee -q -o $out/partition.il dump t:$partition
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} [read [open $out/partition.il]]] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      yosys setparam -unset $name t:$partition
    }
  }
}

# OUTPUT
set stat_libs {}
foreach lib [glob $lib_dir/asap7sc7p5t_*_SS_*.lib] {
  lappend stat_libs -liberty $lib
}
foreach macro $macros {
  lappend stat_libs -liberty $lib_dir/$macro.lib
}
yosys tee -o $out/synth_stat.txt stat {*}$stat_libs
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
