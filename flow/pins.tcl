# Pin placement by edge

source [file join [file dirname [info script]] common.tcl]

set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
set sites [dict get $geometry sites]
set macro_width [dict get $geometry macro_width]

# Return the port names that match a pattern
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Return the span in microns from the west side of one column to the east side of another
proc column_span {sites macro_width dbu first last} {
  foreach bank [dict keys $sites] {
    set column [lindex [dict get $sites $bank] 3]
    set x [lindex [dict get $sites $bank] 0]
    set west($column) $x
  }
  set begin [expr { $west($first) / double($dbu) }]
  set end [expr { ($west($last) + $macro_width) / double($dbu) }]
  return [format "%.2f-%.2f" $begin $end]
}

# Samples from the channelizer under columns 1 and 2
set south [column_span $sites $macro_width $dbu 0 1]
set_io_pin_constraint -region bottom:$south -pin_names [ports_matching smp_*]
puts "Pins: [llength [ports_matching smp_*]] sample ports on the south edge at $south um"

# LLRs to the decoder over columns 4 and 5
set north [column_span $sites $macro_width $dbu 3 4]
set_io_pin_constraint -region top:$north -pin_names [ports_matching llr_*]
puts "Pins: [llength [ports_matching llr_*]] LLR ports on the north edge at $north um"

# Core clock and reset in line with the central channel
lassign [dict get $geometry regions central] central_x0 central_y0 central_x1 central_y1
set central [format "%.2f-%.2f" [expr { $central_y0 / double($dbu) }] [expr { $central_y1 / double($dbu) }]]
set_io_pin_constraint -region left:$central -pin_names {clk rst_n}
puts "Pins: clk and rst_n on the west edge at $central um"

# Fabric bus, fabric clock and test ports on the rest of the west edge
set west_ports {}
foreach pattern {h* scan_* test_mode} {
  lappend west_ports {*}[ports_matching $pattern]
}
set_io_pin_constraint -region left:* -pin_names $west_ports
puts "Pins: [llength $west_ports] fabric and test ports on the west edge"

# Fail on a port that no edge takes
set placed [concat [ports_matching smp_*] [ports_matching llr_*] {clk rst_n} $west_ports]
foreach name [ports_matching *] {
  if { $name ni $placed } {
    utl::error FLW 9030 "Port $name has no edge."
  }
}
