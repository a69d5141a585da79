# Brambling-DEMOD sign-off limits, from the statement of work

kind = "block"
kit = "sky130hd"

# planned 37,000 placed cells; this ceiling is twice that
cells = 74000

# setup at ss, 1.60 V, 100 C; hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# signals on met1 to met4; met4 and met5 carry the grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counted at 5 mW for power and IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# crossings and asynchronous inputs bounded by the core period
[timing]
max_delay_ns = 11.198

# core clock, 89.30 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.198
uncertainty_ns = [0.05, 0.35]

# AHB-Lite fabric clock, 50 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 20 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# AHB-Lite, 9 ns both ways
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# channelizer 4.5 ns in, decoder 5.0 ns out
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# one channel-symbol within 8,100 of a slot's 16,200 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 8100

# the 3.5:1 strip of the block's column, in which the ten SRAMs fill about three quarters:
# a core of about 3,644 x 1,041 um and its die
[[goal]]
figure = "die_area_um2"
max = 3850000
