# Channel in front of every macro pin

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the layout, a database or a DEF
set layout [expr { [info exists ::env(CHANNEL_LAYOUT)] ? $::env(CHANNEL_LAYOUT) : "$::env(RESULTS_DIR)/2_floorplan.odb" }]
if { ![file exists $layout] } {
  puts "Macro channels: FAIL, $layout does not exist"
  exit 1
}
puts "Macro channels: reading $layout"
if { [file extension $layout] eq ".odb" } {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set least [expr { round($::env(MACRO_CHANNEL_WIDTH) * $dbu) }]
set macros [dict values [bank_macros]]
if { [llength $macros] == 0 } {
  puts "Macro channels: FAIL, the layout holds no macros"
  exit 1
}

# Return the free distance from a macro edge to the core edge or the next macro in front of a pin
proc channel_width {macro side pin_box macros core} {
  set box [$macro getBBox]
  switch $side {
    north { set width [expr { [$core yMax] - [$box yMax] }] }
    south { set width [expr { [$box yMin] - [$core yMin] }] }
    east { set width [expr { [$core xMax] - [$box xMax] }] }
    west { set width [expr { [$box xMin] - [$core xMin] }] }
  }
  foreach other $macros {
    if { $other eq $macro } {
      continue
    }
    set facing [$other getBBox]
    set overlaps_x [expr { [$facing xMax] > [$pin_box xMin] && [$facing xMin] < [$pin_box xMax] }]
    set overlaps_y [expr { [$facing yMax] > [$pin_box yMin] && [$facing yMin] < [$pin_box yMax] }]
    if { $side eq "north" && $overlaps_x && [$facing yMin] >= [$box yMax] } {
      set width [expr { min($width, [$facing yMin] - [$box yMax]) }]
    } elseif { $side eq "south" && $overlaps_x && [$facing yMax] <= [$box yMin] } {
      set width [expr { min($width, [$box yMin] - [$facing yMax]) }]
    } elseif { $side eq "east" && $overlaps_y && [$facing xMin] >= [$box xMax] } {
      set width [expr { min($width, [$facing xMin] - [$box xMax]) }]
    } elseif { $side eq "west" && $overlaps_y && [$facing xMax] <= [$box xMin] } {
      set width [expr { min($width, [$box xMin] - [$facing xMax]) }]
    }
  }
  return $width
}

# Measure the channel in front of each signal pin, by the edge that the pin touches
set failures 0
foreach macro [lsort $macros] {
  set box [$macro getBBox]
  array unset narrowest
  array unset pins
  foreach iterm [$macro getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { [$pin_box yMax] >= [$box yMax] } {
      set side north
    } elseif { [$pin_box yMin] <= [$box yMin] } {
      set side south
    } elseif { [$pin_box xMax] >= [$box xMax] } {
      set side east
    } elseif { [$pin_box xMin] <= [$box xMin] } {
      set side west
    } else {
      puts "Macro channels: FAIL [$macro getName]/[[$iterm getMTerm] getName] touches no edge"
      incr failures
      continue
    }
    set width [channel_width $macro $side $pin_box $macros $core]
    incr pins($side)
    if { ![info exists narrowest($side)] || $width < $narrowest($side) } {
      set narrowest($side) $width
    }
  }
  foreach side [lsort [array names pins]] {
    set verdict [expr { $narrowest($side) < $least ? "FAIL" : "pass" }]
    if { $verdict eq "FAIL" } {
      incr failures
    }
    puts [format "Macro channels: %-4s %-30s %-5s %3d pins, channel %7.2f um" $verdict [$macro getName] \
      $side $pins($side) [expr { $narrowest($side) / double($dbu) }]]
  }
}

if { $failures > 0 } {
  puts "Macro channels: FAIL, $failures macro edges have pins without a channel of $::env(MACRO_CHANNEL_WIDTH) um"
  exit 1
}
puts "Macro channels: PASS, every macro pin faces a channel of at least $::env(MACRO_CHANNEL_WIDTH) um"
