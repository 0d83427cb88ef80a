.. ============================================================================
.. spec.rst
.. Specification, floorplan and clocking of Biella-DTX
.. ============================================================================

========================
Biella-DTX Specification
========================

1. Design
=========

Biella-DTX is the digital quadrature-polar modulator of a four-chain handset transmitter, built in
ASAP7. It has two levels. The lane (``dtx_lane``) is hardened once and placed four times along the
south edge as ``u_lane0`` to ``u_lane3``, one for each transmit chain, each beside the RF-DAC of its
chain. The top (``dtx_top``) contains the four lanes, the APB registers and the adaptation engine
that corrects one chain's amplifier at a time from a feedback capture.

A lane takes 16+16-bit baseband I/Q over AXI4-Stream on bbclk, interpolates by 12 in three stages
and drives its RF-DAC with ``NUM_PATHS`` samples per lclk cycle. For each sample it forms the
squared envelope, reads the AM-AM/AM-PM complex gain for the sample's sector and envelope bin,
interpolates between bins, multiplies the sample by that gain and maps the result onto the two
adjacent LO phases of its octant with two amplitude weights. A sector sequencer assigns the two
phases to RF-DAC cell groups A and B so that a group changes phase only while its weight is zero.

The parameter ``NUM_PATHS`` is the number of sample paths per lane. It is 2 in this design and may
be 1, which halves the RF-DAC and baseband rates. At 2, the largest value, the lane comes nearest the
first estimate of its size, so 2 is kept. The first synthesis (run synthesis-1) gave the sizes below,
which replace the first estimate. The lane is smaller than estimated because its filters use constant
multipliers with symmetric pre-adds and its sample paths are the only variable multipliers, so no
function was cut or added to reach a size.

==============  ==============  =================  ============================================
Item            First estimate  First synthesis    Note
==============  ==============  =================  ============================================
Lane cells              70,000             30,670  each of the four lanes, tables included
Top cells               28,000             18,144  the top's own logic and its eight RAMs
Placed cells           310,000            140,824  four lanes and the top, before the tree
SRAM macros                 16                 16  8 tables, 4 capture, 4 accumulators
==============  ==============  =================  ============================================

The lane's cells fall to its units as given below (run synthesis-1).

=========================  ========  =========  ============
Unit                          Cells  Registers  Area (um2)
=========================  ========  =========  ============
dtx_sample_path, path 0       9,010      1,471       1,268.4
dtx_sample_path, path 1       9,088      1,471       1,271.8
dtx_interp3                   6,283        858         950.4
dtx_bb_fifo                   2,201        594         318.5
dtx_halfband, HB1             1,717        393         252.3
dtx_halfband, HB2             1,468        398         221.2
dtx_sector_seq                  339        122          53.6
dtx_table_writer                279         80          39.7
dtx_lane_ctrl, clocks           263         73          36.6
=========================  ========  =========  ============

2. Clocks and Modes
===================

Every clock below is asynchronous to every other, except the two divided lane clocks, which are
synchronous to their own lclk. The SDC names are those of the sign-off limits.

============  =====  ============================  ===========  ======================  =============
SDC name      Level  Source                        Period (ns)  Setup uncertainty (ps)  Relation
============  =====  ============================  ===========  ======================  =============
lclk          lane   port lclk, south edge            0.678168                    20.0  asynchronous
lclk_div2     lane   lclk, div2 branch gate           1.356337                    40.7  2:1 with lclk
lclk_div4     lane   lclk, div4 branch gate           2.712674                    81.4  4:1 with lclk
bbclk         both   port bbclk, north edge           2.034505                    61.1  asynchronous
lclk0..lclk3  top    ports lclk0 to lclk3, south      0.678168                    20.0  asynchronous
pclk          top    port pclk, north edge                10.0                   300.0  asynchronous
============  =====  ============================  ===========  ======================  =============

lclk runs at 1.47456 GHz, bbclk at 491.52 MHz and pclk at 100 MHz. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps on every clock. Setup and hold close at SS (0.63 V, 100 C) and
hold also closes at FF, with 5% OCV derates in both.

lclk comes from the LO divider, so its rate follows the carrier while bbclk and pclk stay fixed. The
function is specified for lclk from 1.47456 to 1.6 GHz, a bbclk to lclk period ratio from 3.0 to
3.26, and every port relation that depends on the ratio is given over that range in Ports and
Registers. Release 1.4 is signed off at 1.47456 GHz, the period in the table above. The lower end
of the range is where three lclk periods equal one bbclk period. Several handshakes from bbclk into
lclk and back (configuration, table guard, reset status) then complete within a fixed number of
bbclk cycles, so those relations hold at every rate of the range. The upper end is the 1.6 GHz speed
grade, whose lane and top are signed off at 625 ps in release 2.2 (run signoff-9), with the RF-DAC
window of section 9.3.

The two modes are given in the following table.

======  =======  =========  ================================================  ============
Mode    scan_en  test_mode  Clocks                                            Port budgets
======  =======  =========  ================================================  ============
func          0          0  periods above                                     apply
shift         1          1  every clock port at 10 ns, every clock gate       none
                            open, divided trees carry lclk
======  =======  =========  ================================================  ============

Shift clocks keep the SDC names of the functional clocks. Each scan chain stays inside one shift
clock domain.

3. Sample Flow and Rates
========================

Each stage of a lane produces ``NUM_PATHS`` samples per cycle of its own clock, so every rate
follows lclk. The baseband rate Fs0 is lclk x ``NUM_PATHS`` / 12, which is 245.76 MS/s at
``NUM_PATHS`` = 2 and 1.47456 GHz (one beat per two bbclk cycles on average) and 266.67 MS/s at
1.6 GHz (0.54 beats per bbclk cycle). The rates at ``NUM_PATHS`` = 2 and 1.47456 GHz are listed
below. At ``NUM_PATHS`` = 1 every rate from the input on halves (Fs0 =
122.88 MS/s).

