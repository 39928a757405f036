include = "signoff/scrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/scrx/base/1_synth.v"
odb = "build/flow/results/asap7/scrx/base/6_final.odb"
gds = "build/flow/results/asap7/scrx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
