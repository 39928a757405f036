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

# Feed points of the supplies: the chip's 16 um bumps stand on the block's M9 straps, each rail's at about 54 um by
# 50 um, VDD and VSS interleaved (doc/integration.rst). Each bump feeds its strap at three points under the pad.
[power]
sources.VDD = [["M9", 28.96, 24.00], ["M9", 28.96, 30.00], ["M9", 28.96, 36.00], ["M9", 28.96, 74.00], ["M9", 28.96, 80.00], ["M9", 28.96, 86.00], ["M9", 28.96, 124.00], ["M9", 28.96, 130.00], ["M9", 28.96, 136.00], ["M9", 82.96, 24.00], ["M9", 82.96, 30.00], ["M9", 82.96, 36.00], ["M9", 82.96, 74.00], ["M9", 82.96, 80.00], ["M9", 82.96, 86.00], ["M9", 82.96, 124.00], ["M9", 82.96, 130.00], ["M9", 82.96, 136.00], ["M9", 136.96, 24.00], ["M9", 136.96, 30.00], ["M9", 136.96, 36.00], ["M9", 136.96, 74.00], ["M9", 136.96, 80.00], ["M9", 136.96, 86.00], ["M9", 136.96, 124.00], ["M9", 136.96, 130.00], ["M9", 136.96, 136.00], ["M9", 190.96, 24.00], ["M9", 190.96, 30.00], ["M9", 190.96, 36.00], ["M9", 190.96, 74.00], ["M9", 190.96, 80.00], ["M9", 190.96, 86.00], ["M9", 190.96, 124.00], ["M9", 190.96, 130.00], ["M9", 190.96, 136.00]]
sources.VSS = [["M9", 58.16, 49.00], ["M9", 58.16, 55.00], ["M9", 58.16, 61.00], ["M9", 58.16, 99.00], ["M9", 58.16, 105.00], ["M9", 58.16, 111.00], ["M9", 58.16, 144.00], ["M9", 58.16, 150.00], ["M9", 58.16, 156.00], ["M9", 112.16, 49.00], ["M9", 112.16, 55.00], ["M9", 112.16, 61.00], ["M9", 112.16, 99.00], ["M9", 112.16, 105.00], ["M9", 112.16, 111.00], ["M9", 112.16, 144.00], ["M9", 112.16, 150.00], ["M9", 112.16, 156.00], ["M9", 166.16, 49.00], ["M9", 166.16, 55.00], ["M9", 166.16, 61.00], ["M9", 166.16, 99.00], ["M9", 166.16, 105.00], ["M9", 166.16, 111.00], ["M9", 166.16, 144.00], ["M9", 166.16, 150.00], ["M9", 166.16, 156.00], ["M9", 220.16, 49.00], ["M9", 220.16, 55.00], ["M9", 220.16, 61.00], ["M9", 220.16, 99.00], ["M9", 220.16, 105.00], ["M9", 220.16, 111.00], ["M9", 220.16, 144.00], ["M9", 220.16, 150.00], ["M9", 220.16, 156.00]]
