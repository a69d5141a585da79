# Core outline from the channels

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, counting each flip-flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" && [$db findMaster $twin] ne "NULL" } {
    set master [$db findMaster $twin]
  }
  set cell_area [expr { $cell_area + [$master getArea] / double($dbu * $dbu) }]
}

# Find the site and row sizes
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Take the height from the macro rows and the channels between them
set master [bank_master]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]
set columns [llength $::env(MACRO_SOUTH_ROW)]
array set plan $::env(FLOORPLAN_CHANNELS)
set height [expr { 2 * $macro_height + $plan(south) + $plan(central) + $plan(north) }]
set height [expr { ceil($height / $row_height) * $row_height }]

# Take the width from the aspect ratio, which sets the vertical channels
set aspect $::env(OUTLINE_ASPECT_RATIO)
set width [expr { ceil($aspect * $height / $site_width) * $site_width }]
set vertical [expr { ($width - $columns * $macro_width - $plan(west) - $plan(east)) / ($columns - 1) }]
puts [format "Outline: vertical channels %.1f um at %.2f:1, %.1f um needed" $vertical $aspect $plan(vertical)]
if { $vertical < $plan(vertical) } {
  utl::error FLW 9003 [format "Vertical channels of %.1f um are narrower than the %.1f um that their crossings need." \
    $vertical $plan(vertical)]
}

# Keep a margin of two rows and the same in sites
set margin_x [expr { 12 * $site_width }]
set margin_y [expr { 2 * $row_height }]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 \
  [expr { 2 * $margin_x + $width }] [expr { 2 * $margin_y + $height }]]

# Report the outline
set utilization [expr { $cell_area / ($width * $height - $macro_area) }]
puts [format "Outline: cell area %.0f um2 with scan twins, macros %.0f um2" $cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um (%.2f:1), macros fill %.1f%%, cells %.1f%% of the free area (target %.0f%%)" \
  $width $height [expr { $width / $height }] [expr { 100.0 * $macro_area / ($width * $height) }] \
  [expr { 100 * $utilization }] [expr { 100 * $::env(OUTLINE_UTILIZATION) }]]
puts "Outline: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
