# Functional change in metal, on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a cell by the name that synthesis gave it
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 9170 "Cell $name of the patch is not in the layout."
  }
  return $inst
}

# Return whether a spare is free: its inputs on spare ties and its outputs open
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ($net eq "NULL" || ![string match "spare_*" [$net getName]]) } {
      return 0
    }
  }
  return 1
}

# Write the free spares and the place of every cell
if { $::env(ECO_STEP) eq "layout" } {
  set out [open $::env(ECO_LAYOUT) w]
  set free 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    puts $out "cell $name $x $y [[$inst getMaster] getName]"
    if { [string match "spare_*" $name] && [$inst findITerm SCD] eq "NULL" && [is_free_spare $inst] } {
      puts $out "spare $name [[$inst getMaster] getName] $x $y"
      incr free
    }
  }
  close $out
  puts "ECO spares: $free free spare gates written to $::env(ECO_LAYOUT)"
  exit
}

# Read the plan
set plan [split [string trim [read [open $::env(ECO_PLAN)]]] \n]
set port_net [dict create]
set sinks {}
set changed [dict create]
foreach line $plan {
  lassign $line role port instance pin
  if { $role ni {source old sink} } {
    continue
  }
  set iterm [[find_cell $instance] findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 9171 "Cell $instance has no pin $pin."
  }
  if { $role eq "sink" } {
    lappend sinks $port $iterm
    continue
  }
  if { [$iterm getNet] eq "NULL" } {
    utl::error FLW 9172 "Pin $instance/$pin of the patch port $port has no net."
  }
  dict set port_net $port [$iterm getNet]
  dict set changed [[$iterm getNet] getName] 1
}

# Return the layout net of a patch net, making one for the patch's own nets
proc patch_net {net} {
  global port_net block
  if { ![dict exists $port_net $net] } {
    set name "eco3_[string trim $net _]"
    set layout_net [$block findNet $name]
    if { $layout_net eq "NULL" } {
      set layout_net [odb::dbNet_create $block $name]
    }
    dict set port_net $net $layout_net
  }
  return [dict get $port_net $net]
}

# Free a net of dont_touch for rewiring, and remember to hold it again
set held [dict create]
proc free_net {net} {
  global held
  if { $net ne "NULL" && [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    dict set held [$net getName] 1
  }
}

# Wire each gate of the patch on its spare
# A used spare loses dont_touch, since it is now logic that later repair may size.
set used {}
set lost [dict create]
foreach line $plan {
  lassign $line role spare master pins distance
  if { $role ne "gate" } {
    continue
  }
  set inst [find_cell $spare]
  if { [[$inst getMaster] getName] ne $master || ![is_free_spare $inst] } {
    utl::error FLW 9173 "Spare $spare is not a free $master."
  }
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    free_net [$iterm getNet]
    if { [$iterm getNet] ne "NULL" } {
      dict set changed [[$iterm getNet] getName] 1
      dict set lost [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    if { $net eq "@high" } {
      # A stand-in's input held at 1 goes onto its group's high tie
      set group [regsub {_[a-z0-9]+_[0-9]+$} $spare ""]
      set layout_net [$block findNet ${group}_high]
      if { $layout_net eq "NULL" } {
        utl::error FLW 9174 "Spare $spare has no high tie ${group}_high."
      }
    } else {
      set layout_net [patch_net $net]
    }
    free_net $layout_net
    $iterm connect $layout_net
    dict set changed [$layout_net getName] 1
  }
  lappend used $spare
  puts [format "ECO spares: %s as %s, %.1f um from its target" $spare [regsub {sky130_fd_sc_hd__} $master ""] $distance]
}

# Move each changed register input onto the patch
foreach {port iterm} $sinks {
  free_net [$iterm getNet]
  dict set changed [[$iterm getNet] getName] 1
  dict set lost [[$iterm getNet] getName] 1
  $iterm disconnect
  set layout_net [patch_net $port]
  $iterm connect $layout_net
  dict set changed [$layout_net getName] 1
  puts "ECO spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$layout_net getName]"
}

# Hold the freed nets again
foreach name [dict keys $held] {
  [$block findNet $name] setDoNotTouch 1
}

# Take the wires off every net that lost a pin, and list the changed nets
# A net that only gained pins keeps its wires, and routing adds the branches to the new pins, so
# that its wires on held layers stay. A net that lost a pin is routed anew, since its old wire
# still reaches the pin, which is now on another net.
set out [open $::env(ECO_CHANGED_NETS) w]
set rerouted 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if { [dict exists $lost $name] || [$net getWire] eq "NULL" } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out "$name anew"
    incr rerouted
  } else {
    puts $out "$name branch"
  }
}
close $out
puts "ECO spares: [llength $used] spare cells used, [dict size $changed] nets changed, $rerouted of them routed anew, listed in $::env(ECO_CHANGED_NETS)"
write_db $::env(ECO_EDITED_ODB)
write_def $::env(ECO_EDITED_DEF)
