# After global placement

# Remove the unit guides, which hold only the first pass
set block [ord::get_db_block]
set guides 0
foreach group [$block getGroups] {
  if { [string match guide_* [$group getName]] } {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    puts "Global placement: removed [$group getName]"
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    incr guides
  }
}

# Place again from there with the units free
# The guided pass leaves the other units in the vertical channels, out of the guides' rows. This
# pass keeps the sides that the guides set and spreads every unit over the rows that suit it.
if { $guides > 0 } {
  global_placement -incremental -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Move the reset synchronizer's two stages beside the rst_n pin
# The wire from the pin to the first stage has what one clk period leaves after the pin's budget,
# about 2.5 ns at ss. Placed freely, the synchronizer followed the port flops that its second stage
# drives to the middle of the strip, 2 mm from the pin, and the wire missed its bound by 0.64 ns.
# The stage that drives the core reset stays where it was placed, because moving it moves the
# whole reset tree, and a fence of the cells changed the whole placement.
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr { [[$block getCoreArea] xMin] + 4 * $dbu }]
set moved 0
foreach inst [$block getInsts] {
  foreach pattern $::env(RESET_SYNC_CELLS) {
    if { [string match $pattern [$inst getName]] } {
      $inst setLocation $x [$pin_box yMin]
      set x [expr { $x + [[$inst getMaster] getWidth] + $dbu }]
      incr moved
    }
  }
}
if { $moved != [llength $::env(RESET_SYNC_CELLS)] } {
  utl::error FLW 9121 "Found $moved cells for the reset synchronizer's stages $::env(RESET_SYNC_CELLS)."
}
puts "Global placement: moved $moved reset synchronizer stages beside rst_n"

# Keep a buffer at the rst_n pin
# With the first stage at the pin, repair took the port's buffer out as needless, and sign-off
# asks for a buffer at every port that switches.
set port_net [[$block findBTerm rst_n] getNet]
set loads [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set port_buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
if { $port_buffer eq "NULL" || [[$port_buffer getMaster] findMTerm A] eq "NULL" || [$port_buffer findITerm X] eq "NULL" } {
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] rst_n_buffer]
  set buffered [odb::dbNet_create $block rst_n_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm X] connect $buffered
  $port_buffer setLocation [expr { [[$block getCoreArea] xMin] + $dbu }] [$pin_box yMin]
  $port_buffer setPlacementStatus PLACED
}
$port_buffer setDoNotTouch 1
puts "Global placement: [$port_buffer getName] buffers rst_n"

# Add the spare pool ahead of stitching, so that its flops join the nearest chains
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
