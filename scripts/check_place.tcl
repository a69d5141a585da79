# Placement check

source $::env(SCRIPTS_DIR)/load.tcl

set failures {}

# Report one check and keep the names of those that fail
proc check {name passed detail} {
  global failures
  if { $passed } {
    puts "Placement check: PASS $name: $detail"
  } else {
    puts "Placement check: FAIL $name: $detail"
    lappend failures $name
  }
}

# Read the globally placed layout and the views
set layout [expr { [info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
set constraints [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(LAYOUT_SDC_FILE) }]
foreach file [list $layout $constraints] {
  if { ![file exists $file] } {
    puts "Placement check: FAIL, $file does not exist"
    exit 1
  }
}
puts "Placement check: reading $layout"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the patterns that match nothing while the constraints are read
# Each pattern of a query is tried alone, so that one empty pattern in a list is not hidden by the
# others. Queries with -quiet or -of_objects are left alone.
set empty_patterns {}
proc count_empty_patterns {command arguments} {
  global empty_patterns
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if { $word in {-quiet -of_objects} } {
      return
    } elseif { $word in {-filter -hsc} } {
      lappend options $word [lindex $arguments [incr i]]
    } elseif { [string index $word 0] eq "-" } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if { [llength [sdc_query_$command {*}$options -quiet $pattern]] == 0 } {
      lappend empty_patterns "$command $pattern"
    }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_query_$command
  proc $command {args} [format {
    count_empty_patterns %1$s $args
    return [sdc_query_%1$s {*}$args]
  } $command]
}
puts "Placement check: reading $constraints"
read_sdc $constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename sdc_query_$command $command
}
check "constraint patterns" [expr { [llength $empty_patterns] == 0 }] \
  "[llength $empty_patterns] patterns match nothing [lrange $empty_patterns 0 9]"

# Find unconstrained endpoints, unclocked registers and ports without a delay
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops
set gaps [string trim [sta::redirect_string_end]]
set gap_kinds [lsearch -all -inline [split $gaps "\n"] Warning*]
if { $gaps ne "" } {
  puts $gaps
}
check "timing constraints" [expr { $gaps eq "" }] \
  [expr { $gaps eq "" ? "no unconstrained endpoint, unclocked register, port without delay or loop" : [join $gap_kinds " "] }]

# Hold each macro to the die, the manufacturing grid and its neighbours' halos
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_KEEPOUT) * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
check "macro count" [expr { [llength $macros] == [llength $::env(MACRO_SOUTH_ROW)] + [llength $::env(MACRO_NORTH_ROW)] }] \
  "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "off the [expr { $grid / double($dbu) }] um grid"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMax] + $halo > [$other_box xMin] && [$box xMin] - $halo < [$other_box xMax]
         && [$box yMax] + $halo > [$other_box yMin] && [$box yMin] - $halo < [$other_box yMax] } {
      lappend problems "within the halo of [$other getName]"
    }
  }
  check "macro [$inst getName]" [expr { [llength $problems] == 0 }] \
    [format "%s at (%.2f, %.2f) %s%s" [$inst getOrient] [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [$inst getPlacementStatus] \
      [expr { [llength $problems] ? ", [join $problems {, }]" : "" }]]
}

# Find supply pins off their net
set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr { [llength $open_supplies] == 0 }] \
  "[expr { $supply_pins - [llength $open_supplies] }] of $supply_pins on VDD or VSS [lrange $open_supplies 0 4]"

# Check that each supply net's grid is one connected piece with its pins
foreach net_name {VDD VSS} {
  set error_file "$::env(REPORTS_DIR)/check_place_$net_name.rpt"
  file delete $error_file
  set failed [catch { check_power_grid -net $net_name -floorplanning -error_file $error_file } message]
  check "grid $net_name" [expr { !$failed }] [expr { $failed ? $message : "connected" }]
}

if { [llength $failures] > 0 } {
  puts "Placement check: FAIL, [llength $failures] checks failed: [join $failures {, }]"
  exit 1
}
puts "Placement check: PASS"
