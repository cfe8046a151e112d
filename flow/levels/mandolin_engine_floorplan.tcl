# COEFFICIENT BANKS
# Bank b of every class holds the same coefficient bits, so the four banks of one b share a pair of columns
# with their pins facing a channel of interpolators. Pairs stand back to back.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != 12} {
  error "expected 12 fakeram_256x64, found [llength $banks]"
}

set bank_width 16.72
set bank_height 42.0
# Stacked banks stand two rows apart, because abutted ones put the upper bank's lowest pin 0.05 um from the
# lower bank's obstruction, which broke M4 spacing six times
set bank_gap 0.54
set channel [expr {floor(($core_width - 6 * $bank_width) / 3 / 0.054) * 0.054}]
set pair_pitch [expr {2 * $bank_width + $channel}]
foreach name $banks {
  if {![regexp {g_class\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} $name -> class bank]} {
    error "bank $name has no class and bank index"
  }
  set column [expr {$class / 2}]
  set x [expr {$core_margin + $bank * $pair_pitch + $column * ($bank_width + $channel)}]
  set y [expr {$core_margin + ($class % 2) * ($bank_height + $bank_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}]
}
