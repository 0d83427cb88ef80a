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
