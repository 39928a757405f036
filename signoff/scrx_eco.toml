# Sign-off of the Vt recovery ECO (make vt_eco): the closed scrx database with cells moved to RVT
include = "signoff/scrx_eco.limits.toml"
name = "scrx_eco"
design = "design.json"

# Give every tool four times its default time, for 125,000 cells and six macros.
patience = 4

# start: the closed scrx database that the ECO starts from (the routed run, or its repair ECO)
[vars]
start = "flow"
run = "flow_vt"

[files]
synth = "build/flow/results/asap7/scrx/base/1_2_yosys.v"
odb = "build/$run/results/asap7/scrx/base/6_final.odb"
gds = "build/$run/results/asap7/scrx/base/6_final.gds"

# A Vt swap changes only the masters of cells, between flavours that share a footprint and pins: placement, the
# clock tree, the pins, the outline and every wire, via and fill shape on M1 to M9 stay as they were.
[frozen]
start = "build/$start/results/asap7/scrx/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the Vt recovery ECO swaps LVT and SLVT cells off the clock network to RVT twins of the same footprint"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# As in signoff/scrx.toml: the scan ports' budgets in func and the functional ports' in shift.
[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after floorplan and placement"

# Feed points of the supplies: the chip's 16 um bumps in rows 50 um apart, VDD and VSS alternating every 27 um
# (doc/integration.rst). Each bump feeds every M9 strap of its rail under its pad at three points. The lines below
# are written by python3 flow/bumps.py --vdd-first 7.16 --vss-first 4.16 --pitch 6.0 --width 2.0.
[power]
sources.VDD = [["M9", 13.16, 25.00], ["M9", 13.16, 31.00], ["M9", 13.16, 37.00], ["M9", 19.16, 25.00], ["M9", 19.16, 31.00], ["M9", 19.16, 37.00], ["M9", 67.16, 25.00], ["M9", 67.16, 31.00], ["M9", 67.16, 37.00], ["M9", 73.16, 25.00], ["M9", 73.16, 31.00], ["M9", 73.16, 37.00], ["M9", 121.16, 25.00], ["M9", 121.16, 31.00], ["M9", 121.16, 37.00], ["M9", 127.16, 25.00], ["M9", 127.16, 31.00], ["M9", 127.16, 37.00], ["M9", 175.16, 25.00], ["M9", 175.16, 31.00], ["M9", 175.16, 37.00], ["M9", 181.16, 25.00], ["M9", 181.16, 31.00], ["M9", 181.16, 37.00], ["M9", 43.16, 75.00], ["M9", 43.16, 81.00], ["M9", 43.16, 87.00], ["M9", 49.16, 75.00], ["M9", 49.16, 81.00], ["M9", 49.16, 87.00], ["M9", 97.16, 75.00], ["M9", 97.16, 81.00], ["M9", 97.16, 87.00], ["M9", 103.16, 75.00], ["M9", 103.16, 81.00], ["M9", 103.16, 87.00], ["M9", 151.16, 75.00], ["M9", 151.16, 81.00], ["M9", 151.16, 87.00], ["M9", 157.16, 75.00], ["M9", 157.16, 81.00], ["M9", 157.16, 87.00], ["M9", 205.16, 75.00], ["M9", 205.16, 81.00], ["M9", 205.16, 87.00], ["M9", 211.16, 75.00], ["M9", 211.16, 81.00], ["M9", 211.16, 87.00], ["M9", 13.16, 125.00], ["M9", 13.16, 131.00], ["M9", 13.16, 137.00], ["M9", 19.16, 125.00], ["M9", 19.16, 131.00], ["M9", 19.16, 137.00], ["M9", 67.16, 125.00], ["M9", 67.16, 131.00], ["M9", 67.16, 137.00], ["M9", 73.16, 125.00], ["M9", 73.16, 131.00], ["M9", 73.16, 137.00], ["M9", 121.16, 125.00], ["M9", 121.16, 131.00], ["M9", 121.16, 137.00], ["M9", 127.16, 125.00], ["M9", 127.16, 131.00], ["M9", 127.16, 137.00], ["M9", 175.16, 125.00], ["M9", 175.16, 131.00], ["M9", 175.16, 137.00], ["M9", 181.16, 125.00], ["M9", 181.16, 131.00], ["M9", 181.16, 137.00]]
sources.VSS = [["M9", 40.16, 25.00], ["M9", 40.16, 31.00], ["M9", 40.16, 37.00], ["M9", 46.16, 25.00], ["M9", 46.16, 31.00], ["M9", 46.16, 37.00], ["M9", 94.16, 25.00], ["M9", 94.16, 31.00], ["M9", 94.16, 37.00], ["M9", 100.16, 25.00], ["M9", 100.16, 31.00], ["M9", 100.16, 37.00], ["M9", 148.16, 25.00], ["M9", 148.16, 31.00], ["M9", 148.16, 37.00], ["M9", 154.16, 25.00], ["M9", 154.16, 31.00], ["M9", 154.16, 37.00], ["M9", 202.16, 25.00], ["M9", 202.16, 31.00], ["M9", 202.16, 37.00], ["M9", 208.16, 25.00], ["M9", 208.16, 31.00], ["M9", 208.16, 37.00], ["M9", 16.16, 75.00], ["M9", 16.16, 81.00], ["M9", 16.16, 87.00], ["M9", 22.16, 75.00], ["M9", 22.16, 81.00], ["M9", 22.16, 87.00], ["M9", 70.16, 75.00], ["M9", 70.16, 81.00], ["M9", 70.16, 87.00], ["M9", 76.16, 75.00], ["M9", 76.16, 81.00], ["M9", 76.16, 87.00], ["M9", 124.16, 75.00], ["M9", 124.16, 81.00], ["M9", 124.16, 87.00], ["M9", 130.16, 75.00], ["M9", 130.16, 81.00], ["M9", 130.16, 87.00], ["M9", 178.16, 75.00], ["M9", 178.16, 81.00], ["M9", 178.16, 87.00], ["M9", 184.16, 75.00], ["M9", 184.16, 81.00], ["M9", 184.16, 87.00], ["M9", 40.16, 125.00], ["M9", 40.16, 131.00], ["M9", 40.16, 137.00], ["M9", 46.16, 125.00], ["M9", 46.16, 131.00], ["M9", 46.16, 137.00], ["M9", 94.16, 125.00], ["M9", 94.16, 131.00], ["M9", 94.16, 137.00], ["M9", 100.16, 125.00], ["M9", 100.16, 131.00], ["M9", 100.16, 137.00], ["M9", 148.16, 125.00], ["M9", 148.16, 131.00], ["M9", 148.16, 137.00], ["M9", 154.16, 125.00], ["M9", 154.16, 131.00], ["M9", 154.16, 137.00], ["M9", 202.16, 125.00], ["M9", 202.16, 131.00], ["M9", 202.16, 137.00], ["M9", 208.16, 125.00], ["M9", 208.16, 131.00], ["M9", 208.16, 137.00]]
