include = "signoff/demod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/demod.v"
def = "build/flow/results/sky130hd/demod/base/6_final.def"
gds = "build/flow/results/sky130hd/demod/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sram_2kbyte_model.sv"]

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
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"
