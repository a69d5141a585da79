# Scan chains of a routed database

source [file join [file dirname [info script]] eco_common.tcl]

# Read the database that the change starts from
read_db $::env(ECO_START_ODB)

# Write each chain as a line: the scan_in port, the flip-flops from head to tail, the scan_out port
set out [open $::env(ECO_CHAINS) w]
set flops 0
foreach links [scan_chains] {
  puts $out $links
  puts "ECO chains: [lindex $links 0] to [lindex $links end], [expr { [llength $links] - 2 }] flip-flops, tail [lindex $links end-1]"
  incr flops [expr { [llength $links] - 2 }]
}
close $out
puts "ECO chains: $flops flip-flops written to $::env(ECO_CHAINS)"
