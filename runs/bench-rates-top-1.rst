.. ============================================================================
.. bench-rates-top-1.rst
.. The ECO'd top's bench over the lclk range
.. ============================================================================

=====================================================
Run bench-rates-top-1: the ECO'd top's bench by rate
=====================================================

1. Bench
========

The ECO'd top's bench (``tb/dtx_top_tb.sv`` and ``tests/cases/gen_top.py`` as patched by
``eco/eco1/30-bench.patch``) now serves lclk from 1.47456 to 1.6 GHz with bbclk at 491.52 MHz and
pclk at 100 MHz, as Ports and Registers, sections 1.6 and 2.3 give the relations over that range. No
RTL, constraint, flow script or sign-off limit changed, the design file gained one run, and the
mutant draw is the default one of release 1.2.

lclk is taken from ``+period_ns``, or with ``+lclk_end=other`` from the end of the range away from
it (0.625 ns when ``+period_ns`` is nearer 0.678168 ns, else 0.678168 ns). The two ends are named
constants of the bench. lclk runs 0.2% faster than named, but never past 0.625 ns, while bbclk and
pclk keep their own periods. At the slow end three named lclk periods equal one bbclk period (1 ps
apart in the rounded periods, equal at the exact frequencies), so the phase of lclk against bbclk
would sweep by 1 ps per bbclk cycle. With the offset it sweeps by 4.07 ps per bbclk cycle, a whole
lclk period in 166 bbclk cycles (338 ns). At 0.625 ns the ratio is 3.255 and the phase moves by a
quarter of an lclk period every bbclk cycle without any offset. The sign-off check of the applied
periods reads "the runs applied 0.625, 0.6768 ns" for lclk0 to lclk3 at the design's period.

Two waits of the bench counted cycles across a crossing. Both now come from the periods:

* tready must be low from one lclk period and three bbclk periods after an lclk reset is asserted
  (its next lclk edge, then two bbclk flops and a register), where four bbclk periods were assumed
  before. In a bbclk reset the wait stays two bbclk periods.
* In the new run ``adapt_live`` every sample of the adapted chain must carry the new table word from
  10 bbclk cycles (one table word, Ports and Registers, section 2.3) and 14 lclk cycles (the table
  read, 13 cycles before the pins in section 1.6, and one edge) after ``apb_irq`` rises on done.

Every other wait of the bench is a time-out, a count of samples (12 per beat, 2 per lclk cycle,
exact at any rate) or a bbclk or pclk interval. The time-outs were set at 1.47456 GHz, the slowest
rate of the range, so they hold at every faster one.

The adaptation runs ``adapt``, ``adapt_gain`` and the three ``align_*`` runs keep the lanes parked
with their LOs stopped through the estimate, and stay bit-exact against the model. The new run
``adapt_live`` repeats the adaptation of ``adapt`` (the same captures, configuration and expected
results) with every LO running and all four lanes streaming from before the capture until after the
table update. The streams of lanes 0, 1 and 3 loop over 256 beats (lane 3 conjugated), and lane 2,
the adapted chain, sends the capture's reference and then loops over the table sweep of the
alignment runs (4 beats at each of the 128 table addresses). Each file of expected samples holds the
head and two periods of the loop, and the generator checks that the second period equals the third
before the bench returns to the first period at the file's end. About 750,000 samples of each lane
are compared against the model in one run.

The table update of lane 2 is checked as Ports and Registers, section 4.1 gives it. The generator
writes each sample's octant and two weights through the unity table and through the adapted one,
and the bench passes them through its own sector sequencer (specification, section 4.4). Until the
engine is seen in its LMS step every sample must take the old word. From then until the update has
completed each sample must take the old or the new word of its address, and once a path shows the
new word of an address it must never show the old one again. After that every sample must take the
new word. A sample counts as new only where the two words give different samples. The run also
requires every lane to stay live, no underflow, and the same ``ALIGN``, ``LOOP_GAIN``, accumulator
and capture reads as ``adapt``. With the adapted words replaced by the old ones the run fails at the
first sample that should change, and with one address's new words altered by one bit it fails at
the first sample of that address.

``adapt_gain`` now reports the length of each of its three runs.

