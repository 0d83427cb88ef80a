# dtx_lane: sign-off configuration of the hardened lane
include = "signoff/dtx_lane.limits.toml"
design = "designs/dtx_lane.json"

[files]
synth = "build/dtx_lane/synth/dtx_lane.v"
def = "build/dtx_lane/final/dtx_lane.def"
gds = "build/dtx_lane/final/dtx_lane.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dtx_lane.func.sdc"]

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
