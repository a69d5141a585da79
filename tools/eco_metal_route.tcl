# Metal-only routing of a spare-cell change

set script [file normalize [info script]]
set splice [file join [file dirname $script] .. scripts def_splice.py]
set route_layers {met1 met2 met3}
set frozen_masks {met4 via3 met5 via4}
set scratch_def $::env(OBJECTS_DIR)/metal_route_scratch.def
set scratch_drc $::env(REPORTS_DIR)/metal_route_scratch_drc.rpt

# Read the technology, cell and macro views
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Return the list of changed nets as a dict of each name and whether it is routed anew or only
# gains branches to its new pins
proc changed_nets {} {
  set list [open $::env(ECO_CHANGED_NETS)]
  set names [dict create]
  foreach line [split [read $list] \n] {
    set name [lindex $line 0]
    if { $name ne "" && ![string match "#*" $name] } {
      dict set names $name [expr { [llength $line] > 1 ? [lindex $line 1] : "anew" }]
    }
  }
  close $list
  return $names
}

# Return the count of violations in a report of detailed_route
proc violation_count {report} {
  if { ![file exists $report] } {
    utl::error FLW 9200 "detailed_route wrote no report $report."
  }
  set source [open $report]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}

# Route the changed nets when the main session below starts this script again
# Every other net becomes a special net with its wires as special wires, which the router neither
# routes nor moves. Regular wires, even FIXED or dont_touch, may be moved to make way.
if { [info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "scratch" } {
  read_views
  read_def $::env(ECO_EDITED_DEF)
  set block [ord::get_db_block]

  # Check the listed nets
  set changed [dict create]
  dict for {name kind} [changed_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 9201 "The changed net $name is not in $::env(ECO_EDITED_DEF)."
    }
    if { [$net isSpecial] } {
      utl::error FLW 9202 "The changed net $name is a supply net."
    }
    if { $kind eq "anew" && [$net getWire] ne "NULL" } {
      utl::error FLW 9203 "The changed net $name still has wires in $::env(ECO_EDITED_DEF)."
    }
    dict set changed [$net getName] 1
  }

  # Hold every other net as special wiring
  set specials [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      dict set specials [$net getName] 1
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held 0
  set held_shapes 0
  set open {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set special_wire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while { [$shapes next $shape] } {
        set box [$shape getBox]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set via_box [$via getBBox]
          odb::dbSBox_create $special_wire $via [expr { [$box xMin] - [$via_box xMin] }] \
            [expr { [$box yMin] - [$via_box yMin] }] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
      }
      odb::dbWire_destroy $wire
    } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open [$net getName]
    }
    $net setSpecial
    incr held
  }
  puts "ECO route: held $held nets as special wiring, $held_shapes shapes"
  if { [llength $open] > 0 } {
    utl::error FLW 9204 "[llength $open] nets outside the list have no wires, such as [join [lrange $open 0 4] {, }]."
  }

  # Route the listed nets below met4
  # The router keeps met4 as its top layer, so that a net that only gains branches keeps its met4
  # wires: below a lower top layer it routes such a net anew (DRT-9675). The changed nets are held
  # to met1 to met3, and the comparison below fails on any new shape above met3.
  set cells [llength [$block getInsts]]
  set_routing_layers -signal [lindex $route_layers 0]-met4 -clock [lindex $route_layers 0]-met4
  set_net_routing -layers [lindex $route_layers 0]-[lindex $route_layers end] \
    [get_nets [dict keys $changed]]
  global_route -allow_congestion
  file delete -force $scratch_drc
  detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer met4 \
    -no_timing -bridge_antennas -or_seed 1 -output_drc $scratch_drc -verbose 1
  set violations [violation_count $scratch_drc]
  puts "ECO route: the router left $violations violations"
  if { [llength [$block getInsts]] != $cells } {
    utl::error FLW 9205 "The router changed the cell count from $cells to [llength [$block getInsts]]."
  }
  if { $violations > 0 } {
    utl::error FLW 9206 "The router left $violations violations, listed in $scratch_drc."
  }
  set faults [check_wiring -verbose]
  if { $faults > 0 } {
    utl::error FLW 9207 "The changed nets have $faults wiring faults after routing."
  }

  # Give the held nets back their plain form, without wires, for the DEF writer
  foreach net [$block getNets] {
    if { [$net isSpecial] && ![dict exists $specials [$net getName]] } {
      foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
      }
      $net clearSpecial
    }
  }
  write_def $scratch_def
  exit
}

# Check the inputs
foreach variable {ECO_EDITED_DEF ECO_CHANGED_NETS ECO_ROUTED_DEF} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    utl::error FLW 9210 "$variable is not set."
  }
}
foreach variable {ECO_EDITED_DEF ECO_CHANGED_NETS} {
  if { ![file readable $::env($variable)] } {
    utl::error FLW 9211 "$variable names no readable file: $::env($variable)."
  }
}
set fill_odb $::env(RESULTS_DIR)/6_1_fill.odb
file delete -force $fill_odb $::env(ECO_ROUTED_DEF) $scratch_def
set names [dict keys [changed_nets]]
if { [llength $names] == 0 } {
  utl::error FLW 9212 "$::env(ECO_CHANGED_NETS) lists no nets."
}
puts "ECO route: [llength $names] changed nets in $::env(ECO_CHANGED_NETS)"
set started [clock milliseconds]

