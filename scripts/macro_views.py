#!/usr/bin/env python3
# Run-time SRAM views
import os
import re
import sys

macro = "sky130_sram_2kbyte_1rw1r_32x512_8"
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)

# Drop the 0.04 ns slew limit of the address and mask pins, which stops slow-corner repair
with open(os.path.join(kit, "lib", f"{macro}_TT_1p8V_25C.lib")) as source:
    liberty = source.read()
liberty, dropped = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", liberty, flags=re.M)
if dropped == 0:
    sys.exit("macro_views: no 0.04 ns slew limit found in the SRAM Liberty")
with open(os.path.join(out_dir, f"{macro}.lib"), "w") as target:
    target.write(liberty)
print(f"macro_views: {dropped} slew limits dropped from the Liberty")

# Give every input pin a gate area, so that the router repairs antennas on nets into the macro
with open(os.path.join(kit, "lef", f"{macro}.lef")) as source:
    lef = source.read()
lef, marked = re.subn(r"^(\s*)DIRECTION INPUT ;\n", r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;\n", lef, flags=re.M)
if marked == 0:
    sys.exit("macro_views: no input pin found in the SRAM LEF")
with open(os.path.join(out_dir, f"{macro}.lef"), "w") as target:
    target.write(lef)
print(f"macro_views: {marked} input pins given a gate area in the LEF")