===============  ==========  ================  =================  =============
Stage            Clock       Inputs per cycle  Outputs per cycle    Output rate
===============  ==========  ================  =================  =============
Baseband input   bbclk                            0.5 on average    245.76 MS/s
3x stage         lclk_div4     2 per 3 cycles                  2    737.28 MS/s
HB1              lclk_div2                  1                  2   1.47456 GS/s
HB2              lclk                       1                  2   2.94912 GS/s
Sample paths     lclk                       2                  2   2.94912 GS/s
===============  ==========  ================  =================  =============

In sustained operation a lane emits 2,000 RF-DAC samples per 1,000 lclk cycles at ``NUM_PATHS`` = 2,
and 1,000 at ``NUM_PATHS`` = 1. The word widths along the path are given below.

====================  ======  ================================================================
Signal                 Width  Format
====================  ======  ================================================================
Baseband beat             32  {q[15:0], i[15:0]}, two's complement
Filter samples         16+16  s16 I and Q between stages
Squared envelope e2       32  unsigned, at most 2^31
Bin and fraction        4, 8  unsigned
Table word                64  {gain_i, gain_q, slope_i, slope_q}, each s16 in units of 2^-14
                              (Q2.14)
Interpolated gain      17+17  s17, units of 2^-14
Product                21+21  s21
LO phase                   3  one for each cell group and sample
Weight                    12  unsigned, one for each cell group and sample
Accumulator word          64  {gi, gq}, each s32 in units of 2^-30 (Q2.30)
====================  ======  ================================================================

4. Lane
=======

The lane's data flow runs from its north edge (bbclk) to its south edge (lclk and the RF-DAC pins).
Its units, one module each, are listed below in flow order.

===================  =================  ==========================================================
Unit                 Clock              Function
===================  =================  ==========================================================
dtx_bb_fifo          bbclk, lclk_div4   AXI4-Stream slave and 16-entry Gray-coded asynchronous
                                        FIFO
dtx_interp3          lclk_div4          3x polyphase interpolator
dtx_halfband (HB1)   lclk_div2          2x half-band
dtx_halfband (HB2)   lclk               2x half-band, the last filter
dtx_sample_path      lclk               envelope, table read, bin interpolation, complex multiply,
                                        polar map, one for each path
dtx_sector_seq       lclk               sector sequencer across all sample paths
dtx_table_ram        lclk, bbclk        table of one sample path, read on lclk and written on
                                        bbclk
dtx_table_writer     bbclk              table writes with the guard, and the table fill
dtx_lane_ctrl        lclk, bbclk        idle and wake control, configuration and status crossings
dtx_lane_clocks      lclk               ungated root group, phase counter, branch clock gates,
                                        reset synchronizers
===================  =================  ==========================================================

4.1 Input FIFO and Start
------------------------

``dtx_bb_fifo`` stores beats in bbclk flops and is read on lclk_div4. When ``conj`` is 1 the lane
uses q' = -q at the FIFO output, saturated so that -32768 becomes 32767. The read side starts at a
frame boundary of the 3x stage (frame cycle 0) once the occupancy it sees is at least
max(``start_level``, 2) and ``enable`` is 1. Before the start the 3x stage is fed zero samples
marked not live. After the start each sample that the 3x stage needs is popped. If the FIFO is
empty, a zero sample marked live is used in its place and one underflow event is raised. The start
is cleared when ``enable`` is 0 or on any reset, so every burst after a start begins from zero
filter state.

4.2 Interpolation Filters
-------------------------

Each stage is an exact integer filter with one final rounding. For a prototype h[j] (integers in
units of 2^-14) with interpolation factor L and input x[n] (s16), the upsampled sequence is xu[L*n]
= x[n] and zero elsewhere, and the output is computed as follows.

::

   acc[m] = sum over j of h[j] * xu[m - j]          (exact)
   y[m]   = sat16((acc[m] + 8192) >>> 14)            (arithmetic shift, sat16 clamps to [-32768, 32767])

All delay lines start at zero, and I and Q are filtered alike. Output sample 0 of a stage is the
first one computed with that stage's first live input. In polyphase form y[L*n + p] uses the taps j
= p (mod L) on x[n], x[n-1] and so on. The filters use symmetric pre-adds and constant multipliers.
The coefficients are:

::

   h3 (3x stage, 45 taps, every branch sums to 16384)
          -62     13    107    141      9   -214   -277     -5    419    518
            8   -746   -907     -9   1305   1596     11  -2446  -3182    -12
         6651  13481  16354  13481   6651    -12  -3182  -2446     11   1596
         1305     -9   -907   -746      8    518    419     -5   -277   -214
            9    141    107     13    -62

   h1 (HB1, 11 taps)
          240      0  -1730      0   9682  16384   9682      0  -1730      0    240

   h2 (HB2, 7 taps)
        -1058      0   9250  16384   9250      0  -1058

So HB1 gives y[2n] from x[n] to x[n-5] with the taps 240, -1730, 9682, 9682, -1730, 240 and y[2n+1]
= x[n-2], and HB2 gives y[2n] from x[n] to x[n-3] with -1058, 9250, 9250, -1058 and y[2n+1] =
x[n-1]. Every branch has a gain of exactly 16384, so a constant input passes unchanged. The group
delay of the three filters is 101 samples at the output rate (8.42 input samples).

The filters must keep a passband of +-0.4 Fs0 (+-98.3 MHz) with ripple within 0.05 dB and reject
every image band k*Fs0 +- 0.4 Fs0 by at least 50 dB. The coefficients above give 0.035 dB of ripple
and 53.5 dB of rejection, the worst case being the first image. These figures come from the
reference model's self-test.

