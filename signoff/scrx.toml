include = "signoff/scrx.limits.toml"
design = "design.json"

# Give every tool four times its default time, for 125,000 cells and six macros.
patience = 4

# The layout is the routed run's. Set run = "flow_eco" for the ECO run (make eco), or final to an earlier stage to
# try the logic checks before routing ends.
[vars]
run = "flow"
final = "6_final"

[files]
synth = "build/flow/results/asap7/scrx/base/1_2_yosys.v"
odb = "build/$run/results/asap7/scrx/base/$final.odb"
gds = "build/$run/results/asap7/scrx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The locked limits give port budgets only for func (cap, cfg, out) and shift (scan). The SDCs keep
# the functional budgets in shift and give the scan ports half the period in func, so nothing is
# unconstrained; sign-off's sdc check then needs these entries (an early run failed without them).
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
