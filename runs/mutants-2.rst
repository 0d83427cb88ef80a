.. ============================================================================
.. mutants-2.rst
.. Survivors of release 1.1's mutant draws, answered
.. ============================================================================

===============================================
Run mutants-2: the survivors of release 1.1
===============================================

1. Run
======

Release 1.1's sign-off (run signoff-4) left six survivors in the lane's draw and four in the ECO'd
top's. Each was taken again with one question: can any input sequence that Ports and Registers
allows show it at a port, in a register read, or in the cycle in which an output changes? The
benches gained the checks below. No RTL, draw or sign-off configuration was changed, and the draws
are the default ones of release 1.1.

The figures come from the sign-off command's mutant check, run with ``--only
design,bench,coverage,mutants`` on each bench, and are repeated in the whole sign-off of release
1.2 (``runs/signoff-5.rst``).

==============  ================  ================  ==================  ==================
Level           All, before       All, after        Control, before     Control, after
==============  ================  ================  ==================  ==================
dtx_lane        28 of 30          29 of 30          16 of 20            19 of 20
dtx_top_eco1    28 of 30          28 of 30          18 of 20            18 of 20
==============  ================  ================  ==================  ==================

Four lane survivors are now caught. The other two lane survivors and the four of the top stay,
each with the argument in section 4. Coverage is unchanged: the lane 515 of 515 lines and 164 of 166
branches, the top 1,605 of 1,637 lines and 686 of 707 branches.

2. New Checks
=============

2.1 Lane
--------

Ports and Registers gained section 1.6, which gives the latency at the RF-DAC pins, and a rule in
section 1.3 that the fields of one configuration word act together. The lane bench now checks:

* every start of a stream, in every run, on the grid of the lclk reset release edge R: its first
  sample is taken at R + 4k + 3
* the first start after an lclk reset whose configuration word and beats arrive within 240 cycles
  of R at exactly R + 315 or R + 319
* a start within 43 to 55 cycles of the word that allows it, or 51 to 63 of the beat that meets
  the start level, where that transfer is the last condition met
* table versions against the cycle of the table read, 13 cycles before the pins
* every slot that must be at rest as exactly phase 0 and 1 at zero weight, and a stream cut by a
  reset or a disable through its live tail to rest

Two runs were added. ``starts`` drives ten lclk resets at moving phases, two-cycle resets in
mid-traffic and three streams cut in mid-stream. ``cfg_race`` makes the lane wait below start level
15, sends two words back to back and changes ``cfg_data`` while ``cfg_valid`` is low, then sends a
word with start level 2, 48 times at a moving bbclk phase, half of them with ``enable`` cleared.

2.2 Top
-------

The run ``requests`` drives requests that meet on one register or on the bridge's handshake, in
the orders of Ports and Registers, sections 4.2, 4.4 and 5.1: three ``LANE_CTRL`` writes back to
back read back at once, ``ADAPT_CFG`` and ``LANE_CTRL`` each written during the other's replay
with a start right after, ``ADAPT_CFG`` written during a bbclk reset that follows another chain's
replay, pclk resets at eight points of a replay, bbclk resets at ten points of a lane word's
crossing, lane 1's stream cut by a disable and by an lclk reset at four points each, and a mute in
mid-stream, and configuration words that meet lane 2's start. The chain that a run takes is
checked exactly: beats on every other chain must leave
the run waiting in state 2 with no interrupt for 1 us, and the first beat of the chain last written
must start a capture that the silent feedback stream aborts. The stream checker now also holds
every slot before a stream to phase 0 and 1 at zero weight, and follows a cut stream to rest.