2. Run List
===========

The run list of ``designs/dtx_top_eco1.json`` holds 12 runs, the limit. Eleven run at the design's
period and ``adapt_live`` runs at the other end of the range, so one list exercises both ends at
either speed grade. Every run takes ``+cases=build/eco1/tree/tests/cases/top``.

=====  ================================  ===============================================
Run    Plusargs                          lclk
=====  ================================  ===============================================
1      +test=workload                    design's period
2      +test=idle                        design's period
3      +test=adapt                       design's period
4      +test=capture_abort               design's period
5      +test=apb_resets                  design's period
6      +test=streams                     design's period
7      +test=requests                    design's period
8      +test=adapt_gain                  design's period
9      +test=align_band                  design's period
10     +test=align_no_signal             design's period
11     +test=align_reset                 design's period
12     +test=adapt_live +lclk_end=other  0.625 ns at 0.678168 and 0.65 ns, 0.678168 ns at
                                         0.625 ns
=====  ================================  ===============================================

3. Commands
===========

Each rate has a copy of the design file with the four lclk periods (``period_ns`` and
``target_ns``) changed, and a bench-only configuration that names it, both in the build folder and
not committed:

::

   sed -e 's|, "build/eco1/eco1_frozen.toml"||' -e '/^\[frozen\]/,/^reason/d' \
       signoff/dtx_top_eco1.toml > build/bench-only.toml
   # for P in 0.678168 0.65 0.625, with T the period with . replaced by p:
   #   build/rates/dtx_top_eco1_$T.json: designs/dtx_top_eco1.json, lclk0..3 at $P
   sed -e "s|^design = .*|design = \"build/rates/dtx_top_eco1_$T.json\"|" \
       build/bench-only.toml > build/rates/bench_$T.toml
   make eco1-tree
   signoff run build/rates/bench_0p678168.toml --only design,bench -j 4 --out build/so-rate-0p678168
   signoff run build/rates/bench_0p65.toml     --only design,bench -j 4 --out build/so-rate-0p65
   signoff run build/rates/bench_0p625.toml    --only design,bench -j 4 --out build/so-rate-0p625
   signoff run build/bench-only.toml --only design,bench,coverage,mutants -j 4 --out build/so-mut2

``make eco1-tree`` applied the three patches from scratch without fuzz.

4. Results by Rate
==================

Every run passed at each rate, as the table below gives with the simulator's wall time of each run
in seconds. The rate is the design file's lclk period, and the runs used it less 0.2% (0.676812 and
0.648700 ns) or 0.625 ns exactly.

=================  ===========  ===========  ===========
Run                0.678168 ns  0.65 ns      0.625 ns
=================  ===========  ===========  ===========
workload           pass   0.11  pass   0.22  pass   0.11
idle               pass   0.05  pass   0.03  pass   0.03
adapt              pass   0.52  pass   0.55  pass   0.60
capture_abort      pass   0.11  pass   0.22  pass   0.19
apb_resets         pass   0.14  pass   0.16  pass   0.25
streams            pass   0.12  pass   0.14  pass   0.13
requests           pass   0.64  pass   0.68  pass   0.66
adapt_gain         pass   1.47  pass   1.68  pass   1.56
align_band         pass   1.51  pass   1.72  pass   1.65
align_no_signal    pass   1.31  pass   1.39  pass   1.44
align_reset        pass   1.97  pass   2.13  pass   2.10
adapt_live         pass   4.19  pass   4.08  pass   4.12
Total                     12.1         13.0         12.8
=================  ===========  ===========  ===========

Each sign-off run reported ``SIGNOFF PARTIAL`` with design 14 of 14 and bench 20 of 20 items passed,
in 38 to 42 s of wall time with the bench's build. The total is the sign-off figure
``rtl_simulation_s``, against 11.0 s for 11 runs in run signoff-5, and 12.4 s in the mutant run of
section 6.

5. Windows and Run Lengths
==========================

The cross-clock windows that the bench measures are given below per rate, as the minimum and maximum
over the runs and lanes. tready after a release is measured from the release of the reset input to
the first bbclk cycle with tready at 1. The table switch is measured at the RF-DAC pins of lane 2 in
``adapt_live``, against the time at which ``apb_irq`` rose on done, so it was seen at 0.676812 and
0.625 ns only.

