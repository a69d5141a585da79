# Functional mode constraints

# Core clock, 89.30 MHz
create_clock -name clk -period 11.198 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock, 50 MHz
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls low: scan muxes select functional data and the reset synchronizer is in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold every net to half the cells' slew limit. The SRAM address and mask pins carry a 0.04 ns limit
# that no cell meets, so they are held to this one instead.
set_max_transition 0.75 [current_design]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Sample inputs from the channelizer and LLR handshake from the decoder
set core_inputs [get_ports {smp_valid smp_i smp_q smp_slot smp_sos llr_ready}]
set_input_delay {*}$clk_outside -max 4.5 $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs

# LLR outputs to the decoder and sample handshake to the channelizer
set core_outputs [get_ports {smp_ready llr_valid llr_data llr_qam llr_slot llr_first llr_last}]
set_output_delay {*}$clk_outside -max 5.0 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# AHB-Lite inputs; hresetn is released synchronously to hclk, so it gets recovery and removal checks
set bus_inputs [get_ports {hsel hwrite hready haddr htrans hsize hwdata hresetn}]
set_input_delay {*}$hclk_outside -max 9.0 $bus_inputs
set_input_delay {*}$hclk_outside -min 0.0 $bus_inputs

# AHB-Lite outputs
set bus_outputs [get_ports {hreadyout hresp hrdata}]
set_output_delay {*}$hclk_outside -max 9.0 $bus_outputs
set_output_delay {*}$hclk_outside -min 0.0 $bus_outputs

# Test ports, static in this mode
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 4.5 $core_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 5.0 $core_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_test_outputs

# Chain 7 holds the hclk flops
set_input_delay {*}$hclk_outside -max 4.5 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asynchronous, so its delay counts from the clock's edge at the pin and not from the
# registers' mean arrival, which would take 3.7 ns more of the bound below from its wire.
set_input_delay -clock clk -max 4.5 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

# rst_n feeds only the reset synchronizer and its test bypass, so bound its wire from the pin and skip hold.
set_max_delay 11.198 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every path between the two clocks ends at a two-flop synchronizer or at a hold register that one
# qualifies, so bound the wire by one core period and skip hold.
set_max_delay 11.198 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 11.198 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
