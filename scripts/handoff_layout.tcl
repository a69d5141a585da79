# Abstract and supply netlist

read_db $::env(ODB_FILE)

# Write the abstract with every layer in use blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
puts "handoff: wrote $::env(LEF_FILE)"

# Find the filler masters, which have no devices
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_SPACER" } {
      lappend fillers [$master getName]
    }
  }
}

# Write the netlist with supply connections, for LVS and power-aware simulation
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(SUPPLY_NETLIST_FILE)
puts "handoff: wrote $::env(SUPPLY_NETLIST_FILE) without [llength $fillers] filler masters"
