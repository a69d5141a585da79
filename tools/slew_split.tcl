# Split of nets over the slew limit

# Return the strongest master of a cell's family, or an empty string if it has none stronger
# Only a movable cell qualifies, so that locked start cells of a change keep their masters.
proc stronger_master {inst} {
  if { [$inst getPlacementStatus] in {LOCKED FIRM FIXED} || [$inst isDoNotTouch] } {
    return ""
  }
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+_)(\d+)$} $name -> family drive] } {
    return ""
  }
  set best ""
  foreach size {1 2 4 8} {
    if { $size > $drive && [[ord::get_db] findMaster $family$size] ne "NULL" } {
      set best $family$size
    }
  }
  return $best
}

# Split each net that still breaks the slew limit with a buffer halfway along it
# Repair leaves a few of these where the router detours a long net through the crowded outer
# channel. A buffer at the middle of the driver and the load halves the wire that each drives;
# up to six rounds, since a half can still be too long. The caller gives the extraction rules.
# A weak driver that can be made stronger is sized up instead: a split buffer's input would load
# it more, and a change's own gates, placed close together, broke the limit that way. Drive 8 is
# allowed, since on the base with the spare pool an inv_4 before a split buffer_8 of an llr_data
# path still gave 0.82 ns after three rounds.
proc split_slow_nets {rules prefix {beside_macro row}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 6} {incr round} {
    extract_parasitics -ext_model_file $rules
    with_output_to_variable slew_report { report_check_types -max_slew -violators }
    set split_pins {}
    foreach line [split $slew_report "\n"] {
      if { [regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
        lappend split_pins $pin_name
      }
    }
    if { [llength $split_pins] == 0 } {
      return
    }
    # Take each net once, whichever of its pins broke the limit
    set slow_nets {}
    foreach pin_name [lsort -unique $split_pins] {
      set pin [$block findITerm $pin_name]
      if { $pin ne "NULL" && [$pin getNet] ni $slow_nets } {
        lappend slow_nets [$pin getNet]
        set slow_pin([$pin getNet]) $pin_name
      }
    }
    global_route -start_incremental
    set changed_nets {}
    foreach net $slow_nets {
      set pin_name $slow_pin($net)
      set driver [$net getFirstOutput]
      if { $net in $changed_nets } {
        continue
      }
      set stronger [expr { $driver eq "NULL" ? "" : [stronger_master [$driver getInst]] }]
      if { $stronger ne "" } {
        replace_cell [$driver getInst] $stronger
        foreach term [[$driver getInst] getITerms] {
          if { [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL" } {
            lappend changed_nets [$term getNet]
          }
        }
        puts "Slew split: round $round sized [[$driver getInst] getName] up to $stronger"
        continue
      }
      set loads [lmap term [$net getITerms] { expr { [$term isOutputSignal] ? [continue] : $term } }]
      set load [lindex $loads 0]
      lassign [[$load getInst] getLocation] load_x load_y
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set x [expr { ($load_x + $driver_x) / 2 }]
      set y [expr { ($load_y + $driver_y) / 2 }]

      # Move a point over a macro to the channel beyond its nearer edge
      # A change's split takes the nearer side edge, into the vertical channel that a net between the
      # central and an outer channel must pass: moved to the nearer row edge, the buffers of change 1
      # on an llr_data path stood beside their drivers, and six rounds left it at 0.77 ns.
      foreach macro [$block getInsts] {
        if { [[$macro getMaster] getType] ne "BLOCK" } {
          continue
        }
        set box [$macro getBBox]
        set halo [expr { 6 * $dbu }]
        if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
          if { $beside_macro eq "side" } {
            if { $x - [$box xMin] > [$box xMax] - $x } {
              set x [expr { [$box xMax] + $halo }]
            } else {
              set x [expr { [$box xMin] - $halo - 3 * $dbu }]
            }
          } elseif { $y - [$box yMin] > [$box yMax] - $y } {
            set y [expr { [$box yMax] + $halo }]
          } else {
            set y [expr { [$box yMin] - $halo - 3 * $dbu }]
          }
        }
      }
      set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
        -load_pins [lmap term $loads { concat [[$term getInst] getName]/[[$term getMTerm] getName] }] \
        -location $location -buffer_name ${prefix}slew_split -net_name ${prefix}slew_split
      lappend changed_nets $net

      # Join the fence at that place, which would otherwise push the buffer to its edge
      set buffer [[[$load getNet] getFirstOutput] getInst]
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
            [$block findGroup [$region getName]] addInst $buffer
          }
        }
      }
      puts "Slew split: round $round split the net of $pin_name at ($location)"
    }
    detailed_placement
    foreach net [lsort -unique $changed_nets] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/slew_split_drc.rpt -verbose 1
  }
}