The words that meet a start (sections 1.1, 1.3 and 4.2) find lane 2 waiting with six beats below
start level 15. A word that changes only lane 3's ``conj`` must leave it waiting, with ``live`` and
``idle`` at 0 and the write read back at once. A word that lowers the level to 2 must start it with
the held beats first, the stream compared sample by sample. A word that clears ``enable`` while it
waits must take it to rest with no slot other than phase 0 and 1 at zero weight, and the next start
must carry only the new stream, which shows that the held beats were flushed. The first try of this
sequence failed on its first stream: the slice between ``bbin2_`` and the lane still held two beats
of the previous stream, cut by the disable, and delivered them at the start. Ports and Registers,
section 2.1 gives that behaviour, so the bench, not the design, was wrong; it now clears the slice
with zero beats, which show only as slots that are not live, before it disables the lane. The lane's
own race of words against a waiting start is the run ``cfg_race`` above. With these words the top's
draw gives the same four survivors.

3. Survivors Caught
===================

The table below gives the lane survivors that the new checks catch, with the run that fails first.

======  ==============================================  ==========================  ====================
Mutant  Change                                          Caught by                   First failing run
======  ==============================================  ==========================  ====================
30      guard match forced on in path 0                 table version against the   ``table``
                                                        read cycle
90      lclk reset release phase inverted               first start after a reset   ``idle_reset``
96      start-level load inverted                       no start from a word with   ``cfg_race``
                                                        ``enable`` = 0
102     frame-start test forced true                    slot grid of every start    ``full_scale``
======  ==============================================  ==========================  ====================

Mutant 102 lets a start fall on frame cycle 1 of the 3x stage, so the stream leaves 6 cycles off
the frame grid with identical content::

   ERROR at 406.461 ns: full_scale_0: first sample taken 545 edges after the lclk release, off its slot grid

Mutant 90 releases the lclk domain one to three cycles early, or one late, and the first start
after the reset, which waits for the drain, moves by 8 or 12 cycles::

   ERROR at 3360.507 ns: idle_reset_2: first sample 323 edges after the lclk release, ready at 70

Mutant 96 makes the lclk copy of ``start_level`` follow the bbclk hold register one edge after the
transfer, two edges before ``enable`` and the rest of the word, so a word that clears ``enable``
can still start the lane when a frame boundary falls in that gap::

   ERROR at 1817.417 ns: sts_live set although no start was allowed

Mutant 30 gives path 0 the guard word from the bbclk edge of the transfer, one lclk edge early for
the sample whose table read came just before it. The normal guard gives the new word from the
second edge after the transfer, so the check has two edges of margin::

   ERROR at 645.117 ns: table_0 sample 790: expected A 0/793 B 1/537, seen A 0/826 B 1/490

4. Survivors Left
=================

No input that Ports and Registers allows was found to show the mutants below. Each stays listed
with its argument, checked against the RTL and the mutated netlist and by simulation of the mutant
bench where stated, not by a proof.

4.1 Lane 9, test enable inverted at the full-rate gate
------------------------------------------------------

With ``test_mode`` at 0 the mutant keeps the full-rate tree (HB2, both sample paths, the table read
ports, the sequencer) clocked while the lane is idle. Idle is entered only after ``enable`` = 0
has cleared the start, 255 gate-open cycles of input that is not live have drained every filter,
and the FIFO is flushed. At the first closed cycle each of these flops therefore holds a zero
sample with its live bit at 0, and the table read register holds a read with ``ren`` at 0 that no
live sample uses. While idle, HB1 on the closed lclk_div2 tree holds its last output pair, zero and
not live, so every extra edge loads each full-rate flop with the value that it already has, and
the sequencer keeps loading phases 0 and 1 at zero weight. No full-rate flop counts edges: the HB2
select is ``phase[0]`` of the root counter, and the drain and flush counters sit in the root group
and count the gate enable, not gated edges. At a wake the gate enable rises one cycle after
``idle`` falls, and from then both designs are clocked alike from equal state. With ``test_mode``
at 1 the roles swap and the same argument holds. The mutant changes idle power only.

4.2 Lane 94 and top 95, a live bit of sample path 1
---------------------------------------------------