At ``NUM_PATHS`` = 2 a frame of the 3x stage is three lclk_div4 cycles. It takes x[2f] and x[2f+1]
and produces y[6f] to y[6f+5], two a cycle in order. Between stages the faster stage takes the
slower stage's output pair one sample per cycle, earlier sample first. Each sample carries a live
bit through every stage, and a filter output is live when the newest input of its window, zero taps
included, is live, so every output computed after an input carries that input's live bit.

4.3 Sample Path
---------------

Each sample path takes one sample x = (i, q), s16, from HB2 per lclk cycle and processes it in the
six steps below.

1. The squared envelope is e2 = i*i + q*q (unsigned, at most 2^31), with bin = min(15, e2 >> 27) and
   frac = (e2 >> 19) & 255, except that frac is 255 when e2 >> 27 is 16 or more.
2. The table address is {sector, bin}, with sector = octant(i, q) as defined below.
3. The table word {gain_i, gain_q, slope_i, slope_q} (bits 63:48, 47:32, 31:16, 15:0) comes from the
   path's own table, or from the guard (section 4.6).
4. The bin interpolation gives g_i = gain_i + ((slope_i * frac) >>> 8) and g_q likewise, with frac
   unsigned and g exact in s17.
5. The complex multiply gives y_i = (i*g_i - q*g_q) >>> 14 and y_q = (i*g_q + q*g_i) >>> 14, rounded
   down and exact in s21.
6. The polar map rotates (y_i, y_q) into quadrant 0 as (u, v) with octant k and forms the weights as
   below.

::

   lower octant (v <= u):  wl_raw = u - v                 wh_raw = (v * 23170) >> 14
   upper octant (v >  u):  wl_raw = (u * 23170) >> 14     wh_raw = v - u
   weight_l = min(4095, wl_raw >> 4)   on LO phase k
   weight_h = min(4095, wh_raw >> 4)   on LO phase (k + 1) mod 8

The octant and rotation of any signed pair (x, y) are given below. The octant is 2 * quadrant + 1
when v > u, and 2 * quadrant otherwise.

========  ==================  ==========
Quadrant  Condition           (u, v)
========  ==================  ==========
       0  y >= 0 and x > 0    (x, y)
       1  y > 0 and x <= 0    (y, -x)
       2  y <= 0 and x < 0    (-x, -y)
       3  y < 0 and x >= 0    (-y, x)
       0  x = y = 0           (0, 0)
========  ==================  ==========

4.4 Sector Sequencer
--------------------

Group A always holds an even LO phase and group B an odd one. The state (phA, phB) resets to (0, 1).
For each sample in time order, sample 0 of a cycle before sample 1, the sequencer applies the rule
below. A group switches phase only in a sample where its weight is zero, so a move of one octant
zeroes the switching group and a move of two octants or more zeroes both.

* A sample that is not live gives phase_a = 0, weight_a = 0, phase_b = 1, weight_b = 0 and sets the
  state to (0, 1).
* A live sample in octant k has E, the even member of {k, (k+1) mod 8}, and O, the odd member, with
  weights wE and wO from the polar map. It gives phase_a = E and phase_b = O, with weight_a = 0 if E
  differs from phA and wE otherwise, and weight_b = 0 if O differs from phB and wO otherwise. The
  state becomes (E, O).
* When ``mute`` is 1 or ``enable`` is 0 (lclk copies), both weights are 0. Phases and state follow
  the rule above.

The update is a loop of one lclk cycle through all ``NUM_PATHS`` samples. Everything that does not
depend on the group state is computed ahead of it, so the loop only compares phases and selects or
zeroes weights.

4.5 Pipeline and Latency
------------------------

From the HB2 output register to the ``dac_`` pins the lane takes at most 20 lclk cycles, because
alignment and slot timing depend on it. The planned stages are given below.

========================  ===========
Stage                     lclk cycles
========================  ===========
Envelope and sector                 3
Address and table read              2
Bin interpolation                   3
Complex multiply                    3
Polar map                           3
Sector sequencer                    2
Output register                     1
Total                              17
Limit                              20
========================  ===========

The 14 stages of the sample path may move between its steps as timing needs, and the output register
may be the sequencer's last stage, because only the total counts against the limit. The filters' own
pipeline lies before the HB2 output register and is outside the limit. The measured latency is given
in the README's table of targets and results.

4.6 Tables, Guard and Fill
--------------------------

Each sample path has its own table, a ``dtx_table_ram`` of 128 words at address {sector, bin}, read
on lclk and written on bbclk. Both tables of a lane always receive the same words. A read and a
write of one address at once in the two-clock RAM give undefined data, so every write is guarded.

The table writer takes a word on ``tw_``, holds the address and word stable and raises the guard
request. The lclk side synchronizes the request in the ungated root group. While it sees the
request, a sample whose table address equals the guard address takes the guard word in place of the
RAM's. The writer waits for the acknowledge, writes both tables in one bbclk cycle, lowers the
request, waits for the acknowledge to fall and only then takes the next word. A raised guard wakes
an idle lane and keeps it from entering idle.

After every bbclk reset of the lane the writer fills both tables with the unity word {16384, 0, 0,
0}, one address per bbclk cycle from 0 to 127, without the guard because the lane is not live then.
``sts_fill`` is 1, and ``tw_ready`` and ``bb_tready`` are low, until the fill ends.

4.7 Configuration
-----------------

A configuration word on ``cfg_`` loads the bbclk copy and starts a four-phase handshake into the
ungated lclk group, which holds the lclk copy. Any reset of either lane domain sets
``sts_cfg_pending``, and only a configuration write acknowledged by the lclk side out of reset
clears it. While it is set, ``bb_tready`` is low and the weights are zero. The fields are given in
Ports and Registers, section 1.

