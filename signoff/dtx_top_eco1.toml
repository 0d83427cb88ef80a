# dtx_top_eco1: sign-off configuration of the top after the align ECO
include = ["signoff/dtx_top.limits.toml", "build/eco1/eco1_frozen.toml"]
design = "designs/dtx_top_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/dtx_top.v"
def = "build/eco1/final/dtx_top.def"
gds = "build/eco1/final/dtx_top.gds"

# Release 1.0's routed top, as the flow wrote it. Only the replaced unit and
# the flow's cells on its own nets may differ. The ECO writes that list with
# a reason for each cell when it takes them out of the release's database, so
# it names the buffers of whichever release build it started from.
[frozen]
start = "build/dtx_top/final/dtx_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO replaces every cell of u_adapt.u_align, and removes the release's repair and hold buffers that served only that unit"

# ECO plan, from the unit's synthesis and run signoff-9 on the repaired top
# without the ECO. The comparison goes by name, so a cell of the unit whose
# name returns elsewhere or as another master counts as moved or resized.
# Cells outside the unit are held in place and size. The repaired top's
# repair left 1,395 of the flow's cells on the unit's own nets and 1,369
# outside cells built on its values, so the ECO removes and copies more of
# them than on release 1.0's database, where run eco1-1 measured 1,541
# added, 2,007 removed and 11,340 nets rerouted.

# New unit names that the start lacks, the repair buffers of the change and
# the copies of outside cells built on the unit's old values (2,756)
[[goal]]
figure = "cells_added"
max = 3200

# Start unit names that the change drops, and the flow's buffers that served
# the unit alone (4,019)
[[goal]]
figure = "cells_removed"
max = 4600

# Unit cells whose name returns as another master (4,426)
[[goal]]
figure = "cells_resized"
max = 6500

# Unit cells whose name returns at another place (4,867)
[[goal]]
figure = "cells_moved"
max = 6500

# The new unit's nets, its 359 port nets and the nets that repair touched
# (12,680)
[[goal]]
figure = "nets_rerouted"
max = 14000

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
from = ["u_cfg_bridge.req", "u_cfg_bridge.ack", "u_cfg_bridge.hold_req", "u_cfg_bridge.hold_ack", "u_cfg_bridge.go", "u_cfg_bridge.go_seen", "u_cfg_bridge.event_req", "u_cfg_bridge.status_req"]
reason = "four-phase handshakes of the APB request, the bbclk reset hold, the start command, the interrupt events and the engine status, each level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.bb_rst"]
reason = "bbclk domain held in reset, a level into a two-flop synchronizer for the STATUS register and APB errors; the reset hold keeps it high for longer than the synchronizer takes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.event_ack", "u_cfg_bridge.status_ack"]
gated_by = ["u_cfg_bridge.bb_rst"]
reason = "acknowledges of the interrupt event and engine status handshakes; their synchronizers are cleared by the bridge's held bbclk reset, which ends only after pclk has answered the reset hold"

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
scheme = "qualified"
from = ["u_cfg_bridge.status_word"]
reason = "engine state with its busy and fill levels, taken from the engine at one bbclk edge, held stable while the status request is raised, and taken in pclk only on the synchronized request, so a read of STATUS returns one state that the engine was in"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.sts_cfg_pending", "u_lane*.sts_idle", "u_lane*.sts_live", "u_lane*.sts_lrst"]
reason = "lanes' status levels, each bit through its own two-flop synchronizer, which STATUS shows only from the time pclk sees a bbclk reset until the first status word after it; the lanes' fill levels are not needed then, since the engine's fill shows"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["presetn", "bbrst_n"]
to = ["u_presetn_sync.stage1", "u_presetn_sync.stage2", "u_bbrst_sync.stage1", "u_bbrst_sync.stage2"]
modes = ["func"]
reason = "raw pclk and bbclk resets, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lrst*_n"]
to = ["u_lane*.lrst_n"]
modes = ["func"]
reason = "raw lclk resets into each lane, whose own reset synchronizer takes them; the lane's own sign-off checks that as a reset crossing"

