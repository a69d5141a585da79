# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

set failures {}

# Read the listed misses
set listed {}
set pending_file [file join [file dirname [info script]] .. tb pending]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*([^#\s:]+)\s+\S} $line -> key] } {
      lappend listed $key
    }
  }
  close $handle
}

# Report one check and keep the names of those that fail
# A miss listed in tb/pending under the check's name stays open and does not fail the run,
# but a listed check that passes fails, so that the row is removed.
proc check {name passed detail} {
  global failures listed
  set is_listed [expr { [lsearch -exact $listed $name] >= 0 }]
  if { $passed && !$is_listed } {
    puts "Floorplan check: PASS $name: $detail"
  } elseif { $passed } {
    puts "Floorplan check: FAIL $name: $detail, but tb/pending still lists it"
    lappend failures $name
  } elseif { $is_listed } {
    puts "Floorplan check: OPEN $name: $detail, listed in tb/pending"
  } else {
    puts "Floorplan check: FAIL $name: $detail"
    lappend failures $name
  }
}

# Read the placed layout, a database or a DEF
set layout [expr { [info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$::env(RESULTS_DIR)/3_place.odb" }]
if { ![file exists $layout] } {
  puts "Floorplan check: FAIL, $layout does not exist"
  exit 1
}
puts "Floorplan check: reading $layout"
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
set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set um [expr { double($dbu) }]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set banks [bank_macros]

# Flow settings
check "routing layers" [expr { $::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4" }] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check "pin layers" [expr { $::env(IO_PLACER_H) eq "met3" && $::env(IO_PLACER_V) eq "met2" }] \
  "pins on $::env(IO_PLACER_V) and $::env(IO_PLACER_H)"
check "corners" [expr { [lsort $::env(CORNERS)] eq {fast slow} }] "repair at $::env(CORNERS)"

# Outline and utilization
set core_width [expr { ($core_x1 - $core_x0) / $um }]
set core_height [expr { ($core_y1 - $core_y0) / $um }]
set macro_area 0.0
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set macro_area [expr { $macro_area + [$box dx] * [$box dy] / $um / $um }]
}
set cell_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$master getName] eq $::env(TAP_CELL_NAME) } {
    continue
  }
  if { [string match "spare_*" [$inst getName]] } {
    set spare_area [expr { $spare_area + [$master getArea] / $um / $um }]
    incr spare_count
  } else {
    set cell_area [expr { $cell_area + [$master getArea] / $um / $um }]
    incr cell_count
  }
}
set aspect [expr { $core_width / $core_height }]
set utilization [expr { $cell_area / ($core_width * $core_height - $macro_area) }]
check "aspect ratio" [expr { abs($aspect - $::env(OUTLINE_ASPECT_RATIO)) < 0.05 }] \
  [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height $aspect]
check "utilization" [expr { abs($utilization - $::env(OUTLINE_UTILIZATION)) <= $::env(OUTLINE_UTILIZATION_TOLERANCE) }] \
  [format "%.1f%% against the target of %.0f%% +- %.0f, %d cells of %.0f um2 in the %.0f um2 that the macros leave free" \
    [expr { 100 * $utilization }] [expr { 100 * $::env(OUTLINE_UTILIZATION) }] \
    [expr { 100 * $::env(OUTLINE_UTILIZATION_TOLERANCE) }] $cell_count $cell_area \
    [expr { $core_width * $core_height - $macro_area }]]

# Report the spare pool apart, since it is held for later changes and is not sized by the target
set free_area [expr { $core_width * $core_height - $macro_area }]
puts [format "Floorplan check: utilization with the spare pool %.2f%%, without it %.2f%%, the pool %d cells of %.0f um2" \
  [expr { 100 * ($cell_area + $spare_area) / $free_area }] [expr { 100 * $utilization }] $spare_count $spare_area]
set spare_groups 0
foreach {unit count} $::env(SPARE_GROUPS) {
  incr spare_groups $count
}
check "spare pool" [expr { $spare_count == 15 * $spare_groups }] \
  [format "%d spare cells placed, %d planned in %d groups of 15" $spare_count [expr { 15 * $spare_groups }] $spare_groups]

# Macro sites and orientation
dict for {bank site} [dict get $geometry sites] {
  lassign $site x y orient column row
  if { ![dict exists $banks $bank] } {
    check "macro $bank" 0 "missing"
    continue
  }
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  check "macro $bank" [expr { [$box xMin] == $x && [$box yMin] == $y && [$inst getOrient] eq $orient
      && [$inst getPlacementStatus] in {FIRM LOCKED COVER} }] \
    [format "column %d %s, %s at (%.2f, %.2f), %s" [expr { $column + 1 }] $row [$inst getOrient] \
      [expr { [$box xMin] / $um }] [expr { [$box yMin] / $um }] [$inst getPlacementStatus]]
}

# Keep-outs around the macros and the east channel
set halo [dict get $geometry halo]
set east_edge 0
foreach inst [dict values $banks] {
  set east_edge [expr { max($east_edge, [[$inst getBBox] xMax]) }]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro [dict values $banks] {
    set macro_box [$macro getBBox]
    if { [$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
         && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo } {
      incr intruders
      set example [$inst getName]
    }
  }
}
check "keep-outs" [expr { $intruders == 0 }] \
  [format "%d cells within %.1f um of a macro %s" $intruders [expr { $halo / $um }] $example]

# Pin sides
set die [$block getDieArea]
set sites [dict get $geometry sites]
proc column_edges {sites macro_width first last} {
  foreach site [dict values $sites] {
    set west([lindex $site 3]) [lindex $site 0]
  }
  return [list $west($first) [expr { $west($last) + $macro_width }]]
}
lassign [column_edges $sites [dict get $geometry macro_width] 0 1] south_x0 south_x1
lassign [column_edges $sites [dict get $geometry macro_width] 3 4] north_x0 north_x1
lassign [dict get $geometry regions central] - central_y0 - central_y1
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set on_west [expr { [$box xMin] == [$die xMin] }]
  if { [string match smp_* $name] } {
    set good [expr { [$box yMin] == [$die yMin] && $x >= $south_x0 && $x <= $south_x1 }]
  } elseif { [string match llr_* $name] } {
    set good [expr { [$box yMax] == [$die yMax] && $x >= $north_x0 && $x <= $north_x1 }]
  } elseif { $name in {clk rst_n} } {
    set good [expr { $on_west && $y >= $central_y0 && $y <= $central_y1 }]
  } else {
    set good $on_west
  }
  if { !$good || $layer ni {met2 met3} } {
    lappend misplaced "$name ($layer at [expr { $x / $um }], [expr { $y / $um }])"
  }
}
check "pin sides" [expr { [llength $misplaced] == 0 }] \
  "$pin_count signal pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# Supply entry at the strap ends only
set supply_pins 0
set inner_pins 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if { ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]) || [[$box getTechLayer] getName] ne "met5" } {
        incr inner_pins
      }
    }
  }
}
check "supply pins" [expr { $supply_pins > 0 && $inner_pins == 0 }] \
  "$supply_pins met5 pins, $inner_pins away from the west and east ends"

