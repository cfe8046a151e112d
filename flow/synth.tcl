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
foreach macro $macros {
  yosys read_liberty -lib $lib_dir/$macro.lib
}

# ELABORATION
yosys read_slang {*}$::env(RTL) --top $level
yosys hierarchy -check -top $level

# GENERIC SYNTHESIS
yosys synth -top $level -flatten -booth -noabc
yosys opt_clean -purge

# Flops take the names of the registers they hold, which keeps equivalence checks short
yosys splitnets
yosys rename -wire t:\$_*DFF*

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
