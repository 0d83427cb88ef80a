.. ============================================================================
.. interface.rst
.. Ports and registers of dtx_lane and dtx_top
.. ============================================================================

==============================
Biella-DTX Ports and Registers
==============================

Every data port of both levels is sampled on the rising edge of the clock named, and every
valid/ready pair transfers in a cycle where both are 1. Widths are given for ``NUM_PATHS`` = 2, and
every ``dac`` width scales with ``NUM_PATHS``. Timing budgets at the top's pins are given in
Integration Notes, section 6.

1. Lane Ports
=============

The ports of ``dtx_lane`` are listed below. Clock and reset ports carry no prefix.

===============  =========  =====  ======  ============================================================
Port             Direction  Width  Clock   Description
===============  =========  =====  ======  ============================================================
lclk             in             1          LO-derived clock, south edge
lrst_n           in             1  async   lclk-domain reset, active low
bbclk            in             1          baseband clock, north edge
bbrst_n          in             1  async   bbclk-domain reset, active low
bb_tdata         in            32  bbclk   baseband beat {q[15:0], i[15:0]}, two's complement
bb_tvalid        in             1  bbclk   beat valid
bb_tready        out            1  bbclk   beat accepted (section 1.1)
tw_valid         in             1  bbclk   table word write request
tw_addr          in             7  bbclk   table address {sector[2:0], bin[3:0]}
tw_data          in            64  bbclk   {gain_i, gain_q, slope_i, slope_q}, each s16 Q2.14
tw_ready         out            1  bbclk   table word accepted (section 1.2)
cfg_valid        in             1  bbclk   configuration write request
cfg_data         in            16  bbclk   configuration word (section 1.3)
cfg_ready        out            1  bbclk   configuration word accepted
sts_cfg_pending  out            1  bbclk   configuration lost to a reset and not yet rewritten
sts_lrst         out            1  bbclk   lclk domain in reset, as seen in bbclk
sts_idle         out            1  bbclk   the three lclk branch gates are closed
sts_live         out            1  bbclk   lane transmitting (FIFO started)
sts_fill         out            1  bbclk   table fill in progress
sts_underflow    out            1  bbclk   one-cycle pulse for each underflow event
dac_phase_a      out            6  lclk    LO phase of cell group A, sample s in bits [3s+2:3s]
dac_weight_a     out           24  lclk    weight of group A, unsigned, sample s in bits [12s+11:12s]
dac_phase_b      out            6  lclk    LO phase of cell group B
dac_weight_b     out           24  lclk    weight of group B, unsigned
scan_in          in            16  shift   scan chain inputs
scan_out         out           16  shift   scan chain outputs, stitched after placement
scan_en          in             1  shift   1 selects the scan path of every scan flop
test_mode        in             1  static  1 opens every clock gate through its test enable
===============  =========  =====  ======  ============================================================

Sample 0 of an lclk cycle is the earlier one in time. In the RTL ``scan_out`` is tied to 0, and the
chains are stitched after placement, chains 0 and 1 on bbclk and chains 2 to 15 on lclk (Integration
Notes, sections 10.3 and 13.3).

1.1 Baseband Stream
-------------------

``bb_tready`` is 1 only when all of the following hold:

* the FIFO is not full
* neither lane domain is in reset, as seen in bbclk (``sts_lrst`` is 0)
* ``sts_cfg_pending`` and ``sts_fill`` are 0
* the bbclk copy of ``enable`` is 1

The lane starts to transmit, and ``sts_live`` rises, once the FIFO holds at least
max(``start_level``, 2) beats at a frame boundary of the 3x stage. A beat that the 3x stage needs
while the FIFO is empty is replaced by zero and gives one ``sts_underflow`` pulse. The beat order is
kept, and no beat is dropped or repeated except by a reset or by ``enable`` going to 0, both of
which flush the FIFO.

1.2 Table Write
---------------

A transfer on ``tw_`` writes ``tw_data`` to address ``tw_addr`` of both tables. ``tw_ready`` is low
from the transfer until the guarded write has completed, and is low during the table fill and while
the bbclk domain is in reset. With ``tw_valid`` held at 1 and both domains out of reset, one transfer
follows the last by 10 bbclk cycles when the lane is awake and by 11 when it is idle (``sts_idle``
is 1), over the lclk range of section 1.6. The fill writes {16384, 0, 0, 0}
to every address after each bbclk reset. A write accepted while the lclk domain is in reset or idle
completes, and the lane wakes for it. A sample's table read against a write to the same address is
given in section 4.1.

