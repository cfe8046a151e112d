# MATRIX BUFFERS
# The two register files sit in the lower corners with their pins facing the multipliers between them.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort $buffers]
if {[llength $buffers] != 2} {
  error "expected 2 fakeregfile_128x64, found [llength $buffers]"
}

set buffer_width 8.36
set buffer_y [expr {$core_margin + $macro_gap}]
set right_x [expr {$core_margin + floor(($core_width - $buffer_width) / 0.054) * 0.054}]
place_macro -macro_name [lindex $buffers 0] -location [list $core_margin $buffer_y] -orientation MY
place_macro -macro_name [lindex $buffers 1] -location [list $right_x $buffer_y] -orientation R0
