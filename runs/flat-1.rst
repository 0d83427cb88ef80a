==================================================
Run flat-1: flat timing across the hierarchy
==================================================

1. Run
======

The flat check times the routed top with the four lanes' netlists and
parasitics in place, in both modes, with setup at SS and hold at SS and FF.
Its first run on the routed levels failed on hold in every mode, although
each level passes its own whole sign-off (lane hold +14.8 ps and top hold
+9.9 ps, both at FF). Each failing group was traced through its worst paths.
Every miss came from the check itself, and the layout has no flat-timing
miss to repair.

2. Causes
=========

The bbclk and pclk misses (-191.7 and -173.9 ps at SS) are port paths whose
input delay counted from an ideal clock edge at 0, against a capturing
register at the end of a 266 ps tree:

::

   0.0    0.0   clock bbclk (rise edge)
   0.0    0.0   clock network delay (propagated)
   0.0    0.0 v input external delay
  42.5   89.4 v u_slice3._365_/Y (AO32x1_ASAP7_75t_R)
  39.8  266.0 ^ clkbuf_leaf_21_bbclk/Y (BUFx4f_ASAP7_75t_R)
      -191.7   slack (VIOLATED)

A port budget takes its reference register from the mean clock arrival,
which the constraints measure while they are read. The check read them
before it had defined its corners, so no register had an arrival yet and
every budget fell back to the bare clock.

The lclkN_div2 and lclkN_div4 misses at FF (-23.4 and -19.6 ps) came from
timing both corners in one session. A divided clock then takes the SS
latency up to its gate at FF as well. The capturing clock of
u_lane0/u_hb1.g_first.outer[1][11] started at a source latency of 87.9 ps,
where the lclk0 tree reaches the gate in about 45 ps at FF.

In shift (lclkN -13.9 ps at FF), the kit's clock gate passes only the falling
edge in the timer while its test enable is held at 1. The divided clocks
started at their gates with no insertion, and 16,576 registers behind the
gates had no active clock edge, so they were not timed at all and no warning
was given.

The lclkN misses that remained at FF (-3.7 ps in the first run, -5.7 to
-7.2 ps once the causes above were fixed) are scan inputs of each lane's
chains 3 and 4, for example scan_in[12] to
u_lane0/g_path[1].u_path.step_i_low[9] in the lines below. The net
from the top's last hold buffer to the lane's input buffer carried 0.4 fF,
where the two SPEF files give 0.2 fF in the top and 14.1 fF in the lane. The
timer annotates neither part of a net that crosses a lane's pin, which left
880 drivers partly annotated, the lanes' lclk and bbclk roots among them.

::

    Cap   Slew  Delay   Time   Description
    0.4    4.6   11.8   84.7 v hold7702/Y (BUFx2_ASAP7_75t_R)
                        -6.9   slack (VIOLATED)

   14.8   45.6   22.8   95.6 v hold7702/Y (BUFx2_ASAP7_75t_R)
                        16.6   slack (MET)

The top's own sign-off, which sees the lane's pin through the lane's timing
view, gives the same path +17.9 ps.

The top's own timing sees each lane as a cell, so its port budgets count from
the top's registers, and the lanes' lclk chain ends count from the lclk pin
because the top has no lclk register. With the lanes' registers in view, the
lclk budgets moved to the lanes' mean arrival, 196 ps later at SS, and the
chain ends missed setup by 74 to 92 ps.

3. Fix
======

The check and its two constraint files were changed as follows:

* Each mode and corner is timed in a session of its own, three at a time.
* A session reads the libraries, the netlists and the parasitics, marks the
  tree as built, and only then reads the constraints and propagates every
  clock. The cell libraries are the versions that the platform names, since
  a file pattern had also taken a second SIMPLE RVT FF library.
* The flat constraints cut the lanes' clock pins while the top's constraints
  are read, so the port budgets count from the same registers and pins as in
  the top's own timing.
* The flat shift constraints hold every clock gate's test enable at 0, so the
  gates pass both edges, as they do in shift.
* Before the sessions start, each net across a lane's edge is joined into one
  net under the top's name, and the lanes are read without those nets.
* Two new figures must be 0: registers without an active clock edge, and
  nets with loads but no parasitics.

4. Results
==========

The worst slack of each clock family is given below in ps, for the first
run, for the run with every fix but the joined nets, and for the final run.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Clock
     - First run
     - Nets not joined
     - Final
   * - func setup, SS
     - bbclk
     - 87.6
     - 87.6
     - 87.6
   * - func setup, SS
     - lclkN
     - 23.4
     - 23.4
     - 23.4
   * - func setup, SS
     - lclkN_div2
     - 54.2
     - 85.3
     - 103.6
   * - func setup, SS
     - lclkN_div4
     - 7.1
     - 35.6
     - 58.5
   * - func hold, SS
     - bbclk
     - -191.7
     - 25.7
     - 25.7
   * - func hold, SS
     - lclkN
     - 31.1
     - 31.1
     - 38.1
   * - func hold, SS
     - lclkN_div2 and div4
     - 27.0
     - 43.4
     - 43.4
   * - func hold, SS
     - pclk
     - -173.9
     - 48.1
     - 48.1
   * - func hold, FF
     - bbclk
     - -103.1
     - 11.5
     - 11.5
   * - func hold, FF
     - lclkN
     - -3.7
     - -7.2
     - 11.7
   * - func hold, FF
     - lclkN_div2
     - -23.4
     - 18.6
     - 17.8
   * - func hold, FF
     - lclkN_div4
     - -19.6
     - 19.0
     - 15.3
   * - func hold, FF
     - pclk
     - -109.1
     - 13.8
     - 13.8
   * - shift hold, SS
     - lclkN
     - 15.4
     - 31.1
     - 38.1
   * - shift hold, FF
     - lclkN
     - -13.9
     - -7.2
     - 11.7

In shift, bbclk and pclk give the same hold figures as in func, and setup
keeps at least 6.8 ns. The bbclk TNS at SS went from -54.2 ns to 0. The
closest hold paths at FF are u_adapt.product0[6] to u_adapt.product1[6] on
bbclk (11.5 ps, 11.3 ps in the top's latest sign-off), scan_in[59] to
u_lane3/u_sector_seq.dac_weight_a[22] on lclk3 (11.7 ps) and apb_pwdata[2]
to u_apb_regs.irq_status[2] on pclk (13.8 ps). Register paths that cross a
lane's edge keep at least 51.2 ps of hold slack at FF, the closest being
u_slice0.m_tdata[13] to u_lane0/u_fifo.in_data[13].

5. Check on a bad input
=======================

The check was run once with lane 0's divided tree made late by about 100 ps
(a source latency of 150 ps on lclk0_div2, whose own path to the gate takes
about 45 ps at FF). It failed with exit status 1:

::

   FIGURE wns_hold_func_ff_lclk0_div2 -64.1 ps limit 0 FAIL
   FIGURE tns_hold_func_ff_lclk0_div2 -8053.4 ps limit 0 FAIL

6. Not checked
==============

The check uses the SPEF that the flow wrote for each level, while sign-off
extracts again, so the figures differ from sign-off's by a few ps. The typical
corner, setup at FF, pulse width and minimum period are not run here. Paths
through the fakeram macros rest on their one typical view and are estimates.