=============================================  ===============  ===============  ===============
Window                                         0.678168 ns      0.65 ns          0.625 ns
=============================================  ===============  ===============  ===============
tready after ``lrstN_n`` rises, bbclk cycles   15.4 to 15.4     15.4 to 15.4     15.4 to 16.4
tready after ``bbrst_n`` rises, bbclk cycles   171.7 to 172.7   168.7 to 168.7   164.7 to 164.7
last read of the old ``ALIGN``, bbclk cycles   103,645          103,632          103,623
after the last captured beat
=============================================  ===============  ===============  ===============

tready after ``bbrst_n`` comes 8 bbclk cycles sooner at 0.625 ns than at 0.676812 ns, mostly because
the drain of 255 lclk cycles takes 84.8 bbclk cycles at one and 78.3 at the other. The wait before
tready must be low in a reset (section 1) was met in all 5 resets of ``streams`` at each rate. The
table switch of ``adapt_live`` is given below for the two rates at which it ran.

===========================================  ================  ================
Table switch on lane 2                       lclk 0.676812 ns  lclk 0.625 ns
===========================================  ================  ================
first new word before done                   2,596.7 ns        2,181.0 ns
last old word before done, paths 0 and 1     456.6, 455.9 ns   499.1, 499.7 ns
samples on a new word during the update      1,210             1,660
samples on a new word after it               6,146             6,144
===========================================  ================  ================

The whole update takes 128 words of 10 bbclk cycles (2,604 ns). No sample of the last 456 ns before
done (499 ns at 0.625 ns), or after done, showed an old word. The first and last switches that the
sweep shows depend on when it visits the changed addresses, once every 512 beats.

The run lengths of each adaptation run, in bbclk cycles from the start command to done and from the
last captured beat to done, are given below. Both ends include a crossing of a few cycles. From the
start command they shorten with rate because the capture takes 1,024 beats at the lane's rate, and
from the last captured beat they agree within 4 cycles at every rate, as Ports and Registers,
section 2.3 gives.

====================  ===================  ===================  ===================
Run                   0.678168 ns          0.65 ns              0.625 ns
====================  ===================  ===================  ===================
adapt                 124,217 / 121,994    124,133 / 121,994    124,065 / 121,995
adapt_gain, run 0     123,921 / 121,889    123,838 / 121,891    123,769 / 121,892
adapt_gain, run 1     123,932 / 121,900    123,848 / 121,899    123,774 / 121,897
adapt_gain, run 2     112,724 / 110,695    112,641 / 110,694    112,572 / 110,695
align_band0           123,907 / 121,876    123,823 / 121,876    123,754 / 121,876
align_band1           123,912 / 121,880    123,824 / 121,876    123,755 / 121,876
align_no_signal0      123,892 / 121,861    123,808 / 121,861    123,739 / 121,861
align_no_signal1      112,671 / 110,641    112,587 / 110,640    112,519 / 110,641
align_no_signal2      112,705 / 110,673    112,622 / 110,674    112,548 / 110,673
align_reset0          123,907 / 121,876    123,823 / 121,876    123,754 / 121,876
align_reset1          123,912 / 121,880    123,824 / 121,877    123,754 / 121,877
align_reset2          123,911 / 121,879    123,823 / 121,876    123,755 / 121,878
adapt_live            123,745 / 121,867    123,897 / 121,866    123,897 / 121,866
====================  ===================  ===================  ===================

``adapt_live`` ran at 0.625 ns in the first column and at 0.676812 ns in the other two. The second
run of ``align_reset`` on chain 2 is cut by ``bbrst_n`` and has no length.

