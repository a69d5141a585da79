# Tap cells

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# Cut the rows around the macros and tap them
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)

# Remove the row pieces east of the last column
# The east channel only gives the router a way to the last column's east pins, and
# its pieces are too narrow for a strap pair of their own.
set east_edge 0
foreach inst [dict values [bank_macros]] {
  set east_edge [expr { max($east_edge, [[$inst getBBox] xMax]) }]
}
set removed_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $east_edge } {
    lappend removed_rows [$box yMin]
    odb::dbRow_destroy $row
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [$box xMin] >= $east_edge
       && [$box yMin] in $removed_rows } {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
puts "Taps: removed [llength $removed_rows] row pieces and $removed_taps taps in the east channel"
