set tech [$db getTech]
set site 0.054
set row 0.27

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {db master_name} {
  set master [$db findMaster $master_name]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# NOTCH
# The receiver owns the upper-right quarter, so no wire of ours may enter it.
set notch [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {expr {round($value * $dbu)}}]
  }
}

# LANES
# Four lanes stand side by side against the inner corner, under the top core edge, with their pins down on the spine.
set lanes [instances_of $block mandolin_lane]
if {[llength $lanes] != 4} {
  error "expected 4 mandolin_lane, found [llength $lanes]"
}
lassign [size_of $db mandolin_lane] lane_width lane_height
set right_edge [expr {$core_margin + [snap [expr {$die_width / 2 - 2 * $core_margin}] $site]}]
set lane_y [expr {$core_margin + [snap [expr {$die_height - 2 * $core_margin - $lane_height}] $row]}]
foreach lane $lanes index {0 1 2 3} {
  set x [expr {$right_edge - (4 - $index) * $lane_width}]
  place_macro -macro_name $lane -location [list $x $lane_y] -orientation R0
}

# ENGINE
# The engine sits under the spine with its pins up, leaving the left edge to the merge.
set engine [instances_of $block mandolin_engine]
lassign [size_of $db mandolin_engine] engine_width engine_height
set engine_y [expr {$lane_y - $spine - $engine_height}]
set engine_y [expr {$core_margin + ceil(($engine_y - $core_margin) / $row - 1e-6) * $row}]
if {$engine_y < $core_margin} {
  error [format "engine of %.2f um and lanes of %.2f um leave no %.1f um spine" $engine_height $lane_height $spine]
}
place_macro -macro_name $engine -location [list [expr {$right_edge - $engine_width}] $engine_y] -orientation R0
puts [format "spine %.2f um from y %.2f, merge column %.2f um wide" \
  [expr {$lane_y - $engine_y - $engine_height}] [expr {$engine_y + $engine_height}] \
  [expr {$right_edge - $engine_width - $core_margin}]]

# LINE BUFFERS
# Pairs stand along the bottom of the lower-right quarter, their pins facing a shared channel.
set buffers [instances_of $block fakeram_256x64]
if {[llength $buffers] != 8} {
  error "expected 8 fakeram_256x64, found [llength $buffers]"
}
lassign [size_of $db fakeram_256x64] buffer_width buffer_height
set pin_channel 10.8
set pair_width [expr {2 * $buffer_width + $pin_channel}]
set pair_pitch [expr {$pair_width + 2 * $macro_halo}]
set core_right [expr {$core_margin + [snap [expr {$die_width - 2 * $core_margin}] $site]}]
set pairs_x [expr {$core_margin + [snap [expr {$core_right - $core_margin - 4 * $pair_pitch + 2 * $macro_halo}] $site]}]
foreach buffer $buffers index {0 1 2 3 4 5 6 7} {
  set x [expr {$pairs_x + ($index / 2) * $pair_pitch + ($index % 2) * ($buffer_width + $pin_channel)}]
  place_macro -macro_name $buffer -location [list $x $core_margin] -orientation [expr {$index % 2 ? "R0" : "MY"}]
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# PINS
# Pins sit four tracks apart, on M5 along the notch edge and on M4 along the left edge.
proc place_row {names layer x y step size} {
  lassign $step dx dy
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set pin_depth 0.084
set pin_width 0.024
set pin_gap 0.192
set left_x [expr {$pin_depth / 2}]
set edge_size [list $pin_depth $pin_width]

# The pixel stream runs along the notch's lower edge from the inner corner, in the receiver's order.
set notch_pins [concat pix_clk pix_rst_n s_axis_tvalid s_axis_tready s_axis_tlast \
  [bits s_axis_tuser 2] [bits s_axis_tdata 96]]
place_row $notch_pins M5 [expr {$die_width / 2 + 2.012}] [expr {$die_height / 2 - $pin_depth / 2}] \
  [list $pin_gap 0] [list $pin_width $pin_depth]

# The band stream leaves just below the spine's mouth, with core_clk at the mouth itself.
set mouth [expr {0.012 + [snap [expr {$engine_y + $engine_height + $spine / 2}] 0.048]}]
place_pin -pin_name core_clk -layer M4 -location [list $left_x $mouth] -pin_size $edge_size
set band_pins [concat m_axis_tvalid m_axis_tready m_axis_tlast [bits m_axis_tuser 3] [bits m_axis_tdata 128]]
place_row $band_pins M4 $left_x [expr {$mouth - 8 * $pin_gap}] [list 0 -$pin_gap] $edge_size

# Resets and scan enter above the spine, beside the lanes that hold most of the chains.
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set control_pins [concat core_rst_n scan_en test_mode [bits scan_in $chains] [bits scan_out $chains]]
place_row $control_pins M4 $left_x [expr {$mouth + 8 * $pin_gap}] [list 0 $pin_gap] $edge_size
