# Macro placement

source [file join [file dirname [info script]] common.tcl]

set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set banks [bank_macros]

# Report the channels
foreach {side width} [dict get $geometry channels] {
  puts [format "Macros: %s channel %.2f um" $side [expr { $width / double($dbu) }]]
}

# Place each bank at its column and row, port 1 towards the central channel
dict for {bank site} [dict get $geometry sites] {
  if { ![dict exists $banks $bank] } {
    utl::error FLW 9010 "Bank $bank is missing from the netlist."
  }
  lassign $site x y orient column row
  set inst [dict get $banks $bank]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %-8s %-26s column %d %-5s %s at (%.2f, %.2f) to (%.2f, %.2f)" \
    $bank [$inst getName] [expr { $column + 1 }] $row $orient \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

if { [dict size $banks] != [dict size [dict get $geometry sites]] } {
  utl::error FLW 9011 "The netlist has [dict size $banks] banks, the floorplan places [dict size [dict get $geometry sites]]."
}
