# Worst setup path through each repeater tree's root

foreach name {PATHS_DB PATHS_LIBS PATHS_SPEF PATHS_SDC PATHS_ROOTS PATHS_OUT} {
  if { ![info exists ::env($name)] } {
    puts "Root paths: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(PATHS_DB) $::env(PATHS_LIBS) $::env(PATHS_SPEF) $::env(PATHS_SDC) $::env(PATHS_ROOTS)] {
  if { ![file readable $file] } {
    puts "Root paths: FAIL, cannot read $file"
    exit 1
  }
}

# Read the slow corner's views and the layout
foreach library $::env(PATHS_LIBS) {
  puts "Root paths: reading $library"
  read_liberty $library
}
read_db $::env(PATHS_DB)

# Read the extracted wires, the constraints with propagated clocks, then the wires again
# The constraints place the port budgets at the registers' mean clock arrival, which the timer
# works out on the wires it holds, and the second read gives the nets the port loads set since.
# With clock_tree_built set, the constraints propagate the clocks themselves.
puts "Root paths: reading $::env(PATHS_SPEF)"
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

# Report the session's worst setup path, then the worst through each root pin
# A root that is no pin of the layout stops the report, and a root without a constrained path is
# written as such.
proc path_fields {name ends} {
  if { [llength $ends] == 0 } {
    return [list $name - - unconstrained -]
  }
  set worst [lindex $ends 0]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set port_path [expr { [$start is_top_level_port] || [$end is_top_level_port] ? "yes" : "no" }]
  return [list $name [get_full_name $start] [get_full_name $end] [format %.3f [get_property $worst slack]] $port_path]
}

set stream [open $::env(PATHS_OUT).part w]
puts $stream [join {root startpoint endpoint slack_ns port_path} \t]
puts $stream [join [path_fields * [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]] \t]
set roots [open $::env(PATHS_ROOTS)]
set count 0
while { [gets $roots name] >= 0 } {
  if { [string match port:* $name] } {
    set pins [get_ports -quiet [string range $name 5 end]]
  } else {
    set pins [get_pins -quiet $name]
  }
  if { [llength $pins] != 1 || [get_full_name $pins] ne [string map {\\ {} port: {}} $name] } {
    puts "Root paths: FAIL, $name matches [llength $pins] pins"
    exit 1
  }
  set fields [path_fields $name [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack]]
  puts $stream [join $fields \t]
  puts "Root paths: $name slack [lindex $fields 3]"
  incr count
}
close $roots
close $stream
file rename -force $::env(PATHS_OUT).part $::env(PATHS_OUT)
puts "Root paths: $count roots in $::env(PATHS_OUT)"