# Power on the workload run, over its loaded window. Each rail's bumps stand
# 50 um apart in y and 47.112 um (half the lane pitch) apart in x, and the
# two rails alternate from one column to the next, 25 um apart. The columns
# at 44.175 + 47.112 k um put a bump of each rail over every channel between
# lanes (k = 1, 3, 5). A bump is given as five points, 3.6 um apart, on each
# M9 strap of its rail under its 16 um pad.
[power]
workload = "test=workload,cases=top"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
sources.VDD = [
  ["M9", 40.057, 19.48], ["M9", 40.057, 23.08], ["M9", 40.057, 26.68], ["M9", 40.057, 30.28], ["M9", 40.057, 33.88],
  ["M9", 45.600, 19.48], ["M9", 45.600, 23.08], ["M9", 45.600, 26.68], ["M9", 45.600, 30.28], ["M9", 45.600, 33.88],
  ["M9", 51.143, 19.48], ["M9", 51.143, 23.08], ["M9", 51.143, 26.68], ["M9", 51.143, 30.28], ["M9", 51.143, 33.88],
  ["M9", 40.057, 69.48], ["M9", 40.057, 73.08], ["M9", 40.057, 76.68], ["M9", 40.057, 80.28], ["M9", 40.057, 83.88],
  ["M9", 45.600, 69.48], ["M9", 45.600, 73.08], ["M9", 45.600, 76.68], ["M9", 45.600, 80.28], ["M9", 45.600, 83.88],
  ["M9", 51.143, 69.48], ["M9", 51.143, 73.08], ["M9", 51.143, 76.68], ["M9", 51.143, 80.28], ["M9", 51.143, 83.88],
  ["M9", 40.057, 119.48], ["M9", 40.057, 123.08], ["M9", 40.057, 126.68], ["M9", 40.057, 130.28], ["M9", 40.057, 133.88],
  ["M9", 45.600, 119.48], ["M9", 45.600, 123.08], ["M9", 45.600, 126.68], ["M9", 45.600, 130.28], ["M9", 45.600, 133.88],
  ["M9", 51.143, 119.48], ["M9", 51.143, 123.08], ["M9", 51.143, 126.68], ["M9", 51.143, 130.28], ["M9", 51.143, 133.88],
  ["M9", 84.401, 44.48], ["M9", 84.401, 48.08], ["M9", 84.401, 51.68], ["M9", 84.401, 55.28], ["M9", 84.401, 58.88],
  ["M9", 89.944, 44.48], ["M9", 89.944, 48.08], ["M9", 89.944, 51.68], ["M9", 89.944, 55.28], ["M9", 89.944, 58.88],
  ["M9", 95.487, 44.48], ["M9", 95.487, 48.08], ["M9", 95.487, 51.68], ["M9", 95.487, 55.28], ["M9", 95.487, 58.88],
  ["M9", 84.401, 94.48], ["M9", 84.401, 98.08], ["M9", 84.401, 101.68], ["M9", 84.401, 105.28], ["M9", 84.401, 108.88],
  ["M9", 89.944, 94.48], ["M9", 89.944, 98.08], ["M9", 89.944, 101.68], ["M9", 89.944, 105.28], ["M9", 89.944, 108.88],
  ["M9", 95.487, 94.48], ["M9", 95.487, 98.08], ["M9", 95.487, 101.68], ["M9", 95.487, 105.28], ["M9", 95.487, 108.88],
  ["M9", 134.288, 19.48], ["M9", 134.288, 23.08], ["M9", 134.288, 26.68], ["M9", 134.288, 30.28], ["M9", 134.288, 33.88],
  ["M9", 139.831, 19.48], ["M9", 139.831, 23.08], ["M9", 139.831, 26.68], ["M9", 139.831, 30.28], ["M9", 139.831, 33.88],
  ["M9", 145.374, 19.48], ["M9", 145.374, 23.08], ["M9", 145.374, 26.68], ["M9", 145.374, 30.28], ["M9", 145.374, 33.88],
  ["M9", 134.288, 69.48], ["M9", 134.288, 73.08], ["M9", 134.288, 76.68], ["M9", 134.288, 80.28], ["M9", 134.288, 83.88],
  ["M9", 139.831, 69.48], ["M9", 139.831, 73.08], ["M9", 139.831, 76.68], ["M9", 139.831, 80.28], ["M9", 139.831, 83.88],
  ["M9", 145.374, 69.48], ["M9", 145.374, 73.08], ["M9", 145.374, 76.68], ["M9", 145.374, 80.28], ["M9", 145.374, 83.88],
  ["M9", 134.288, 119.48], ["M9", 134.288, 123.08], ["M9", 134.288, 126.68], ["M9", 134.288, 130.28], ["M9", 134.288, 133.88],
  ["M9", 139.831, 119.48], ["M9", 139.831, 123.08], ["M9", 139.831, 126.68], ["M9", 139.831, 130.28], ["M9", 139.831, 133.88],
  ["M9", 145.374, 119.48], ["M9", 145.374, 123.08], ["M9", 145.374, 126.68], ["M9", 145.374, 130.28], ["M9", 145.374, 133.88],
  ["M9", 178.632, 44.48], ["M9", 178.632, 48.08], ["M9", 178.632, 51.68], ["M9", 178.632, 55.28], ["M9", 178.632, 58.88],
  ["M9", 184.175, 44.48], ["M9", 184.175, 48.08], ["M9", 184.175, 51.68], ["M9", 184.175, 55.28], ["M9", 184.175, 58.88],
  ["M9", 189.718, 44.48], ["M9", 189.718, 48.08], ["M9", 189.718, 51.68], ["M9", 189.718, 55.28], ["M9", 189.718, 58.88],
  ["M9", 178.632, 94.48], ["M9", 178.632, 98.08], ["M9", 178.632, 101.68], ["M9", 178.632, 105.28], ["M9", 178.632, 108.88],
  ["M9", 184.175, 94.48], ["M9", 184.175, 98.08], ["M9", 184.175, 101.68], ["M9", 184.175, 105.28], ["M9", 184.175, 108.88],
  ["M9", 189.718, 94.48], ["M9", 189.718, 98.08], ["M9", 189.718, 101.68], ["M9", 189.718, 105.28], ["M9", 189.718, 108.88],
  ["M9", 228.519, 19.48], ["M9", 228.519, 23.08], ["M9", 228.519, 26.68], ["M9", 228.519, 30.28], ["M9", 228.519, 33.88],
  ["M9", 234.062, 19.48], ["M9", 234.062, 23.08], ["M9", 234.062, 26.68], ["M9", 234.062, 30.28], ["M9", 234.062, 33.88],
  ["M9", 239.605, 19.48], ["M9", 239.605, 23.08], ["M9", 239.605, 26.68], ["M9", 239.605, 30.28], ["M9", 239.605, 33.88],
  ["M9", 228.519, 69.48], ["M9", 228.519, 73.08], ["M9", 228.519, 76.68], ["M9", 228.519, 80.28], ["M9", 228.519, 83.88],
  ["M9", 234.062, 69.48], ["M9", 234.062, 73.08], ["M9", 234.062, 76.68], ["M9", 234.062, 80.28], ["M9", 234.062, 83.88],
  ["M9", 239.605, 69.48], ["M9", 239.605, 73.08], ["M9", 239.605, 76.68], ["M9", 239.605, 80.28], ["M9", 239.605, 83.88],
  ["M9", 228.519, 119.48], ["M9", 228.519, 123.08], ["M9", 228.519, 126.68], ["M9", 228.519, 130.28], ["M9", 228.519, 133.88],
  ["M9", 234.062, 119.48], ["M9", 234.062, 123.08], ["M9", 234.062, 126.68], ["M9", 234.062, 130.28], ["M9", 234.062, 133.88],
  ["M9", 239.605, 119.48], ["M9", 239.605, 123.08], ["M9", 239.605, 126.68], ["M9", 239.605, 130.28], ["M9", 239.605, 133.88],
  ["M9", 272.863, 44.48], ["M9", 272.863, 48.08], ["M9", 272.863, 51.68], ["M9", 272.863, 55.28], ["M9", 272.863, 58.88],
  ["M9", 278.406, 44.48], ["M9", 278.406, 48.08], ["M9", 278.406, 51.68], ["M9", 278.406, 55.28], ["M9", 278.406, 58.88],
  ["M9", 283.949, 44.48], ["M9", 283.949, 48.08], ["M9", 283.949, 51.68], ["M9", 283.949, 55.28], ["M9", 283.949, 58.88],
  ["M9", 272.863, 94.48], ["M9", 272.863, 98.08], ["M9", 272.863, 101.68], ["M9", 272.863, 105.28], ["M9", 272.863, 108.88],
  ["M9", 278.406, 94.48], ["M9", 278.406, 98.08], ["M9", 278.406, 101.68], ["M9", 278.406, 105.28], ["M9", 278.406, 108.88],
  ["M9", 283.949, 94.48], ["M9", 283.949, 98.08], ["M9", 283.949, 101.68], ["M9", 283.949, 105.28], ["M9", 283.949, 108.88],
  ["M9", 322.750, 19.48], ["M9", 322.750, 23.08], ["M9", 322.750, 26.68], ["M9", 322.750, 30.28], ["M9", 322.750, 33.88],
  ["M9", 328.293, 19.48], ["M9", 328.293, 23.08], ["M9", 328.293, 26.68], ["M9", 328.293, 30.28], ["M9", 328.293, 33.88],
  ["M9", 333.836, 19.48], ["M9", 333.836, 23.08], ["M9", 333.836, 26.68], ["M9", 333.836, 30.28], ["M9", 333.836, 33.88],
  ["M9", 322.750, 69.48], ["M9", 322.750, 73.08], ["M9", 322.750, 76.68], ["M9", 322.750, 80.28], ["M9", 322.750, 83.88],
  ["M9", 328.293, 69.48], ["M9", 328.293, 73.08], ["M9", 328.293, 76.68], ["M9", 328.293, 80.28], ["M9", 328.293, 83.88],
  ["M9", 333.836, 69.48], ["M9", 333.836, 73.08], ["M9", 333.836, 76.68], ["M9", 333.836, 80.28], ["M9", 333.836, 83.88],
  ["M9", 322.750, 119.48], ["M9", 322.750, 123.08], ["M9", 322.750, 126.68], ["M9", 322.750, 130.28], ["M9", 322.750, 133.88],
  ["M9", 328.293, 119.48], ["M9", 328.293, 123.08], ["M9", 328.293, 126.68], ["M9", 328.293, 130.28], ["M9", 328.293, 133.88],
  ["M9", 333.836, 119.48], ["M9", 333.836, 123.08], ["M9", 333.836, 126.68], ["M9", 333.836, 130.28], ["M9", 333.836, 133.88],
]
sources.VSS = [
  ["M9", 37.214, 44.48], ["M9", 37.214, 48.08], ["M9", 37.214, 51.68], ["M9", 37.214, 55.28], ["M9", 37.214, 58.88],
  ["M9", 42.757, 44.48], ["M9", 42.757, 48.08], ["M9", 42.757, 51.68], ["M9", 42.757, 55.28], ["M9", 42.757, 58.88],
  ["M9", 48.300, 44.48], ["M9", 48.300, 48.08], ["M9", 48.300, 51.68], ["M9", 48.300, 55.28], ["M9", 48.300, 58.88],
  ["M9", 37.214, 94.48], ["M9", 37.214, 98.08], ["M9", 37.214, 101.68], ["M9", 37.214, 105.28], ["M9", 37.214, 108.88],
  ["M9", 42.757, 94.48], ["M9", 42.757, 98.08], ["M9", 42.757, 101.68], ["M9", 42.757, 105.28], ["M9", 42.757, 108.88],
  ["M9", 48.300, 94.48], ["M9", 48.300, 98.08], ["M9", 48.300, 101.68], ["M9", 48.300, 105.28], ["M9", 48.300, 108.88],
  ["M9", 87.101, 19.48], ["M9", 87.101, 23.08], ["M9", 87.101, 26.68], ["M9", 87.101, 30.28], ["M9", 87.101, 33.88],
  ["M9", 92.644, 19.48], ["M9", 92.644, 23.08], ["M9", 92.644, 26.68], ["M9", 92.644, 30.28], ["M9", 92.644, 33.88],
  ["M9", 98.187, 19.48], ["M9", 98.187, 23.08], ["M9", 98.187, 26.68], ["M9", 98.187, 30.28], ["M9", 98.187, 33.88],
  ["M9", 87.101, 69.48], ["M9", 87.101, 73.08], ["M9", 87.101, 76.68], ["M9", 87.101, 80.28], ["M9", 87.101, 83.88],
  ["M9", 92.644, 69.48], ["M9", 92.644, 73.08], ["M9", 92.644, 76.68], ["M9", 92.644, 80.28], ["M9", 92.644, 83.88],
  ["M9", 98.187, 69.48], ["M9", 98.187, 73.08], ["M9", 98.187, 76.68], ["M9", 98.187, 80.28], ["M9", 98.187, 83.88],
  ["M9", 87.101, 119.48], ["M9", 87.101, 123.08], ["M9", 87.101, 126.68], ["M9", 87.101, 130.28], ["M9", 87.101, 133.88],
  ["M9", 92.644, 119.48], ["M9", 92.644, 123.08], ["M9", 92.644, 126.68], ["M9", 92.644, 130.28], ["M9", 92.644, 133.88],
  ["M9", 98.187, 119.48], ["M9", 98.187, 123.08], ["M9", 98.187, 126.68], ["M9", 98.187, 130.28], ["M9", 98.187, 133.88],
  ["M9", 131.445, 44.48], ["M9", 131.445, 48.08], ["M9", 131.445, 51.68], ["M9", 131.445, 55.28], ["M9", 131.445, 58.88],
  ["M9", 136.988, 44.48], ["M9", 136.988, 48.08], ["M9", 136.988, 51.68], ["M9", 136.988, 55.28], ["M9", 136.988, 58.88],
  ["M9", 142.531, 44.48], ["M9", 142.531, 48.08], ["M9", 142.531, 51.68], ["M9", 142.531, 55.28], ["M9", 142.531, 58.88],
  ["M9", 131.445, 94.48], ["M9", 131.445, 98.08], ["M9", 131.445, 101.68], ["M9", 131.445, 105.28], ["M9", 131.445, 108.88],
  ["M9", 136.988, 94.48], ["M9", 136.988, 98.08], ["M9", 136.988, 101.68], ["M9", 136.988, 105.28], ["M9", 136.988, 108.88],
  ["M9", 142.531, 94.48], ["M9", 142.531, 98.08], ["M9", 142.531, 101.68], ["M9", 142.531, 105.28], ["M9", 142.531, 108.88],
  ["M9", 181.332, 19.48], ["M9", 181.332, 23.08], ["M9", 181.332, 26.68], ["M9", 181.332, 30.28], ["M9", 181.332, 33.88],
  ["M9", 186.875, 19.48], ["M9", 186.875, 23.08], ["M9", 186.875, 26.68], ["M9", 186.875, 30.28], ["M9", 186.875, 33.88],
  ["M9", 192.418, 19.48], ["M9", 192.418, 23.08], ["M9", 192.418, 26.68], ["M9", 192.418, 30.28], ["M9", 192.418, 33.88],
  ["M9", 181.332, 69.48], ["M9", 181.332, 73.08], ["M9", 181.332, 76.68], ["M9", 181.332, 80.28], ["M9", 181.332, 83.88],
  ["M9", 186.875, 69.48], ["M9", 186.875, 73.08], ["M9", 186.875, 76.68], ["M9", 186.875, 80.28], ["M9", 186.875, 83.88],
  ["M9", 192.418, 69.48], ["M9", 192.418, 73.08], ["M9", 192.418, 76.68], ["M9", 192.418, 80.28], ["M9", 192.418, 83.88],
  ["M9", 181.332, 119.48], ["M9", 181.332, 123.08], ["M9", 181.332, 126.68], ["M9", 181.332, 130.28], ["M9", 181.332, 133.88],
  ["M9", 186.875, 119.48], ["M9", 186.875, 123.08], ["M9", 186.875, 126.68], ["M9", 186.875, 130.28], ["M9", 186.875, 133.88],
  ["M9", 192.418, 119.48], ["M9", 192.418, 123.08], ["M9", 192.418, 126.68], ["M9", 192.418, 130.28], ["M9", 192.418, 133.88],
  ["M9", 225.676, 44.48], ["M9", 225.676, 48.08], ["M9", 225.676, 51.68], ["M9", 225.676, 55.28], ["M9", 225.676, 58.88],
  ["M9", 231.219, 44.48], ["M9", 231.219, 48.08], ["M9", 231.219, 51.68], ["M9", 231.219, 55.28], ["M9", 231.219, 58.88],
  ["M9", 236.762, 44.48], ["M9", 236.762, 48.08], ["M9", 236.762, 51.68], ["M9", 236.762, 55.28], ["M9", 236.762, 58.88],
  ["M9", 225.676, 94.48], ["M9", 225.676, 98.08], ["M9", 225.676, 101.68], ["M9", 225.676, 105.28], ["M9", 225.676, 108.88],
  ["M9", 231.219, 94.48], ["M9", 231.219, 98.08], ["M9", 231.219, 101.68], ["M9", 231.219, 105.28], ["M9", 231.219, 108.88],
  ["M9", 236.762, 94.48], ["M9", 236.762, 98.08], ["M9", 236.762, 101.68], ["M9", 236.762, 105.28], ["M9", 236.762, 108.88],
  ["M9", 275.563, 19.48], ["M9", 275.563, 23.08], ["M9", 275.563, 26.68], ["M9", 275.563, 30.28], ["M9", 275.563, 33.88],
  ["M9", 281.106, 19.48], ["M9", 281.106, 23.08], ["M9", 281.106, 26.68], ["M9", 281.106, 30.28], ["M9", 281.106, 33.88],
  ["M9", 286.649, 19.48], ["M9", 286.649, 23.08], ["M9", 286.649, 26.68], ["M9", 286.649, 30.28], ["M9", 286.649, 33.88],
  ["M9", 275.563, 69.48], ["M9", 275.563, 73.08], ["M9", 275.563, 76.68], ["M9", 275.563, 80.28], ["M9", 275.563, 83.88],
  ["M9", 281.106, 69.48], ["M9", 281.106, 73.08], ["M9", 281.106, 76.68], ["M9", 281.106, 80.28], ["M9", 281.106, 83.88],
  ["M9", 286.649, 69.48], ["M9", 286.649, 73.08], ["M9", 286.649, 76.68], ["M9", 286.649, 80.28], ["M9", 286.649, 83.88],
  ["M9", 275.563, 119.48], ["M9", 275.563, 123.08], ["M9", 275.563, 126.68], ["M9", 275.563, 130.28], ["M9", 275.563, 133.88],
  ["M9", 281.106, 119.48], ["M9", 281.106, 123.08], ["M9", 281.106, 126.68], ["M9", 281.106, 130.28], ["M9", 281.106, 133.88],
  ["M9", 286.649, 119.48], ["M9", 286.649, 123.08], ["M9", 286.649, 126.68], ["M9", 286.649, 130.28], ["M9", 286.649, 133.88],
  ["M9", 319.907, 44.48], ["M9", 319.907, 48.08], ["M9", 319.907, 51.68], ["M9", 319.907, 55.28], ["M9", 319.907, 58.88],
  ["M9", 325.450, 44.48], ["M9", 325.450, 48.08], ["M9", 325.450, 51.68], ["M9", 325.450, 55.28], ["M9", 325.450, 58.88],
  ["M9", 330.993, 44.48], ["M9", 330.993, 48.08], ["M9", 330.993, 51.68], ["M9", 330.993, 55.28], ["M9", 330.993, 58.88],
  ["M9", 319.907, 94.48], ["M9", 319.907, 98.08], ["M9", 319.907, 101.68], ["M9", 319.907, 105.28], ["M9", 319.907, 108.88],
  ["M9", 325.450, 94.48], ["M9", 325.450, 98.08], ["M9", 325.450, 101.68], ["M9", 325.450, 105.28], ["M9", 325.450, 108.88],
  ["M9", 330.993, 94.48], ["M9", 330.993, 98.08], ["M9", 330.993, 101.68], ["M9", 330.993, 105.28], ["M9", 330.993, 108.88],
]
