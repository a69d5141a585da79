# Scan shift mode constraints

# Core clock from the tester, 20 MHz
# The tester drives clk and hclk in phase from its one scan clock.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock from the tester, 20 MHz
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode high, so that rst_n reaches the flops past the synchronizer
set_case_analysis 1 [get_ports test_mode]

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

# Tester timing counts from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Scan chains 0 to 6 and the core ports
set core_inputs [get_ports {smp_valid smp_i smp_q smp_slot smp_sos llr_ready test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 20.0 $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set core_outputs [get_ports {smp_ready llr_valid llr_data llr_qam llr_slot llr_first llr_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 20.0 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs

# Core reset
# The tester holds rst_n inactive while it shifts, so it is a constant in this mode. Its recovery and
# removal are timed in the functional mode, where it is asynchronous.
set_input_delay {*}$clk_outside -max 20.0 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_n]

# Scan chain 7, which holds the hclk flops, and the AHB-Lite ports
set bus_inputs [get_ports {hresetn hsel hwrite hready haddr htrans hsize hwdata scan_in[7]}]
set_input_delay {*}$hclk_outside -max 20.0 $bus_inputs
set_input_delay {*}$hclk_outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata scan_out[7]}]
set_output_delay {*}$hclk_outside -max 20.0 $bus_outputs
set_output_delay {*}$hclk_outside -min 0.0 $bus_outputs

# Scan enable
# The tester switches scan_en between shift and capture within its budget of the scan clock's
# edge, so it is left free here and its setup and hold are timed at every scan enable, clock-gate
# test enable and SRAM select of both clocks.
set_input_delay {*}$clk_outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]

# Paths between the clocks' registers
# No chain mixes the clocks, and capture paths from one clock's registers to the other's end at
# two-flop synchronizers or at hold registers that one qualifies, so bound them by one core period
# and skip hold, as in the functional mode.
set_max_delay 11.198 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 11.198 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
