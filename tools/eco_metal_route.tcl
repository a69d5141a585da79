# Metal-only routing of a spare-cell change

set script [file normalize [info script]]
set splice [file join [file dirname $script] .. scripts def_splice.py]
# Routing layers of the change, and the masks held as they are: met5 and via4 carry the grid's top
# straps and their vias. met4 and via3 are routed too: with them held as well, nine routes of
# change 3 on met1 to met3 (seeds 1, 2, 3, 5, 7 and 11, some going on from an earlier call) each
# left 1 to 13 violations in the central channel at x of 2,174 and 2,383 to 2,413 um, where the
# nets between the western spares and the stage 5 registers cross the vertical channel's wiring;
# with met4 the same patch routed clean in one call. The grid's met4 straps are supply wiring and
# stay held with it.
set route_layers {met1 met2 met3 met4}
set upper_layer met5
set frozen_masks {met5 via4}
set scratch_def $::env(OBJECTS_DIR)/metal_route_scratch.def
set scratch_drc $::env(REPORTS_DIR)/metal_route_scratch_drc.rpt
set neighbour_list $::env(OBJECTS_DIR)/metal_route_neighbours.txt
set upper_list $::env(OBJECTS_DIR)/metal_route_upper.txt
# Seeds of the router's calls in a scratch session; a call that does not close leaves its wires,
# and the next goes on from them with the next seed. On change 3 the first call with seed 1 left
# one violation and a second call with that seed left it too; seed 5 closed in one call.
set route_seeds {5 1}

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

# Return the name of the highest layer of a wire shape
proc shape_layer {shape} {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}

# Return 1 where a net has a wire shape above the routing layers
proc above_route_layers {net} {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [shape_layer $shape] ni $::route_layers } {
      return 1
    }
  }
  return 0
}

# Route the changed nets when the main session below starts this script again, in two phases
# Phase "changed": clock nets and every net with a shape above the routing layers become special
# nets with their wires as special wires, which the router neither routes nor moves, so that the
# held masks and the clock wiring stay as they are. The other signal nets, the neighbours, keep
# their wires as regular wires: the router loads them and may move them to make way for the
# changed nets. Its top layer is the top routing layer, so that no neighbour can climb above it. A
# changed net that only gains branches but has shapes above the routing layers is held in this
# phase, since below a lower top layer the router would route it anew (DRT-9675).
# Phase "upper": those nets alone gain their branches, with every other net held and the next
# layer up as the top layer, so that their own upper wires are loaded; the comparison in the main
# session fails on any change of a held mask.
if { [info exists ::env(ECO_ROUTE_STEP)] && $::env(ECO_ROUTE_STEP) eq "scratch" } {
  set phase $::env(ECO_ROUTE_PHASE)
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

  # Hold the nets that only gain branches but have shapes above the routing layers until the second
  # phase
  if { $phase eq "changed" } {
    set list [open $::upper_list w]
    set upper 0
    dict for {name kind} [changed_nets] {
      set net [$block findNet $name]
      if { $kind ne "anew" && [above_route_layers $net] } {
        puts $list "$name branch"
        dict unset changed [$net getName]
        incr upper
      }
    }
    close $list
    puts "ECO route: $upper nets that gain branches have shapes above [lindex $::route_layers end] and wait\
      for the second phase"
  }

  # Find the neighbours: signal nets other than clocks whose shapes all lie on the routing layers
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set neighbours {}
  set clock_nets 0
  set upper_nets 0
  foreach net [expr { $phase eq "changed" ? [$block getNets] : {} }] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      incr clock_nets
      continue
    }
    if { [above_route_layers $net] } {
      incr upper_nets
    } else {
      lappend neighbours $net
    }
  }
  if { $phase eq "changed" } {
    set list [open $::neighbour_list w]
    foreach net $neighbours {
      puts $list "[$net getName] neighbour"
      dict set changed [$net getName] 1
    }
    close $list
    puts "ECO route: [llength $neighbours] neighbours keep their wires and may be moved; held: $clock_nets\
      clock nets, $upper_nets nets with shapes above [lindex $::route_layers end]"
  }

  # Hold every other net as special wiring
  set specials [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      dict set specials [$net getName] 1
    }
  }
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

  # Route the listed nets on the routing layers
  # In the second phase the router's top layer is the next one up, and the listed nets are asked
  # to keep to the routing layers; the comparison in the main session fails on any change there.
  set cells [llength [$block getInsts]]
  set top [expr { $phase eq "changed" ? [lindex $route_layers end] : $::upper_layer }]
  set_routing_layers -signal [lindex $route_layers 0]-$top -clock [lindex $route_layers 0]-$top
  set_net_routing -layers [lindex $route_layers 0]-[lindex $route_layers end] \
    [get_nets [dict keys $changed]]
  global_route -allow_congestion
  set call 0
  foreach seed $::route_seeds {
    incr call
    file delete -force $scratch_drc
    detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer $top \
      -no_timing -bridge_antennas -or_seed $seed -output_drc $scratch_drc -verbose 1
    set violations [violation_count $scratch_drc]
    puts "ECO route: phase $phase, call $call (seed $seed) of the router left $violations violations"
    if { $violations == 0 } {
      break
    }
  }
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
  write_def $::env(ECO_SCRATCH_DEF)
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
set phase_def $::env(OBJECTS_DIR)/metal_route_phase1.def
file delete -force $fill_odb $::env(ECO_ROUTED_DEF) $scratch_def $neighbour_list $upper_list $phase_def
set names [dict keys [changed_nets]]
if { [llength $names] == 0 } {
  utl::error FLW 9212 "$::env(ECO_CHANGED_NETS) lists no nets."
}
puts "ECO route: [llength $names] changed nets in $::env(ECO_CHANGED_NETS)"
set started [clock milliseconds]

