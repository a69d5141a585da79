# Timing repair after the clock tree

source [file join [file dirname [info script]] common.tcl]

# Hang the detached macro clock pins on their registers' leaves
foreach {iterm register} $::detached_macro_clocks {
  $iterm connect [$register getNet]
}

# Read the constraints again with the clock propagated
# The flow drops SDC_FILE before this step, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Find the registers' mean clock arrival
set macro_clock_pins {}
foreach inst [dict values [bank_macros]] {
  foreach mterm {clk0 clk1} {
    lappend macro_clock_pins "[$inst getName]/$mterm"
  }
}
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if { [get_full_name $pin] ni $macro_clock_pins } {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr { [tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] }]

# Drive each macro clock pin from a clock buffer beside its gate
# The tree builder puts the banks' clock gates near the root, and each gate drives its macro pin
# alone, so the pins arrive over 1 ns before the registers. The delay goes in after the gate so
# that the gate's enable timing stays as the tree left it. A clkbuf_4 drives the pin, since a
# delay cell alone gives it an edge over 0.35 ns at ss.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_clock_buffers {}
foreach name $macro_clock_pins {
  set iterm [[ord::get_db_block] findITerm $name]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list $name] \
    -location $location -buffer_name macro_clock_buffer -net_name macro_clock]
  dict set macro_clock_buffers $name [list $buffer $location]
}
estimate_parasitics -placement

# Add clock delay cells ahead of each buffer until its pin reaches the registers' mean
# A clkdlybuf4s25_1 adds about 0.48 ns at ss, so a pin stops within 0.25 ns of the mean.
set delay_cells 0
for {set round 0} {$round < 8} {incr round} {
  set added 0
  dict for {name entry} $macro_clock_buffers {
    lassign $entry buffer location
    set early [expr { $register_mean - [get_property [get_pins $name] arrival_max_rise] }]
    if { $early < 0.25 } {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -load_pins [list "[get_name $buffer]/A"] \
      -location $location -buffer_name macro_clock_delay -net_name macro_clock
    incr added
  }
  if { $added == 0 } {
    break
  }
  incr delay_cells $added
  estimate_parasitics -placement
}

# Keep the new cells from timing repair and report the pins
set_dont_touch [get_cells {macro_clock_buffer* macro_clock_delay*}]
puts [format "Clock: registers' mean clock arrival %.3f ns at ss; %d delay cells on %d macro clock pins" \
  $register_mean $delay_cells [llength $macro_clock_pins]]
foreach name $macro_clock_pins {
  puts [format "Clock: %-34s %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
}

# Repair slew and capacitance with a margin for the wires that global routing will detour
repair_design -slew_margin $::env(CTS_SLEW_MARGIN) -cap_margin $::env(CTS_SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement

# Repair timing with the balanced tree, keeping a setup margin for the global routes
set routed_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) $routed_margin
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
