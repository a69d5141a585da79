# Spare cell pool

set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of one group, after its tie cell
set group_kinds {
  sdfrtp_1 1 inv_2 2 buf_4 1 nand2_2 2 nor2_2 2 a21oi_2 1 o21ai_2 1
  a22oi_2 1 o22ai_2 1 xor2_2 1 mux2_2 1
}
set core_clock [[$block findBTerm clk] getNet]

# Find the anchors of a unit's groups
# The unit's placed cells are cut into as many slices west to east as it takes groups, and a group
# goes to the median point of its slice, so that it stands among the logic that a change would
# touch.
proc group_anchors {block unit count} {
  set points {}
  foreach inst [$block getInsts] {
    if { [string first "$unit." [$inst getName]] != 0 || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [llength $points] < $count } {
    utl::error FLW 9160 "Unit $unit has [llength $points] placed cells, too few for $count spare groups."
  }
  set points [lsort -integer -index 0 $points]
  set anchors {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr { $slice * [llength $points] / $count }]
    set last [expr { ($slice + 1) * [llength $points] / $count - 1 }]
    set part [lrange $points $first $last]
    set middle [expr { [llength $part] / 2 }]
    set x [lindex [lsort -integer -index 0 $part] $middle 0]
    set y [lindex [lsort -integer -index 1 $part] $middle 1]
    lappend anchors [list $x $y]
  }
  return $anchors
}

# Place and tie the groups
# Cells go in short rows around the anchor, and detailed placement legalizes them with the rest.
# Gates and tie cells are dont_touch, so that repair neither uses nor removes them. Flops stay free
# of it, because the tree builder stops at a dont_touch sink.
set total 0
set area 0.0
set kinds [dict create]
foreach {unit count} $::env(SPARE_GROUPS) {
  set label [string map {u_ "" g_second. ""} $unit]
  set index 0
  foreach anchor [group_anchors $block $unit $count] {
    set prefix "spare_${label}_$index"
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set members [list $tie]
    foreach {kind number} $group_kinds {
      for {set copy 0} {$copy < $number} {incr copy} {
        set master [$db findMaster "sky130_fd_sc_hd__$kind"]
        set name [regsub {_[0-9]+$} $kind ""]
        set inst [odb::dbInst_create $block $master "${prefix}_${name}_$copy"]
        foreach iterm [$inst getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $core_clock }
            RESET_B { $iterm connect $high }
            SCD - SCE { }
            default { $iterm connect $low }
          }
        }
        lappend members $inst
      }
    }

    # Lay the group in rows of about 20 um around its anchor
    lassign $anchor x_anchor y_anchor
    set x [expr { $x_anchor - 10 * $um }]
    set y [expr { $y_anchor - $row_height }]
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if { $x + $width > $x_anchor + 10 * $um } {
        set x [expr { $x_anchor - 10 * $um }]
        set y [expr { $y + $row_height }]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr { $x + $width }]
      set kind [[$inst getMaster] getName]
      dict incr kinds $kind
      set area [expr { $area + [[$inst getMaster] getArea] / double($um * $um) }]
      incr total
      if { [$inst findITerm SCD] eq "NULL" } {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "Spares: group %s beside %s at (%.1f, %.1f) um, %d cells" $prefix $unit \
      [expr { $x_anchor / double($um) }] [expr { $y_anchor / double($um) }] [llength $members]]
    incr index
  }
}
dict for {kind number} $kinds {
  puts "Spares: $number $kind"
}
puts [format "Spares: %d cells of %.1f um2" $total $area]
