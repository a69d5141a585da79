# Outer channel fences and channel blockages

source [file join [file dirname [info script]] common.tcl]

set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
set banks [bank_macros]
set regions [dict get $geometry regions]

# Return the cells whose hierarchical names begin with a prefix
proc cells_named {block prefix} {
  set cells {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" && [string first $prefix [$inst getName]] == 0 } {
      lappend cells $inst
    }
  }
  return $cells
}

# Fence each outer channel for the port 0 registers of its row and for its FIFO's storage
# The computing logic stays in the central channel and the west end. An outer channel meets the
# others only through the vertical channels, so logic placed there pulls its buses through them.
array set fifo $::env(OUTER_CHANNEL_CELLS)
foreach row {south north} {
  set members [dict create]
  foreach bank $::env(MACRO_[string toupper $row]_ROW) {
    foreach iterm [[dict get $banks $bank] getITerms] {
      if { ![regexp {^(din0|wmask0|addr0|csb0|web0|clk0)} [[$iterm getMTerm] getName]] } {
        continue
      }
      foreach inst [pin_drivers $iterm] {
        dict set members [$inst getName] $inst
      }
    }
  }
  set port_registers [dict size $members]
  foreach inst [cells_named $block $fifo($row)] {
    dict set members [$inst getName] $inst
  }
  if { [dict size $members] == $port_registers } {
    utl::error FLW 9061 "No cell name begins with $fifo($row) for the $row channel."
  }

  lassign [dict get $regions $row] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $row]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $row]
  set area 0.0
  dict for {name inst} $members {
    $group addInst $inst
    set area [expr { $area + [[$inst getMaster] getArea] }]
  }
  puts [format "Regions: %-5s channel %5d cells (%d port 0 drivers, %s), %6.0f um2 in %.0f x %.0f um (%.0f%%)" \
    $row [dict size $members] $port_registers $fifo($row) [expr { $area / $dbu / $dbu }] \
    [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }] \
    [expr { 100.0 * $area / (double($x1 - $x0) * ($y1 - $y0)) }]]
}

# Keep general logic out of the vertical and east channels
# The blockages are soft, so that repair and clock buffers may still stand there.
foreach box [dict get $geometry verticals] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
puts "Regions: soft blockages over [llength [dict get $geometry verticals]] vertical and east channels"
