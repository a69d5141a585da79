# Repair on the routed design

# Extract with the slow corner's rules, which sign-off uses for setup and slew
# Detailed routing detours round the crowded central channel over the working banks, and on the
# strip outline 105 pins there broke the 0.75 ns slew limit at ss after extraction although the
# global-route estimate with a 20% margin had passed them. The router's own routed repair extracts,
# repairs slew, capacitance, setup and hold, routes the changed nets again and undoes bad rounds.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
repair_routed_timing -rounds 6 -more_rounds -hold_margin 0.05 \
  -extract_args [list -ext_model_file $rules] \
  -design_args [list -slew_margin 30 -cap_margin 30]

# Report the limits on the repaired routes
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# Split each net that still breaks the slew limit with a buffer halfway along it
# Repair leaves a few of these where the router detours a long net through the crowded outer
# channel. A buffer at the middle of the driver and the load halves the wire that each drives;
# up to three rounds, since a half can still be too long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set split_pins {}
  foreach line [split $slew_report "\n"] {
    if { [regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
      lappend split_pins $pin_name
    }
  }
  if { [llength $split_pins] == 0 } {
    break
  }
  global_route -start_incremental
  set changed_nets {}
  foreach pin_name [lsort -unique $split_pins] {
    set pin [$block findITerm $pin_name]
    if { $pin eq "NULL" } {
      continue
    }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    set loads [lmap term [$net getITerms] { expr { [$term isOutputSignal] ? [continue] : $term } }]
    set load [lindex $loads 0]
    lassign [[$load getInst] getLocation] load_x load_y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x [expr { ($load_x + $driver_x) / 2 }]
    set y [expr { ($load_y + $driver_y) / 2 }]

    # Move a point over a macro to the channel beyond its nearer edge
    foreach macro [$block getInsts] {
      if { [[$macro getMaster] getType] ne "BLOCK" } {
        continue
      }
      set box [$macro getBBox]
      set halo [expr { 6 * $dbu }]
      if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
        if { $y - [$box yMin] > [$box yMax] - $y } {
          set y [expr { [$box yMax] + $halo }]
        } else {
          set y [expr { [$box yMin] - $halo - 3 * $dbu }]
        }
      }
    }
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
      -load_pins [lmap term $loads { concat [[$term getInst] getName]/[[$term getMTerm] getName] }] \
      -location $location -buffer_name slew_split -net_name slew_split
    lappend changed_nets $net

    # Join the fence at that place, which would otherwise push the buffer to its edge
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          [$block findGroup [$region getName]] addInst $buffer
        }
      }
    }
    puts "Routed repair: round $round split the net of $pin_name at ($location)"
  }
  detailed_placement
  foreach net [lsort -unique $changed_nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_split_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $rules
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
