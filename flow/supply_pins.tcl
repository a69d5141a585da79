# Supply pins at the strap ends

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Make block pins at the west and east ends of each met5 strap, where the chip's straps continue
set pin_length [expr { round(3.2 * $dbu) }]
set pin_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "met5" } {
        continue
      }
      if { [$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax] } {
        continue
      }
      foreach {x0 x1} [list [$die xMin] [expr { [$die xMin] + $pin_length }] \
                            [expr { [$die xMax] - $pin_length }] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
    }
  }
}
puts "Power grid: $pin_count supply pins at the ends of the met5 straps"
if { $pin_count == 0 } {
  utl::error FLW 9040 "No met5 strap reaches the west and east edges of the die."
}