1.3 Configuration Word
----------------------

The fields of ``cfg_data`` are listed below. The lclk copy of every field is 0 after a reset of
either domain until the next configuration word arrives.

=====  ===========  ================================================================
 Bits  Field        Description
=====  ===========  ================================================================
    0  enable       1 lets the lane take beats and transmit, 0 drains it into idle
    1  mute         1 forces zero weights while phases still follow the signal
    2  conj         1 uses -q, saturated, in place of q
    3  reserved     written 0
  7:4  start_level  FIFO occupancy at which transmission starts, at least 2 in
                    effect
 15:8  reserved     written 0
=====  ===========  ================================================================

The fields of one word take effect in the lclk domain together, at one lclk edge, so a word with
``enable`` = 0 never starts the lane, whatever its ``start_level``. ``cfg_ready`` is low while a
word is crossing to the lclk side and while either domain is in reset, as seen in bbclk.
``sts_cfg_pending`` rises on any reset of either domain and falls when a configuration word has been
acknowledged by the lclk side out of reset. While it is 1, ``bb_tready`` is low and the weights are
zero. With ``cfg_valid`` held at 1, one word follows the last by 8 bbclk cycles over the lclk range
of section 1.6, whether the lane is awake or idle, unless its lclk side is still in reset, where a
word waits for the release (section 5.2).

1.4 Status
----------

The status outputs are given below with their values while the bbclk domain is in reset.

===============  ==============  ==================================================================
Output           In bbclk reset  Behaviour
===============  ==============  ==================================================================
sts_cfg_pending               1  section 1.3
sts_lrst            lclk status  1 from an lclk reset until the bbclk side has acknowledged its end
sts_idle                      0  1 while the branch gates are closed, 0 during any reset
sts_live                      0  1 from the FIFO start until enable goes to 0 or a reset
sts_fill                      1  1 from the bbclk reset until all 128 addresses are written
sts_underflow                 0  one bbclk pulse for each underflow event
===============  ==============  ==================================================================

1.5 RF-DAC Outputs
------------------

Each sample gives group A an even LO phase and group B an odd one, each with a 12-bit weight, as the
specification describes in sections 4.3 and 4.4. A sample that is not live, and every sample while
the lane is muted, disabled, idle, in reset of either domain or waiting for its configuration, shows
zero weights. Samples that are not live, and every sample in reset or idle, show phase 0 on group A
and phase 1 on group B.

1.6 Latency
-----------

Latencies are counted in lclk cycles from the rising lclk edge at which an event is sampled to the
rising edge at which the RF-DAC retiming flops take a sample from the ``dac_`` pins, which is one
edge after the lane launches it. The release edge of an lclk reset is the second rising edge at
which ``lrst_n`` is high (section 5). A transfer on bbclk counts from the last lclk edge at or before
its bbclk edge. The first sample of a burst is always sample 0 of its lclk cycle.

The relations hold for lclk from 1.47456 to 1.6 GHz with bbclk at 491.52 MHz, where the ratio r of
the bbclk period to the lclk period runs from 3.0 to 3.26. The table below gives each relation as a
formula where it depends on r, and its value over the whole range.

==============================  =================================  ======================  ===========
From                            To                                 Formula                 Over range
==============================  =================================  ======================  ===========
release edge                    first sample of every later burst  4k + 3                  4k + 3
release edge, lane ready early  first sample after that release    295 + D, D below        315 or 319
release edge, otherwise         first sample after that release    at least 295 + D        at least 315
word that allows a start        first sample of that start         43 to 55                43 to 55
beat that meets the level       first sample of that start         48 + floor(r) to        51 to 63
                                                                   59 + ceil(r)
table read of a sample          that sample                        13                      13
==============================  =================================  ======================  ===========

The lane is ready early when a word with ``enable`` = 1 and the max(``start_level``, 2)-th beat
after the release edge have both been transferred within 240 cycles of that edge. The first start
then comes 256 cycles after the lclk domain leaves reset, at the end of the drain (specification,
section 4.8). The rows for a word and a beat apply when that transfer is the last start condition
of section 1.1 to be met, with the lane drained. The word is one that sets ``enable`` or lowers
``start_level``.

