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
