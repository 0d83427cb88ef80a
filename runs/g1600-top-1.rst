.. ============================================================================
.. g1600-top-1.rst
.. ECO'd top with the 1.6 GHz lanes, timing and repair
.. ============================================================================

================================================================
Run g1600-top-1: the ECO'd top with four 1.6 GHz lanes at 625 ps
================================================================

1. Run
======

The grade's top is release 1.3's ECO'd top (``build/eco1/6_final.odb``) with the grade lane's
views in place of the release lane's. It was built with ``make g1600-top THREADS=4``, which runs
the stage of ``flow/g1600_top.mk`` in ``build/g1600/top``. The stage reads the ECO'd top's
database and parasitics, checks that the grade lane's abstract has the release's size and pins,
times the top at 625 ps with ``constraints/dtx_top_1600.func.sdc``, sizes the top's own cells
where a path, a hold check, a slew or a load needs it, routes the touched nets again, fills and
writes the final views with the grade lane's GDS merged in. The release's settings, rules and
databases are not touched, and the ECO'd top is read, never made.

The grade lane came from the grade's own build at commit 799079b (run g1600-lane-1). Its files
were the following.

==================================  ==============  ==================================
File                                sha256 (start)  Note
==================================  ==============  ==================================
``views/dtx_lane.lef``              1c67a2b6d4d0    equal to the release's, byte for byte
``views/dtx_lane_slow.lib``         20a9d387cf2b
``views/dtx_lane_fast.lib``         2ce6d09db6ef
``final/dtx_lane.gds``              5f141be595b8
``final/dtx_lane.v``                cb98c0bce291    flat timing and the own checks
``final/dtx_lane.spef``             1e6fe2ca9704    flat timing
==================================  ==============  ==================================

Until the grade lane existed, the stage ran on the release lane's views
(``G1600_TOP_LANE=build/dtx_lane``), which section 5 records. Each stage took under a minute.

2. Timing Before Repair
=======================

With the grade lane's views and nothing else changed, the top's own timing at 625 ps (the lanes
by their Liberty views, the ECO'd top's extracted parasitics) met every clock, and the four
``dac`` groups kept about 46.5 ps. The stage's report (``reports/g1600_timing.rpt``) gave:

.. code-block:: text

   before  setup  slow  lclk0      wns     43.6 tns       0.0 ps
   before  setup  slow  lclk1      wns     33.3 tns       0.0 ps
   before  hold   fast  bbclk      wns     10.1 tns       0.0 ps
   before  setup  slow  dac0 dac0_weight_b[4]     slack    46.6 feed   7.3 lane  237.2 output  43.8 top  51.1 ps
   before  hold   fast  dac0 dac0_phase_b[5]      slack   137.8 feed   2.9 lane  125.0 output  17.9 top  20.8 ps

Two checks still failed on that database.

- Electrical (sign-off, ``--only`` run): three pins over their slew limit at SS, in both modes.

  .. code-block:: text

     fail slew/func/SS: 3 pins over; worst u_lane1/bb_tdata[12] 0.3311 ns (at most 0.3028),
          u_slice1._222_/Y 0.3289 ns (at most 0.32)

  The grade lane's ``bb_tdata[12]`` pin carries 13.3 fF, against 0.69 fF in the release lane
  (119 of its 142 inputs are above 2 fF, against 88 in the release), and the top drives it with
  an ``INVx1`` over 8 fF of wire. ``bb_tdata[9]`` of lane 1 was the third pin.