The lclk domain leaves reset D cycles after the release edge. It holds its gates open for eight
cycles, then sends the end of the reset to bbclk through two bbclk flops and a bbclk register, and
takes the acknowledge back through two lclk flops. The earliest cycle at which it can leave reset
therefore lies between 12 + floor(2r) and 12 + floor(3r), and D is the first multiple of 4 at or
after it. For r from 2.5 to 4.3 that gives D = 20 or 24. Over the range the earliest cycle is 18
to 21, and D = 24 when it is 21. That case occurs when the first bbclk edge after cycle 9 falls in the last (3r - 9) lclk periods
of its bbclk period, a share (3r - 9) / r of the phases between the two clocks. That share is 0 at
r = 3.0 exactly, 0.3% at r = 3.003, 12.5% at 1.538 GHz (r = 3.13) and 23.5% at 1.6 GHz.

Within the two windows of a word and a beat the latency is free. A start waits for a frame boundary
of the 3x stage, which comes every 12 cycles and whose counter pauses while the lane is idle.
Frames always begin on lclk_div4 edges, which keep their phase to the release edge, so the grid of
the first row holds for every start. A word reaches the lclk copy through two lclk flops with no
bbclk cycle on the way, so its window does not depend on r. A beat is written to the FIFO one
bbclk cycle after its transfer, and its write pointer reaches the read side through two lclk_div4
flops, so its window moves with r. For every r from 3.0 to just under 4.0 it lies within 51 to 63
(51 to 62 at r = 3.0 exactly).

2. Top Ports
============

The ports of ``dtx_top`` are listed below, with N from 0 to 3 for the four chains.

==============  =========  =====  ======  ============================================================
Port            Direction  Width  Clock   Description
==============  =========  =====  ======  ============================================================
pclk            in             1          APB clock
presetn         in             1  async   pclk-domain reset, active low
bbclk           in             1          baseband clock
bbrst_n         in             1  async   bbclk-domain reset of the top and every lane, active low
lclkN           in             1          LO-derived clock of lane N
lrstN_n         in             1  async   lclk-domain reset of lane N, active low
bbinN_tdata     in            32  bbclk   baseband beat of chain N, {q, i}
bbinN_tvalid    in             1  bbclk   beat valid
bbinN_tready    out            1  bbclk   beat accepted (section 2.1)
fbin_tdata      in            32  bbclk   feedback beat {q, i}
fbin_tvalid     in             1  bbclk   feedback beat valid
fbin_tready     out            1  bbclk   1 whenever the bbclk domain is out of reset
apb_paddr       in            12  pclk    byte address, word aligned
apb_psel        in             1  pclk    select
apb_penable     in             1  pclk    access phase
apb_pwrite      in             1  pclk    1 for a write
apb_pwdata      in            32  pclk    write data
apb_prdata      out           32  pclk    read data
apb_pready      out            1  pclk    end of the access phase
apb_pslverr     out            1  pclk    access failed and had no effect
apb_irq         out            1  pclk    1 while an enabled IRQ_STATUS bit is set, level
dacN_phase_a    out            6  lclkN   lane N's dac_phase_a
dacN_weight_a   out           24  lclkN   lane N's dac_weight_a
dacN_phase_b    out            6  lclkN   lane N's dac_phase_b
dacN_weight_b   out           24  lclkN   lane N's dac_weight_b
scan_in         in            72  shift   [7:0] the top's own chains, [8+16N+15:8+16N] lane N's
scan_out        out           72  shift   as scan_in
scan_en         in             1  shift   to the top and every lane
test_mode       in             1  static  to the top and every lane
==============  =========  =====  ======  ============================================================

``bbrst_n`` reaches every lane's ``bbrst_n`` and ``lrstN_n`` reaches lane N's ``lrst_n``, each
synchronized inside the lane.

2.1 Streams
-----------

