include = "signoff/demod.limits.toml"
design = "designs/demod_eco3.json"
patience = 3

[files]
synth = "build/eco3/synth/demod.v"
def = "build/eco3/layout/results/sky130hd/demod/eco/6_final.def"
gds = "build/eco3/layout/results/sky130hd/demod/eco/6_final.gds"

# Change 3 in metal on the delivered revision, whose final layout make eco3 copies as its start
[frozen]
start = "build/eco3/layout/results/sky130hd/demod/eco/start.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["met5", "via4"]
reason = "change 3 is made in metal alone: the changed logic is built from spare cells that the base already holds, so every cell, the fill and the clock tree stay as they are. The changed nets are routed on met1 to met4, and the router may move other signal wires there to make way; met5 and via4 carry the power grid's top straps and their vias, which the change does not need, so their masks are held. met4 and via3 change, since with them held the route left violations in the central channel"

# change 3 adds, moves, resizes and removes no cell
[[goal]]
figure = "eco3_cells"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0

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
