# Shared queries of the functional changes

# Return the cell that drives a net, or an empty string for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the input pin of a cell with one signal input and one output, such as a repair buffer
proc single_input {inst} {
  if { [$inst findITerm SCD] ne "NULL" } {
    return "NULL"
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  if { [llength $inputs] != 1 || $outputs != 1 } {
    return "NULL"
  }
  return [lindex $inputs 0]
}

# Follow a net back through buffers to a scan flip-flop or a port
proc chain_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    if { [$driver findITerm SCD] ne "NULL" } {
      return [list flop [$driver getName]]
    }
    set input [single_input $driver]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the chains, each a list of the scan_in port, the flip-flops from head to tail and the
# scan_out port, leaving out the named flip-flops
proc scan_chains {{outside {}}} {
  set block [ord::get_db_block]
  set next [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm SCD] eq "NULL" || [$inst getName] in $outside } {
      continue
    }
    incr flop_count
    set source [chain_source [[$inst findITerm SCD] getNet]]
    if { $source eq "" } {
      utl::error FLW 9101 "No scan flip-flop or port drives [$inst getName]/SCD."
    }
    if { [dict exists $next [lindex $source 1]] } {
      utl::error FLW 9104 "[lindex $source 1] drives the scan inputs of two flip-flops."
    }
    dict set next [lindex $source 1] [$inst getName]
  }

  set chains {}
  set linked 0
  set chain 0
  while { [set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
    set out_source [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set name [$in_port getName]
    set links [list $name]
    while { [dict exists $next $name] } {
      set name [dict get $next $name]
      lappend links $name
    }
    if { [lindex $out_source 1] ne $name } {
      utl::error FLW 9102 "Chain $chain ends at $name, but scan_out\[$chain\] comes from [lindex $out_source 1]."
    }
    lappend links "scan_out\[$chain\]"
    lappend chains $links
    incr linked [expr { [llength $links] - 2 }]
    incr chain
  }
  if { $linked != $flop_count } {
    utl::error FLW 9103 "The chains hold $linked of $flop_count scan flip-flops."
  }
  return $chains
}

# Return each spare cell with its master, place, orientation, dont_touch and the nets of its pins
# Scan pins are left out, since a change may splice a new flip-flop into a chain next to a spare.
proc spare_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_*" [$inst getName]] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm getSigType] in {POWER GROUND} || $pin in {SCD SCE Q} } {
        continue
      }
      set net [$iterm getNet]
      lappend pins $pin [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst isDoNotTouch] $pins]
  }
  return $state
}

# Return the spare cells that a change removed, moved, resized or rewired, or left with an input
# on a net that nothing drives
proc spare_faults {start_state} {
  set now [spare_state]
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_*" [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || ([llength [$net getBTerms]] == 0 && [$net getFirstOutput] eq "NULL") } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] undriven"
      }
    }
  }
  dict for {name state} $start_state {
    if { ![dict exists $now $name] } {
      lappend faults "$name removed"
    } elseif { [dict get $now $name] ne $state } {
      lappend faults "$name from {$state} to {[dict get $now $name]}"
    }
  }
  return $faults
}
