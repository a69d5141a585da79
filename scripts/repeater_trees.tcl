# Repeater nets of the routed layout

set database $::env(TREE_DB)
set listing $::env(TREE_NETS)
if { ![file readable $database] } {
  puts "Repeater trees: FAIL, cannot read $database"
  exit 1
}
puts "Repeater trees: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the signal input and output terminals of a buffer or inverter, or nothing
proc repeater_terms {master} {
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { lappend inputs $mterm }
      OUTPUT { lappend outputs $mterm }
      default { return {} }
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

# Name a net's pins as instance/terminal, and ports as port:name
proc pin_names {net direction} {
  set names {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set output [expr { [$iterm getIoType] eq "OUTPUT" }]
    if { ($direction eq "driver") == $output } {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    if { ($direction eq "driver") == $input } {
      lappend names "port:[$bterm getName]"
    }
  }
  return $names
}

# List every buffer and inverter with its nets
# Names keep their escapes here, so that the timing session can find the root pins again.
set stream [open $listing.part w]
set nets [dict create]
set repeaters 0
foreach inst [$block getInsts] {
  set terms [repeater_terms [$inst getMaster]]
  if { $terms eq "" } {
    continue
  }
  set ends {}
  foreach mterm $terms {
    set net [[$inst getITerm $mterm] getNet]
    if { $net eq "NULL" } {
      lappend ends "-"
    } else {
      lappend ends [$net getName]
      dict set nets [$net getName] $net
    }
  }
  puts $stream [join [list R [$inst getName] [[$inst getMaster] getName] {*}$ends] \t]
  incr repeaters
}

# Write each of their nets with its routed length, driver and loads
set unrouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    set length "-"
    incr unrouted
  } else {
    set length [format %.2f [expr { double([$wire getLength]) / $dbu }]]
  }
  set drivers [pin_names $net driver]
  if { $drivers eq "" } {
    set drivers "-"
  }
  puts $stream [join [list N $name $length [join $drivers " "] [join [pin_names $net load] " "]] \t]
}
puts $stream "END $repeaters [dict size $nets]"
close $stream
file rename -force $listing.part $listing
puts "Repeater trees: $repeaters buffers and inverters on [dict size $nets] nets, $unrouted nets without routes, in $listing"