Each chain's stream passes through a two-entry register slice to its lane at full throughput.
``bbinN_tready`` is low while the bbclk domain is in reset, while lane N shows ``sts_lrst``,
``sts_cfg_pending`` or ``sts_fill``, and while the slice is full. Up to two beats held in the slice
when lane N stops taking beats are delivered when it takes beats again. The slice offers a beat to
lane N from the bbclk edge of its transfer at ``bbinN_`` on, so lane N takes it at the next edge at
the earliest, and the relations of section 1.6 for a beat count from that lane transfer. Feedback
beats are accepted whenever the bbclk domain is out of reset, and those outside a capture are
dropped.

2.2 APB
-------

The APB slave has no ``pstrb`` or ``pprot``, and ``apb_paddr[1:0]`` are ignored. Local registers
answer with no wait state. An access marked through bbclk in section 3 holds ``apb_pready`` low
until the bbclk side has answered through the bridge. ``apb_prdata`` is defined only for a read that
ends with ``apb_pslverr`` = 0.

2.3 LO Rate
-----------

The relations of the top hold over the lclk range of section 1.6, with bbclk at 491.52 MHz and pclk
at 100 MHz. Those that involve only pclk and bbclk do not depend on lclk: the APB handshake through
bbclk, the replay of the master copy into the bbclk shadow, the start command, the abort of a
capture after 64 bbclk cycles, and the alignment, loop-gain and LMS steps. The capture takes 1,024
accepted beats of chain c, and a stream that keeps lane c's FIFO full is accepted at the lane's rate
Fs0, which follows lclk (specification, section 3). Such a capture then takes about 2,048 bbclk
cycles at 1.47456 GHz and about 1,887 at 1.6 GHz. The transfers that pass through a lane's lclk side
are given in the first three rows below, from sections 1.2 and 1.3. Each goes into lclk through two
lclk flops, is answered after at most three lclk edges when the lane is awake, and comes back through
two bbclk flops. Three lclk periods fit in one bbclk period over the whole range, so the spacing
does not depend on the rate.

The other rows bound the waits after a register write, a reset and an access through bbclk. They are
derived from the handshakes with every two-flop synchronizer at its slowest: its first flop may
resolve one edge late, so the logic behind it takes a change at the fourth edge of its clock at the
latest. The first three rows, like section 1.6, count every synchronizer resolving at the first
edge, and a late one adds one cycle of its clock for each crossing. Times are given at 1.47456 GHz,
the slow end of the range, and wait states are the pclk cycles of the access phase with
``apb_pready`` low.

================================  ========================================  ========================
From                              To                                        Over the range
================================  ========================================  ========================
configuration word to lane N      the next word, ``cfg_valid`` held at 1    8 bbclk cycles
table word to an awake lane       the next word, ``tw_valid`` held at 1     10 bbclk cycles
table word to an idle lane        the next word, ``tw_valid`` held at 1     11 bbclk cycles
end of a ``LANE_CTRL`` write      every lane's lclk copy holds the new      at most 1 pclk + 7 bbclk
                                  fields, with no replay or start command   + 4 lclk cycles, 27.0 ns
                                  in progress
end of a ``LANE_CTRL`` write      the same, with a replay or start command  at most 10 pclk + 7
                                  in progress                               bbclk + 4 lclk cycles,
                                                                            117.0 ns
release edge of an lclk reset     the lane's lclk copy holds the master     at most 29 lclk cycles
                                  copy again, after a reset of at least 8
                                  lclk cycles
``bbrst_n`` rises                 every lane holds the master copy again,   at most 9 pclk + 13
                                  if it did not transmit in the 255 lclk    bbclk + 4 lclk cycles,
                                  cycles before the reset                   119.2 ns
``bbrst_n`` falls                 a lane that did transmit in them holds    at most 13 bbclk + 272
                                  it again, or at the bound of the row      lclk cycles, 210.9 ns
                                  above if that is later
``bbrst_n`` falls                 ``STATUS.bbrst`` reads 1, and an access   from the 5th rising pclk
                                  through bbclk whose setup phase ends      edge
                                  then ends with ``apb_pslverr`` and no
                                  wait state
``bbrst_n`` falls                 an access through bbclk that is waiting   by the 7th rising pclk
                                  ends with ``apb_pslverr``, unless bbclk   edge
                                  has answered it
``bbrst_n`` rises                 ``STATUS.bbrst`` reads 0, and accesses    from the 11th rising
                                  through bbclk are no longer failed by     pclk edge
                                  the reset
