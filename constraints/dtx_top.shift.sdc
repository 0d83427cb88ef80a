# ------------------------------------------------------------------------------
# dtx_top.shift.sdc : top constraints, scan shift mode
# ------------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000.0

foreach lane {0 1 2 3} {
    create_clock -name lclk$lane -period $shift_period [get_ports lclk$lane]
}
create_clock -name bbclk -period $shift_period [get_ports bbclk]
create_clock -name pclk  -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 200.0 [get_clocks {bbclk pclk}]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode selects the scan inputs of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds every clock gate open, bypassing the lane dividers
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
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late  1.10 $typical_only

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Top chains 0 to 6 hold the bbclk flops and chain 7 the pclk flops. Lane N
# brings its chains out on bits 8+16N to 8+16N+15: the first two on bbclk, the
# rest on lclkN.
proc scan_budget {edge budget bits} {
    foreach bit $bits {
        set_input_delay  {*}$edge -max $budget [get_ports "scan_in\[$bit\]"]
        set_input_delay  {*}$edge -min 0.0     [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$edge -min 0.0     [get_ports "scan_out\[$bit\]"]
    }
}

set pclk_edge  [at_mean_arrival pclk]
set bbclk_edge [at_mean_arrival bbclk]

set bb_bits {0 1 2 3 4 5 6}
foreach lane {0 1 2 3} {
    lappend bb_bits [expr {8 + 16 * $lane}] [expr {9 + 16 * $lane}]
}
scan_budget $bbclk_edge 2000.0 $bb_bits
scan_budget $pclk_edge 2000.0 {7}
foreach lane {0 1 2 3} {
    set lane_bits {}
    for {set chain 2} {$chain < 16} {incr chain} {
        lappend lane_bits [expr {8 + 16 * $lane + $chain}]
    }
    scan_budget [at_mean_arrival lclk$lane] 2000.0 $lane_bits
}

set_input_delay {*}$bbclk_edge -max 2000.0 [get_ports scan_en]
set_input_delay {*}$bbclk_edge -min 0.0    [get_ports scan_en]

# ------------------------------------------------------------------------------
# Functional ports in shift
# ------------------------------------------------------------------------------
# No port budget binds in shift; data ports keep a loose bound.
set stream_inputs  [get_ports {bbin*_tdata* bbin*_tvalid fbin_tdata* fbin_tvalid}]
set stream_outputs [get_ports {bbin*_tready fbin_tready}]
set_input_delay  {*}$bbclk_edge -max 2000.0 $stream_inputs
set_input_delay  {*}$bbclk_edge -min 0.0    $stream_inputs
set_output_delay {*}$bbclk_edge -max 2000.0 $stream_outputs
set_output_delay {*}$bbclk_edge -min 0.0    $stream_outputs

set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$pclk_edge -max 2000.0 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.0    $apb_inputs
set_output_delay {*}$pclk_edge -max 2000.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0    $apb_outputs

foreach lane {0 1 2 3} {
    set_output_delay -clock lclk$lane -max 2000.0 [get_ports dac${lane}_*]
    set_output_delay -clock lclk$lane -min 0.0    [get_ports dac${lane}_*]
}

# ------------------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------------------
# Raw resets enter only reset and status synchronizers.
set raw_resets [get_ports {presetn bbrst_n lrst*_n}]
set_max_delay -ignore_clock_latency 10000.0 -from $raw_resets
set_false_path -hold -from $raw_resets

# pclk and bbclk stay asynchronous in shift. Their handshakes keep a bound of
# one shift period and no hold check.
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks pclk] -to [get_clocks bbclk]
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks bbclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks bbclk]
set_false_path -hold -from [get_clocks bbclk] -to [get_clocks pclk]
