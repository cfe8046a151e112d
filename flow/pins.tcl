# A level may hold groups of pins to one edge, the first matching pattern deciding
if {[info exists pin_regions]} {
  set placed {}
  foreach {pattern region} $pin_regions {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend names $name
        lappend placed $name
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
    puts "[llength $names] pins matching $pattern on $region"
  }
}
place_pins -hor_layers M4 -ver_layers M5 {*}[concat {*}[lmap edge $pin_exclude {list -exclude $edge}]]