4.8 Idle and Wake
-----------------

When ``enable`` goes to 0 the read side stops popping and clears the start, and the outputs show
zero weights at once. The 3x stage is then fed zeros that are not live for 255 lclk cycles, which
clears every filter delay line. The same drain precedes every start, so each burst begins from zero
filter state. When ``enable`` returns to 1, ``bb_tready`` rises only once the lclk side has taken the
new configuration. The FIFO is flushed (both pointers equal), and then the three
branch gates close and ``sts_idle`` is 1. The RF-DAC pins hold zero weights on phases 0 and 1 while
the lane is idle.

The lane wakes, with its gates opened, on any of the events below. The last four also keep it from
entering idle while they last.

* ``enable`` set to 1
* a reset of either lane domain
* a raised table guard
* a configuration write in flight (``sts_cfg_pending`` alone does not wake the lane, because the
  configuration handshake is acknowledged from the ungated group)
* a FIFO flush request from the bbclk side

The wake, guard, configuration and flush synchronizers sit in the ungated root group, so each of
these reaches a lane whose gates are closed. After a wake the weights stay zero until the FIFO start
condition of section 4.1 is met again.

5. Top
======

The top's units are listed below. One chain is adapted at a time, selected by ``ADAPT_CFG.chain``.

=================  ============  ==================================================================
Unit               Clock         Function
=================  ============  ==================================================================
dtx_apb_regs       pclk          APB slave and register file, master copy of the configuration
dtx_cfg_bridge     pclk, bbclk   handshake for every access into bbclk, replay of the master copy,
                                 status back
dtx_stream_slice   bbclk         two-entry register slice from ``bbinN_`` to lane N, one for each
                                 chain
dtx_capture        bbclk         reference and feedback capture, 1,024 complex samples each
dtx_align          bbclk         integer and fractional lag, fractional-delay filter, loop gain
dtx_lms            bbclk         per-bin LMS accumulation into the selected chain's accumulator
dtx_table_update   bbclk         new table words, sent to the selected lane's ``tw_`` port
=================  ============  ==================================================================

5.1 Streams
-----------

Each ``dtx_stream_slice`` passes beats from ``bbinN_`` to lane N at full throughput. Its ``tready``
is low while the bbclk domain is in reset, while lane N shows ``sts_lrst``, ``sts_cfg_pending`` or
``sts_fill``, and while the slice is full. ``fbin_tready`` is 1 whenever the bbclk domain is out of
reset, and feedback beats outside a capture are dropped.

5.2 Configuration Copies
------------------------

``LANE_CTRL`` and ``ADAPT_CFG`` are held in pclk, and this master copy is the only one that software
writes. Whenever the master copy changes, and whenever the pclk or bbclk domain leaves reset, the
bridge replays the whole master copy into the bbclk shadow. The shadow is valid once a replay has
arrived since the last bbclk reset. From a valid shadow the bbclk side sends lane N a configuration
word whenever lane N's fields change or lane N shows ``sts_cfg_pending``. A reset of any domain
therefore ends with every lane holding the values that the registers read back.

5.3 Adaptation Run
------------------

A start command while ``busy`` is 0 sets it. The accumulator fill of section 5.4 also counts as
busy. The run uses chain c = ``ADAPT_CFG.chain``, mu = ``mu_shift`` and ``lag_min``, taken when it
starts, and goes through the steps below.

**Capture.** Both captures start on the first beat of chain c accepted at the top's ports after the
start. The reference is the 1,024 accepted beats of chain c from that one on (ref[0..1023]), and the
feedback is the ``fbin_`` beats accepted from that same cycle on (fb[0..1023]). Each pair of samples
is one word {sample 2w+1, sample 2w} of a ``dtx_capture_ram``, two RAMs for each capture with
samples 0 to 511 in the first. The run aborts, with the abort interrupt, ``busy`` cleared and
nothing else changed, if either stream has no accepted beat for 64 bbclk cycles, or lane c raises
``sts_underflow``, before both captures hold 1,024 samples.

**Alignment.** With env[n] = (i*i + q*q) >> 16 for both captures, the run finds the whole lag L*
from the envelope correlation over the lag window.

::

   C[L] = sum for n = 0..511 of env_r[n] * env_f[n + L],   L = lag_min .. lag_min + 15
   L*   = the first L with the largest C[L]

**Fractional lag.** The run then delays the reference by L* and each eighth of a sample d8 in the
order 0, -1, 1, -2, 2, -3, 3, -4, 4, and keeps the d8 whose delayed reference best matches the
feedback over m = 260 to 1019. For each candidate the sums and the match rho, in units of 2^-20, are
as follows.

::

   r[m]    = the delayed reference below, with d8 the candidate and m = 260 .. 1019
   Zi      = sum(fb_i*r_i + fb_q*r_q)     Zq = sum(fb_q*r_i - fb_i*r_q)
   Pr      = sum(r_i*r_i + r_q*r_q)       Pf = sum(fb_i*fb_i + fb_q*fb_q)
   sr      = max(0, bitlen(Pr) - 20)      sf = max(0, bitlen(Pf) - 20)
   if sr + sf is odd:  sf = sf + 1 if sf > 0, else sr = sr + 1
   sz      = (sr + sf) / 2
   N       = (Zi >>> sz)^2 + (Zq >>> sz)^2          M = (Pr >> sr) * (Pf >> sf)
   rho     = 0  if M = 0,  else (N * 2^20) div M
   d8      = the first candidate with the largest rho (0 if every rho is 0)

