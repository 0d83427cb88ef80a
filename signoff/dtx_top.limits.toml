# dtx_top: four lanes, APB registers and the adaptation engine
kind = "block"
kit = "asap7"
cells = 56000                         # ceiling: twice the top's own estimate of 28,000 cells

[limits]
ir_drop_pct = 2.5                     # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5         # capture
macro_mw.fakeram7_128x64 = 1.0        # LMS accumulator

# Functional mode
[[timing.clock]]
name = "lclk*"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "bbclk"
modes = ["func"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# North edge, baseband and feedback streams from the DFE
[[timing.port]]
name = "bbin*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "fbin*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]

# North edge, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# South edge, RF-DAC retiming flops, clocked from the same LO as the lclk pin
[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 0.27]
against = "pin"

# Throughput, RF-DAC samples per 1,000 lclk cycles, lowest lane
[[goal]]
figure = "bench_dac_samples_per_kcycle"
min = 2000

# Outline at RTL freeze: four lanes at 64% utilization in a row with 10 um
# channels, under the top's band, 371.0 x 153.4 um (about 2.4:1)
[[goal]]
figure = "die_area_um2"
max = 57000
