# ------------------------------------------------------------------------------
# dtx_lane_1600.func.sdc : lane constraints, functional mode, 1.6 GHz grade
# ------------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set lclk_period   625.0
set bbclk_period  2034.505

create_clock -name lclk  -period $lclk_period  [get_ports lclk]
create_clock -name bbclk -period $bbclk_period [get_ports bbclk]

# The divided clocks are lclk through branch gates that open on every second and
# fourth cycle, so each is an edge-selected copy of lclk at the gate output.
create_generated_clock -name lclk_div2 -source [get_ports lclk] -edges {1 2 5} \
    [get_pins -hierarchical *u_gate_div2*/GCLK]
create_generated_clock -name lclk_div4 -source [get_ports lclk] -edges {1 2 9} \
    [get_pins -hierarchical *u_gate_div4*/GCLK]

set_clock_uncertainty -setup 20.0 [get_clocks lclk]
set_clock_uncertainty -setup 40.7 [get_clocks lclk_div2]
set_clock_uncertainty -setup 81.4 [get_clocks lclk_div4]
set_clock_uncertainty -setup 61.1 [get_clocks bbclk]
set_clock_uncertainty -hold  8.0  [all_clocks]

# Before the tree is built the planned insertion stands in as ideal latency.
# The RF-DAC output registers hang on an early branch of the tree, so they take
# their own, shorter target, and placement already sees the output window.
set dac_registers [get_cells -quiet {u_sector_seq.dac_*}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 200.0 [get_clocks {lclk lclk_div2 lclk_div4}]
    set_clock_latency 200.0 [get_clocks bbclk]
    set_clock_latency 175.0 [get_pins -quiet -of_objects $dac_registers -filter "is_clock"]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the branch gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The table macro has only a typical view, so it takes a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ------------------------------------------------------------------------------
# bbclk interfaces, north edge
# ------------------------------------------------------------------------------
# The top drives these from registers beside the lane's north edge, so the lane
# keeps 60% of the bbclk period for its own input and output registers.
set bb_inputs  [get_ports {bb_tdata* bb_tvalid tw_valid tw_addr* tw_data* cfg_valid cfg_data*}]
set bb_outputs [get_ports {bb_tready tw_ready cfg_ready sts_*}]

set bbclk_edge [at_mean_arrival bbclk]
set_input_delay  {*}$bbclk_edge -max 800.0 $bb_inputs
set_input_delay  {*}$bbclk_edge -min 0.0   $bb_inputs
set_output_delay {*}$bbclk_edge -max 800.0 $bb_outputs
set_output_delay {*}$bbclk_edge -min 0.0   $bb_outputs

# ------------------------------------------------------------------------------
# RF-DAC outputs, south edge
# ------------------------------------------------------------------------------
# Timed against the lclk pin, because the retiming flops take the same LO
# clock. The top's window of 625 - 20 - 270 = 335 ps loses about 42 ps to the
# top's lclk feed and output wires, so the lane keeps 293 ps of it.
# Before the tree the capturing edge must not take the ideal latency too.
set dac_ports [get_ports dac_*]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_output_delay -clock lclk -max 312.0 $dac_ports
    set_output_delay -clock lclk -min 0.0   $dac_ports
} else {
    set_output_delay -clock lclk -network_latency_included -max 312.0 $dac_ports
    set_output_delay -clock lclk -network_latency_included -min 0.0   $dac_ports
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 and 1 hold the bbclk flops and chains 2 to 15 the lclk family. In
# functional mode the chain ends still toggle, so they keep a loose budget.
set bb_scan_in    [get_ports {scan_in[0] scan_in[1]}]
set bb_scan_out   [get_ports {scan_out[0] scan_out[1]}]
set lclk_scan_in  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set lclk_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set lclk_edge [at_mean_arrival lclk]
set_input_delay  {*}$bbclk_edge -max 1000.0 $bb_scan_in
set_input_delay  {*}$bbclk_edge -min 0.0    $bb_scan_in
set_output_delay {*}$bbclk_edge -max 1000.0 $bb_scan_out
set_output_delay {*}$bbclk_edge -min 0.0    $bb_scan_out
set_input_delay  {*}$lclk_edge  -max 300.0  $lclk_scan_in
set_input_delay  {*}$lclk_edge  -min 0.0    $lclk_scan_in
set_output_delay {*}$lclk_edge  -max 300.0  $lclk_scan_out
set_output_delay {*}$lclk_edge  -min 0.0    $lclk_scan_out

# ------------------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------------------
# Raw resets are asynchronous and enter only reset synchronizers. A bound of one
# lclk period keeps them from wandering across the die.
set_max_delay -ignore_clock_latency 625.0 -from [get_ports {lrst_n bbrst_n}]
set_false_path -hold -from [get_ports {lrst_n bbrst_n}]

# bbclk and the lclk family are asynchronous. Every crossing goes through a
# synchronizer or a Gray-coded pointer, so each gets a bound of one lclk period
# (the Gray code needs less skew than one destination period) and no hold check.
set lclk_family [get_clocks {lclk lclk_div2 lclk_div4}]
set_max_delay -ignore_clock_latency 625.0 -from [get_clocks bbclk] -to $lclk_family
set_max_delay -ignore_clock_latency 625.0 -from $lclk_family -to [get_clocks bbclk]
set_false_path -hold -from [get_clocks bbclk] -to $lclk_family
set_false_path -hold -from $lclk_family -to [get_clocks bbclk]