setup of an access through bbclk  its end, outside any reset                at most 25 wait states,
                                                                            7 with no other request
                                                                            or start command in
                                                                            progress
================================  ========================================  ========================

An idle lane wakes for each guarded word and closes its gates again once the guard falls, so each
word to it waits three more lclk cycles for the full-rate gate, which costs one bbclk cycle. The 128
words of a run's table update therefore take 128 bbclk cycles more to an idle lane than to an awake
one. From the last captured beat to the end of the run, the length is the same at every rate of the
range for the same captures and the same state of the lane. The lane status bits of ``STATUS``
follow the lane's own events through the handshake of section 3.1, and the lane's events keep the
timing of section 1.6.

A start command is in progress for at most 8 pclk cycles after its ``ADAPT_CMD`` write ends, while
bbclk takes it. An ``ADAPT_CFG`` write reaches the bbclk shadow, where a run takes it, 2 bbclk and 4
lclk cycles sooner than the bounds of a ``LANE_CTRL`` write. After a bbclk reset the replay goes
ahead of any access through bbclk (section 4.2), and reads of ``CAP_DATA``, ``TBL_GAIN_I`` and
``TBL_GAIN_Q`` end with ``apb_pslverr`` until the accumulator fill has ended (section 4.3).

3. Registers
============

The register map is listed below. Offsets not listed read 0 and ignore writes, and a write to a
read-only register is ignored. Both are answered as a local register, with an OKAY response and no
wait state. Bits not listed in section 3.1 read 0 and ignore writes.

======  ==========  ======  ===================  ==========
Offset  Name        Access  Path                      Reset
======  ==========  ======  ===================  ==========
0x000   ID          RO      local                0x44545801
0x004   LANE_CTRL   RW      local, master copy   0x00008000
0x008   ADAPT_CFG   RW      local, master copy   0x00000060
0x00C   ADAPT_CMD   WO      through bbclk
0x010   STATUS      RO      local, synchronized
0x014   IRQ_STATUS  RW1C    local                0x00000000
0x018   IRQ_ENABLE  RW      local                0x00000000
0x01C   ALIGN       RO      through bbclk        0x00000000
0x020   LOOP_GAIN   RO      through bbclk        0x00004000
0x024   CAP_ADDR    RW      local                0x00000000
0x028   CAP_DATA    RO      through bbclk
0x02C   TBL_ADDR    RW      local                0x00000000
0x030   TBL_GAIN_I  RO      through bbclk
0x034   TBL_GAIN_Q  RO      through bbclk
======  ==========  ======  ===================  ==========

A read of ``ADAPT_CMD`` returns 0 with no wait state. The reset values of ``ALIGN`` and
``LOOP_GAIN`` return after every bbclk reset, and those of the local registers after every pclk
reset.

3.1 Fields
----------

The fields of every register are given below.

==========  ========  ===========  ===============================================================
Register        Bits  Field        Description
==========  ========  ===========  ===============================================================
LANE_CTRL        3:0  enable       bit N enables lane N
LANE_CTRL        7:4  mute         bit 4+N mutes lane N
LANE_CTRL       11:8  conj         bit 8+N conjugates lane N's input
LANE_CTRL      15:12  start_level  FIFO start level, shared by all lanes
ADAPT_CFG        1:0  chain        chain to adapt
ADAPT_CFG        7:4  mu_shift     LMS step, 2^-mu_shift
ADAPT_CFG       15:8  lag_min      first lag of the window, values above 240 act as 240 and read
                                   back as written
