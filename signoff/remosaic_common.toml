# The part of the sign-off configuration that the block and each metal-only change (signoff/change.toml)
# share: platform, port budgets, goal, macros, modes, inserted scan, allowances and crossings.

# the seven-metal set-up that scripts/derive_platform.tcl builds from the kit
[platform]
lef = ["build/platform/asap7_7m/lef/asap7_tech_1x_201209.lef", "build/platform/asap7_7m/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["build/platform/asap7_7m/gds/asap7sc7p5t_28_*_220121a.gds"]

# every port is driven by a BUFx2 and loaded with 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports in func mode, where scan_en holds them off every path: 30 % of the chain's period,
# stated as a share so that it follows the clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# shift mode keeps the functional budgets at the pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

# workload power (func, SS) with the limits' 2.0 and 1.5 mW added at each SRAM: the macros' clocks
# are stopped between their accesses, so most of the rest is logic and clock
[[goal]]
figure = "power_mw"
max = 78

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/remosaic.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/remosaic.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

# no register holds bits 15 and 14 of a write
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]"]
reason = "the widest register, EDGE_FLAT, holds bits 13:0, and writes ignore the bits above"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop sync_cell in its own domain"


[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_transfer.snapshot_request", "u_cfg_transfer.snapshot_ack", "u_cfg_transfer.fetch_request", "u_cfg_transfer.status_request", "u_cfg_transfer.status_ack"]
reason = "four-phase handshake levels, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_transfer.snapshot_control", "u_cfg_transfer.snapshot_edge_flat", "u_cfg_transfer.snapshot_guide_weight", "u_cfg_transfer.snapshot_sequence"]
reason = "the snapshot is held still until its transfer ends and is captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_transfer.status_word_*"]
reason = "the status word is held still until its transfer ends and is captured on the synchronized request"
