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

# Write each spare cell as a line: its name, its master and its pins with their nets
# The patched netlist takes them on, so that the change keeps them where they are.
set out [open $::env(ECO_SPARES) w]
set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if { ![string match "spare_*" [$inst getName]] } {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  puts $out [list [$inst getName] [[$inst getMaster] getName] $pins]
  incr spares
}
close $out
puts "ECO chains: $spares spare cells written to $::env(ECO_SPARES)"
