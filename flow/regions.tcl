# Channel clearing and port 0 fences

source [file join [file dirname [info script]] common.tcl]

set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
set banks [bank_macros]
set regions [dict get $geometry regions]

# Remove the macro placer's soft blockages from the channels
# It fills every gap between macros, or between a macro and the core edge, that is narrower than
# its notch limit. Here those gaps are the outer and vertical channels, whose rows hold the port
# 0 registers and the top level's cells. Blockages over the macros themselves stay.
set removed 0
set macro_boxes [lmap inst [dict values $banks] { $inst getBBox }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] } {
    continue
  }
  set over_macro 0
  foreach macro_box $macro_boxes {
    if { [$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] &&
         [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin] } {
      set over_macro 1
    }
  }
  if { !$over_macro } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Regions: removed $removed soft blockages of the macro placer from the channels"

# Split each outer channel at the middle of the vertical channels, one fence a column
# Each fence holds the port 0 registers of its column's bank, so that only wire lies between a
# write register and its macro. The FIFOs stay out of the fences, because both feed logic in
# the central channel.
set sites [dict get $geometry sites]
set macro_width [dict get $geometry macro_width]
array set channel [dict get $geometry channels]
set columns [llength $::env(MACRO_SOUTH_ROW)]
lassign [dict get $geometry core] - - core_x1 -
for {set column 0} {$column < $columns} {incr column} {
  set bank_x [lindex [dict get $sites [lindex $::env(MACRO_SOUTH_ROW) $column]] 0]
  set west($column) [expr { $column == 0 ? [lindex [dict get $regions south] 0] : $bank_x - $channel(vertical) / 2 }]
  set east($column) [expr { $column == $columns - 1 ? $core_x1 : $bank_x + $macro_width + $channel(vertical) / 2 }]
}

# Find the columns whose port 0 pins each driver reaches
# The clock pins are left out: a port's clock gate fenced in the outer channel got its clock over
# 1 ns after the registers, and it stands better in the central channel next to the tree.
set driver_columns [dict create]
set driver_row [dict create]
set driver_inst [dict create]
foreach row {south north} {
  set row_banks $::env(MACRO_[string toupper $row]_ROW)
  for {set column 0} {$column < $columns} {incr column} {
    foreach iterm [[dict get $banks [lindex $row_banks $column]] getITerms] {
      if { ![regexp {^(din0|wmask0|addr0|csb0|web0)} [[$iterm getMTerm] getName]] } {
        continue
      }
      foreach inst [pin_drivers $iterm] {
        dict set driver_row [$inst getName] $row
        dict set driver_inst [$inst getName] $inst
        dict lappend driver_columns [$inst getName] $column
      }
    }
  }
}

# Fence a driver with the one bank that it serves
# A driver shared by a row's banks stays free, so that the placer puts it in the central channel
# and each bank's bus goes down its own vertical channel. Fenced in the outer channel of one
# column, its buses would run along that channel to the other columns, which it has no room for.
set members [dict create]
set shared 0
dict for {name used_columns} $driver_columns {
  set used_columns [lsort -integer -unique $used_columns]
  if { [llength $used_columns] > 1 } {
    incr shared
    continue
  }
  dict lappend members "[dict get $driver_row $name] [lindex $used_columns 0]" [dict get $driver_inst $name]
}
puts "Regions: $shared port 0 drivers shared by several columns stay free"

# Fence each column's stretch of the outer channels
foreach row {south north} {
  lassign [dict get $regions $row] - y0 - y1
  for {set column 0} {$column < $columns} {incr column} {
    set x0 $west($column)
    set x1 $east($column)
    set name "${row}_[expr { $column + 1 }]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set fence [odb::dbGroup_create $region $name]
    set area 0.0
    set cells [expr { [dict exists $members "$row $column"] ? [dict get $members "$row $column"] : {} }]
    foreach inst $cells {
      $fence addInst $inst
      set area [expr { $area + [[$inst getMaster] getArea] }]
    }
    puts [format "Regions: %-7s %4d port 0 drivers, %5.0f um2 in %.0f x %.0f um (%.1f%%)" $name [llength $cells] \
      [expr { $area / $dbu / $dbu }] [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }] \
      [expr { 100.0 * $area / (double($x1 - $x0) * ($y1 - $y0)) }]]
  }
}

# Guide the units over the banks that they work with
# Global placement starts every cell at the middle of its region and splits the units between the
# halves of the strip at random, so a small change of the netlist put the butterflies over the
# estimate banks and the equalizer over the working banks, and the nets back to their banks
# overflowed the channels by thousands of gcell edges. Each guide is a fence over the central
# channel between two positions while global placement runs. A position counts the vertical
# channels' middles from the west end (0) to the east end (5), and a fraction goes that share of
# the way to the next. The fences are removed after it, because a fence closes its rows to the
# buffers that repair and the clock tree add later. A cell in a port 0 fence stays there.
lassign [dict get $regions central] central_x0 central_y0 central_x1 central_y1
set boundary [list $central_x0]
for {set column 0} {$column < $columns - 1} {incr column} {
  lappend boundary $east($column)
}
lappend boundary $central_x1
proc guide_x {boundary position} {
  set index [expr { min(int($position), [llength $boundary] - 2) }]
  set share [expr { $position - $index }]
  set west [lindex $boundary $index]
  return [expr { round($west + $share * ([lindex $boundary [expr { $index + 1 }]] - $west)) }]
}
foreach {name first last units} $::env(UNIT_GUIDES) {
  set x0 [guide_x $boundary $first]
  set x1 [guide_x $boundary $last]
  set region [odb::dbRegion_create $block guide_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $central_y0 $x1 $central_y1
  set guide [odb::dbGroup_create $region guide_$name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach unit $units {
      if { [string match "$unit.*" [$inst getName]] } {
        $guide addInst $inst
        incr count
        set area [expr { $area + [[$inst getMaster] getArea] }]
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 9120 "No cell of $units found for the guide guide_$name."
  }
  puts [format "Regions: guide_%-8s %5d cells of %s, %6.0f um2 in x %.0f to %.0f um (%.1f%% of the box)" $name \
    $count $units [expr { $area / $dbu / $dbu }] [expr { $x0 / double($dbu) }] [expr { $x1 / double($dbu) }] \
    [expr { 100.0 * $area / (double($x1 - $x0) * ($central_y1 - $central_y0)) }]]
}