``adapt`` takes 128 bbclk cycles more than ``adapt_live`` from the last captured beat at every rate
(121,994 against 121,866), although both take the same captures and configuration. The only step
that involves the lane is the table update, which goes to a disabled lane in ``adapt`` and to a
streaming one in ``adapt_live``, so each of the 128 words seems to take one bbclk cycle more to a
disabled lane. Ports and Registers, section 2.3 then stated 10 cycles a word for a lane that is
awake and a few lclk cycles more for the first word to an idle lane. The cause is that an idle lane
closes its gates again once each word's guard falls, so every word waits three more lclk cycles for
the full-rate gate, one bbclk cycle at every rate of the range. Ports and Registers, sections 1.2
and 2.3 now give 11 cycles a word to an idle lane, and the lane's bench checks both spacings (run
bench-rates-lane-1, section 8). The top's bench does not see the words and still reports only the
run lengths.

6. Mutants
==========

The top's mutant check ran on the bench-only configuration at the design's period with the default
seed, at commit 3146971, in 586 s at ``-j 4``. The RTL is that of run signoff-5, and the draw is the
same: every mutant keeps its number and place. The results are given below. Every mutant that
signoff-5 caught was caught again, and the four survivors are the same.

==============  =============  =============  ====================
Draw            signoff-5      This run       Survivors
==============  =============  =============  ====================
All             28 of 30       28 of 30       top 6, top 7
Control         18 of 20       18 of 20       top 95, top 110
==============  =============  =============  ====================

One mutant of each draw was proved equivalent and replaced, as before. Coverage in the same run was
1,605 of 1,637 lines and 686 of 707 branches, as in run mutants-2. The mutant list names
``adapt_live`` as the catching run of no mutant.

7. Survivors over the Range
===========================

The arguments of the four survivors are given in the record of run mutants-2, section 4. Their
standing over lclk from 0.625 to 0.678168 ns is given below.

**Top 6**, a bit of the LMS sign test. The comparison depends on bit 15 alone, whatever the clocks,
so the mutant stays equivalent at every rate.

**Top 7**, the mute bit of lane 1's configuration hold in a bbclk reset. The argument needs a
request raised at bbclk edge E0 to be loaded at the third lclk edge after it, at most three lclk
periods later, before the reset edge E, at least one bbclk period after E0. The margin is the bbclk
period less three lclk periods, as given below.

==============================  ==============  ==========
lclk                            Period (ns)     Margin
==============================  ==============  ==========
1.47456 GHz, exact              0.6781684       0 ps
1.47456 GHz, specification      0.678168        1 ps
1.47456 GHz, the bench's run    0.676812        4.1 ps
1.538 GHz                       0.65            84.5 ps
1.6 GHz                         0.625           159.5 ps
==============================  ==============  ==========

The margin is never negative over the range and grows with lclk. At the exact slow end a load on
E would need an lclk edge to fall exactly on E0. Should the load move one lclk edge past E, the
argument's second case holds: the muted cycle lies after ``bbrst_n`` has been seen low, where Ports
and Registers, section 1.5 asks for zero weights in both versions. The ``requests`` run drove its
ten bbclk resets after a word for lane 1 at all three rates with no difference.

**Top 95**, a live bit of lane 1's path 1 loading in reset. The argument counts lclk edges alone:
``lclk_rst`` is held for eight lclk edges after the raw release and every path sees at least nine
edges in reset. The release waits D = 20 or 24 lclk cycles for bbclk (Ports and Registers, section
1.6), which changes none of these counts, so the argument holds at every rate. The ``requests`` run
cut lane 1's stream with an lclk reset at four successive edges at all three rates.

**Top 110**, the bridge's chain copy in a handshake. The argument involves pclk and bbclk alone
(pclk lowers the request at least two pclk cycles, 20 ns, after the acknowledge, which is at least
five bbclk cycles), and Ports and Registers, section 2.3 gives these relations independent of lclk.
It holds at every rate.

8. Not Run or Not Checked
=========================

* Only RTL was simulated. The runs on the synthesized and routed netlists of a whole sign-off were
  not run at the other rates.
* ``adapt_live`` checks the old word before the update only up to the engine's LMS step as seen in
  ``STATUS``, because the table transfers are inside the top. It ran at 0.676812 and 0.625 ns, not
  at 0.65 ns.
* The bench does not time lane starts (Ports and Registers, section 1.6) at the top. The lane's
  bench does.
* The extra bbclk cycle a table word to a disabled lane (section 5 above) is not explained from the
  ports.