# Route the changed nets in a scratch session
set ::env(ECO_ROUTE_STEP) scratch
if { [catch { exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) -no_splash $script \
  >@ stdout 2>@ stderr } message] } {
  utl::error FLW 9213 "The scratch routing session failed: $message"
}
unset ::env(ECO_ROUTE_STEP)
puts [format "ECO route: scratch session done after %.1f s" [expr { ([clock milliseconds] - $started) / 1000.0 }]]

# Splice the routed nets into the edited DEF
if { [catch { exec python3 $splice splice $::env(ECO_EDITED_DEF) $scratch_def $::env(ECO_CHANGED_NETS) \
  $::env(ECO_ROUTED_DEF) >@ stdout 2>@ stderr } message] } {
  utl::error FLW 9214 "The splice failed: $message"
}

# Compare the routed DEF with the edited one
set summary $::env(OBJECTS_DIR)/metal_route_summary.txt
set compare_args [list --masks [join $frozen_masks ,] --lef $::env(TECH_LEF)]
if { [catch { exec python3 $splice compare $::env(ECO_EDITED_DEF) $::env(ECO_ROUTED_DEF) $::env(ECO_CHANGED_NETS) \
  {*}$compare_args --route-layers [join $route_layers ,] --summary $summary >@ stdout 2>@ stderr } message] } {
  utl::error FLW 9215 "The routed DEF differs from the edited one outside the changed nets' wiring."
}

# Compare the frozen masks with the start, where one is given
if { [info exists ::env(ECO_START_DEF)] && $::env(ECO_START_DEF) ne "" } {
  if { [catch { exec python3 $splice compare $::env(ECO_START_DEF) $::env(ECO_ROUTED_DEF) - {*}$compare_args \
    --masks-only >@ stdout 2>@ stderr } message] } {
    utl::error FLW 9216 "The frozen masks of the routed DEF differ from those of $::env(ECO_START_DEF)."
  }
}

# Load the routed DEF into a fresh database
puts "ECO route: loading $::env(ECO_ROUTED_DEF)"
read_views
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]

# Check the wiring, spacing and antennas of the whole layout
set faults [check_wiring -verbose]
if { $faults > 0 } {
  utl::error FLW 9217 "The routed layout has $faults wiring faults."
}
set drc_report $::env(REPORTS_DIR)/metal_route_drc.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations [violation_count $drc_report]
if { $violations > 0 } {
  utl::error FLW 9218 "The routed layout has $violations violations, listed in $drc_report."
}
set antenna_report $::env(REPORTS_DIR)/metal_route_antennas.log
set antennas [check_antennas -report_file $antenna_report]
if { $antennas > 0 } {
  utl::error FLW 9219 "The routed layout has $antennas antenna violations, listed in $antenna_report."
}

# Mark the unused spare cells and their tie nets dont_touch again
# DEF carries no dont_touch. A spare cell counts as unused while its output is open or its inputs
# are all on the spare tie nets.
set tie_pattern {^spare_.*_(low|high)$}
set kept_cells 0
set kept_nets 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set open_output 0
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
        set open_output 1
      }
    } elseif { $net eq "NULL" || ![regexp $tie_pattern [$net getName]] } {
      set tied 0
    }
  }
  if { $open_output || $tied } {
    $inst setDoNotTouch 1
    incr kept_cells
  }
}
foreach net [$block getNets] {
  if { [regexp $tie_pattern [$net getName]] } {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "ECO route: dont_touch set again on $kept_cells spare cells and $kept_nets spare tie nets"

# Restore the supply connection rules of the power grid script
# DEF carries the supply connections but not the rules, and without them a later global_connect
# warns (ODB-0378) and leaves the supply pins of new cells open.
set pdn [open $::env(PDN_TCL)]
set rules 0
foreach line [split [read $pdn] \n] {
  if { [string match "add_global_connection *" $line] } {
    eval $line
    incr rules
  }
}
close $pdn
if { $rules == 0 } {
  utl::error FLW 9221 "$::env(PDN_TCL) holds no add_global_connection."
}
puts "ECO route: $rules supply connection rules restored from $::env(PDN_TCL)"

# Check that the database holds exactly the routed DEF
set round_trip $::env(OBJECTS_DIR)/metal_route_round_trip.def
write_def $round_trip
if { [catch { exec python3 $splice compare $::env(ECO_ROUTED_DEF) $round_trip - {*}$compare_args \
  >@ stdout 2>@ stderr } message] } {
  utl::error FLW 9220 "The database read from $::env(ECO_ROUTED_DEF) writes a different DEF."
}

write_db $fill_odb

# Report the change
set source [open $summary]
set figures [split [string trim [read $source]] \n]
close $source
puts "ECO route: summary"
foreach figure $figures {
  lassign $figure kind name value
  switch $kind {
    nets { puts "ECO route:   nets listed $name" }
    routed { puts "ECO route:   nets routed $name" }
    wire { puts [format "ECO route:   wire added on %s %.2f um" $name $value] }
    vias { puts "ECO route:   vias added on $name $value" }
  }
}
puts "ECO route:   router violations 0 in the scratch session, $violations in the whole layout"
puts "ECO route:   wiring faults $faults, antenna violations $antennas"
puts "ECO route:   held nets and the masks [join $frozen_masks {, }] match $::env(ECO_EDITED_DEF)"
if { [info exists ::env(ECO_START_DEF)] && $::env(ECO_START_DEF) ne "" } {
  puts "ECO route:   the masks [join $frozen_masks {, }] match $::env(ECO_START_DEF)"
}
puts [format "ECO route: wrote %s after %.1f s" $fill_odb [expr { ([clock milliseconds] - $started) / 1000.0 }]]
