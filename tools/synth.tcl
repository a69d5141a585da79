# Synthesis of demod

lassign $argv butterflies out_dir
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8
puts "synthesis: demod with BUTTERFLIES=$butterflies into $out_dir"

# Read the slow corner, the SRAM view last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

# Read layers and cell sizes, without which the wire-load model doubles the area
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef

# Keep cells out that the layout must not see
# Only dfrtp, dfstp and dfxtp have the scan twins that the flop swap expects. Delay cells are for
# hold repair, scan flops for the swap, and probe and lpflow cells are barred by the platform.
set_dont_use {
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl?b?_* sky130_fd_sc_hd__dl?t?_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Give each tied output its own tie cell, so that scan stitching can rewire every scan_out bit
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Read the RTL listed in rtl/files.f
set rtl_files {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend rtl_files $line
}
close $list
read_slang -top demod -G BUTTERFLIES=$butterflies {*}$rtl_files

# Keep every register of the RTL under its own name and polarity
# Sign-off's RTL check pairs registers by name and can't follow constant or merged ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart in the cell count, while logic is still optimized across them
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the instantiated clock gates, those that are always enabled too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# Build the netlist
set_thread_count 4
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/demod.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
puts "synthesis: worst slack [worst_slack -max]"
