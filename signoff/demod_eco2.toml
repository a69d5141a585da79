include = "signoff/demod.limits.toml"
design = "designs/demod_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/demod.v"
def = "build/eco2/layout/results/sky130hd/demod/eco/6_final.def"
gds = "build/eco2/layout/results/sky130hd/demod/eco/6_final.gds"

# Change 2 on the layout of change 1, which make eco2 copies as its start
# The cells named one by one are the start's cells that the change removes or moves. The list is written by
# scripts/eco_except.py from build/eco2/eco_cells.txt, and must be written again whenever the
# start's layout changes, since their names come from its build.
[frozen]
start = "build/eco2/layout/results/sky130hd/demod/eco/start.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
except = [
  "u_regs.err_rise*", "eco2_clkbuf_leaf*", "u_regs._0710_",
]
reason = "change 2 adds the sticky error-rise flag and its slot to STATUS in the register file. Its new registers keep their RTL names and join the clock tree as new sinks, and new leaf drivers (eco2_clkbuf_leaf_*) hang on their neighbours' nets for the registers that no nearby leaf had room for. The listed start cells lose their loads to the patch and are removed. Added gates, repair buffers and diodes carry the prefix eco2_ and change no start cell."

# change 2 may add and move at most 250 cells
[[goal]]
figure = "eco2_cells"
value = "cells_added + cells_moved"
max = 250

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_2kbyte_model.sv"]
# The layout's run-time copy of the kit's LEF, with antenna gate area on the inputs
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted and released through the core reset synchronizer on clk edges"

[[timing.macro_pin]]
name = ["u_work_ports.u_work*.u_macro/addr0*", "u_work_ports.u_work*.u_macro/addr1*", "u_work_ports.u_work*.u_macro/wmask0*",
        "u_est_ports.u_est*.u_macro/addr0*", "u_est_ports.u_est*.u_macro/addr1*", "u_est_ports.u_est*.u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns slew limit on address and mask pins that no kit cell meets; held to the SDC's limit instead"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave answers IDLE like BUSY and SEQ like NONSEQ, so only htrans[1] decides whether a transfer starts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_est_ports.init_done"]
reason = "request and acknowledge levels of the four-phase register handshake, and the core's initialization-done level for the fabric's core-ready flag; each enters a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_addr", "u_ahb.req_wdata", "u_ahb.req_write"]
reason = "hold registers that the fabric side keeps steady from before it raises the request until it sees the acknowledge; the core reads them only when its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "read data that the core keeps steady from before it raises the acknowledge until the request falls; the fabric samples it only when its synchronized acknowledge is high"
