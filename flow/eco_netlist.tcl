# Patched netlist with the routed database's scan chains

# Read the patched netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Swap every flip-flop for its scan twin, as the floorplan step does
source [file join [file dirname [info script]] scan_swap.tcl]

# Free the nets that the swap keeps from later steps, since the chains are relinked here
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
  }
}

# Remove a cell whose outputs drive nothing
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Add the start's spare cells with their ties
# Their flip-flops are clocked from the clock port, whose tree the start already gives them, their
# scan enables come from the scan_en port, whose buffers the start already has, and their scan
# data inputs are joined below with the chains.
set core_clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
foreach line [split [string trim [read [open $::env(ECO_SPARES)]]] \n] {
  lassign $line name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $pins {
    if { $pin eq "SCD" } {
      continue
    }
    if { $pin eq "CLK" } {
      [$inst findITerm CLK] connect $core_clock
      continue
    }
    if { $pin eq "SCE" } {
      [$inst findITerm SCE] connect $scan_enable
      continue
    }
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  incr spare_count
}
puts "ECO netlist: $spare_count spare cells of the start added"

# Relink the flip-flops in the order of the routed chains
# A flip-flop that the patch removed drops out of its chain. New flip-flops keep their own output
# on SCD here and join a chain by location once they are placed.
set chained [dict create]
set dropped {}
set chains [split [string trim [read [open $::env(ECO_CHAINS)]]] \n]
foreach links $chains {
  set in_port [$block findBTerm [lindex $links 0]]
  set previous [$in_port getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block [lindex $links 0]]
    $in_port connect $previous
  }
  set length 0
  foreach name [lrange $links 1 end-1] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      lappend dropped $name
      continue
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
    dict set chained $name 1
    incr length
  }

  # Drive scan_out from the tail through a buffer, in place of the tie cell
  set out_port [$block findBTerm [lindex $links end]]
  set port_net [$out_port getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      remove_if_unused $tie
    }
  }
  regexp {\[([0-9]+)\]} [lindex $links end] -> index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts "ECO netlist: chain $index, $length flip-flops"
}

# Report the flip-flops that the patch adds or removes
set added {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]] } {
    lappend added [$inst getName]
  }
}
puts "ECO netlist: [llength $added] new flip-flops, [llength $dropped] removed from the chains"
foreach name $added {
  puts "ECO netlist: new $name"
}
foreach name $dropped {
  puts "ECO netlist: removed $name"
}

write_verilog $::env(ECO_SCAN_NETLIST)