rho is the squared correlation coefficient ``|Z|^2 / (Pr Pf)`` of the feedback with the delayed
reference. After the loop-gain normalization below, fbn is close to fb Pr / Z, so the error that the
LMS starts from is Pr (1/rho - 1). The largest rho therefore gives the smallest starting error,
whatever the loop phase and gain. The whole lag still comes from the envelope, because the loop
phase is unknown there, but the envelope is not used for the fraction. Its bandwidth is twice the
signal's, so for a signal wider than +-0.25 Fs0 it is aliased at Fs0 and its correlation peak can't
be interpolated.

The search window starts at m = 260 so that every tap of every candidate lies inside the capture for
L* up to 255, and it is longer than the LMS window to lower the noise of the estimate. Pr and Pf are
normalized apart, so that a weak reference against a strong feedback keeps 20 bits of each. These
sums, shifts and widths are the search's own, apart from those of the loop gain below. The widths
follow from 760 samples of at most 2^31 each.

========================  ===========  ==========================================
Quantity                  Width        Bound
========================  ===========  ==========================================
Zi, Zq                    42, signed   below 2^41 in magnitude
Pr, Pf                    41           below 2^41
Zi >>> sz, Zq >>> sz      21, signed   at most 2^20 in magnitude
Pr >> sr, Pf >> sf        20           below 2^20
N                         42           at most 2^41
M                         40           below 2^40
rho                       21           below 2^20 + 2^13, from truncation alone
========================  ===========  ==========================================

``ALIGN`` keeps the previous run's L* and d8 until the search ends, and both change in the same
cycle. A run that finds no signal still writes L* and d8.

**Fractional delay.** For m = 512 to 1019 (and for m = 260 to 1019 in the search) and p = m - L*,
the delayed reference is as follows, for I and Q alike. A negative d8 runs the row of its size
backwards, so that every row is centred inside its eight taps.

::

   d8 >= 0:  r[m] = sat16((sum for k = -3..4 of FD[d8][k]  * ref[p - k] + 8192) >>> 14)
   d8 <  0:  r[m] = sat16((sum for k = -3..4 of FD[-d8][k] * ref[p + k] + 8192) >>> 14)

The rows of FD are given below, each summing to 16384.

===  ======  ======  ======  ======  ======  ======  ======  ======
 d8  k = -3      -2      -1       0       1       2       3       4
===  ======  ======  ======  ======  ======  ======  ======  ======
  0       0       0       0   16384       0       0       0       0
  1    -337     714   -1658   16100    2198    -864     409    -178
  2    -568    1212   -2728   14944    4834   -1774     836    -372
  3    -674    1450   -3191   13021    7695   -2576    1205    -546
  4    -658    1433   -3101   10518   10518   -3101    1433    -658
===  ======  ======  ======  ======  ======  ======  ======  ======

**Loop gain.** Over m = 512 to 1019 the run estimates the complex loop gain and its inverse, ginv,
with which the feedback is normalized. The sums are taken as follows.

::

   Xi = sum(fb_i*r_i + fb_q*r_q)     Xq = sum(fb_q*r_i - fb_i*r_q)     P = sum(r_i*r_i + r_q*r_q)
   s  = max(0, bitlen(max(|Xi|, |Xq|, P)) - 23)
   Xs = X >>> s for each part,  Ps = P >> s,  D = Xsi^2 + Xsq^2
   ginv_i =  sign(Xsi) * ((2*16384*Ps*|Xsi| + D) div (2*D))
   ginv_q = -sign(Xsq) * ((2*16384*Ps*|Xsq| + D) div (2*D))

Each part of ginv is clamped to [-32767, 32767], with sign(0) = 0. If D = 0, ginv is (16384, 0), the
no-signal interrupt is raised and the run skips the LMS and table steps and finishes.

**LMS.** For m = 512 to 1019 in order, the normalized feedback, the error and the update are
computed as below, with e in s17 and clamp32 clamping to [-2^31, 2^31-1]. The accumulator word of
chain c is {gi[31:0], gq[31:0]} in a ``dtx_accum_ram``.

::

   fbn_i = sat16((fb_i*ginv_i - fb_q*ginv_q + 8192) >>> 14)
   fbn_q = sat16((fb_i*ginv_q + fb_q*ginv_i + 8192) >>> 14)
   e     = r - fbn
   addr  = {octant(r_i, r_q), min(15, (r_i^2 + r_q^2) >> 27)}
   di    = e_i*r_i + e_q*r_q          dq = e_q*r_i - e_i*r_q
   acc[c][addr].gi = clamp32(gi + (di >>> mu))
   acc[c][addr].gq = clamp32(gq + (dq >>> mu))

**Table update.** For sector s and bin b, gain[b] = acc[c][{s, b}] >>> 16 for each part (s16,
Q2.14), slope[b] = sat16(gain[b+1] - gain[b]) for b < 15 and slope[15] = 0. The 128 words {gain_i,
gain_q, slope_i, slope_q} go to lane c's ``tw_`` port in address order 0 to 127.

**End.** ``busy`` is cleared and the done interrupt is raised. ``ALIGN`` and ``LOOP_GAIN`` hold the
run's results until the alignment and loop-gain steps of the next run.

**Length.** The steps share one pair of multipliers and run one after another. The table below
gives their length in bbclk cycles for the testbench's adaptation run. The search is nine passes of
760 samples at 14 cycles a sample, and about 115 cycles of match arithmetic a candidate.

========================================  ==============  ==========
Step                                      Release 1.0     Release 1.1
========================================  ==============  ==========
Alignment start to ``lag_done``           about 6,880     103,638 to 103,665
Whole run, start command to done          27,451          124,222
Whole run at 491.52 MHz                   55.9 us         252.7 us
========================================  ==============  ==========

