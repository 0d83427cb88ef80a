# dtx_top: sign-off configuration of the top level
include = "signoff/dtx_top.limits.toml"
design = "designs/dtx_top.json"
patience = 3

[files]
synth = "build/dtx_top/synth/dtx_top.v"
def = "build/dtx_top/final/dtx_top.def"
gds = "build/dtx_top/final/dtx_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dtx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtx_top.shift.sdc"]

# Hardened lane, placed four times
[[macro]]
name = "dtx_lane"
lef = "build/dtx_lane/views/dtx_lane.lef"
gds = "build/dtx_lane/final/dtx_lane.gds"
lib = { slow = "build/dtx_lane/views/dtx_lane_slow.lib", fast = "build/dtx_lane/views/dtx_lane_fast.lib", typical = "build/dtx_lane/views/dtx_lane_typical.lib" }

# Memories: the kit's views carry no usable model, so the project's stand in
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Drivers and loads of every port, and the shift-mode bound
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# APB bits that no register has: byte offsets of a word-aligned address and
# the upper half of the write data, since every writable field lies in [15:0]
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1 and 0 of a word-aligned register map and write data above bit 15, read by no register"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and its eight chains stitched by location after placement"

# Crossings between pclk and bbclk, all inside the configuration bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req", "u_cfg_bridge.ack", "u_cfg_bridge.hold_req", "u_cfg_bridge.hold_ack", "u_cfg_bridge.event_req"]
reason = "four-phase handshakes of the APB request, the bbclk reset hold and the interrupt events, each level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.event_ack"]
gated_by = ["u_cfg_bridge.bb_rst"]
reason = "acknowledge of the interrupt event handshake; its synchronizer is cleared by the bridge's held bbclk reset, which ends only after pclk has answered the reset hold"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.req_index", "u_cfg_bridge.req_data"]
reason = "request word, held stable from before the request rises until its acknowledge falls, and taken in bbclk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.resp_data", "u_cfg_bridge.resp_error"]
reason = "response word, held stable while the acknowledge is raised, and taken in pclk only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.event_word"]
reason = "interrupt event word, held stable while the event request is raised, and taken in pclk only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.sts_cfg_pending", "u_lane*.sts_fill", "u_lane*.sts_idle", "u_lane*.sts_live", "u_lane*.sts_lrst", "u_adapt.state"]
reason = "status levels for the STATUS register, each bit through its own two-flop synchronizer; a register read may see a change one pclk cycle apart between bits"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["presetn", "bbrst_n"]
to = ["u_presetn_sync.stage1", "u_presetn_sync.stage2", "u_bbrst_sync.stage1", "u_bbrst_sync.stage2"]
modes = ["func"]
reason = "raw pclk and bbclk resets, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["bbrst_n", "lrst*_n"]
to = ["u_lane*.bbrst_n", "u_lane*.lrst_n"]
modes = ["func"]
reason = "raw bbclk and lclk resets into each lane, whose own reset synchronizers take them; the lane's own sign-off checks those as reset crossings"

[[crossing]]
scheme = "synchroniser"
from = ["bbrst_n", "lrst*_n"]
to = ["u_cfg_bridge.u_bbrst_n_sync.stage1", "u_cfg_bridge.u_lrst_n_sync.stage1"]
reason = "raw bbclk and lclk resets sampled in pclk for the STATUS register and APB errors"

