# Electrical repair on global routes

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Return whether a master has one signal input and one output, as a buffer or inverter has
proc single_stage {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# Move each output port's buffer or inverter next to its pin
# Hold repair puts its buffer beside the register, and on the LLR port nets that buffer was left
# driving 500 um of wire to the north edge. At the pin the cell drives only the port, and the cell
# before it, which repair_design below may size or buffer, drives the long wire.
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || [llength [$net getBTerms]] != 1
       || ![single_stage [[[lindex $iterms 0] getInst] getMaster]] } {
    lappend unbuffered [$bterm getName]
    continue
  }
  set inst [[lindex $iterms 0] getInst]

  set pin [$bterm getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_height) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved

  # Join the fence that holds the pin, since the outer channels are exclusive
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        set group [$block findGroup [$region getName]]
        if { $group ne "NULL" && [$inst getGroup] eq "NULL" } {
          $group addInst $inst
        }
      }
    }
  }
}
puts "Route repair: moved $moved output port drivers to their pins"
if { [llength $unbuffered] > 0 } {
  puts "Route repair: output ports without a buffer of their own: $unbuffered"
}

# Repair slew and capacitance with margin for extraction
# The margins cover the extraction rules of sign-off, which give about 11% more capacitance than
# the global-route estimate, and the detours of detailed routing.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)

# Restore hold, then repair the nets of any new hold buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide

# Report the repaired design
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
