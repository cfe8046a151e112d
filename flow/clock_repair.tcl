# REPAIR ROUND AFTER THE CLOCK PIN STAGE
# The round is flow/route_eco.tcl with buffer removal left out of setup repair. The buffers on this round's
# paths are mostly the hold buffers of the first round, which removal would undo. And removal stopped the
# round with RSZ-0074 (engine, clean build 4: "Failed to build tree from global routes for pin 'hold7817/Y'
# and net 'net7815' ... found route to 1 pins, expected 3", a first-round hold buffer whose net has four pins
# within two routing cells). In trials on that database, a full global route before the repair stopped the
# same way, and the repair without buffer removal ran to a worst setup slack of +2.2 ps at SS.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  uplevel 1 [list repair_timing_with_removal {*}$args]
}
source flow/route_eco.tcl
