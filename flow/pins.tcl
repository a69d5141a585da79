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

# Return a span of an edge, in microns, that ends or starts at a column's side
proc column_end {sites macro_width dbu column side length} {
  foreach bank [dict keys $sites] {
    if { [lindex [dict get $sites $bank] 3] == $column } {
      set x [lindex [dict get $sites $bank] 0]
    }
  }
  if { $side eq "east" } {
    set end [expr { ($x + $macro_width) / double($dbu) }]
    return [format "%.2f-%.2f" [expr { $end - $length }] $end]
  }
  set begin [expr { $x / double($dbu) }]
  return [format "%.2f-%.2f" $begin [expr { $begin + $length }]]
}

# Samples from the channelizer at the east end of column 2
# The pins are fixed spans rather than whole columns, because the pin placer follows a first
# placement that moves with every netlist, and the units then followed the pins. The sample input
# writes the working banks of columns 1 and 2 and stands at the east end of column 2, next to the
# transform control, so its pins gather there in 48 um.
set south [column_end $sites $macro_width $dbu 1 east $::env(PORT_SPAN)]
set_io_pin_constraint -region bottom:$south -pin_names [ports_matching smp_*]
puts "Pins: [llength [ports_matching smp_*]] sample ports on the south edge at $south um"

# LLRs to the decoder at the east end of column 4, above the LLR queue
set north [column_end $sites $macro_width $dbu 3 east $::env(PORT_SPAN)]
set_io_pin_constraint -region top:$north -pin_names [ports_matching llr_*]
puts "Pins: [llength [ports_matching llr_*]] LLR ports on the north edge at $north um"

# Core clock and reset at the middle of the central channel, the clock 20 um north of the reset
lassign [dict get $geometry regions central] central_x0 central_y0 central_x1 central_y1
set middle [expr { ($central_y0 + $central_y1) / 2.0 / $dbu }]
set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr { $middle + 6 }] [expr { $middle + 14 }]] -pin_names clk
set_io_pin_constraint -region left:[format "%.2f-%.2f" [expr { $middle - 14 }] [expr { $middle - 6 }]] -pin_names rst_n
puts [format "Pins: clk and rst_n on the west edge at %.1f and %.1f um" [expr { $middle + 10 }] [expr { $middle - 10 }]]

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
