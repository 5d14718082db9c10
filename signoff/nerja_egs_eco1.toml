include = "signoff/nerja_egs.limits.toml"
name = "nerja_egs_eco1"
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/synth/nerja_egs.v"
def = "build/nerja_egs/eco1_finish/nerja_egs.def"
gds = "build/nerja_egs/eco1_finish/nerja_egs.gds"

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

# FROZEN
# The ECO is judged against the routed layout of release 1.0, which the top
# level has integrated.
[frozen]
start = "build/nerja_egs/finish/nerja_egs.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The 34 flops of the idle-fill counter and its event pipeline are new sinks of existing ungated leaves of the clk tree, which gains no cell. The cells listed as removed were left without loads when the read data and error registers of the register file took their new fan-in cones, and the logic stage removed them."
# begin generated frozen exceptions (scripts/frozen_except.py, from the ECO's logic stage)
except = [
  "u_csr.idle_fill_seen$_SDFF_PP0_",  # new flop on the clock tree
  "u_csr.idle_fills[0]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[10]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[11]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[12]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[13]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[14]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[15]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[16]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[17]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[18]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[19]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[1]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[20]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[21]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[22]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[23]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[24]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[25]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[26]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[27]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[28]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[29]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[2]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[30]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[31]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[3]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[4]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[5]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[6]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[7]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[8]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_csr.idle_fills[9]$_SDFFE_PP0P_",  # new flop on the clock tree
  "u_grant_buf.idle_fill$_SDFF_PP0_",  # new flop on the clock tree
  "_065319_",  # removed, dead
  "_067048_",  # removed, dead
  "_067049_",  # removed, dead
  "_067050_",  # removed, dead
  "_067318_",  # removed, dead
  "_067321_",  # removed, dead
  "_067322_",  # removed, dead
  "_067323_",  # removed, dead
  "_067324_",  # removed, dead
  "_067432_",  # removed, dead
  "_067470_",  # removed, dead
  "_067473_",  # removed, dead
  "_067479_",  # removed, dead
  "_067480_",  # removed, dead
  "_067495_",  # removed, dead
  "_067496_",  # removed, dead
  "_067497_",  # removed, dead
  "_067498_",  # removed, dead
  "_067501_",  # removed, dead
  "_067502_",  # removed, dead
  "_067503_",  # removed, dead
  "_067504_",  # removed, dead
  "_067506_",  # removed, dead
  "_067507_",  # removed, dead
  "_067510_",  # removed, dead
  "_067511_",  # removed, dead
  "_067512_",  # removed, dead
  "_067513_",  # removed, dead
  "_067514_",  # removed, dead
  "_067515_",  # removed, dead
  "_067516_",  # removed, dead
  "_067517_",  # removed, dead
  "_067518_",  # removed, dead
  "_067519_",  # removed, dead
  "_067520_",  # removed, dead
  "_067521_",  # removed, dead
  "_067522_",  # removed, dead
  "_067523_",  # removed, dead
  "_067524_",  # removed, dead
  "_067525_",  # removed, dead
  "_067526_",  # removed, dead
  "_067527_",  # removed, dead
  "_067528_",  # removed, dead
  "_067529_",  # removed, dead
  "_067530_",  # removed, dead
  "_067531_",  # removed, dead
  "_067532_",  # removed, dead
  "_067533_",  # removed, dead
  "_067534_",  # removed, dead
  "_067535_",  # removed, dead
  "_067548_",  # removed, dead
  "_067567_",  # removed, dead
  "_067570_",  # removed, dead
  "_067571_",  # removed, dead
  "_067572_",  # removed, dead
  "_067573_",  # removed, dead
  "_067574_",  # removed, dead
  "_067575_",  # removed, dead
  "_067576_",  # removed, dead
  "_067578_",  # removed, dead
  "_067579_",  # removed, dead
  "_067581_",  # removed, dead
  "_068009_",  # removed, dead
  "_068157_",  # removed, dead
  "_068196_",  # removed, dead
  "_068197_",  # removed, dead
  "_068198_",  # removed, dead
  "_068200_",  # removed, dead
  "_068209_",  # removed, dead
  "_068237_",  # removed, dead
  "_068242_",  # removed, dead
  "_068370_",  # removed, dead
  "_068371_",  # removed, dead
  "_068372_",  # removed, dead
  "_068373_",  # removed, dead
  "_068603_",  # removed, dead
  "_068735_",  # removed, dead
  "_068736_",  # removed, dead
  "_068879_",  # removed, dead
  "_068880_",  # removed, dead
  "_068881_",  # removed, dead
  "_068882_",  # removed, dead
  "_068883_",  # removed, dead
  "_068884_",  # removed, dead
  "_068885_",  # removed, dead
  "_068886_",  # removed, dead
  "_068888_",  # removed, dead
  "_068889_",  # removed, dead
  "_074505_",  # removed, dead
  "_074509_",  # removed, dead
  "_074510_",  # removed, dead
  "_074511_",  # removed, dead
  "_074512_",  # removed, dead
  "_074513_",  # removed, dead
  "_074514_",  # removed, dead
  "_074515_",  # removed, dead
  "_074516_",  # removed, dead
  "_074517_",  # removed, dead
  "_074518_",  # removed, dead
  "_074519_",  # removed, dead
  "_074520_",  # removed, dead
  "_074521_",  # removed, dead
  "_074522_",  # removed, dead
  "_074523_",  # removed, dead
  "_074524_",  # removed, dead
  "_074525_",  # removed, dead
  "_074526_",  # removed, dead
  "_074527_",  # removed, dead
  "_074528_",  # removed, dead
  "_074529_",  # removed, dead
  "_074530_",  # removed, dead
  "_074531_",  # removed, dead
  "_074532_",  # removed, dead
  "_074533_",  # removed, dead
  "_074534_",  # removed, dead
  "_074535_",  # removed, dead
  "_074536_",  # removed, dead
  "_074537_",  # removed, dead
  "_074538_",  # removed, dead
  "_074835_",  # removed, dead
  "_074836_",  # removed, dead
  "_074839_",  # removed, dead
  "_074843_",  # removed, dead
  "_074848_",  # removed, dead
  "_074849_",  # removed, dead
  "_074850_",  # removed, dead
  "_074851_",  # removed, dead
  "_074852_",  # removed, dead
  "_074853_",  # removed, dead
  "_074854_",  # removed, dead
  "_074855_",  # removed, dead
  "_074856_",  # removed, dead
  "_074857_",  # removed, dead
  "_074858_",  # removed, dead
  "_074859_",  # removed, dead
  "_074860_",  # removed, dead
  "_074861_",  # removed, dead
  "_074862_",  # removed, dead
  "_074863_",  # removed, dead
  "_074864_",  # removed, dead
  "_074865_",  # removed, dead
  "_074866_",  # removed, dead
  "_074867_",  # removed, dead
  "_074868_",  # removed, dead
  "_074869_",  # removed, dead
  "_074870_",  # removed, dead
  "_074871_",  # removed, dead
  "_074872_",  # removed, dead
  "_074873_",  # removed, dead
  "_074874_",  # removed, dead
  "_074875_",  # removed, dead
  "_074876_",  # removed, dead
  "_074877_",  # removed, dead
  "_074878_",  # removed, dead
  "_074879_",  # removed, dead
  "_074880_",  # removed, dead
  "_074881_",  # removed, dead
  "_074882_",  # removed, dead
  "_074883_",  # removed, dead
  "_074884_",  # removed, dead
  "_074885_",  # removed, dead
  "_074886_",  # removed, dead
  "_074887_",  # removed, dead
  "_074888_",  # removed, dead
  "_074889_",  # removed, dead
  "_074909_",  # removed, dead
  "_074910_",  # removed, dead
  "_074911_",  # removed, dead
  "_074912_",  # removed, dead
  "_074913_",  # removed, dead
  "_074914_",  # removed, dead
  "_074915_",  # removed, dead
  "_074916_",  # removed, dead
  "_074917_",  # removed, dead
  "_074918_",  # removed, dead
  "_074919_",  # removed, dead
  "_074920_",  # removed, dead
  "_074921_",  # removed, dead
  "_074922_",  # removed, dead
  "_074923_",  # removed, dead
  "_074924_",  # removed, dead
  "_074930_",  # removed, dead
  "_074931_",  # removed, dead
  "_075455_",  # removed, dead
  "_075456_",  # removed, dead
  "_077265_",  # removed, dead
  "_077440_",  # removed, dead
  "_077441_",  # removed, dead
  "_077442_",  # removed, dead
  "_077443_",  # removed, dead
  "_077444_",  # removed, dead
  "_077445_",  # removed, dead
  "_077446_",  # removed, dead
  "_077447_",  # removed, dead
  "_077478_",  # removed, dead
  "_077479_",  # removed, dead
  "_077480_",  # removed, dead
  "_077481_",  # removed, dead
  "_077482_",  # removed, dead
  "_077483_",  # removed, dead
  "_077484_",  # removed, dead
  "_077485_",  # removed, dead
  "_077486_",  # removed, dead
  "_077487_",  # removed, dead
  "_077488_",  # removed, dead
  "_077489_",  # removed, dead
  "_077490_",  # removed, dead
  "_077493_",  # removed, dead
  "_077494_",  # removed, dead
  "_077495_",  # removed, dead
  "_077500_",  # removed, dead
  "_077501_",  # removed, dead
  "_080225_",  # removed, dead
  "_080226_",  # removed, dead
  "_081800_",  # removed, dead
  "_081801_",  # removed, dead
  "_081802_",  # removed, dead
  "_081803_",  # removed, dead
  "_081804_",  # removed, dead
  "_081805_",  # removed, dead
  "_081806_",  # removed, dead
  "_081807_",  # removed, dead
  "_081808_",  # removed, dead
  "_081809_",  # removed, dead
  "_081810_",  # removed, dead
  "_081811_",  # removed, dead
  "_081812_",  # removed, dead
  "_081813_",  # removed, dead
  "_081814_",  # removed, dead
  "_081815_",  # removed, dead
  "_081816_",  # removed, dead
  "_081817_",  # removed, dead
  "_081818_",  # removed, dead
  "_081819_",  # removed, dead
  "_081820_",  # removed, dead
  "_081821_",  # removed, dead
  "_081822_",  # removed, dead
  "_081823_",  # removed, dead
  "_081824_",  # removed, dead
  "_081825_",  # removed, dead
  "_081826_",  # removed, dead
  "_081827_",  # removed, dead
  "_081828_",  # removed, dead
  "_081829_",  # removed, dead
  "_081830_",  # removed, dead
  "_081831_",  # removed, dead
  "_081832_",  # removed, dead
  "_081833_",  # removed, dead
  "_081834_",  # removed, dead
  "_081835_",  # removed, dead
  "_081836_",  # removed, dead
  "_081837_",  # removed, dead
  "_081838_",  # removed, dead
  "_081839_",  # removed, dead
  "_081840_",  # removed, dead
  "_081841_",  # removed, dead
  "_081844_",  # removed, dead
  "_081845_",  # removed, dead
  "_081846_",  # removed, dead
  "_081847_",  # removed, dead
  "_081848_",  # removed, dead
  "_081849_",  # removed, dead
  "_081850_",  # removed, dead
  "_081851_",  # removed, dead
  "_081852_",  # removed, dead
  "_081853_",  # removed, dead
  "_081854_",  # removed, dead
  "_081855_",  # removed, dead
  "_081856_",  # removed, dead
  "_081857_",  # removed, dead
  "_081858_",  # removed, dead
  "_081859_",  # removed, dead
  "_081860_",  # removed, dead
  "_081861_",  # removed, dead
  "_081862_",  # removed, dead
  "_081863_",  # removed, dead
  "_081864_",  # removed, dead
  "_081865_",  # removed, dead
  "_081866_",  # removed, dead
  "_081867_",  # removed, dead
  "_081868_",  # removed, dead
  "_081884_",  # removed, dead
  "_081885_",  # removed, dead
  "_083158_",  # removed, dead
  "_083159_",  # removed, dead
  "_083202_",  # removed, dead
  "_083203_",  # removed, dead
  "_083250_",  # removed, dead
  "_083251_",  # removed, dead
  "_083252_",  # removed, dead
  "_083253_",  # removed, dead
  "_083254_",  # removed, dead
  "_083264_",  # removed, dead
  "_083265_",  # removed, dead
  "_083267_",  # removed, dead
  "_083270_",  # removed, dead
  "_083271_",  # removed, dead
  "_083272_",  # removed, dead
  "_083274_",  # removed, dead
  "_083275_",  # removed, dead
  "_083276_",  # removed, dead
  "_084044_",  # removed, dead
  "_084045_",  # removed, dead
  "_084046_",  # removed, dead
  "_084047_",  # removed, dead
  "_084057_",  # removed, dead
  "_086995_",  # removed, dead
  "_086996_",  # removed, dead
  "_087070_",  # removed, dead
  "_087071_",  # removed, dead
  "_087072_",  # removed, dead
  "_087073_",  # removed, dead
  "_087074_",  # removed, dead
  "_087075_",  # removed, dead
  "_087076_",  # removed, dead
  "_087077_",  # removed, dead
  "_087078_",  # removed, dead
  "_087079_",  # removed, dead
  "_087080_",  # removed, dead
  "_087081_",  # removed, dead
  "_087082_",  # removed, dead
  "_087083_",  # removed, dead
  "_087084_",  # removed, dead
  "_087085_",  # removed, dead
  "_087086_",  # removed, dead
  "_087087_",  # removed, dead
  "_087203_",  # removed, dead
  "_087204_",  # removed, dead
  "_087223_",  # removed, dead
  "_087311_",  # removed, dead
  "_088184_",  # removed, dead
  "_088185_",  # removed, dead
  "_088186_",  # removed, dead
  "_088187_",  # removed, dead
  "_088188_",  # removed, dead
  "_088305_",  # removed, dead
  "_088306_",  # removed, dead
  "_089539_",  # removed, dead
  "_089540_",  # removed, dead
  "_089541_",  # removed, dead
  "_092336_",  # removed, dead
  "_092337_",  # removed, dead
  "_092344_",  # removed, dead
  "_092345_",  # removed, dead
  "_094004_",  # removed, dead
  "_094005_",  # removed, dead
  "_094006_",  # removed, dead
  "_094007_",  # removed, dead
  "_094008_",  # removed, dead
  "_094009_",  # removed, dead
  "_094010_",  # removed, dead
  "rebuffer1036",  # removed, dead
  "rebuffer1154",  # removed, dead
  "rebuffer1236",  # removed, dead
  "rebuffer1293",  # removed, dead
  "rebuffer1300",  # removed, dead
  "rebuffer2456",  # removed, dead
  "rebuffer2601",  # removed, dead
  "rebuffer2610",  # removed, dead
  "rebuffer7505",  # removed, dead
]
# end generated frozen exceptions

# ECO TARGETS
# From the patch's synthesis (34 new registers and 548 cone cells, 360 cells
# left dead) and the trial ECO of run r20 (1,777 nets rerouted, added or
# removed, no start cell moved).
[[goal]]
figure = "cells_added"
max = 582

[[goal]]
figure = "cells_removed"
max = 360

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800
