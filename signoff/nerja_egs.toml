include = "signoff/nerja_egs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nerja_egs/synth/nerja_egs.v"
def = "build/nerja_egs/finish/nerja_egs.def"
gds = "build/nerja_egs/finish/nerja_egs.gds"

[[mode]]
name = "func"
sdc = ["constraints/nerja_egs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nerja_egs_shift.sdc"]

# Drivers and loads of every port; the scan and test ports get a token budget
# against the 10 ns shift clock.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[power]
workload = "test=workload"
