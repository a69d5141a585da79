# Scan flip-flop swap

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" || [$block findBTerm scan_en] eq "NULL" } {
  utl::error FLW 9020 "The design has no scan_en port."
}

# Collect the flip-flops first, because the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "" } {
    continue
  }
  if { [$db findMaster $twin] eq "NULL" } {
    utl::error FLW 9021 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin $twin."
  }
  lappend flops $inst
}

# Replace each flip-flop by its twin under the same name
# swapMaster refuses masters with more pins, so each twin is a new instance. SCE takes
# scan_en and SCD the flip-flop's own output, which holds it in shift until the chains are stitched.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  set output [$scan_flop findITerm Q]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block "${name}_scan_hold"]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped [$twin getName]
}

# Report the swap
dict for {master count} $swapped {
  puts [format "Scan swap: %6d %s" $count $master]
}
puts "Scan swap: [llength $flops] flip-flops now scan flip-flops"

# Fail on any flip-flop left without a twin
foreach inst [$block getInsts] {
  if { [regexp {__e?df} [[$inst getMaster] getName]] } {
    utl::error FLW 9022 "[$inst getName] is still a plain flip-flop."
  }
}

# Keep each synchronizer's stages joined by a bare wire
# Timing-driven placement may otherwise buffer the link between two stages that it spreads apart,
# which adds delay inside the metastability window and hides the second stage from the chain stitch.
set sync_links 0
foreach inst [$block getInsts] {
  if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]] || [$inst findITerm Q] eq "NULL" } {
    continue
  }
  set link [[$inst findITerm Q] getNet]
  if { $link eq "NULL" } {
    utl::error FLW 9023 "Synchronizer stage [$inst getName] has no output net."
  }
  $link setDoNotTouch 1
  incr sync_links
}
puts "Scan swap: $sync_links synchronizer links kept as bare wires"
