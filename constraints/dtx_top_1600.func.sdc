# ------------------------------------------------------------------------------
# dtx_top_1600.func.sdc : top constraints, functional mode, 1.6 GHz grade
# ------------------------------------------------------------------------------
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The 1.6 GHz grade runs every LO at 625 ps. bbclk and pclk keep their rates.
set lclk_period   625.0
set bbclk_period  2034.505
set pclk_period   10000.0

foreach lane {0 1 2 3} {
    create_clock -name lclk$lane -period $lclk_period [get_ports lclk$lane]
}
create_clock -name bbclk -period $bbclk_period [get_ports bbclk]
create_clock -name pclk  -period $pclk_period  [get_ports pclk]

set_clock_uncertainty -setup 20.0  [get_clocks lclk*]
set_clock_uncertainty -setup 61.1  [get_clocks bbclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 200.0 [get_clocks {bbclk pclk}]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode holds the scan multiplexers on their data inputs
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets every clock gate follow its enable
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The capture and accumulator macros have only a typical view.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late  1.10 $typical_only

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Baseband and feedback streams, north edge
# ------------------------------------------------------------------------------
set stream_inputs  [get_ports {bbin*_tdata* bbin*_tvalid fbin_tdata* fbin_tvalid}]
set stream_outputs [get_ports {bbin*_tready fbin_tready}]

set bbclk_edge [at_mean_arrival bbclk]
set_input_delay  {*}$bbclk_edge -max 1000.0 $stream_inputs
set_input_delay  {*}$bbclk_edge -min 0.0    $stream_inputs
set_output_delay {*}$bbclk_edge -max 900.0  $stream_outputs
set_output_delay {*}$bbclk_edge -min 0.0    $stream_outputs

# ------------------------------------------------------------------------------
# APB, north edge
# ------------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

set pclk_edge [at_mean_arrival pclk]
set_input_delay  {*}$pclk_edge -max 5000.0 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.0    $apb_inputs
set_output_delay {*}$pclk_edge -max 5000.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0    $apb_outputs

# ------------------------------------------------------------------------------
# RF-DAC outputs, south edge
# ------------------------------------------------------------------------------
# Timed against each lane's lclk pin, since the abutting retiming flops take the
# same LO clock: the lane's tree insertion counts against the 270 ps window.
# The grade keeps the 270 ps, so the window shrinks with the period to 335 ps.
foreach lane {0 1 2 3} {
    set_output_delay -clock lclk$lane -max 270.0 [get_ports dac${lane}_*]
    set_output_delay -clock lclk$lane -min 0.0   [get_ports dac${lane}_*]
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Top chains 0 to 6 hold the bbclk flops and chain 7 the pclk flops. Lane N
# brings its chains out on bits 8+16N to 8+16N+15: the first two on bbclk, the
# rest on lclkN. The chain ends still toggle in functional mode, so each keeps
# a loose budget of about half its clock period.
proc scan_budget {edge budget bits {output_budget ""}} {
    if {$output_budget eq ""} {
        set output_budget $budget
    }
    foreach bit $bits {
        set_input_delay  {*}$edge -max $budget        [get_ports "scan_in\[$bit\]"]
        set_input_delay  {*}$edge -min 0.0            [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$edge -max $output_budget [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$edge -min 0.0            [get_ports "scan_out\[$bit\]"]
    }
}

set bb_bits {0 1 2 3 4 5 6}
foreach lane {0 1 2 3} {
    lappend bb_bits [expr {8 + 16 * $lane}] [expr {9 + 16 * $lane}]
}
scan_budget $bbclk_edge 1000.0 $bb_bits
scan_budget $pclk_edge 5000.0 {7}
# The top has no lclk register, so an lclk chain end counts from the lane's
# lclk pin, through an arc of about 500 ps at SS that holds the lane's tree. Its
# output keeps 100 ps outside.
foreach lane {0 1 2 3} {
    set lane_bits {}
    for {set chain 2} {$chain < 16} {incr chain} {
        lappend lane_bits [expr {8 + 16 * $lane + $chain}]
    }
    scan_budget [at_mean_arrival lclk$lane] 300.0 $lane_bits 100.0
}

# ------------------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------------------
# Raw resets enter only reset and status synchronizers, here and in the lanes.
# Their bound is one lclk period, so it follows the grade's 625 ps.
set raw_resets [get_ports {presetn bbrst_n lrst*_n}]
set_max_delay -ignore_clock_latency 625.0 -from $raw_resets
set_false_path -hold -from $raw_resets

# pclk and bbclk meet only in the bridge's handshakes and status synchronizers,
# where the data is held stable. Each crossing gets one bbclk period.
set_max_delay -ignore_clock_latency 2034.0 -from [get_clocks pclk] -to [get_clocks bbclk]
set_max_delay -ignore_clock_latency 2034.0 -from [get_clocks bbclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks bbclk]
set_false_path -hold -from [get_clocks bbclk] -to [get_clocks pclk]