# Route a phase in a scratch session and splice its nets, with the neighbours of the first phase,
# into a DEF
proc route_phase {phase edited changed_list output} {
  set ::env(ECO_ROUTE_STEP) scratch
  set ::env(ECO_ROUTE_PHASE) $phase
  set ::env(ECO_SCRATCH_DEF) $::scratch_def
  set saved_edited $::env(ECO_EDITED_DEF)
  set saved_changed $::env(ECO_CHANGED_NETS)
  set ::env(ECO_EDITED_DEF) $edited
  set ::env(ECO_CHANGED_NETS) $changed_list
  set failed [catch { exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) -no_splash \
    $::script >@ stdout 2>@ stderr } message]
  set ::env(ECO_EDITED_DEF) $saved_edited
  set ::env(ECO_CHANGED_NETS) $saved_changed
  unset ::env(ECO_ROUTE_STEP) ::env(ECO_ROUTE_PHASE) ::env(ECO_SCRATCH_DEF)
  if { $failed } {
    utl::error FLW 9213 "The scratch routing session of phase $phase failed: $message"
  }
  puts [format "ECO route: phase %s done after %.1f s" $phase \
    [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
  set lists [list $changed_list]
  if { $phase eq "changed" } {
    lappend lists $::neighbour_list
  }
  set text ""
  foreach path $lists {
    set source [open $path]
    append text [read $source]
    close $source
  }
  set routed_list $::env(OBJECTS_DIR)/metal_route_nets_$phase.txt
  set list [open $routed_list w]
  puts -nonewline $list $text
  close $list
  if { [catch { exec python3 $::splice splice $edited $::scratch_def $routed_list $output \
    >@ stdout 2>@ stderr } message] } {
    utl::error FLW 9214 "The splice of phase $phase failed: $message"
  }
}

# Route the changed nets and then the nets that gain branches above the routing layers
route_phase changed $::env(ECO_EDITED_DEF) $::env(ECO_CHANGED_NETS) $phase_def
if { [file size $upper_list] > 0 } {
  route_phase upper $phase_def $upper_list $::env(ECO_ROUTED_DEF)
} else {
  file copy -force $phase_def $::env(ECO_ROUTED_DEF)
}

# Compare the routed DEF with the edited one
set summary $::env(OBJECTS_DIR)/metal_route_summary.txt
set compare_args [list --masks [join $frozen_masks ,] --lef $::env(TECH_LEF)]
if { [catch { exec python3 $splice compare $::env(ECO_EDITED_DEF) $::env(ECO_ROUTED_DEF) $::env(ECO_CHANGED_NETS) \
  {*}$compare_args --route-layers [join $route_layers ,] --rerouted $neighbour_list --summary $summary \
  >@ stdout 2>@ stderr } message] } {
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
    neighbours { puts "ECO route:   neighbours routed again $name" }
    neighbour_wire { puts [format "ECO route:   neighbour wire %.2f um before, %.2f um after" $name $value] }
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