ADAPT_CMD          0  start        1 starts a run, ignored while busy
STATUS             0  busy         a run or the accumulator fill in progress
STATUS           3:1  state        engine state, encoded as in the table below
STATUS           7:4  lrst         bit 4+N, lane N's lclk domain in reset
STATUS          11:8  idle         bit 8+N, lane N idle
STATUS         15:12  cfg_pending  bit 12+N, lane N's configuration pending
STATUS            16  bbrst        bbclk domain in reset, as seen in pclk
STATUS            17  fill         accumulator fill or any lane's table fill in progress
STATUS         27:24  live         bit 24+N, lane N transmitting
IRQ_STATUS         0  done         a run has finished
IRQ_STATUS         1  abort        a capture was cut short
IRQ_STATUS         2  no_signal    the loop gain was undefined (D = 0)
IRQ_STATUS       7:4  underflow    bit 4+N, lane N underflowed
IRQ_ENABLE  2:0, 7:4  enables      same bits as IRQ_STATUS
ALIGN            8:0  lag          integer lag L* of the last run
ALIGN          15:12  d8           fractional lag in eighths, two's complement, -4 to 4
LOOP_GAIN       15:0  ginv_i       inverse loop gain, real part, Q2.14
LOOP_GAIN      31:16  ginv_q       inverse loop gain, imaginary part, Q2.14
CAP_ADDR         9:0  index        sample index, 0 to 1023
CAP_ADDR          10  source       0 reference, 1 feedback
CAP_DATA        31:0  sample       captured sample {q, i} at CAP_ADDR
TBL_ADDR         6:0  address      accumulator address {sector, bin}
TBL_ADDR         9:8  chain        accumulator of this chain
TBL_GAIN_I      31:0  gi           accumulator word, real part, Q2.30
TBL_GAIN_Q      31:0  gq           accumulator word, imaginary part, Q2.30
==========  ========  ===========  ===============================================================

The engine states read in ``STATUS.state`` are listed below.

=====  ================================================
Value  State
=====  ================================================
    0  idle
    1  accumulator fill
    2  capture, including the wait for the first beat
    3  alignment
    4  fractional delay and loop gain
    5  LMS
    6  table update
=====  ================================================

``STATUS`` is taken in bbclk as one word, so all its fields come from one bbclk edge and ``state``,
``busy`` and ``fill`` always agree. A change reaches it within 13 pclk cycles at the rates of section
2. From the time pclk sees a bbclk reset until the first word after it, ``state`` reads 1 and
``busy`` and ``fill`` read 1, which is the state that the engine holds in reset.

``apb_irq`` is 1 while any ``IRQ_STATUS`` bit is set whose ``IRQ_ENABLE`` bit is set. It is
registered, so it follows the bits one pclk cycle later. An ``IRQ_STATUS`` bit is set by its event
and cleared by writing 1 to it. An underflow bit is set by every ``sts_underflow`` pulse of its
lane, whether or not a run is in progress. When a run ends with D = 0, both ``done`` and
``no_signal`` are set. The run is described in the specification, section 5.3.

4. Concurrent Requests
======================

Where two requests can meet on one address or resource, the outcome is fixed as given in this
section, or the order is stated to be free.

4.1 Table Write and Sample Read
-------------------------------

A table write to the address that samples are reading gives every such sample exactly the old or the
new word, never a mix and never another address's word. The cycle in which a sample is read is given
in section 1.6. Samples read before the ``tw_`` transfer get the old word, and samples read after
``tw_ready`` rises again get the new one. Between the two, which samples get which word is free, but
once a sample of a path has the new word no later sample of that path gets the old one. The two
paths of a lane may switch at different samples within that window.

4.2 Register Writes and Hardware Copies
---------------------------------------

Writes to ``LANE_CTRL`` and ``ADAPT_CFG`` always succeed, except in a pclk reset, because they land
in the pclk master copy. A write during a replay starts another replay once the current one ends, so
the bbclk shadow and every lane end with the last value written. Whether a lane sees an intermediate
value of a quick series of writes is free, and so is the order in which the lanes receive their
words.

A run takes ``chain``, ``mu_shift`` and ``lag_min`` when it starts, so a write to ``ADAPT_CFG``
during a run takes effect at the next start. A write to ``LANE_CTRL`` during a run acts on the lanes
at once. Disabling chain c during the capture stops its stream and aborts the run after 64 bbclk
cycles, and a table update to a disabled or idle lane completes because the guard wakes the lane.

When an interrupt event and a write of 1 to the same ``IRQ_STATUS`` bit meet in one pclk cycle, the
bit stays set, so no event is lost.

4.3 Capture and Readback
------------------------

Reads of ``CAP_DATA``, ``TBL_GAIN_I`` and ``TBL_GAIN_Q`` while ``busy`` is 1 end with
``apb_pslverr`` = 1, because the engine owns the capture and accumulator RAMs then. A read of
``ALIGN`` or ``LOOP_GAIN`` during a run returns the previous run's value before that run's alignment
or loop-gain step and the new value after it. After an aborted run the capture RAMs hold a mix of
the old and new captures, and before the first complete capture they hold unknown data.

