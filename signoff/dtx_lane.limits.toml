# dtx_lane: one transmit lane, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 140000                        # ceiling: twice the lane's estimate of 70,000 cells

[limits]
ir_drop_pct = 0.5                     # the lane's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0     # two-clock table

# Functional mode
[[timing.clock]]
name = "lclk_div2"
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.0407]

[[timing.clock]]
name = "lclk_div4"
modes = ["func"]
period_ns = 2.712674
uncertainty_ns = [0.008, 0.0814]

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "bbclk"
modes = ["func"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.0611]

# Scan shift, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Throughput, RF-DAC samples per 1,000 lclk cycles
[[goal]]
figure = "bench_dac_samples_per_kcycle"
min = 2000

# Outline at RTL freeze: 64% utilization of the first synthesis, 84.2 x 96.6 um
[[goal]]
figure = "die_area_um2"
max = 8150