From the last captured beat to done the run does not depend on the LO rate, and the capture before
it takes 1,024 beats at the lane's rate when the stream keeps the FIFO full (Ports and Registers,
section 2.3). In release 1.3's bench the adaptation run took 124,217 cycles from the start command
at lclk 0.678168 ns and 124,065 at 0.625 ns, and 121,994 and 121,995 from the last captured beat,
with lane c disabled and idle during the table update (run bench-rates-top-1). With lane c
streaming, as in that run's ``adapt_live`` test, the run was 128 cycles shorter, 121,866 or 121,867
cycles (Ports and Registers, section 2.3).

The fractional lag and the loop-gain normalization are needed because alignment to a whole sample
leaves up to half a sample of delay, and a loop phase beyond 90 degrees makes the per-bin update
grow for any step size. The limits of the fractional-lag estimate are given in section 12.

5.4 Accumulator Fill and Gating
-------------------------------

After every bbclk reset all four accumulators are written with {2^30, 0}, the unity gain that
matches the lanes' table fill, and a start command is ignored until the fill ends. The capture,
alignment and LMS logic sits behind one ``dtx_clock_gate`` on bbclk, which is open only during a run
or the fill, in reset and in ``test_mode``.

6. Memories
===========

Every SRAM stands behind a wrapper of the project's, with a behavioural model of its own, because
the kit's models of these macros are missing or have the wrong ports. The 16 macros are listed below
with the current taken for each in the IR-drop analysis.

===============  ==================  =====  ============  =====================  ========
Wrapper          Macro               Count     Size (um)  Clocks                 IR basis
===============  ==================  =====  ============  =====================  ========
dtx_table_ram    fakeregfile_128x64      8   8.36 x 33.6  read lclk, write           3 mW
                                                          bbclk
dtx_capture_ram  fakeram_256x64          4  16.72 x 42.0  bbclk                    1.5 mW
dtx_accum_ram    fakeram7_128x64         4  16.72 x 21.6  bbclk                      1 mW
===============  ==================  =====  ============  =====================  ========

Every macro reads with one cycle of latency and has active-high enables. Power-up contents are
unknown, which the fills of sections 4.6 and 5.4 cover. The kit gives these macros one typical
timing view and no other, so every timing, power and IR figure that rests on them is an estimate.
Their cell delays carry a 10% derate in both modes for that reason.

7. Resets
=========

Each clock domain has its own reset input, synchronized into the domain by ``dtx_reset_sync`` and
then used synchronously. The synchronized reset is asserted at the first rising edge at which the
raw input is low and released at the second edge at which it is high. A domain's reset status is
sent to every domain that depends on it (bbclk to pclk, and bbclk and lclk with each other inside
each lane) through a four-phase handshake. The status, and the domain's own reset, are held until
those domains have acknowledged it, and a domain in reset acknowledges at once. A reset pulse that
spans one rising edge of its clock is therefore seen everywhere, however short it is, and reset
inputs may be released in any order. A pclk reset needs no handshake, because the bridge's request
falls with it and the replay after it brings the bbclk side up to date.

In the top, ``bbrst_n`` is sampled only by the top's own synchronizer. Every lane takes that
synchronizer's output as its ``bbrst_n``, and pclk learns of a bbclk reset only from the bbclk side,
so a pulse is a bbclk reset everywhere or nowhere. A lane's bbclk side therefore enters reset one
bbclk edge after the top's. The stream ready outputs fall with the top's synchronizer, so no beat is
accepted at or after the second edge of a reset.

Inside a lane the lclk side acknowledges a bbclk reset only once its pipeline has drained (section
4.8), so the unguarded table fill never meets a live sample. The bbclk side of a live lane therefore
leaves reset up to 110 bbclk cycles after ``bbrst_n`` rises, and ``cfg_ready``, ``tw_ready`` and the
fill follow it.

In a lane every clock gate is open while its domain is in reset, and the lclk reset is held for at
least 8 lclk cycles with all gates open, so every flop of the domain, the divided ones included, is
clocked in reset. The divided domains leave reset with lclk, aligned to the phase counter. No port
accepts a transfer while the logic behind it is in reset. The effect of each reset alone is given
below.

========  ===========  ====================================  ========================================
Reset     Domain       Effect in its domain                  Effect seen elsewhere
========  ===========  ====================================  ========================================
presetn   pclk         Registers return to their reset       After release the replay disables every
                       values, so the master copy disables   lane. APB accesses end with pslverr. A
                       every lane.                           run goes on, and its interrupts are kept
                                                             if it ends after release.

bbrst_n   bbclk, top   Slices, bridge shadow and engine are  Every stream tready is low. APB accesses
          and lanes    cleared, a run ends without an        through bbclk end with pslverr. Each
                       interrupt, and the accumulators and   FIFO is flushed on both sides, and each
                       tables are filled with unity.         lane wakes with zero weights until its
                                                             configuration arrives from the next
                                                             replay.

lrstN_n   lclk of      Filters, sample paths, sequencer,     Lane N's FIFO is flushed on both sides,
          lane N,      lclk configuration copy and FIFO      bbinN_tready is low and lane N's
          with div2    read side are cleared, and the        configuration is sent again. Its tables
          and div4     weights are zero.                     are kept and a table write in flight
                                                             completes. Other lanes go on.
========  ===========  ====================================  ========================================

The outcome of accesses during and just after each reset is given in Ports and Registers, section 5.

8. Clock Domain Crossings
=========================

Every crossing uses one of the schemes below, behind the wrappers ``dtx_sync2``, ``dtx_pulse_sync``
and ``dtx_reset_sync``. Crossings are bounded to one period of the faster clock and have no hold
check.

============  ==========  ====================================  ================================================
From          To          Signals                               Scheme
============  ==========  ====================================  ================================================
bbclk         lclk_div4   baseband samples                      Gray-coded asynchronous FIFO
bbclk         lclk        table guard address, word and         request and data held stable, two-flop
                          request                               synchronizer, acknowledge back
