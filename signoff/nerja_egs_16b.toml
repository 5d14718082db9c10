include = "signoff/nerja_egs_16b.limits.toml"
name = "nerja_egs_16b"
design = "derivative/design.json"
patience = 4

[files]
synth = "build/nerja_egs_16b/synth/nerja_egs.v"
def = "build/nerja_egs_16b/finish/nerja_egs.def"
gds = "build/nerja_egs_16b/finish/nerja_egs.gds"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the two byte-address bits are not decoded"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
to = ["u_reset_sync_core.u_sync.first_stage", "u_reset_sync_apb.u_sync.first_stage"]
reason = "each raw reset enters its domain only through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_csr.core_ack", "u_reset_sync_core.rst_held"]
reason = "the four-phase request and acknowledge of the APB bridge, and the core reset flag seen by the bridge, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_write", "u_apb_bridge.core_addr", "u_apb_bridge.core_wdata"]
reason = "held in pclk flops while the request is high; the core captures them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata", "u_csr.core_err"]
reason = "held by the core while the acknowledge is high; the bridge captures them only after the synchronized acknowledge rises"

# The derivative has an outline and a layout of its own, so nothing of an
# earlier layout is frozen.
