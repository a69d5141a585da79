# Shared floorplan queries

# Return the SRAM instances, keyed by bank name
proc bank_macros {} {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    if { ![regexp {(u_(work|est)[0-9]+)} [$inst getName] -> bank] } {
      utl::error FLW 9001 "Macro [$inst getName] belongs to no working or estimate bank."
    }
    dict set banks $bank $inst
  }
  return $banks
}

# Return the master of the SRAM banks
proc bank_master {} {
  set masters [lsort -unique [lmap inst [dict values [bank_macros]] { [$inst getMaster] getName }]]
  if { [llength $masters] != 1 } {
    utl::error FLW 9002 "Expected one SRAM master, found: $masters"
  }
  return [[ord::get_db] findMaster [lindex $masters 0]]
}

# Name the scan twin of a flip-flop master, or return an empty string
proc scan_twin {master_name} {
  if { [regsub {__(e?)df} $master_name {__s\1df} twin] == 0 } {
    return ""
  }
  return $twin
}

# Return the offset modulo the track pitch that puts most pin centres of one layer on tracks
proc pin_track_offset {master orient layer_name direction pitch track_origin} {
  set height [$master getHeight]
  set votes [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        if { $direction eq "x" } {
          set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
          if { $orient in {MY R180} } {
            set centre [expr { [$master getWidth] - $centre }]
          }
        } else {
          set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
          if { $orient in {MX R180} } {
            set centre [expr { $height - $centre }]
          }
        }
        set offset [expr { ($track_origin - $centre) % $pitch }]
        dict incr votes $offset
      }
    }
  }
  set best 0
  set best_count -1
  dict for {offset count} $votes {
    if { $count > $best_count } {
      set best $offset
      set best_count $count
    }
  }
  return $best
}

# Compute channel widths, macro sites and region boxes from the core outline, in database units
proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [bank_master]
  set macro_width [$master getWidth]
  set macro_height [$master getHeight]
  set south_row $::env(MACRO_SOUTH_ROW)
  set north_row $::env(MACRO_NORTH_ROW)
  set columns [llength $south_row]
  array set plan $::env(FLOORPLAN_CHANNELS)

  # Take the set channels as they are and give the vertical channels what the outline leaves
  # The outline adds its rounding to the central channel and to the east channel.
  foreach side {west south north} {
    set channel($side) [expr { round($plan($side) * $dbu) }]
  }
  set channel(central) [expr { [$core dy] - 2 * $macro_height - $channel(south) - $channel(north) }]
  set free_width [expr { [$core dx] - $columns * $macro_width - $channel(west) - round($plan(east) * $dbu) }]
  set channel(vertical) [expr { int($free_width / ($columns - 1) / 10) * 10 }]
  set channel(east) [expr { [$core dx] - $columns * $macro_width - $channel(west) - ($columns - 1) * $channel(vertical) }]

  # Put most macro pins on their tracks
  set tech [[ord::get_db] getTech]
  foreach {layer_name direction} {met4 x met3 y} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if { $direction eq "x" } {
      lassign [$grid getGridPatternX 0] origin count pitch
    } else {
      lassign [$grid getGridPatternY 0] origin count pitch
    }
    foreach orient {R0 MX MY R180} {
      set shift($direction,$orient) [pin_track_offset $master $orient $layer_name $direction $pitch $origin]
    }
    set track_pitch($direction) $pitch
  }

  # Place columns west to east, the south row at R0 and the north row at MX
  # A mirrored column (MY and R180) turns its port 0 to the east.
  set sites [dict create]
  set x [expr { [$core xMin] + $channel(west) }]
  set south_y [expr { [$core yMin] + $channel(south) }]
  set north_y [expr { $south_y + $macro_height + $channel(central) }]
  set mirrored [expr { [info exists ::env(MACRO_MIRRORED_COLUMNS)] ? $::env(MACRO_MIRRORED_COLUMNS) : {} }]
  for {set column 0} {$column < $columns} {incr column} {
    set orients [expr { ($column + 1) in $mirrored ? {MY R180} : {R0 MX} }]
    foreach row {south north} orient $orients y [list $south_y $north_y] {
      set bank [lindex [set ${row}_row] $column]
      set snap_x [expr { $x - (($x - $shift(x,$orient)) % $track_pitch(x)) }]
      set snap_y [expr { $y - (($y - $shift(y,$orient)) % $track_pitch(y)) }]
      dict set sites $bank [list $snap_x $snap_y $orient $column $row]
    }
    set x [expr { $x + $macro_width + $channel(vertical) }]
  }

  # Outline the regions between the macro rows and the vertical channels between the columns
  set halo [expr { round($::env(MACRO_KEEPOUT) * $dbu) }]
  set west_edge [expr { [$core xMin] + $channel(west) - $halo }]
  set east_edge [$core xMax]
  set south_top [expr { $south_y - $halo }]
  set central_bottom [expr { $south_y + $macro_height + $halo }]
  set central_top [expr { $north_y - $halo }]
  set north_bottom [expr { $north_y + $macro_height + $halo }]
  set regions [dict create \
    west [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
    south [list $west_edge [$core yMin] $east_edge $south_top] \
    central [list $west_edge $central_bottom $east_edge $central_top] \
    north [list $west_edge $north_bottom $east_edge [$core yMax]]]
  set verticals {}
  set x [expr { [$core xMin] + $channel(west) + $macro_width }]
  for {set column 1} {$column <= $columns} {incr column} {
    set x1 [expr { $column < $columns ? $x + $channel(vertical) : [$core xMax] }]
    foreach y [list $south_y $north_y] {
      lappend verticals [list $x $y $x1 [expr { $y + $macro_height }]]
    }
    set x [expr { $x + $channel(vertical) + $macro_width }]
  }

  return [dict create dbu $dbu core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    macro_width $macro_width macro_height $macro_height channels [array get channel] \
    sites $sites regions $regions verticals $verticals halo $halo]
}

# Return the cells that drive a macro pin, seen through buffers and inverters
proc pin_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" || [[$driver getMaster] getType] ne "CORE" } {
      break
    }
    lappend drivers $driver
    set inputs {}
    foreach term [$driver getITerms] {
      if { [$term isInputSignal] } {
        lappend inputs $term
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $drivers
}
