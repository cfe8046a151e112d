read_db $::env(ODB)
set db [ord::get_db]

# SWAP
# Two of every five logic cells take their SLVT twin, which puts the copy near 40%
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 5 < 2} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped of $index cells to SLVT"

write_db $::env(COPY)
