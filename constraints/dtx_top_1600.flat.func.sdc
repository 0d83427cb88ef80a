# ------------------------------------------------------------------------------
# dtx_top_1600.flat.func.sdc : flat timing through the lanes, func mode, 1.6 GHz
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
# are read, so that the flat run measures from the same points. The grade reads
# its own top constraints, which put lclk at 625 ps.
set lane_clock_pins [get_pins {u_lane*/lclk u_lane*/bbclk}]
set_disable_timing $lane_clock_pins
source constraints/dtx_top_1600.func.sdc
unset_disable_timing $lane_clock_pins

# The lanes' table macros have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Divided clocks of each lane
# ------------------------------------------------------------------------------
foreach lane {0 1 2 3} {
    create_generated_clock -name lclk${lane}_div2 -source [get_ports lclk$lane] -edges {1 2 5} \
        [get_pins u_lane$lane/*u_gate_div2*/GCLK]
    create_generated_clock -name lclk${lane}_div4 -source [get_ports lclk$lane] -edges {1 2 9} \
        [get_pins u_lane$lane/*u_gate_div4*/GCLK]
    set_clock_uncertainty -setup 40.7 [get_clocks lclk${lane}_div2]
    set_clock_uncertainty -setup 81.4 [get_clocks lclk${lane}_div4]
    set_clock_uncertainty -hold  8.0  [get_clocks "lclk${lane}_div2 lclk${lane}_div4"]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [get_clocks "lclk${lane}_div2 lclk${lane}_div4"]
    }
}

# ------------------------------------------------------------------------------
# Crossings inside the lanes
# ------------------------------------------------------------------------------
# bbclk and each lane's lclk family meet only in synchronizers, handshakes with
# held data and the Gray-coded FIFO, as in the lane's own constraints. The
# bound is one lclk period, 625 ps in this grade, as in the grade lane's.
foreach lane {0 1 2 3} {
    set family [get_clocks "lclk$lane lclk${lane}_div2 lclk${lane}_div4"]
    set_max_delay -ignore_clock_latency 625.0 -from [get_clocks bbclk] -to $family
    set_max_delay -ignore_clock_latency 625.0 -from $family -to [get_clocks bbclk]
    set_false_path -hold -from [get_clocks bbclk] -to $family
    set_false_path -hold -from $family -to [get_clocks bbclk]
}