4.4 Start Command
-----------------

A write of 1 to ``ADAPT_CMD.start`` while ``busy`` is 1, including the accumulator fill, completes
with an OKAY response and is ignored. A run waits for the first accepted beat of its chain without a
time limit, and only a bbclk reset ends that wait. A start written while the bbclk domain is in
reset ends with ``apb_pslverr`` = 1 and starts nothing. A start is performed only after its write
has ended with OKAY, so one whose access phase a pclk reset cuts also ends with ``apb_pslverr`` = 1
and starts nothing.

5. Resets at the Ports
======================

The synchronized reset of a domain is asserted at the first rising edge of its clock at which the
raw input is low, and released at the second edge at which it is high, or later while a short pulse
is still held for an acknowledge. In ``dtx_top`` the lanes take the top's synchronized bbclk reset,
so a lane's bbclk side enters reset one edge later. The effect of each reset inside the design is
given in the specification, section 7.

5.1 APB
-------

The response to an APB access is decided in its access phase, as given below. An access that ends
with ``apb_pslverr`` = 1 has no effect and is never performed later, because after a bbclk reset the
bbclk side takes a new request only once it has seen the request low, and a start is performed only
after its write has ended with OKAY.

==========================================  =================  ==========================
Condition                                   Local registers    Through bbclk
==========================================  =================  ==========================
pclk domain in reset                        pslverr, no wait   pslverr, no wait
bbclk in reset as seen in pclk              normal             pslverr, no wait
bbclk enters reset while the access waits                      pslverr once pclk sees it
CAP_DATA or TBL_GAIN_* while busy                              pslverr
otherwise                                   normal, no wait    normal after the handshake
==========================================  =================  ==========================

pclk sees the end of a bbclk reset at least two pclk cycles after ``bbrst_n`` rises, so an access
through bbclk in the first cycle after the release always ends with ``apb_pslverr`` = 1. The upper
bounds of these waits are given in section 2.3. An access whose access phase ends at one of the
first two rising pclk edges at which ``presetn`` is high ends with ``apb_pslverr`` = 1, and a later
one is normal unless a short pulse is still held. A reset of a lane's lclk domain does not affect
APB, and shows only in ``STATUS``.

A write to ``LANE_CTRL`` or ``ADAPT_CFG`` during a bbclk or lclk reset succeeds, and the new value
reaches the lanes through the replay after the reset ends. A pclk reset returns the master copy to
its reset values (every lane disabled), and the replay after it disables every lane. Interrupt
events that occur during a pclk reset are lost.

5.2 Lane Ports
--------------

The ready outputs of a lane during each of its resets are given below. An offer waits with ready
low, and is taken normally once ready rises.

=========  =====  ========================  ========================================================
Port       Reset  During the reset          After release
=========  =====  ========================  ========================================================
bb_tready  bbclk  0                         0 until the fill ends and the configuration is
                                            rewritten, then as in section 1.1
bb_tready  lclk   0                         0 until the configuration is rewritten, then as in
                                            section 1.1
tw_ready   bbclk  0                         0 until the fill ends
tw_ready   lclk   normal, a write may wait  normal
                  for the release
cfg_ready  bbclk  0                         1 once both sides are out of reset, which for a live
                                            lane is after its drain, at most 110 bbclk cycles
                                            after release
cfg_ready  lclk   0                         1 once ``sts_lrst`` is 0, which comes a few cycles
                                            before the lclk side leaves reset (section 1.6). A
                                            word taken then is loaded when it does.
=========  =====  ========================  ========================================================

The bound of 110 bbclk cycles holds over the whole lclk range of section 1.6, because most of it is
the drain of 255 lclk cycles, which takes 85 bbclk cycles at 1.47456 GHz and 78 at 1.6 GHz.

At the top, ``bbinN_tready`` and ``fbin_tready`` are 0 while the bbclk domain is in reset, and
``bbinN_tready`` is 0 while lane N's lclk domain is in reset and until its configuration and fill
are done. A beat offered in the first cycle after a reset waits until these conditions clear.
