# dtx_lane_1600: sign-off configuration of the lane, 1.6 GHz grade
include = "signoff/dtx_lane.limits.toml"
design = "designs/dtx_lane_1600.json"

[files]
synth = "build/g1600/dtx_lane/synth/dtx_lane.v"
def = "build/g1600/dtx_lane/final/dtx_lane.def"
gds = "build/g1600/dtx_lane/final/dtx_lane.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dtx_lane_1600.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtx_lane.shift.sdc"]

# Table macro: the kit's view carries the wrong ports, so the project's model stands in
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Port budgets of the lane, derived from the top's (specification, section 7)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "tw_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.8]

# The grade's constraints take 312 ps, the lane's part of the top's window at
# 625 ps, which meets the release's 280 ps floor
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.28]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# The RF-DAC outputs keep their lclk pin reference in shift too
[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# RF-DAC output registers on an early branch of the lclk tree
[[timing.offset]]
name = ["u_sector_seq.dac_*"]
reason = "the RF-DAC output registers take an early branch near the lclk root, so that their outputs meet the window against the lclk pin at 625 ps; their skew to the rest of the lclk family stays within the specification's 60 ps"

# Reserved configuration bits, which the interface defines as written with 0
[[allow]]
what = "unread_input"
names = ["cfg_data[3]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "reserved bits of the configuration word, read by no logic"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"

# Power on the workload run, over its steady window
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Crossings between bbclk and the lclk family
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded pointers of the baseband FIFO, one bit changing per push or pop"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.guard_req", "u_ctrl.guard_ack"]
reason = "four-phase table guard handshake into the ungated lclk group and back"

[[crossing]]
scheme = "qualified"
from = ["u_writer.write_addr", "u_writer.write_word"]
reason = "guard address and word, held stable from before the guard request rises until its acknowledge falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.cfg_req", "u_ctrl.cfg_ack_lclk"]
reason = "four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.cfg_hold"]
reason = "configuration word, held stable while the configuration request is raised"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.status_req", "u_ctrl.lclk_status_ack", "u_ctrl.bb_status_req", "u_ctrl.bb_status_ack"]
reason = "reset status of each domain, held until the other domain acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.idle", "u_fifo.started"]
reason = "lclk status levels into bbclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_underflow_sync.toggle"]
gated_by = ["u_ctrl.bb_status_req", "u_ctrl.u_bb_ack_sync.stage2", "u_ctrl.u_lclk_status_sync.stage2"]
reason = "underflow pulse carried as a toggle; the FIFO flush, made from the reset handshake of both domains, clears the synchronizer"

[[crossing]]
scheme = "reset"
from = ["bbrst_n", "lrst_n"]
modes = ["func"]
reason = "raw reset inputs, each into its own domain's reset synchronizer"