Both mutants keep one live bit of path 1 loading in reset: ``live[1] <= in_live`` in the lane's
draw, and ``live[10] <= live[9]`` in lane 1 in the top's. In the lane, ``in_live`` is HB2's own
live bit, which the same ``lclk_rst`` clears at the first gated edge of the reset. At that edge the
mutant bit may take a 1 from traffic in flight, and at the second edge it takes HB2's 0, while the
later live bits are held at 0 by the reset throughout. In the top's case ``live[10]`` takes the old
``live[9]`` at the first edge in reset and the cleared one at the second, and ``live[11]``, the
only reader of ``live[10]``, is cleared at every edge in reset, so the stale bit never passes it.
``lclk_rst`` is held for eight lclk edges after the raw release and released on phase 3, and the
full-rate gate is forced open from the edge that raises it, so every path sees at least nine edges
in reset, whatever the width or phase of ``lrstN_n``. A stopped LO stops those edges and the stale
bit alike. Every live bit therefore equals the design's from the second edge of the reset on. The
lane's ``starts`` run drives two-cycle lclk resets in mid-traffic, the shortest allowed, and ten
resets at moving phases, and the top's ``requests`` run cuts lane 1's stream by an lclk reset at
four successive edges, with no difference.

4.3 Top 110, the bridge's chain copy in a handshake
---------------------------------------------------

The mutant inverts the match of state ``B_EXEC`` for ``chain_b``, so ``chain_b`` holds in ``B_EXEC``
and, in every other state, loads ``data_b[17:16]`` while ``req_b`` is 1 and ``index_b`` is the
replay's index (``IDX_LANE_CTRL``, whose word carries both master copies). For a replay whose
``req_b`` is first seen in cycle n, the bbclk side goes through ``B_IDLE`` (n), ``B_EXEC`` (n+1) and
``B_ACK`` (n+2). In cycle n ``index_b`` and ``data_b`` still hold the previous request, so the
mutant may load the previous word's chain. In n+1 the design loads the new chain and the mutant
holds. In n+2 ``req_b`` is still 1, because pclk lowers ``req`` only after ``ack`` has passed its
two pclk flops (at least five bbclk cycles), so the mutant loads the new chain. From n+3 on both
hold the same value.

``chain_b`` reaches no port and only one register: the engine copies it into ``run_chain`` at the
edge where ``start`` is 1 in its idle state, and ``start`` comes from the ``B_EXEC`` cycle of an
``ADAPT_CMD`` request. pclk launches such an access only when no replay is due, that is after the
last replay has been answered. That replay's ``B_ACK`` cycle had ``req_b`` at 1, so the mutant
loaded the same word there, and between that replay and the start only reads and starts pass, which
change ``chain_b`` in neither version. At the start edge both hold the chain of the last answered
replay. A reset that cuts a replay clears the answered state in pclk, so a new replay comes before
any start. The ``requests`` run drives each order in which the two differ inside a handshake and
checks the chain that the run takes. A separate simulation of the bridge alone, not part of the
repository, compared the design and the mutant under random traffic and random pclk and bbclk
resets over five seeds of 200,000 pclk cycles: ``chain_b`` differed in about 13,000 bbclk cycles
per seed and at none of about 470 starts per seed, and every other output of the bridge was equal
in every cycle.

4.4 Top 7, the mute bit of lane 1's configuration hold in a bbclk reset
-----------------------------------------------------------------------

