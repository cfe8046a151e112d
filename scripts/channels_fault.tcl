read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INSTANCE)]
if {$inst eq "NULL"} {
  error "no instance $::env(INSTANCE)"
}

# MOVE
set dbu [$block getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($::env(DX) * $dbu)}] [expr {$y + round($::env(DY) * $dbu)}]
$inst setPlacementStatus FIRM
puts "moved $::env(INSTANCE) by $::env(DX), $::env(DY) um"

write_db $::env(COPY)
