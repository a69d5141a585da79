# Region density after global placement

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the placed layout, a database or a DEF
set layout [expr { [info exists ::env(REGION_LAYOUT)] ? $::env(REGION_LAYOUT) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
if { ![file exists $layout] } {
  puts "Region density: FAIL, $layout does not exist"
  exit 1
}
puts "Region density: reading $layout"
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
set limit $::env(REGION_DENSITY_LIMIT)

# Split the central channel at the middle of each vertical channel, to see local density
set regions [dict get $geometry regions]
lassign [dict get $regions central] x0 y0 x1 y1
dict unset regions central
set verticals [dict get $geometry verticals]
set columns [llength $::env(MACRO_SOUTH_ROW)]
for {set column 0} {$column < $columns} {incr column} {
  if { $column < $columns - 1 } {
    lassign [lindex $verticals [expr { 2 * $column }]] vx0 - vx1 -
    set east [expr { ($vx0 + $vx1) / 2 }]
  } else {
    set east $x1
  }
  dict set regions central_[expr { $column + 1 }] [list $x0 $y0 $east $y1]
  set x0 $east
}
set names [concat [dict keys $regions] vertical_and_east]

# Return the region that holds a point
proc region_of {regions x y} {
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return $name
    }
  }
  return vertical_and_east
}

# Sum the row area of each region
foreach name $names {
  set row_area($name) 0.0
  set cell_area($name) 0.0
  set cell_count($name) 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0.0
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set dx [expr { min($x1, [$box xMax]) - max($x0, [$box xMin]) }]
    set dy [expr { min($y1, [$box yMax]) - max($y0, [$box yMin]) }]
    if { $dx > 0 && $dy > 0 } {
      set overlap [expr { double($dx) * $dy }]
      set row_area($name) [expr { $row_area($name) + $overlap }]
      set inside [expr { $inside + $overlap }]
    }
  }
  set row_area(vertical_and_east) [expr { $row_area(vertical_and_east) + double([$box dx]) * [$box dy] - $inside }]
}

# Sum the cell area of each region by the cells' centres, and find where each unit went
set unit_region [dict create]
set unit_total [dict create]
set unit_home [dict create]
foreach {name units} $::env(UNIT_REGIONS) {
  foreach unit $units {
    dict set unit_region $unit $name
  }
}
set pattern "^([join [lmap unit [dict keys $unit_region] { string map {. \\.} $unit }] |])\\."
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set name [region_of $regions [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set cell_area($name) [expr { $cell_area($name) + [$master getArea] }]
  incr cell_count($name)
  if { [regexp $pattern [$inst getName] -> unit] } {
    dict incr unit_total $unit
    set home [dict get $unit_region $unit]
    if { $name eq $home || ($home eq "central" && [string match central_* $name]) } {
      dict incr unit_home $unit
    }
  }
}
if { $unplaced > 0 } {
  puts "Region density: FAIL, $unplaced cells are not placed"
  exit 1
}

# Report each region against the limit
set failures 0
puts [format "Region density: %-18s %8s %12s %12s %8s" region cells cell_um2 row_um2 density]
foreach name $names {
  if { $row_area($name) == 0 } {
    puts "Region density: FAIL, region $name has no rows"
    incr failures
    continue
  }
  set density [expr { $cell_area($name) / $row_area($name) }]
  set verdict [expr { $density > $limit && $name ne "vertical_and_east" ? "over the limit" : "" }]
  puts [format "Region density: %-18s %8d %12.0f %12.0f %7.1f%% %s" $name $cell_count($name) \
    [expr { $cell_area($name) / $dbu / $dbu }] [expr { $row_area($name) / $dbu / $dbu }] [expr { 100 * $density }] $verdict]
  if { $verdict ne "" } {
    incr failures
  }
}

# Report where each unit went
dict for {unit home} $unit_region {
  if { ![dict exists $unit_total $unit] } {
    puts "Region density: FAIL, unit $unit has no cells"
    incr failures
    continue
  }
  set at_home [expr { [dict exists $unit_home $unit] ? [dict get $unit_home $unit] : 0 }]
  puts [format "Region density: unit %-14s %6d cells, %5.1f%% in its %s region" $unit \
    [dict get $unit_total $unit] [expr { 100.0 * $at_home / [dict get $unit_total $unit] }] $home]
}

if { $failures > 0 } {
  puts "Region density: FAIL, $failures regions or units over the [expr { 100 * $limit }]% limit or missing"
  exit 1
}
puts "Region density: PASS, no region above [expr { 100 * $limit }]%"
