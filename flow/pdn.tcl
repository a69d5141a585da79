# Power grid

source [file join [file dirname [info script]] common.tcl]

set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
array set channel [dict get $geometry channels]

# Connect cell and macro supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place met4 pairs so that each vertical channel gets one pair at its centre
# The vertical channels carry the port 0 and port 1 buses north and south on met2 and met4,
# so the pitch is a whole fraction of the column pitch and the pattern is phased on those channels.
set strap_width 1.6
set column_pitch [expr { [dict get $geometry macro_width] + $channel(vertical) }]
set pairs_per_column [expr { max(1, round($column_pitch / ($::env(PDN_MET4_PITCH) * $dbu))) }]
set met4_pitch [expr { 10 * round($column_pitch / (10.0 * $pairs_per_column)) }]
set first_channel_centre [expr { $core_x0 + $channel(west) + [dict get $geometry macro_width] + $channel(vertical) / 2.0 }]
set met4_offset [expr { fmod($first_channel_centre - $met4_pitch / 4.0 - $strap_width * $dbu / 2.0 - $core_x0, $met4_pitch) }]

# Keep met5 straps of each rail within the limit
set met5_width 3.2
set met5_pitch $::env(PDN_MET5_PITCH)

# Rails and straps of the standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width \
  -pitch [expr { $met4_pitch / $dbu }] -offset [format %.2f [expr { $met4_offset / $dbu }]]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset [format %.2f [expr { $met5_pitch / 4.0 }]] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps to the macros' met4 supply pins
define_pdn_grid -name banks -macro -default -grid_over_boundary -halo $::env(MACRO_KEEPOUT)
add_pdn_connect -grid banks -layers {met4 met5}

puts [format "Power grid: met4 pitch %.2f um, %d pairs a column, met5 pitch %.2f um a rail" \
  [expr { $met4_pitch / $dbu }] $pairs_per_column $met5_pitch]
