# Outline and pins of a built layout

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [format %.2f [expr { double($value) / $dbu }]]
}

# Print the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
puts "outline: database $::env(ODB_FILE)"
puts "outline: die [microns [$die dx]] x [microns [$die dy]] um, from ([microns [$die xMin]], [microns [$die yMin]])"
puts "outline: core [microns [$core dx]] x [microns [$core dy]] um, from ([microns [$core xMin]], [microns [$core yMin]])"

# Sort the pins by the die edge they touch
set pin_lines {}
foreach bterm [$block getBTerms] {
  set kind [expr { [$bterm getSigType] in {POWER GROUND} ? "supply" : "signal" }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] == [$die xMin] } {
        set edge west
        set along [list [$box yMin] [$box yMax]]
      } elseif { [$box xMax] == [$die xMax] } {
        set edge east
        set along [list [$box yMin] [$box yMax]]
      } elseif { [$box yMin] == [$die yMin] } {
        set edge south
        set along [list [$box xMin] [$box xMax]]
      } elseif { [$box yMax] == [$die yMax] } {
        set edge north
        set along [list [$box xMin] [$box xMax]]
      } else {
        set edge inside
        set along [list [$box xMin] [$box xMax]]
      }
      set key "$kind,$edge"
      if { $kind eq "signal" } {
        lappend pin_lines "outline: pin [$bterm getName] $edge [[$box getTechLayer] getName]\
          x [microns [$box xMin]] to [microns [$box xMax]], y [microns [$box yMin]] to [microns [$box yMax]] um"
      }
      lappend names($key) [$bterm getName]
      lappend layers($key) [[$box getTechLayer] getName]
      lappend ends($key) {*}$along
      lappend positions($key) [list [$bterm getName] {*}$along]
    }
  }
}

# Print each edge with its layers, the span of its pins and their buses
foreach key [lsort [array names names]] {
  lassign [split $key ,] kind edge
  set span [lsort -integer $ends($key)]
  set buses [dict create]
  foreach name [lsort -unique $names($key)] {
    if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] } {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  set listed {}
  dict for {base indices} $buses {
    if { [llength $indices] == 0 } {
      lappend listed $base
    } else {
      set indices [lsort -integer $indices]
      lappend listed "$base\[[lindex $indices end]:[lindex $indices 0]\]"
    }
  }
  set pin_count [llength [lsort -unique $names($key)]]
  set position_count [llength [lsort -unique $positions($key)]]
  puts "outline: $edge $kind, $pin_count ports at $position_count positions on [lsort -unique $layers($key)],\
    from [microns [lindex $span 0]] to [microns [lindex $span end]] um: [join $listed { }]"
}

# Print each signal pin
puts [join [lsort -dictionary $pin_lines] "\n"]