# Power on the workload run, over its loaded window. Each rail's bumps stand
# 50 um apart along the M9 strap pairs, which repeat every 47.112 um, and the
# two rails alternate by pair, 25 um apart. A bump is given as five points on
# its strap under a 16 um pad. Pairs 2, 4 and 6 stand over the channels
# between lanes and carry a bump of each rail.
[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
sources.VDD = [
  ["M9", 42.375, 19.48], ["M9", 42.375, 23.08], ["M9", 42.375, 26.68], ["M9", 42.375, 30.28], ["M9", 42.375, 33.88],
  ["M9", 42.375, 69.48], ["M9", 42.375, 73.08], ["M9", 42.375, 76.68], ["M9", 42.375, 80.28], ["M9", 42.375, 83.88],
  ["M9", 42.375, 119.48], ["M9", 42.375, 123.08], ["M9", 42.375, 126.68], ["M9", 42.375, 130.28], ["M9", 42.375, 133.88],
  ["M9", 89.487, 44.48], ["M9", 89.487, 48.08], ["M9", 89.487, 51.68], ["M9", 89.487, 55.28], ["M9", 89.487, 58.88],
  ["M9", 89.487, 94.48], ["M9", 89.487, 98.08], ["M9", 89.487, 101.68], ["M9", 89.487, 105.28], ["M9", 89.487, 108.88],
  ["M9", 136.599, 19.48], ["M9", 136.599, 23.08], ["M9", 136.599, 26.68], ["M9", 136.599, 30.28], ["M9", 136.599, 33.88],
  ["M9", 136.599, 69.48], ["M9", 136.599, 73.08], ["M9", 136.599, 76.68], ["M9", 136.599, 80.28], ["M9", 136.599, 83.88],
  ["M9", 136.599, 119.48], ["M9", 136.599, 123.08], ["M9", 136.599, 126.68], ["M9", 136.599, 130.28], ["M9", 136.599, 133.88],
  ["M9", 183.711, 44.48], ["M9", 183.711, 48.08], ["M9", 183.711, 51.68], ["M9", 183.711, 55.28], ["M9", 183.711, 58.88],
  ["M9", 183.711, 94.48], ["M9", 183.711, 98.08], ["M9", 183.711, 101.68], ["M9", 183.711, 105.28], ["M9", 183.711, 108.88],
  ["M9", 230.823, 19.48], ["M9", 230.823, 23.08], ["M9", 230.823, 26.68], ["M9", 230.823, 30.28], ["M9", 230.823, 33.88],
  ["M9", 230.823, 69.48], ["M9", 230.823, 73.08], ["M9", 230.823, 76.68], ["M9", 230.823, 80.28], ["M9", 230.823, 83.88],
  ["M9", 230.823, 119.48], ["M9", 230.823, 123.08], ["M9", 230.823, 126.68], ["M9", 230.823, 130.28], ["M9", 230.823, 133.88],
  ["M9", 277.935, 44.48], ["M9", 277.935, 48.08], ["M9", 277.935, 51.68], ["M9", 277.935, 55.28], ["M9", 277.935, 58.88],
  ["M9", 277.935, 94.48], ["M9", 277.935, 98.08], ["M9", 277.935, 101.68], ["M9", 277.935, 105.28], ["M9", 277.935, 108.88],
  ["M9", 325.047, 19.48], ["M9", 325.047, 23.08], ["M9", 325.047, 26.68], ["M9", 325.047, 30.28], ["M9", 325.047, 33.88],
  ["M9", 325.047, 69.48], ["M9", 325.047, 73.08], ["M9", 325.047, 76.68], ["M9", 325.047, 80.28], ["M9", 325.047, 83.88],
  ["M9", 325.047, 119.48], ["M9", 325.047, 123.08], ["M9", 325.047, 126.68], ["M9", 325.047, 130.28], ["M9", 325.047, 133.88],
]
sources.VSS = [
  ["M9", 45.975, 44.48], ["M9", 45.975, 48.08], ["M9", 45.975, 51.68], ["M9", 45.975, 55.28], ["M9", 45.975, 58.88],
  ["M9", 45.975, 94.48], ["M9", 45.975, 98.08], ["M9", 45.975, 101.68], ["M9", 45.975, 105.28], ["M9", 45.975, 108.88],
  ["M9", 93.087, 19.48], ["M9", 93.087, 23.08], ["M9", 93.087, 26.68], ["M9", 93.087, 30.28], ["M9", 93.087, 33.88],
  ["M9", 93.087, 69.48], ["M9", 93.087, 73.08], ["M9", 93.087, 76.68], ["M9", 93.087, 80.28], ["M9", 93.087, 83.88],
  ["M9", 93.087, 119.48], ["M9", 93.087, 123.08], ["M9", 93.087, 126.68], ["M9", 93.087, 130.28], ["M9", 93.087, 133.88],
  ["M9", 140.199, 44.48], ["M9", 140.199, 48.08], ["M9", 140.199, 51.68], ["M9", 140.199, 55.28], ["M9", 140.199, 58.88],
  ["M9", 140.199, 94.48], ["M9", 140.199, 98.08], ["M9", 140.199, 101.68], ["M9", 140.199, 105.28], ["M9", 140.199, 108.88],
  ["M9", 187.311, 19.48], ["M9", 187.311, 23.08], ["M9", 187.311, 26.68], ["M9", 187.311, 30.28], ["M9", 187.311, 33.88],
  ["M9", 187.311, 69.48], ["M9", 187.311, 73.08], ["M9", 187.311, 76.68], ["M9", 187.311, 80.28], ["M9", 187.311, 83.88],
  ["M9", 187.311, 119.48], ["M9", 187.311, 123.08], ["M9", 187.311, 126.68], ["M9", 187.311, 130.28], ["M9", 187.311, 133.88],
  ["M9", 234.423, 44.48], ["M9", 234.423, 48.08], ["M9", 234.423, 51.68], ["M9", 234.423, 55.28], ["M9", 234.423, 58.88],
  ["M9", 234.423, 94.48], ["M9", 234.423, 98.08], ["M9", 234.423, 101.68], ["M9", 234.423, 105.28], ["M9", 234.423, 108.88],
  ["M9", 281.535, 19.48], ["M9", 281.535, 23.08], ["M9", 281.535, 26.68], ["M9", 281.535, 30.28], ["M9", 281.535, 33.88],
  ["M9", 281.535, 69.48], ["M9", 281.535, 73.08], ["M9", 281.535, 76.68], ["M9", 281.535, 80.28], ["M9", 281.535, 83.88],
  ["M9", 281.535, 119.48], ["M9", 281.535, 123.08], ["M9", 281.535, 126.68], ["M9", 281.535, 130.28], ["M9", 281.535, 133.88],
  ["M9", 328.647, 44.48], ["M9", 328.647, 48.08], ["M9", 328.647, 51.68], ["M9", 328.647, 55.28], ["M9", 328.647, 58.88],
  ["M9", 328.647, 94.48], ["M9", 328.647, 98.08], ["M9", 328.647, 101.68], ["M9", 328.647, 105.28], ["M9", 328.647, 108.88],
]
