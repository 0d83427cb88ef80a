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
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
