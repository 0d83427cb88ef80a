# ------------------------------------------------------------------------------
# dtx_lane.shift.sdc : lane constraints, scan shift mode
# ------------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name lclk  -period $shift_period [get_ports lclk]
create_clock -name bbclk -period $shift_period [get_ports bbclk]

# test_mode holds every branch gate open, so the divided trees carry lclk.
create_generated_clock -name lclk_div2 -source [get_ports lclk] -divide_by 1 \
    [get_pins -hierarchical *u_gate_div2*/GCLK]
create_generated_clock -name lclk_div4 -source [get_ports lclk] -divide_by 1 \
    [get_pins -hierarchical *u_gate_div4*/GCLK]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 250.0 [get_clocks {lclk lclk_div2 lclk_div4}]
    set_clock_latency 200.0 [get_clocks bbclk]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode selects the scan inputs of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds every branch gate open, bypassing the dividers
set_case_analysis 1 [get_ports test_mode]
# With its test enable held at 1, the kit's clock gate passes only the falling
# edge in the timer, which leaves every register behind a gate untimed. The
# test enables are held at 0 instead, so the gates pass both edges as they do
# in shift.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
    -filter "lib_pin_name == SE"]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 and 1 hold the bbclk flops and chains 2 to 15 the lclk family.
set bb_scan_in     [get_ports {scan_in[0] scan_in[1]}]
set bb_scan_out    [get_ports {scan_out[0] scan_out[1]}]
set lclk_scan_in   [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set lclk_scan_out  [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set lclk_edge  [at_mean_arrival lclk]
set bbclk_edge [at_mean_arrival bbclk]

set_input_delay  {*}$lclk_edge  -max 2000.0 $lclk_scan_in
set_input_delay  {*}$lclk_edge  -min 0.0    $lclk_scan_in
set_output_delay {*}$lclk_edge  -max 2000.0 $lclk_scan_out
set_output_delay {*}$lclk_edge  -min 0.0    $lclk_scan_out
set_input_delay  {*}$bbclk_edge -max 2000.0 $bb_scan_in
set_input_delay  {*}$bbclk_edge -min 0.0    $bb_scan_in
set_output_delay {*}$bbclk_edge -max 2000.0 $bb_scan_out
set_output_delay {*}$bbclk_edge -min 0.0    $bb_scan_out

# scan_en is quasi-static during shift, set before the first shift edge.
set_input_delay  {*}$lclk_edge  -max 2000.0 [get_ports scan_en]
set_input_delay  {*}$lclk_edge  -min 0.0    [get_ports scan_en]

# ------------------------------------------------------------------------------
# Functional ports in shift
# ------------------------------------------------------------------------------
# No port budget binds in shift. Data ports keep a loose bound so that their
# paths stay constrained without helping the functional budgets.
set bb_inputs  [get_ports {bb_tdata* bb_tvalid tw_valid tw_addr* tw_data* cfg_valid cfg_data*}]
set bb_outputs [get_ports {bb_tready tw_ready cfg_ready sts_*}]
set_input_delay  {*}$bbclk_edge -max 2000.0 $bb_inputs
set_input_delay  {*}$bbclk_edge -min 0.0    $bb_inputs
set_output_delay {*}$bbclk_edge -max 2000.0 $bb_outputs
set_output_delay {*}$bbclk_edge -min 0.0    $bb_outputs
set_output_delay -clock lclk -max 2000.0 [get_ports dac_*]
set_output_delay -clock lclk -min 0.0    [get_ports dac_*]

# ------------------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------------------
# Raw resets enter only reset synchronizers; bound them as in functional mode.
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports {lrst_n bbrst_n}]
set_false_path -hold -from [get_ports {lrst_n bbrst_n}]

# The lclk family and bbclk stay asynchronous in shift, since each chain stays in
# one shift clock domain. Crossings keep a bound of one shift period.
set lclk_family [get_clocks {lclk lclk_div2 lclk_div4}]
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks bbclk] -to $lclk_family
set_max_delay -ignore_clock_latency 10000.0 -from $lclk_family -to [get_clocks bbclk]
set_false_path -hold -from [get_clocks bbclk] -to $lclk_family
set_false_path -hold -from $lclk_family -to [get_clocks bbclk]
