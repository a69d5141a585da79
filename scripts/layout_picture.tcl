# Layout picture

# Take the layout as DEF, because the viewer cannot read the router's database
set layout [expr { [info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(RESULTS_DIR)/3_place.def" }]
set picture [expr { [info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(REPORTS_DIR)/demod_placed.png" }]
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400 }]
if { ![file exists $layout] } {
  puts "Picture: FAIL, $layout does not exist"
  exit 1
}

# Read the views and the layout
puts "Picture: reading $layout"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# Count what the picture shows
set cells 0
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    incr macros
  } elseif { [$inst isPlaced] } {
    incr cells
  }
}
puts "Picture: $macros macros and $cells placed cells"
if { $macros == 0 } {
  puts "Picture: FAIL, the layout holds no macros"
  exit 1
}

# Draw cells and macros over the met5 straps, without rails, met4 and signal wires
file mkdir [file dirname $picture]
# Hide the signal wires of a placement, and keep them with PICTURE_WIRES=1 for a routed layout
set options {}
if { ![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES) } {
  foreach layer {li1 met1 met2 met3 met4} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Signal false}
} else {
  lappend options -display_option {Layers/li1 false} -display_option {Layers/met5 false}
}
lappend options -display_option {Misc/Instances/Names false}
save_image {*}$options -width $width $picture

if { ![file exists $picture] || [file size $picture] == 0 } {
  puts "Picture: FAIL, no image written to $picture"
  exit 1
}
puts "Picture: wrote $picture ([file size $picture] bytes)"