# Macro supplies
set open_supplies {}
foreach inst [dict values $banks] {
  foreach pin {vccd1 vssd1} net_name {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name } {
      lappend open_supplies "[$inst getName]/$pin"
    }
  }
}
check "macro supplies" [expr { [llength $open_supplies] == 0 }] \
  "[expr { 2 * [dict size $banks] - [llength $open_supplies] }] of [expr { 2 * [dict size $banks] }] pins on VDD and VSS $open_supplies"

# Return the driver of a net seen through buffers and inverters, and the number of inversions
proc source_through_buffers {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list $bterm $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set inputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        incr inputs
      }
    }
    if { $inputs != 1 || [$inst findITerm A] eq "NULL" || [[$driver getMTerm] getName] ni {X Y} } {
      return [list $driver $inversions]
    }
    if { [[$driver getMTerm] getName] eq "Y" } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inversions]
}

# Scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    lappend scan_flops $inst
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if { [regexp {__e?df} [[$inst getMaster] getName]] } {
    incr plain_flops
  }
}
check "scan flip-flops" [expr { $plain_flops == 0 && [llength $scan_flops] > 0 }] \
  "[llength $scan_flops] scan flip-flops, $plain_flops plain ones"

set next [dict create]
set bad_enable 0
foreach inst $scan_flops {
  lassign [source_through_buffers [[$inst findITerm SCD] getNet]] previous inversions
  if { $previous ne "" && $inversions % 2 == 0 } {
    dict set next $previous $inst
  }
  lassign [source_through_buffers [[$inst findITerm SCE] getNet]] enable inversions
  if { $enable eq "" || [$enable getName] ne "scan_en" || $inversions % 2 } {
    incr bad_enable
  }
}
check "scan enable" [expr { $bad_enable == 0 }] "$bad_enable scan flip-flops without scan_en on SCE, or inverted"

set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail_port [$block findBTerm "scan_out\[$chain\]"]
  set links 0
  set clocks {}
  set last ""
  set cursor $head
  while { [dict exists $next $cursor] } {
    set last [dict get $next $cursor]
    incr links
    set clock_source [lindex [source_through_buffers [[$last findITerm CLK] getNet]] 0]
    while { [string match *dbITerm* $clock_source] } {
      set gate [$clock_source getInst]
      set input [$gate findITerm CLK]
      if { $input eq "NULL" } {
        set input [$gate findITerm A]
      }
      set clock_source [expr { $input eq "NULL" ? "" : [lindex [source_through_buffers [$input getNet]] 0] }]
    }
    lappend clocks [expr { $clock_source eq "" ? "none" : [$clock_source getName] }]
    set cursor [$last findITerm Q]
  }
  set clocks [lsort -unique $clocks]
  lassign [source_through_buffers [$tail_port getNet]] tail_driver inversions
  set tail_driver [expr { $inversions % 2 ? "" : $tail_driver }]
  set ends_at_port [expr { $last ne "" && $tail_driver ne "" && $tail_driver eq [$last findITerm Q] }]
  set ends_on_sync [expr { $last ne "" && [string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]] }]
  set expected [expr { $chain == $::env(SCAN_CHAINS) - 1 ? "hclk" : "clk" }]
  check "scan chain $chain" [expr { $links > 0 && $ends_at_port && !$ends_on_sync && $clocks eq $expected }] \
    "$links flip-flops on $clocks, [expr { $ends_at_port ? "reaches" : "does not reach" }] scan_out\[$chain\][expr { $ends_on_sync ? ", ends on a synchronizer's first stage" : "" }]"
  incr chained $links
}
check "scan coverage" [expr { $chained == [llength $scan_flops] }] \
  "$chained of [llength $scan_flops] scan flip-flops on a chain"

if { [llength $failures] > 0 } {
  puts "Floorplan check: FAIL, [llength $failures] checks failed: [join $failures {, }]"
  exit 1
}
puts "Floorplan check: PASS"