Bit 1 of ``cfg_hold`` is ``mute``. The mutant sets it at every bbclk edge at which ``bb_rst`` is 1.
``cfg_hold`` is read only by the lclk copy at ``cfg_load``, and the next word after a reset writes
all seven bits before ``cfg_req`` rises again, so the forced bit can be loaded only from a request
raised before the reset. At the first reset edge E, ``cfg_req`` falls and ``bb_status_req`` rises
together, and both reach lclk through two-flop synchronizers of equal depth, so ``bb_status_seen``
clears the copy one lclk edge after the last edge at which a stale ``cfg_req_seen`` could load it. A
request raised at edge E0 is loaded at the third lclk edge after E0, at most 3 x 0.678168 =
2.034504 ns later, while E is at least one bbclk period (2.034505 ns) after E0, so the load comes
before the forced bit exists. A request can also wait across an lclk reset and be loaded at the
first edge after ``lclk_rst`` falls. If E falls just before that edge, the copy takes ``mute`` at
1 for one or two cycles until ``bb_status_seen`` clears it, but the lclk reset has just emptied the
filters and sample paths, so every sample at the sequencer is not live and has zero weight in both
versions. ``mute`` acts on nothing else. The ``requests`` run asserts a two-cycle bbclk reset at
ten points, 0.3 to 27.3 ns after a ``LANE_CTRL`` write that changes lane 1's word, and after each
reset checks the read-back and every lane's stream against the register, with no difference.

The margin of the first case is 1 ps of the two clock periods. If the LO ran slower than three
times bbclk, the load could move one lclk edge past E, and the mutant would mute that one cycle
where the design still shows the word's weights. That cycle lies after ``bbrst_n`` has been seen
low, where Ports and Registers, section 1.5 already asks for zero weights, so no check can ask for
the design's weights there.

4.5 Top 6, a bit of the LMS sign test
-------------------------------------

The mutant forces bit 5 of ``r_q`` at pin A of the comparison ``y >= 0`` in ``octant()``, where
``y`` is a signed 16-bit value compared with the constant 0. That comparison depends on bit 15
alone, so its output is the same for every value of ``r_q`` in every cycle, and the mutant is
equivalent. The sign-off prover does not finish it within its time limit at this size.

5. Not Checked
==============

The lane's release at R + 319 (the lclk domain leaving reset 24 cycles after R, when the
acknowledge from bbclk arrives late in its period) was not seen in simulation: all 13 restarts that
the runs time from a release gave R + 315. The arguments of section 4 rest on reading the RTL and
the mutated netlist and on simulation, not on a proof.

6. Over the lclk Range
======================

Release 1.3 states the function for lclk from 1.47456 to 1.6 GHz (0.678168 to 0.625 ns) with
bbclk at 491.52 MHz. Both levels' mutant checks were run again with the same draws on the benches
that run both ends of that range (runs bench-rates-lane-1 and bench-rates-top-1, section 6 of each):
the totals and the six survivors are those of section 4, and no mutant caught in release 1.2 came
back. Each argument of section 4 holds over the range as given below.

==========  =====================================================  ================================
Survivor    What the argument compares                             Over the range
==========  =====================================================  ================================
Lane 9      lclk edges only: 255 drain cycles before idle, gate    unchanged, same cycle counts
            enable one cycle after idle falls
Lane 94,    at least two gated lclk edges in reset                 D = 20 or 24 at every rate
top 95                                                             (Ports and Registers, section
                                                                   1.6), so at least 20 edges,
                                                                   12.5 ns at 0.625 ns
Top 110     pclk and bbclk only                                    unchanged
Top 7       three lclk periods against one bbclk period            margin 1 ps at 0.678168 ns,
                                                                   84.5 ps at 0.65 ns and
                                                                   159.5 ps at 0.625 ns
Top 6       no clock: the comparison reads bit 15 alone            unchanged, equivalent
==========  =====================================================  ================================

Top 7's first case needs the lclk load of a request raised at bbclk edge E0, at most three lclk
periods after E0, to come before the first reset edge, at least one bbclk period after E0. A faster
LO only widens that margin, so the argument holds over the whole range. Below 1.47456 GHz it would
not, and the second paragraph of section 4.4 then applies. The release at R + 319, which section 5
lists as never seen, was seen at 0.65 and 0.625 ns in the lane's runs (1 of 13 and 10 of 26
releases), where the share of bbclk phases that gives it is 12.5% and 23.5%.