- Flat timing (``make final-checks-g1600-top``): every lane's ``lclkN_div4`` missed setup at SS.

  .. code-block:: text

     FIGURE wns_setup_func_ss_lclk0_div4 -11.4 ps limit 0 FAIL
     FIGURE wns_setup_func_ss_lclk1_div4 -10.2 ps limit 0 FAIL
     FIGURE wns_setup_func_ss_lclk2_div4 -11.5 ps limit 0 FAIL
     FIGURE wns_setup_func_ss_lclk3_div4 -2.2 ps limit 0 FAIL

  The failing paths run from a scan input of an lclk chain (``scan_in[22]`` for lane 0), through
  the input buffer and six hold buffers of the top (197 ps), into the lane, where the chain's
  first register (``u_fifo.u_underflow_sync.toggle``) sits on lclk/4. The lane's view times the
  pin against lclk with lclk's 20 ps of uncertainty, and gave the same path +49.8 ps. Flat
  timing takes lclk/4's 81.4 ps and the 5% derate on the lane's own cells, 61 to 71 ps more. The
  chain ends keep their 300 ps budget in functional mode (the limits' ``scan_*`` entry), so the
  window at 625 ps is 53 ps shorter than at 678 ps.

3. Repair
=========

The stage sizes the top's own cells only. It tries every buffer that layout may use, up to twice
the cell's area, on each buffer of a path short of its setup target, from the end backwards, and
then tries each resized buffer again so that a hold buffer keeps as much delay as the target
allows. Hold keeps 10 ps at SS and FF. Paths from the top into a lane on an lclk take a setup
target 75 ps larger, which covers the views' missing uncertainty and derate. The driver of each
net beyond a slew or load limit is sized within its own function, to 10% below the limit. The
changed cells are legalized with every other cell locked, the fill beside cells that grew is
cleared and placed again, and the touched nets are routed again incrementally.

The run resized 216 cells and routed 278 nets again. The router ended with no violation.

=============================  =====  ==========================================
Change                         Cells  Where
=============================  =====  ==========================================
``BUFx2`` to ``BUFx4``         170    scan input and hold buffers into the lanes
``BUFx4`` to ``BUFx2``          15    the same chains, giving back hold
``BUFx4`` to ``BUFx8``           8    input buffers of the scan inputs
other buffer sizes and Vt       21    the same chains
``INVx1`` R to ``INVx1`` L       2    ``u_slice1._222_`` and ``u_slice1._219_``
=============================  =====  ==========================================

The slew at ``u_lane1/bb_tdata[12]`` fell to 272.2 ps (limit 302.8 ps). The SLVT share went from
4.72% to 5.03%. The ``dac`` paths were not touched: their output buffers are still the ECO'd
top's ``BUFx2``.

The stage checks the lane's abstract before anything else. A copy of the grade's LEF with one
``dac_phase_a[0]`` shape moved by 96 nm stopped it:

.. code-block:: text

   [ERROR FLW-1143] g1600: 1 lane pins differ from the release's, first {dac_phase_a[0]}

4. Results
==========

Sign-off was run with ``--only lock,design,sdc,constrained,exceptions,slack,clocks,electrical
-j 4``. The following table gives the figures before and after the repair.

========================================  ===================  ===================
Item                                      Before repair        After repair
========================================  ===================  ===================
Sign-off, 8 checks                        FAIL (electrical)    PARTIAL, 8 pass
Setup slack, func SS (sign-off)           +32.8 ps             +46.7 ps
Hold slack, func FF (sign-off)            +9.2 ps              +9.2 ps
Pins over a slew limit                    3                    0
Flat setup, lclk0 to lclk3 div4, SS       -11.5 to -2.2 ps     +18.3 to +19.6 ps
Flat setup, lclk0 to lclk3, SS            +35.7 ps             +42.7 ps
Flat hold, every clock, FF                +10.1 ps             +10.1 ps
SLVT share                                4.72%                5.03%
========================================  ===================  ===================

The top's own timing after repair (lanes by their views) is given by clock below. TNS is 0 in
every row.

=========  ==========  =========  =========
Clock      Setup SS    Hold SS    Hold FF
=========  ==========  =========  =========
lclk0      +46.6       +92.4      +15.1
lclk1      +46.6       +96.8      +16.4
lclk2      +46.5       +97.9      +18.8
lclk3      +46.5       +96.1      +17.0
bbclk      +81.2       +25.2      +10.1
pclk       +3,849.3    +38.1      +12.6
=========  ==========  =========  =========

Flat timing with the lanes' netlists and parasitics passed in both modes and at both corners.
Its worst figures are the following (ps).

==============  ==========  ==========  ==========  ==========
Clock           Setup       Hold        Setup       Hold
                func SS     func FF     shift SS    shift FF
==============  ==========  ==========  ==========  ==========
lclk0 to 3      +42.7       +13.8       +7,243.3    +13.8
lclkN_div2      +108.1      +19.1       +8,598.8    +19.1
lclkN_div4      +18.3       +18.7       +7,474.7    +18.7
bbclk           +87.4       +10.1       +7,025.4    +10.1
pclk            +3,849.4    +11.4       +6,849.4    +11.4
==============  ==========  ==========  ==========  ==========

5. RF-DAC Paths
===============

``make dac-paths-g1600-top`` times the four ``dac`` groups flat, from the ``lclkN`` pin
through the lane's tree and output register to the ``dacN`` pin, setup at SS and hold at FF.
The top's part is the feed up to the lane's first clock buffer (the port's driver included) and
the top's buffer and wires after the lane's output buffer. The wire from the lane's output
buffer to the top's buffer is timed on the top's buffer, so it counts as the top's.

=====  =========  ======  ======  ======  ======  =========  ======  ======  ======
Lane   Setup SS   Feed    Lane    Output  Top     Hold FF    Feed    Lane    Top
=====  =========  ======  ======  ======  ======  =========  ======  ======  ======
dac0   +47.0      7.6     235.2   45.2    52.8    +137.8     3.2     124.5   21.3
dac1   +47.0      7.6     235.1   45.3    52.9    +137.8     3.2     124.5   21.3
dac2   +46.9      7.6     235.2   45.3    52.9    +137.9     3.2     124.6   21.3
dac3   +46.8      7.7     235.1   45.4    53.1    +138.0     3.2     124.5   21.5
=====  =========  ======  ======  ======  ======  =========  ======  ======  ======

The worst path of lane 0 at SS reads as follows.

.. code-block:: text

    7.6    7.6 ^ lclk0 (in)
   21.4   29.0 ^ u_lane0/clkbuf_0_lclk/Y (BUFx16f_ASAP7_75t_SL)
   35.1   71.2 ^ u_lane0/u_clocks.u_gate_lclk.u_icg/GCLK (ICGx4_ASAP7_75t_R)
   26.1  170.3 ^ u_lane0/dac_branch_0/Y (BUFx12f_ASAP7_75t_SL)
   46.1  218.2 ^ u_lane0/u_sector_seq.dac_weight_b[4]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
   17.4  242.8 v u_lane0/output268/Y (BUFx6f_ASAP7_75t_SL)
   43.0  287.3 v output366/Y (BUFx2_ASAP7_75t_R)
         335.0   data required time
          47.0   slack (MET)

Of the lane's 235.2 ps in this path, 164.5 ps is its tree from the lclk pin to the output
register's clock (the early branch) and 70.7 ps runs from that clock through the register, an
inverter and the lane's output buffer. The top's part of the window is 53 ps at SS, against the 42 ps that the grade lane's budget of
312 ps assumed. Most of it is the top's ``BUFx2`` port buffer (43 ps into the 5 fF load). The
lane meets its own budget with 48 ps to spare, so the top keeps 47 ps. Sizing the port buffers
is the lever left: on the release lane below it took 24 ps off each ``dac`` path.

With the release lane's views as a stand-in, the ``dac`` groups missed by 23.3 ps at SS (lane
292.7 ps, top 65.6 ps with a 21.2 ps feed, since the release lane's lclk pin loads the port
more). Sizing the 238 port buffers of those paths (``BUFx2`` R to ``BUFx6f`` SL) brought them to
-1.5 ps, which confirms that release 1.3's lane can't serve the grade.

6. Own Checks
=============

``make final-checks-g1600-top`` ran on the repaired top and passed, and sign-off's frozen
comparison with the ECO'd top was run on its own (``--only frozen``).

==========================  ============================================  =======
Check                       Figure                                        Verdict
==========================  ============================================  =======
Four-state, lclk 625 ps     0 unknown outputs                             PASS
SLVT share                  5.03% (limit 32%)                             PASS
Clock tree                  lane skew 19.0 ps, lclk insertion 189.7 ps    PASS
                            bbclk skew 35.6 ps, insertion 288.2 ps
Flat timing                 every mode and corner (section 4)             PASS
Scan flush                  72 chains, none broken                        PASS
Idle power, lclk 625 ps     5.25% (4.35 of 82.9 mW, limit 15%)            PASS
Miter against synthesis     4,563 inputs, 4,780 outputs compared          PASS
Equivalence with the RTL    EQUIVALENT, scan held off                     PASS
Frozen (sign-off)           ports, pins, pin order, outline               PASS
==========================  ============================================  =======

The equivalence proof takes the ECO's patched copy of the RTL and its stage hints, as the ECO'd
top's own proof does. The lanes are boxes compared at their pins, which are the release's.

7. RF-DAC Port Buffers
======================

The top's part of 53 ps broke the split of the specification, section 9.3, which gives the top 42
ps of the 335 ps window and the lane the rest. The stage therefore sizes each ``dacN`` port's buffer
where the top's part of its path exceeds ``G1600_TOP_DAC_BUDGET`` (42 ps), to the buffer that gives
the least top part, up to twice its area, with hold kept. It was run again with
``make g1600-top THREADS=8`` at commit f3e779f. All 240 port buffers took a larger size (mostly
``BUFx2`` R to ``BUFx6f`` SL), the touched nets routed again with no violation, and the SLVT share
of the top went to 6.07%. ``make dac-paths-g1600-top`` then gave the following (ps).

=====  =========  ======  ======  ======  ======  =========  ======  ======  ======
Lane   Setup SS   Feed    Lane    Output  Top     Hold FF    Feed    Lane    Top
=====  =========  ======  ======  ======  ======  =========  ======  ======  ======
dac0   +69.8      7.6     235.5   22.1    29.7    +130.2     3.2     124.8   13.4
dac1   +69.7      7.6     235.5   22.2    29.8    +130.1     3.2     124.8   13.3
dac2   +69.5      7.6     235.6   22.3    29.9    +130.3     3.2     124.9   13.4
dac3   +69.6      7.7     235.5   22.2    29.9    +130.3     3.2     124.8   13.5
=====  =========  ======  ======  ======  ======  =========  ======  ======  ======

The port buffers took 22.9 ps off the top's part. Flat timing and the other own checks of
section 6 were run again on this top, with the same figures except the SLVT share.

8. Not Run
==========

The full sign-off of the grade's top is recorded with the release's sign-off run. The slack check
of the stage times the lanes by their views, and flat timing is the project's own. The stage reads
the ECO'd top and the grade lane's views and GDS as files: ``make g1600-top`` builds neither, and
``make signoff`` builds them first.
