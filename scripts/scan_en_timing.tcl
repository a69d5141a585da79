# Scan enable timing in one mode

source $::env(SCRIPTS_DIR)/load.tcl

# Find the layout, the mode's constraints and the output
set layout [expr { [info exists ::env(SCAN_EN_LAYOUT)] ? $::env(SCAN_EN_LAYOUT) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
foreach name {SCAN_EN_SDC SCAN_EN_OUT} {
  if { ![info exists ::env($name)] } {
    puts "Scan enable timing: FAIL, $name is not set"
    exit 1
  }
}
set constraints $::env(SCAN_EN_SDC)
foreach file [list $layout $constraints] {
  if { ![file exists $file] } {
    puts "Scan enable timing: FAIL, $file does not exist"
    exit 1
  }
}

# Read the layout and every corner's views
puts "Scan enable timing: reading $layout"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $layout
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# List the timing end points that scan_en reaches, before any case analysis
set reached {}
set open_ends 0
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -trace_arcs all] {
  if { [get_property $pin direction] eq "input" } {
    lappend reached $pin
  } else {
    incr open_ends
  }
}
puts "Scan enable timing: scan_en reaches [llength $reached] input pins with checks, and $open_ends outputs that drive nothing"
if { [llength $reached] == 0 } {
  puts "Scan enable timing: FAIL, scan_en reaches no end point"
  exit 1
}

# Read the mode
puts "Scan enable timing: reading $constraints"
read_sdc $constraints

# Find the worst setup and hold path from scan_en to each end point, over every corner
set count [expr { 2 * [llength $reached] }]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack($check,$endpoint) [get_property $path slack]
  }
}

# Write one row for each end point: its cell, and its setup and hold slack or "none"
set out [open $::env(SCAN_EN_OUT) w]
puts $out "endpoint\tcell\tsetup_ns\thold_ns"
foreach pin $reached {
  set name [get_full_name $pin]
  if { [catch { get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name } cell] } {
    set cell "port"
  }
  set row [list $name $cell]
  foreach check {setup hold} {
    lappend row [expr { [info exists slack($check,$name)] ? [format %.3f $slack($check,$name)] : "none" }]
  }
  puts $out [join $row "\t"]
}
close $out
puts "Scan enable timing: wrote $::env(SCAN_EN_OUT)"