bbclk         lclk        configuration                         four-phase handshake, data held stable
bbclk         lclk        FIFO flush request                    two-flop synchronizer in the ungated group
lclk          bbclk       reset status, idle, live, underflow   two-flop synchronizer, toggle for underflow
                                                                events
pclk          bbclk       APB accesses, replay, start command   handshake, request and data held stable
bbclk         pclk        status, read data, interrupt events   handshake, word held stable
any           any         reset status                          four-phase handshake, held until acknowledged
reset inputs  own domain  release                               reset synchronizer
============  ==========  ====================================  ================================================

9. Clock Structure
==================

9.1 Lane Clocks
---------------

lclk enters each lane at the centre of its south edge. A small group of ungated lclk flops sits at
the root. It holds the reset synchronizer, the wake, guard, configuration and flush synchronizers,
the gate enables and a 2-bit phase counter. Three identical ``dtx_clock_gate`` cells follow, one for
each tree. The full-rate gate is enabled while the lane is awake, the lclk_div2 gate while awake and
phase[0] is 1, and the lclk_div4 gate while awake and the phase is 3. The enables are registered on
ungated lclk, so the divided clocks are lclk pulses on every second and fourth cycle, no flop lies
in a clock path, and the three trees start together at the same cell. The test enable of every gate
is ``test_mode``, and every gate is open in reset. The lclk logic knows the div2 and div4 phase from
the root phase counter.

Paths from lclk_div2 and lclk_div4 into lclk get one lclk period, less the skew between the divided
tree and its parent. No multicycle path is used on them.

All three lane trees are built to one insertion target of about 250 ps at SS, which section 9.3
derives. With the 60 ps skew limit this binds every lclk, lclk_div2 and lclk_div4 flop, far inside
the insertion limits, and it sets the lane's clock buffers, clock wiring layers and floorplan.

9.2 bbclk
---------

At the top, bbclk is a trunk from the centre of the north edge to the four lanes' bbclk pins and the
top's own gates, balanced against the lanes' own bbclk insertion. Inside a lane bbclk reaches the
north strip and both tables' write clocks. The lane's bbclk ports are registered next to their pins
and are budgeted at 800 ps of input and output delay, so the lane keeps about 60% of the period on
each side.

9.3 RF-DAC Output Window
------------------------

The RF-DAC outputs are timed against the lclk pin, not against the mean register arrival, because
the abutting retiming flops take the same LO clock. The clock insertion to the output registers
therefore counts against the window, which is derived below.

==========================================  =====
Term                                           ps
==========================================  =====
lclk period                                   678
Setup uncertainty                             -20
Output delay at the top's pins               -270
Window from the top's lclkN pin               388
Top wire from the lane pins to its own        -10
Window at the lane (output delay 280 ps)      378
Same, less the 5% late derate                 360
Flop, output buffer and wire                 -110
Clock tree at SS                              250
==========================================  =====

An early estimate had about 350 ps of tree and missed this window by about 105 ps. The target is
therefore set at about 250 ps for all three lane trees.

At the 1.6 GHz grade the period is 625 ps and the window from the lclkN pin is 335 ps. The top's
own part of the path is the lclk feed from the lclkN pin to the lane's lclk pin and the buffer and
wire from the lane's ``dac_`` pin to the top's. Release 1.3's top took about 42 to 53 ps there, far
more than the 10 ps allowed above, so the grade splits the window as given below. The budgets are
the grade's, and the measured figures come from the grade's routed levels timed flat at SS. Release
2.0's come from runs g1600-lane-1 and g1600-top-1. Release 2.1's come from run g1600-recover-1,
section 6, as the worst of the four lanes, and its top's part and clock tree equal run signoff-8's.

==========================================  ======  ===========  ===========
Term                                        Budget  Release 2.0  Release 2.1
==========================================  ======  ===========  ===========
lclk period                                    625
Setup uncertainty                              -20
Output delay at the top's pins                -270
Window from the top's lclkN pin                335
Top's lclk feed and output buffer and wire     -42         29.9         29.0
Window at the lane (output delay 312 ps)       293        235.5        253.1
Same, less the 5% late derate                  279
Flop, output inverter, buffer and wire        -104         70.7
Clock tree to the output registers             175        164.5        162.5
==========================================  ======  ===========  ===========

Release 2.1's record gives no figure of its own for the flop, output inverter, buffer and wire.

The lane's constraints therefore carry an output delay of 312 ps on its ``dac_`` outputs, which
meets the floor of 280 ps in the limits. A lane that met only 280 ps would deliver its outputs up
to 32 ps later, and would leave the top short. Release 1.3's lane, which signed off against 280 ps
at 678 ps, missed by 23.3 ps in the grade's top. The top's repair sizes its RF-DAC port buffers to
keep its part within 42 ps.

The flop, inverter, buffer and wire figure is the trial's estimate at global route with the
derate. The insertion target of the output registers follows as 279 - 104 = 175 ps. Those
registers hang on four buffers of their own, fed two levels below the lane's branch gate, so that
they come earlier than the rest of the lclk family (188 ps at the latest in release 2.0, run
g1600-lane-1), while the skew across the lane's lclk trees stays within the 60 ps limit. In release
2.1 the register trees' LVT leaf buffers clock the rest of the family about 10 ps later, and the
skew is 34.7 ps (runs g1600-recover-1 and signoff-8). Placement sees the window from the start,
since before the tree is built the output registers take 175 ps of ideal latency and the capturing
edge at the pin takes none.

9.4 Limits
----------

The limits below are measured by the project's own scripts, on flat timing where they concern
clocks, except the IR drop, which the sign-off check measures. The measured figures are given in the
README's table of targets and results.

