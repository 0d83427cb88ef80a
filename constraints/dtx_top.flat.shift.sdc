# ------------------------------------------------------------------------------
# dtx_top.flat.shift.sdc : flat timing through the lanes, shift mode
# ------------------------------------------------------------------------------
# Units are ps and fF. Only the flat run reads this file: it adds the clocks
# and crossings that live inside each lane, which the top's own constraints
# leave to the lane's timing views.

# ------------------------------------------------------------------------------
# Top constraints
# ------------------------------------------------------------------------------
# The top's own timing sees each lane as a cell, so its port budgets count
# from the mean arrival at the top's own registers, and from the lclk pin where
# the top has none. The lanes' clock pins are cut while the top's constraints
# are read, so that the flat run measures from the same points.
set lane_clock_pins [get_pins {u_lane*/lclk u_lane*/bbclk}]
set_disable_timing $lane_clock_pins
source constraints/dtx_top.shift.sdc
unset_disable_timing $lane_clock_pins

# The lanes' table macros have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Divided clocks of each lane
# ------------------------------------------------------------------------------
# test_mode holds every branch gate open, so the divided trees carry lclk.
foreach lane {0 1 2 3} {
    create_generated_clock -name lclk${lane}_div2 -source [get_ports lclk$lane] -divide_by 1 \
        [get_pins u_lane$lane/*u_gate_div2*/GCLK]
    create_generated_clock -name lclk${lane}_div4 -source [get_ports lclk$lane] -divide_by 1 \
        [get_pins u_lane$lane/*u_gate_div4*/GCLK]
    set_clock_uncertainty -setup 300.0 [get_clocks "lclk${lane}_div2 lclk${lane}_div4"]
    set_clock_uncertainty -hold  8.0   [get_clocks "lclk${lane}_div2 lclk${lane}_div4"]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [get_clocks "lclk${lane}_div2 lclk${lane}_div4"]
    }
}

# ------------------------------------------------------------------------------
# Crossings inside the lanes
# ------------------------------------------------------------------------------
# The lanes' bbclk and lclk families stay asynchronous in shift.
foreach lane {0 1 2 3} {
    set family [get_clocks "lclk$lane lclk${lane}_div2 lclk${lane}_div4"]
    set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks bbclk] -to $family
    set_max_delay -ignore_clock_latency 10000.0 -from $family -to [get_clocks bbclk]
    set_false_path -hold -from [get_clocks bbclk] -to $family
    set_false_path -hold -from $family -to [get_clocks bbclk]
}
