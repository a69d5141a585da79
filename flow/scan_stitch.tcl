# Scan chains by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Free the synchronizer links for stitching, and hold them again at the end
set held_links {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_links $net
  }
}

# Return the port whose clock reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 9050 "No clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

# Return the centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Return the net on an output pin, making one if it has none
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

# Remove a cell whose outputs drive nothing
# The floorplan gives every tie load a conb_1 of its own, so a scan_out port is driven by a tie
# cell that no other pin shares.
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return
    }
  }
  puts "Scan stitch: removed [$inst getName], which drives nothing"
  odb::dbInst_destroy $inst
}

# Sort scan flip-flops by clock, and pair each synchronizer's first stage with its second
set domain [dict create]
set follower [dict create]
set followers {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  dict lappend domain [clock_source [$inst findITerm CLK]] $inst
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]] } {
    set second ""
    foreach load [[output_net $inst] getITerms] {
      if { [[$load getMTerm] getName] eq "D" } {
        set second [$load getInst]
      }
    }
    if { $second eq "" } {
      utl::error FLW 9051 "Synchronizer stage [$inst getName] drives no second stage."
    }
    dict set follower $inst $second
    lappend followers $second
  }
}
dict for {clock flops} $domain {
  puts "Scan stitch: [llength $flops] scan flip-flops on $clock"
}
if { [lsort [dict keys $domain]] ne {clk hclk} } {
  utl::error FLW 9052 "Scan flip-flops are clocked from [dict keys $domain], expected clk and hclk."
}
puts "Scan stitch: [dict size $follower] synchronizer first stages keep their second stage next in the chain"

# Order flip-flops in bands of columns, serpentine, so that each link is short
# The bands run north and south because east-west tracks are the scarce ones between the macro rows.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr { $x / $band }]
    set key [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Run a chain east along the southern half of its flip-flops and back west along the northern half
# Every scan port is on the west edge, so a chain that ended at the east end of its band left a
# wire of up to 4 mm to its scan_out port, timed at the core period.
proc out_and_back {flops band} {
  set heights [lsort -integer [lmap inst $flops { lindex [centre $inst] 1 }]]
  set middle [lindex $heights [expr { [llength $heights] / 2 }]]
  set outward {}
  set inward {}
  foreach inst $flops {
    if { [lindex [centre $inst] 1] < $middle } {
      lappend outward $inst
    } else {
      lappend inward $inst
    }
  }
  return [concat [serpentine $outward $band] [lreverse [serpentine $inward $band]]]
}

# Share the clk flip-flops among the first chains by columns, west to east, and give hclk the last
set band [expr { 20 * [$block getDbUnitsPerMicron] }]
set core_flops {}
foreach inst [dict get $domain clk] {
  if { $inst ni $followers } {
    lappend core_flops [list [lindex [centre $inst] 0] $inst]
  }
}
set core_flops [lmap item [lsort -integer -index 0 $core_flops] { lindex $item 1 }]
set core_chains [expr { $chain_count - 1 }]
set per_chain [expr { int(ceil([llength $core_flops] / double($core_chains))) }]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [out_and_back [lrange $core_flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]] $band]
}
set fabric_flops {}
foreach inst [dict get $domain hclk] {
  if { $inst ni $followers } {
    lappend fabric_flops $inst
  }
}
lappend chains [out_and_back $fabric_flops $band]

# Put each second stage straight after its first stage
set ordered {}
foreach chain $chains {
  set links {}
  foreach inst $chain {
    lappend links $inst
    if { [dict exists $follower $inst] } {
      lappend links [dict get $follower $inst]
    }
  }
  lappend ordered $links
}

# Stitch each chain from scan_in to scan_out
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set links [lindex $ordered $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_in [$port getNet]
  if { $port_in eq "NULL" } {
    set port_in [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_in
  }

  # Buffer scan_in at its pin
  # The port buffers of placement are gone by now, since the chains' inputs had no load then, and
  # a chain whose first flop took the port straight left the port with no buffer.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_in
  [$buffer findITerm X] connect $previous
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr { [[$block getCoreArea] xMin] + [$block getDbUnitsPerMicron] }] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set length 0
  set last_point ""
  foreach inst $links {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set enable [$inst findITerm SCE]
    if { [$enable getNet] ne $scan_enable } {
      $enable disconnect
      $enable connect $scan_enable
    }
    set previous [output_net $inst]
    lassign [centre $inst] x y
    if { $last_point ne "" } {
      set length [expr { $length + abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1]) }]
    }
    set last_point [list $x $y]
  }

  # Drive scan_out from the tail, in place of the constant that the netlist ties to it
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || [[$driver getInst] findITerm A] eq "NULL" } {
    if { $driver ne "" } {
      $driver disconnect
      remove_if_unused [$driver getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $port_net
    set driver [$buffer findITerm X]
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  lassign [centre [lindex $links end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Remove a tie cell that now drives nothing
  if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    remove_if_unused $tie
  }

  set clock [expr { $chain == $chain_count - 1 ? "hclk" : "clk" }]
  puts [format "Scan stitch: chain %d on %s, %d flip-flops, %.0f um of links, tail %s" \
    $chain $clock [llength $links] [expr { $length / double([$block getDbUnitsPerMicron]) }] [[lindex $links end] getName]]
}

# Connect the supplies of the scan buffers
global_connect

# Hold the synchronizer links again
foreach net $held_links {
  $net setDoNotTouch 1
}