==========================================================  ====================
Figure                                                                     Limit
==========================================================  ====================
Skew across a lane's lclk, lclk_div2 and lclk_div4 flops                   60 ps
Skew across all bbclk flops, top and lanes together                       120 ps
Insertion delay, lclk and bbclk                                           650 ps
Insertion delay, lclk_div2 and lclk_div4                                  765 ps
Latency, HB2 output register to the ``dac_`` pins                 20 lclk cycles
Idle standard-cell power, all chains idle, clocks running       15% of full load
SLVT cells                                                          32% of cells
Static IR drop, per rail                                     lane 0.5%, top 2.5%
==========================================================  ====================

10. Floorplan
=============

The outlines below are derived from the first synthesis (run synthesis-1) and were placed in run
place-2.

10.1 Lane Outline
-----------------

The lane's 30,670 cells take 4,964 um2, of which the two tables take 2 x 275 = 550 um2 by their
Liberty area. At 64% utilization this needs 7,757 um2 of core. With a core aspect of 1.15, the core
is 82.2 x 94.6 um, and a margin of 1 um on each side gives a lane of 84.2 x 96.6 um. The lane is
taller than wide so that the sample paths can stand side by side with a table (8.36 x 33.6 um) on
each flank.

10.2 Die
--------

The four lanes stand in a row against the south core edge in chain order from west to east, on a
pitch of 94.2 um, so each channel between lanes is 10.0 um wide against a limit of 12 um. The row is
4 x 84.2 + 3 x 10.0 = 366.9 um long, and a margin of 2 um on each side makes the die 371.0 um wide.
Twelve rows under the lanes (5.4 um) carry the buffers of the ``dacN_`` ports, since every port needs
a buffer of its own and the lanes leave no rows above those pins. The top's logic and its eight RAMs
lie in a band along the north edge whose depth is set by the 42 um height of the capture RAMs and
their rows, about 51 um. The die is therefore 371.0 x 153.4 um, a ratio of 2.42 to 1. The top's own
18,144 cells need about 2,530 um2 of cell area beside 4,128 um2 of RAMs, which leaves the band's spare
area for the bbclk trunk, the stream slices and the routes from the north pins down to the lanes.
The band's lowest 6 um above the lanes is kept free of cells for the feeds that run east-west to
the lane pins.

10.3 Inside a Lane
------------------

The north strip of a lane holds the bbclk logic (FIFO write side, table writer, configuration and
status), then comes the interpolator, then the two sample paths side by side. Path 0's table is
flush with the west edge and path 1's with the east edge, each with its pins facing the logic. The
sequencer and output registers sit at the centre of the south edge beside the lclk root, with the
``dac_`` pins in one group 6 to 12 um east of lclk. The ``dac_`` pins of each lane lie on its south
edge, directly above the top's own ``dacN_`` pins.

10.4 Routing Layers
-------------------

Lanes route signals to M6 and have their supply pins on M6. The top routes signals to M7 and carries
its supply grid on M7 to M9.

11. Power Grid and IR Drop
==========================

Static IR drop is limited to 3% per rail for the whole design. The drops of the two levels add,
because a lane's grid hangs from the top's M7 straps over its M6 pins, so the limit is shared out as
below.

=========  ======  ==================================================
Level       Share  Basis
=========  ======  ==================================================
dtx_lane     0.5%  fed over its own M6 pins, about 0.2% expected
dtx_top      2.5%  bumps to the lane pins, M7 to M9
Together     3.0%
=========  ======  ==================================================

The split rests on an estimated 1.6 to 2.0 W/mm2, about 150 to 180 mW over the die, and on the macro
currents of section 6. The top is fed from bumps on a 50 um pitch for each rail. A bump fed as one
point gave about 2.7% for the top alone, so each bump is fed as points along the straps under its 16
um pad. Two lanes' tables stand back to back in each channel, which makes the channels the densest
loads, and one bump of each rail stands over every channel between lanes.

12. Known Limitations
=====================

The fractional lag is searched in eighths of a sample, and the whole lag still comes from the
envelope correlation. The table below gives the model's convergence on a delay of 20.3 input
samples, a loop phase of 120 degrees and 12 runs (model/lag_sweep.py), for release 1.0's parabola
fitted to the envelope correlation and for the search of section 5.3.

===========  ========  ========  ================  =============
Signal band  Estimate  d8 found  Error, first run  Error, run 12
===========  ========  ========  ================  =============
+-0.1 Fs0    parabola    2 to 3          -15.2 dB       -30.2 dB
+-0.1 Fs0    search           2          -15.2 dB       -30.4 dB
+-0.4 Fs0    parabola         1          -10.5 dB       -11.0 dB
+-0.4 Fs0    search           2          -16.1 dB       -20.5 dB
===========  ========  ========  ================  =============

On true delays from 20.0 to 20.9375 samples in sixteenths, on both bands, the run-12 error with
the d8 that the search finds is within 0.41 dB of the best fixed d8 of each case, and no narrow-band
case is more than 0.15 dB worse than with release 1.0's estimate (run lag-sweep-1). The resolution
stays one eighth of a sample, so a full-band delay that falls between two eighths ends 4 to 7 dB
above one that falls on an eighth (1 to 4 dB on the narrow band). The search takes 96,771 bbclk
cycles more than the parabola, so the testbench's adaptation run lasts 124,222 cycles (252.7 us)
against 27,451 cycles (55.9 us) in release 1.0.

The whole lag fails for a true delay outside the lag window and for a signal so weak that its
envelope rounds to zero (below about rms 0.003 of full scale). The fraction then follows a wrong
whole lag, in release 1.0 as in the search.

The loop gain is estimated again in every run, and a scale shared by the table and the loop gain
cannot be seen in the error. The table's overall scale may therefore drift from run to run while the
error stays small.

Timing, power and IR figures that rest on the fakeram macros are estimates, because the kit gives
them only one typical view.
