# Biella-DTX

Biella-DTX is the digital quadrature-polar RF-DAC modulator of a four-chain handset transmitter, in
ASAP7. Each transmit chain has one lane (`dtx_lane`, hardened once and placed four times along the
south edge) that takes 16+16-bit baseband I/Q on AXI4-Stream, interpolates by 12 and drives its
RF-DAC with two samples per 1.47456 GHz lclk cycle (2.949 GS/s), or per 1.6 GHz cycle (3.2 GS/s) in
the 1.6 GHz grade. For every sample the lane forms the
squared envelope, reads the AM-AM/AM-PM gain of the sample's sector and bin from its own two-clock
table, interpolates between bins, multiplies, and maps the result onto the two adjacent of eight LO
phases with two amplitude weights. The top (`dtx_top`) holds the four lanes, the APB registers and the
adaptation engine (captures, time alignment, loop-gain estimate, per-bin LMS and table update).

<img src="doc/images/dtx_top_units.png" width="600" alt="dtx_top by unit">

The routed top of releases 1.1 to 1.3 (371.0 x 153.4 um, the ECO'd top of run signoff-4, whose
layout signoff-5 and signoff-6 rebuilt unchanged), its cells coloured
by unit: the four lanes along the south edge in chain order, each with its two sample paths beside
their tables, and the top's band along the north edge with the capture RAMs and LMS accumulators at
both ends. The lane alone is in `doc/images/dtx_lane_units.png`, and the routed layers in
`doc/images/dtx_top.png` (release 1.0's top, run signoff-1) and `doc/images/dtx_lane.png`.

## Release 2.1

Release 2.1 recovers the power of the 1.6 GHz grade on release 2.0's function, outline, pins and
RTL, and hands the grade off in full. It is the design of commit a0e1d2e, signed off in run
signoff-8: one `make signoff THREADS=8 RUN=signoff-8` from a fresh clone with an empty build folder,
which took 163 minutes (9,797 s, own checks, hand-off and documents included) and gave SIGNOFF PASS with the release bars (`--release`) for all four
configurations, with every own check passing, and ended with the grade's hand-off, the load check
of both grades' views and the grade's generated documents (`runs/signoff-8.rst`). Later commits
change documents and run records only.

| Configuration | Lclk | Sign-off with release bars | Checks |
|---|---|---|---|
| `dtx_lane` (release 1.3) | 678.168 ps | **SIGNOFF PASS** | 29 |
| `dtx_top_eco1` (release 1.3) | 678.168 ps | **SIGNOFF PASS** | 31 |
| `dtx_lane_1600` (grade, release 2.1) | 625 ps | **SIGNOFF PASS** | 29 |
| `dtx_top_1600` (grade, release 2.1) | 625 ps | **SIGNOFF PASS** | 31 |

Power at TT and SLVT share of the three releases are given below. Standard-cell power is the sign-off
power figure less the macros' part (the lane's two tables, 17.5 mW with their stated power; the top's
RAMs and its four lanes, each lane counted at its own run), from the breakdowns
`runs/power-breakdown-signoff-7.rst` and `runs/power-breakdown-signoff-8.rst`. The activity comes from
a run without cell delays, so glitch power is in no figure.

| Figure | Release 1.3 (signoff-6 and signoff-8, 678.168 ps) | Release 2.0 (signoff-7) | Release 2.1 (signoff-8) |
|---|---|---|---|
| Lane power, all | 42.0 mW | 46.60 mW | 44.95 mW |
| Lane standard cells | 25.19 mW | 29.07 mW | 27.43 mW (-5.6%) |
| Top power with four lanes | 191.0 mW | 209.4 mW | 202.8 mW |
| Top's own standard cells | 1.213 mW | 1.396 mW | 1.365 mW (-2.2%) |
| SLVT share, lane / top | 15.07% / 4.72% | 27.58% / 6.07% | 8.23% / 2.01% |
| Lane leakage at SS and 100 C (estimate) | - | 0.74 mW | 0.32 mW |

* Lane (run g1600-recover-1). The repair margin falls from 40 to 10 ps, and a scripted stage on the
  routed lane (`flow/scripts/lane_recover.tcl`) swaps every cell whose paths keep more than 10 ps
  from SLVT to LVT and from LVT to RVT. The flavours share footprint and pins, so the routing stays.
  Port cones, the clock network, the RF-DAC output registers with their branch and output buffers
  keep their masters, except the register trees' leaf buffers, which go to LVT. Measured by the
  sign-off power check on each routed lane: margin 20 ps -0.9%, margin 10 ps -1.9%, the stage alone
  -2.6%, margin and stage -4.5%, and with the leaf buffers -5.6% of standard-cell power.
* Top. The grade top's stage runs again on the recovered lanes' views and now also swaps the top's
  own cells back by threshold where every end through them keeps 25 ps of setup (a first try at its
  5 ps repair target left bbclk at +3.6 ps). The RF-DAC port buffers keep the top's part of the
  window within its 42 ps.
* Timing gives back slack down to the margin: the lane's lclk from +42.7 to +10.0 ps, lclk_div2
  from +108.1 to +12.4 ps, lclk_div4 from +63.8 to +10.5 ps and bbclk from +468.6 to +460.0 ps. Hold
  rises from +10.1 to +11.2 ps in the lane and from +9.2 to +10.3 ps at the top.
* Hand-off (Integration Notes, sections 12.3 and 13). `make handoff-g1600` writes the grade's GDS,
  LEF, Liberty at SS, FF and typical, netlist, SPEF, DEF and both modes' SDC of the lane and the top,
  and the top's RF-DAC views, from the release run's own databases at eight threads. `make
  check-views` loads 46 views of both grades and holds 26 files byte for byte to the files
  that the sign-off configurations name. The grade's RF-DAC timing, port slacks and layout tables are
  generated from run signoff-8.
* The grade lane's LEF equals the release's byte for byte in signoff-7 and in signoff-8. Run
  g1600-lane-1 had said that the obstructions differed, which was wrong; the obstructions cover the
  whole lane on M1 to M6, so the chip's routing over a lane has M7 and above. Its cell area of
  5,874 um2 there is the flow's design area with the two table macros and the tap cells, and
  sign-off's 5,278 um2 counts standard cells alone (review rows Y6 and Y7).
* Review rows Y1 to Y13 (`doc/design_review.rst`, section 8) record the plan's findings, the job's
  own and the levers left.

Open, with figure and cause:

* Setup margins are now small by design: +10.0 ps on the lane's lclk family flat at the top and
  +12.0 ps at the lane's sign-off, the recovery's 10 ps margin. Hold stays the grade's smallest
  figure: +11.2 ps in the lane and +10.3 ps at the top.
* RTL clock gating (up to 1.95 mW of the lane's flop clock-pin power, an estimate), flop drive and
  clock buffer sizes were not tried.
* The open items of release 2.0 below stand, except the release bars and hand-off of the grade,
  which this release closes, and the top's IR drop, now 2.34% against its 2.5% share.
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Release 2.0

Release 2.0 adds the 1.6 GHz speed grade to release 1.3: lclk at 625 ps (3.2 GS/s at each RF-DAC),
bbclk and pclk at their own rates, the same function cycle for cycle at every port, and the same
outline and pins at both levels. It is the design of commit 357a7f4, signed off in run signoff-7:
one `make signoff THREADS=8` from a fresh clone with an empty build folder, which took 126 minutes (7,576 s, own checks included) and
gave SIGNOFF PASS for all four configurations, with every own check passing (`runs/signoff-7.rst`).
Later commits change documents, run records and CI, and split the grade top's own checks so that CI
can leave out its idle power.

| Configuration | Lclk | Sign-off | Checks |
|---|---|---|---|
| `dtx_lane` (release 1.3) | 678.168 ps | **SIGNOFF PASS** | 29 |
| `dtx_top_eco1` (release 1.3) | 678.168 ps | **SIGNOFF PASS** | 31 |
| `dtx_lane_1600` (grade) | 625 ps | **SIGNOFF PASS** | 29 |
| `dtx_top_1600` (grade) | 625 ps | **SIGNOFF PASS** | 31 |

<img src="doc/images/dtx_top_1600_units.png" width="600" alt="dtx_top of the 1.6 GHz grade by unit">

The grade's top by unit (`make g1600-images`); the lane alone is in
`doc/images/dtx_lane_1600_units.png` and its routed layers in `doc/images/dtx_lane_1600.png`.

* Release 1.3 is unchanged. Its RTL, constraints, settings and scripts are the same, the flow names
  the grade's files on make's command line, and the routed DEFs of release 1.3's lane and ECO'd top
  in run signoff-7 equal run signoff-6's byte for byte.
* Testbench. The grade's design files take the bench sections of release 1.3's unchanged, with lclk at
  0.625 ns, so eleven runs of each level run at 1.6 GHz and the run with `+lclk_end=other` at
  1.47456 GHz. No bench file changed, and every run passes at both levels.
* Lane (`make g1600-lane`, run g1600-lane-1). The grade starts from the release's netlist,
  die, core and pin file (the LEF equals the release's byte for byte) and repairs at 625 ps with a
  margin of 40 ps. Its constraints time the `dac_` outputs against the lclk pin from placement on, with
  an output delay of 312 ps. The lclk root buffer stands beside the pin, and the 60 output registers
  hang on four buffers two levels below their branch gate, clocked at 170.5 ps against 188 ps for the
  rest of lclk. Measured at global route, the levers gave: outline, netlist and pin window with the
  root at the pin +26.5 ps on `dac_` over the trial (the root alone +5.2 ps), the early branch +13.2
  ps on `dac_`, and the repair margin +17.3 ps on the registers alone (+24.1 ps with the branch, SLVT 27.6%). The floorplan and RTL levers
  were not needed, and the RTL is release 1.3's.
* Top (`make g1600-top`, run g1600-top-1). The ECO'd top's routed database takes the grade's lanes
  (same footprint and pins), and a scripted stage sizes the top's own buffers: 216 on scan inputs
  and slew-bound nets that flat timing at 625 ps missed (lclk/4 at the lanes' first scan registers,
  -11.5 ps, and three slews at the grade lane's heavier inputs), and the 240 RF-DAC port buffers,
  which keep the top's part of the RF-DAC window at 29.9 ps against its budget of 42 ps
  (specification, section 9.3). The four `dac` groups keep +69.5 ps at SS, flat.
* Review rows X1 to X13 (`doc/design_review.rst`, section 7) close W9 to W11 and record the
  grade's decisions and findings. The integration notes, section 12, give what the chip gets.

Open, with figure and cause:

* Hold is the smallest margin of the grade: +10.1 ps in the lane at sign-off (release 1.3: +14.8
  ps) and +9.2 ps at the top.
* The top's IR drop is 2.43% on VSS against its 2.5% share, and 2.79% with the lane's 0.36%
  against 3% (release 1.3: 2.19% and 2.45%), from the grade's own power (209.4 mW at TT).
* The grade's layout depends on the thread count (release 1.3's does not), so `make signoff` and CI
  build it with THREADS=8, at which it repeats exactly (review row X13).
* Timing of the grade's databases is signed off at 1.6 GHz only. Its function holds over the LO
  range, and each bench runs at both ends of it.
* The open items of release 1.3 below stand for both grades: the six mutant survivors with their
  arguments, r = 3.0 never simulated exactly, the 56 compare points of the top left to random
  cycles, the fakeram estimates and the derated global-route edges.
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Release 1.3

Release 1.3 is the design of commit c2d8e2d, signed off in run signoff-6: one `make signoff
THREADS=8` from a fresh clone with an empty build folder, which took 54 minutes (3,237 s, own checks
included) and gave SIGNOFF PASS for `dtx_lane` (29 checks) and for the ECO'd top, `dtx_top_eco1` (31
checks, levels, the frozen comparison with release 1.0, goals and record included), with every own
check of both levels passing (`runs/signoff-6.rst`). Later commits change documents and run records
only. The layout is release 1.2's: its RTL, constraints, flow scripts and databases are unchanged,
and every layout figure of signoff-6 equals signoff-5's.

Release 1.3 prepares a faster speed grade, lclk at 1.6 GHz (3.2 GS/s at the RF-DAC) with bbclk and
pclk unchanged. lclk comes from the LO divider, so its rate follows the carrier while bbclk stays
at 491.52 MHz, and the testbenches had run bbclk at three times lclk (the lane) or only at the
design's own lclk (both). The release changes:

* LO range. The function is specified for lclk from 1.47456 to 1.6 GHz, a bbclk to lclk period
  ratio r from 3.0 to 3.26. Ports and Registers gives every relation that depends on r as a
  formula with its value over the range: the lclk domain leaves reset 20 or 24 cycles after the
  release edge, with 24 for a share (3r - 9) / r of the bbclk phases (0 at r = 3.0, 23.5% at 1.6
  GHz); the beat that allows a start gives the first sample 48 + floor(r) to 59 + ceil(r) cycles
  later (51 to 63 over the range); the word, the slot grid and the table read do not depend on r
  (section 1.6). Configuration words follow each other every 8 bbclk cycles and table words every
  10 to an awake lane and 11 to an idle one, over the whole range (sections 1.2, 1.3 and 2.3), so
  an adaptation run is as long at every rate from its last captured beat, and its capture follows
  the lane's sample rate. Three lclk periods fit in one bbclk period at every rate of the range,
  which sets its lower end.
* Benches. Both benches take lclk from `+period_ns` and run bbclk and pclk at their own rates,
  with a small offset that keeps the phases sweeping, and take every crossing window from the two
  periods. Each has a twelfth run at the other end of the range (`+lclk_end=other`): the lane's
  `range` (starts, races, levels, idle resets, table writes under traffic, a refill and resets)
  and the top's `adapt_live`, the adaptation run with all four lanes streaming with their LOs
  running through the estimate, each lane's samples compared with the model and the table switch
  checked against Ports and Registers, section 4.1. Both adaptation runs stay bit-exact. Every
  run of both benches passes at 0.678168, 0.65 and 0.625 ns (`make bench-rates`, runs
  bench-rates-lane-1 and bench-rates-top-1). In signoff-6 the lane's 12 runs took 0.38 s and the
  top's 12.9 s. The lane's release at R + 319, never seen before, was seen at 0.65 and 0.625 ns.
* Mutants. The same draws give the same survivors (lane 9 and 94, top 6, 7, 95 and 110), and no
  mutant caught in release 1.2 came back. Each argument holds over the range (run mutants-2,
  section 6). Top 7's needs three lclk periods within one bbclk period: 1 ps of margin at 0.678168
  ns and 159.5 ps at 0.625 ns.
* Trial of the lane at 1.6 GHz (run trial-1600-1, `make trial-lane LCLK_PS=625`). Release 1.2's lane
  flow, with only the lclk family's periods changed (the one-period bounds of the constraints
  follow), meets every clock at SS at global route on the router's estimates with no overflow:
  lclk +16.5 ps, lclk_div2 +102.1 ps, lclk_div4 +57.4 ps, bbclk +487.7 ps, hold +19.1 ps at FF.
  The worst class is the complex multiply (+16.5 ps), then bin interpolation (+18.7 ps), and the
  `dac_` outputs keep +22.7 ps against the pin. SLVT is 19.9%. The lane's power comes to about
  44.1 mW at TT, and the drop to about 0.27% of the lane's share and 2.29% of the top's (estimates).
  Threshold swaps to 31.3% SLVT and sizing gave +63.8 ps on the registers and +36.5 ps on `dac_`
  in memory. The trial's die came out 1.2% larger in area than the release's outline, and the top
  was not built: with release 1.2's lane its `dac0` outputs would miss by about 23 ps at 1.6 GHz.
* Review rows W1 to W11 (`doc/design_review.rst`, section 6) record the findings.

The testbench of each level, held fixed from this release for the faster grade, is made of these
files:

| Level | Files |
|---|---|
| `dtx_lane` | `tb/dtx_lane_tb.sv`; the bench section of `designs/dtx_lane.json` (run list); `tests/cases/lane/` with its generator `tests/cases/gen_lane.py` and the model `model/dtx_model.py` |
| ECO'd top | `tb/dtx_top_tb.sv` and `tests/cases/gen_top.py` as release 1.0 left them, with `eco/eco1/30-bench.patch` applied by `make eco1-tree` (and `eco/eco1/10-model.patch` to the model that generates the vectors); the bench section of `designs/dtx_top_eco1.json` (run list); the vectors that `gen_top.py` writes into the tree's `tests/cases/top/` |

Open, with figure and cause:

* The 1.6 GHz grade is sized, not built: the lane's trial stops at global route, on estimates that
  read 10 ps (lclk) to 20 ps (`dac_`) below sign-off in release 1.2, its die is not the release's
  outline, and the top was not timed at 625 ps (review rows W9 to W11).
* Six mutant survivors stay, with their arguments (lane 9 and 94, top 6, 7, 95 and 110), which rest
  on reading the RTL and the mutated netlists and on simulation, not on a proof.
* The benches never run at r = 3.0 exactly, since an offset keeps the phases sweeping, and the
  sign-off command checks the rates 0.678168 and 0.625 ns only; 0.65 ns runs in `make bench-rates`.
  All four lanes of the top run at one rate in every run.
* Sign-off's RTL comparison of the ECO'd top leaves 56 of 11,697 compare points (products in
  `u_adapt`) to 20,000 random cycles, with no difference; the own proofs prove the netlists equal
  to the patched RTL.
* Release 1.0's full-band case stays a listed miss in CI, by design.
* Figures through the fakeram macros (paths into the RAMs, power and drop) are estimates, and the
  top's global route keeps one derated edge one track over, with free tracks (release 1.0).
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Release 1.2

Release 1.2 is the design of commit 80f300e, signed off in run signoff-5: one `make signoff
THREADS=8` from a fresh clone with an empty build folder, which took 69 minutes (4,142 s, own checks
included) and gave SIGNOFF PASS for `dtx_lane` (29 checks) and for the ECO'd top, `dtx_top_eco1` (31
checks, levels, the frozen comparison with release 1.0, goals and record included), with every own
check of both levels passing, the project's own equivalence proofs of the ECO'd top among them
(`runs/signoff-5.rst`). The sign-off command's release bars (`--release`) pass on the ECO'd top's
databases of that run, and `make generated-docs RUN=signoff-5` rebuilt the hand-off views (23 of 23
load, the same sizes as release 1.1's). Later commits change documents and run records only.

Release 1.2 leaves the layout of release 1.1 as it was: its RTL, constraints, flow scripts and
databases are unchanged, `make signoff` rebuilt them, and every figure of the frozen comparison,
timing, power, drop and area equals run signoff-4's. It closes release 1.1's verification items:

* Mutant survivors. Every survivor was taken again with one question: can an input sequence that
  Ports and Registers allows show it at a port, in a register read or in the cycle in which an output
  changes? Ports and Registers gained the latency at the RF-DAC pins (section 1.6: from the lclk
  reset release, from the word and from the beat that allow a start) and the rule that the fields of
  one configuration word act together (section 1.3). The lane's bench times every start against the
  release's slot grid and two new runs, `starts` and `cfg_race`, drive resets at moving phases and
  words that race a waiting start. The top's new run `requests` drives back-to-back writes, a write
  and a read of one register, writes in each other's replay, resets at each point of a replay and of
  a lane word's crossing, cut streams, and words that meet a lane's start. The lane's draw went from
  6 survivors to 2 (30, 90, 96 and 102 caught; 29 of 30 and 19 of 20 control), and the top's keeps
  its 4 (28 of 30, 18 of 20). The six that stay (lane 9 and 94, top 6, 7, 95 and 110) are kept in
  `runs/mutants-2.rst` with a cycle-by-cycle argument each: none was found to show at a port or in a
  register. The draws were not changed.
* Bench time. The ECO'd top's runs took 43 s together in signoff-4. The bench now disables the
  lanes and stops their LOs while the engine works on a capture and runs them again from the LMS
  step, so the four full-rate trees no longer run through the alignment search. Every case and
  comparison stays, the full-band and narrow-band adaptation runs still bit-exact against the model.
  In signoff-5 the top's 11 runs took 11.0 s together, beside the other checks at `-j 8`, and the
  lane's 11 runs 0.36 s.
* Own proof. `make equiv-eco1` now ends equivalent: the proof takes the stage hints of the patched
  copy's synthesis, with `scan_en` and `test_mode` at 0 and the RAMs and lanes compared at their
  pins, for the ECO's synthesized netlist (`equiv-eco1-synth`) and its routed netlist
  (`equiv-eco1`), about 6 s each, and fails with exit 1 on a changed gate (`equiv-eco1-fault`). It
  runs in CI and in the ECO'd top's own checks, and is no longer a listed miss.
* Review rows V1 to V8 (`doc/design_review.rst`, section 5) record the findings. V8 records a
  bench fault found on the way: the top's first sequence of words against a lane's start disabled
  the lane with two beats of a stream in the top's register slice, which Ports and Registers,
  section 2.1 delivers at the next start; the bench now clears the slice with zero beats first.

Open, with figure and cause:

* Six mutant survivors stay, with their arguments (lane 9 and 94, top 6, 7, 95 and 110). The
  arguments rest on reading the RTL and the mutated netlists and on simulation, not on a proof. By its
  argument top 6 is equivalent, but the sign-off command's prover does not finish it in its time.
* The lane's first start at R + 319 lclk cycles after an lclk reset release (Ports and Registers,
  section 1.6) was not seen in simulation: all 13 timed restarts gave R + 315.
* Sign-off's RTL comparison of the ECO'd top is not a full proof: 56 of 11,697 compare points
  (products in `u_adapt`) rest on 20,000 random cycles, with no difference. The own proofs above
  prove the netlists of the ECO'd top equal to the patched RTL.
* Release 1.0's full-band case stays a listed miss in CI, by design: it shows the stall that release
  1.1 fixed.
* Figures through the fakeram macros (paths into the RAMs, power and drop) rest on their single
  typical view and are estimates, and the top's global route keeps one derated edge one track over,
  with free tracks (release 1.0).
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Release 1.1

Release 1.1 is the design of commit 4e0a522, signed off in run signoff-4: one `make signoff
THREADS=8` from a fresh clone with an empty build folder, which took 62 minutes
(3,717 s, own checks included) and gave SIGNOFF PASS for `dtx_lane` (29 checks) and for the ECO'd top,
`dtx_top_eco1` (31 checks, levels and the frozen comparison with release 1.0 included), with every
own check of the ECO'd top passing (`runs/signoff-4.rst`). The sign-off command's release bars
(`--release`) pass on the ECO'd top's databases of that run. Until release 1.2, later commits
changed documents, run records and CI's check for ABC's binary only.

Release 1.1 changes the top by a functional ECO on release 1.0's routed database and leaves the lanes
as they were. Release 1.0's fractional-lag estimate fitted a parabola to the envelope correlation,
which picked the wrong eighth of a sample on full-band signals, so the adaptation error stalled near
-11 dB. The ECO replaces it in `u_adapt.u_align` by a search of the nine eighths for the largest
squared correlation coefficient of the delayed reference with the feedback, and runs negative rows
of the fractional-delay filter backwards (specification, section 5.3). Release 1.0's RTL, model,
testbench and scripts stay as they are: the RTL, model and testbench changes are patches in
`eco/eco1/` that make applies to a copy in the build folder, and `eco/eco1.mk` takes the new unit's
cells from the synthesis of that copy onto release 1.0's routed top (`make eco1`).

The delay sweep (`make lag-sweep`, run lag-sweep-1) meets every target of the change. The table
gives the worst case of each band over true delays 20.0 to 20.9375 samples in sixteenths.

| Case | Release 1.0 | ECO |
|---|---|---|
| Full band (+-0.4 Fs0) at 20.3 samples, run 12 | -10.98 dB (d8 = 1) | -20.49 dB (d8 = 2) |
| Found d8 against the best fixed d8, full band | up to 15.9 dB worse | equal in every case |
| Found d8 against the best fixed d8, narrow band | up to 1.3 dB worse | at most 0.41 dB worse |
| Narrow band against release 1.0 | | at most 0.15 dB worse, up to 6.3 dB better |
| Adaptation run, start to done | 27,451 bbclk cycles | 124,222 bbclk cycles |

The ECO is a scripted stage on release 1.0's routed top (`flow/scripts/eco1_*.tcl`): it takes out
the unit's cells and the flow's buffers that served it alone, places the new cells in the band's free
rows near what they connect to, legalizes only those, repairs and reroutes the touched nets, and
writes the final database, GDS and views. Sign-off's frozen comparison with release 1.0 (run
signoff-4) passes on ports, pins, pin order, outline and placement, with no cell outside the unit
moved or resized, and gives cells added 1,886, removed 2,095, resized 5,263 and moved 5,978 (all of
the unit) and nets rerouted 12,154, each within the ECO's goal. The constraints are release 1.0's:
16 timing exceptions covering 488 endpoints, as in release 1.0. Release 1.0's logic repair had moved
logic across the unit's border; the stage takes the cells that it joined to the unit back to their
synthesized inputs, and gives each gate that repair had built on the release's values a copy of the
release's fan-in where such a value changed (274 cells). The first whole sign-off of the ECO (run
signoff-2) found 55 registers of `u_lms` computed wrongly because that copy was missing; the cause
and fix are in `runs/eco1-3.rst` and review row P2. Run signoff-3 (commit 3bd15be) then passed
every check at both levels but the record check, whose power figure had been written from a build
folder without the lane's run; the figure was renewed and signoff-4 run again from a fresh clone.

Own checks of the ECO'd top in signoff-4: the ECO'd netlist is equal to the ECO's synthesized
netlist as one combinational miter cut at the registers and macros (`make miter-eco1`, seen to fail
on one changed gate, `make miter-fault`); flat timing in both modes at SS and FF has no negative
slack (setup +23.4 ps, hold +10.1 ps at FF); bbclk skew 27.2 ps and insertion 279.7 ps, lclk
insertion 200.1 ps in the top; 72 of 72 scan chains flush; no control output is unknown after reset
on the routed netlists; idle power 5.94% of full load; SLVT 4.72% of the top's cells. The RF-DAC
view and the dacN port slacks of the ECO'd top equal release 1.0's (`runs/handoff-eco1.rst`).

Open at release 1.1, with figure and cause (release 1.2 closes the first three: the bench time,
the survivors' analysis and the own proof):

* The testbench's runs of the ECO'd top took 43 s in all in signoff-4 (49 s in an earlier run of the
  same bench), over the 40 s that the sign-off command asks for to keep gatesim and mutants short,
  because an adaptation run is 4.5 times longer.
* The mutant draw of the ECO'd top in signoff-4 left 4 survivors and met both bars. Two are release
  1.0's top survivors 6 and 7 (`runs/mutants-1.rst`). Two were not drawn for release 1.0 and are not
  yet analysed: 95 (the live bit of lane 1's sample path 1 forced on, like the lane's survivor 94)
  and 110 (the test of the bridge's request inverted in the logic of `u_cfg_bridge.chain_b`, the
  adaptation chain). With 110 in place, the bench's adaptation run on chain 2 still passes, so the
  chain still reaches the engine; whether it is equivalent was not shown. No better test was
  written for either in this release.
* The project's own proof (`make equiv-eco1`) of the ECO'd top against the patched RTL ends without
  a verdict: for a netlist that mixes two syntheses and has no stage hints, it finds no relation
  between the registers. CI lists it as a miss. The sign-off command's equiv check (routed netlist
  against the ECO's synthesized netlist) and rtl check (against the patched RTL) pass, and the
  combinational miter above proves the routed netlist equal to the ECO's synthesized netlist.
* Sign-off's RTL comparison of the ECO'd top is not a full proof: 56 of 11,697 compare points
  (products in `u_adapt`) rest on 20,000 random cycles, with no difference.
* The open items of release 1.0 below stand (fakeram estimates, the lane's mutant survivors, the
  derated global-route edge), except the full-band stall, which the ECO fixes.
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Release 1.0

Release 1.0 is the design of commit 59b0e6f, signed off in run signoff-1: one `make signoff` from a
clean checkout with an empty build folder and THREADS=8, which took 56 minutes (3,361 s) and gave
SIGNOFF PASS at both levels with every own check passing (`runs/signoff-1.rst`). Later commits
change documents and run records only. The sign-off command's release bars (`--release`) pass at
both levels on the same databases. `make generated-docs RUN=signoff-1` then built every hand-off
view of both levels from the same checkout and loaded each in the tool that reads it (23 of 23
pass, `doc/handoff_views.rst`).

Signed off: `dtx_lane` and `dtx_top` against every limit and goal of the specification, both modes,
SS and FF, with the RF-DAC timing view (`doc/rfdac_timing.rst`), the constraints of both modes, and the
measured skew, insertion, power, drop and port slacks in the integration notes, section 11.

Open, with figure and cause:

* Full-band adaptation stalls near -11 dB, because the fractional-lag estimate is biased toward whole
  samples. A narrow-band signal converges by 15 dB. Release 1.1 fixes it.
* Figures through the fakeram macros (paths into the RAMs, power and drop) rest on their single
  typical view and are estimates.
* Mutant survivors: 6 in the lane and 5 in the top that no input of the specification shows at the
  ports (`runs/mutants-1.rst`). Both bars are met (93.3% and 90.0%).
* The sign-off command's RTL-to-netlist comparison is not a full proof at either level: in run
  signoff-1, 1,210 of 16,796 compare points of the lane (products of the sample paths) and 56 of 12,057
  of the top (products in `u_adapt`) rest on 20,000 random cycles in 64 runs, with no difference. The
  project's own equivalence step proves the final netlist of each level equal to the RTL, with
  `scan_en` and `test_mode` at 0 and the RAMs and lanes compared at their pins (CI steps `equiv-lane`
  and `equiv-top` of the CI run at 45d1477, on the same layout as signoff-1, and a proof seen to fail
  on a changed gate, `equiv-fault`).
* Global routing of the top ends with one gcell edge one track over the derated capacity, with free
  tracks, and detailed routing has no violation (`runs/top-route-7.rst`).
* `signoff/pending` is empty, and no limit was found to misstate the requirements.

## Targets and results

The table gives release 2.1: release 1.3's lane and ECO'd top, and the 1.6 GHz grade of both. Every
figure of release 1.3 comes from run signoff-6 at commit c2d8e2d and equals run signoff-8's, and
every figure of the grade comes from run signoff-8 at commit a0e1d2e (the sign-off commands and the
own checks that `make signoff` runs), unless the last column names another run. Release 2.0's
figures of the grade are in its section above and in `runs/signoff-7.rst`. The layout is release 1.1's, and every layout figure
of signoff-6 equals signoff-5's and signoff-4's (`runs/signoff-4.rst`). Release 1.0's figures are in
`runs/signoff-1.rst`.
Runs are recorded in `runs/` (`runs/runs.csv` and a record per run).

| Target | Limit | Release 1.3, lclk 678.168 ps | 1.6 GHz grade, lclk 625 ps | Run |
|---|---|---|---|---|
| Sign-off, dtx_lane | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (`dtx_lane_1600`, 29 checks), both with the release bars | signoff-6, signoff-8 |
| Sign-off, dtx_top (the ECO'd top, `signoff/dtx_top_eco1.toml`) | SIGNOFF PASS | **SIGNOFF PASS** (31 checks, levels and the frozen comparison included) | **SIGNOFF PASS** (`dtx_top_1600`, 31 checks, the frozen comparison with the ECO'd top included), both with the release bars | signoff-6, signoff-8 |
| ECO: ports, pins, pin order, outline, placement outside the unit | unchanged | unchanged | ports, pins, pin order and outline of the ECO'd top unchanged; 2,167 of the top's cells resized or swapped by threshold, none moved | signoff-6, signoff-8 |
| ECO: cells added / removed / resized / moved, nets rerouted | at most 2,000 / 2,500 / 6,500 / 6,500, 12,500 | 1,886 / 2,095 / 5,263 / 5,978 (all of the unit), 12,154 | - | signoff-6, signoff-8 |
| Full-band adaptation (+-0.4 Fs0, 20.3 samples), run 12, model | -19 dB or better | -20.49 dB | the same model | lag-sweep-1 |
| Setup, lane, func SS | >= 0 | +27.6 ps | +12.0 ps (recovery margin 10 ps) | signoff-6, signoff-8 |
| Hold, lane, func and shift, FF | >= 0 | +14.8 ps | +11.2 ps | signoff-6, signoff-8 |
| Setup, top, func SS | >= 0 | +30.2 ps (worst: dac0 outputs) | +21.8 ps | signoff-6, signoff-8 |
| Hold, top, func and shift | >= 0 | +9.2 ps | +10.3 ps | signoff-6, signoff-8 |
| RF-DAC outputs, 270 ps against the lclkN pin | met | setup +32.0 ps at SS, hold +153.8 ps at FF, flat (`doc/rfdac_timing.rst`) | setup +53.4 ps at SS, hold +132.3 ps at FF, flat; the top's part 29.0 ps of its 42, the output registers clocked 162.5 ps after the lane's pin against 175 (`make dac-paths-g1600-top`, `doc/rfdac_timing_1600.rst`) | signoff-6, signoff-8 |
| Flat timing across the hierarchy, both modes, SS and FF | no negative slack | setup +23.4 ps, hold +10.1 ps at FF | setup +10.0 ps (lclkN), hold +10.4 ps at FF (bbclk) | signoff-6, signoff-8 |
| Flat figures against sign-off's extraction |  | within 3 ps where it costs slack | not compared | flat-2, e0e5c04 (release 1.0) |
| RF-DAC samples per 1,000 lclk cycles | 2000 | 2000 (lane bench and top bench) | 2000 (lane bench and top bench) | signoff-6, signoff-8 |
| Bench runs together, lane / ECO'd top | under 40 s (about 35 s asked) | 0.38 s (12 runs) / 12.9 s (12 runs), the twelfth of each at lclk 0.625 ns | 0.39 s / 16.6 s (12 runs each, the twelfth at 0.678168 ns), with the release's sign-off runs beside them | signoff-6, signoff-8 |
| Every bench run at lclk 0.678168, 0.65 and 0.625 ns, both levels | pass | 12 of 12 at each rate and level | the same benches | bench-rates, cdf8bd4 |
| Lane at lclk 1.6 GHz, global route (trial, not signed off) |  | lclk +16.5, lclk_div2 +102.1, lclk_div4 +57.4, bbclk +487.7 ps at SS; hold +19.1 ps at FF; overflow 0; SLVT 19.9% (estimates) | routed and signed off; levers in g1600-lane-1 | trial-1600-1 |
| Coverage, lane / ECO'd top | >= 90% lines and branches | 515 of 515 and 164 of 166 / 1,605 of 1,637 and 686 of 707 | 515 of 515 and 164 of 166 / 1,605 of 1,637 and 686 of 707 | signoff-6, signoff-8 |
| Mutants caught, all / control, lane | >= 85% / 70% | 29 of 30 / 19 of 20 (survivors 9, 94, argued in mutants-2) | 29 of 30 / 19 of 20 (survivors 9, 94) | signoff-6, signoff-8 |
| Mutants caught, all / control, ECO'd top | >= 85% / 70% | 28 of 30 / 18 of 20 (survivors 6, 7, 95, 110, argued in mutants-2) | 28 of 30 / 18 of 20 (survivors 6, 7, 95, 110) | signoff-6, signoff-8 |
| Own proof, ECO'd top's synthesized and routed netlists against the patched RTL | equivalent | equivalent, and exit 1 on a changed gate | equivalent (the grade top's routed netlist, `equiv-g1600-top`), miter equal | signoff-5, CI run at 80f300e |
| Last half-band to RF-DAC pins | <= 20 lclk cycles | 16 | 16 (`make latency-g1600`) | signoff-1 (`make checks`; lanes unchanged) |
| Skew across a lane's lclk, lclk_div2, lclk_div4 flops | <= 60 ps | 11.3 ps in the top and alone | 34.7 ps in the top and alone | signoff-6, signoff-8 |
| Insertion, lclk (in the top) / lane alone lclk, lclk_div2, lclk_div4 | <= 650 / 765 ps | 200.1 / 198.4, 195.3, 200.0 ps | 199.1 / 197.4, 201.0, 195.9 ps | signoff-6, signoff-8 |
| Skew across all bbclk flops, top and lanes, flat | <= 120 ps | 27.2 ps | 34.9 ps | signoff-6, signoff-8 |
| Insertion, bbclk, top and lanes, flat | <= 650 ps | 279.7 ps | 287.5 ps | signoff-6, signoff-8 |
| Clock slew, top | <= 60 ps at TT | 35.4 ps | 35.5 ps | signoff-6, signoff-8 |
| Idle standard-cell power against full load | <= 15% | 5.94% at the top, 3.93% for a lane alone (estimates) | 4.84% at the top, 3.12% for a lane alone (estimates) | signoff-6, signoff-8 |
| Full-load power at TT |  | 191.0 mW top with lanes, 42.0 mW a lane (estimates) | 202.8 mW top with lanes, 44.9 mW a lane (estimates); standard cells of a lane 27.43 mW, 5.6% under release 2.0 | signoff-6, signoff-8 |
| SLVT share of cells | <= 32% | lane 15.1%, top 4.7% | lane 8.2%, top 2.0% | signoff-6, signoff-8 |
| Static IR drop, lane / top | <= 0.5% / 2.5% | 0.26% / 2.19% (estimates) | 0.34% / 2.34% (estimates) | signoff-6, signoff-8 |
| Static IR drop, lane and top together | <= 3.0% | 2.45% (estimate) | 2.68% (estimate) | signoff-1 (release 1.0), signoff-8 |
| Die area, lane / top | <= 8,150 / 57,000 um2 | 8,132 / 56,902 um2 | 8,132 / 56,902 um2 | signoff-6, signoff-8 |
| Outline | about 2.4:1 | 371.0 x 153.4 um, 2.42:1 | 371.0 x 153.4 um, 2.42:1, release 1.3's | signoff-6, signoff-8 |
| Lane utilization at the floorplan | 64% | 64% (74% after the tree and repair) | 64.2%, release 1.3's netlist and core (75% after repair) | place-2, signoff-1, signoff-8 |
| Channels between lanes | <= 12 um | 10.0 um | 10.0 um | signoff-1 (placement unchanged) |
| Routing layers | lane M6, top M7 | lane M6, top M7 | lane M6, top M7 | signoff-6, signoff-8 |
| Router and DRC deck violations | 0 | 0 at both levels | 0 at both levels | signoff-6, signoff-8 |
| Global-route overflow of the top | 0 edges short of tracks | 1 edge over the derated capacity, with free tracks | the ECO'd top's routes; the lane has 1 edge over the derated capacity, with free tracks | top-route-7c, 11de665 (release 1.0) |
| Scan chains flushed | every chain | lane 16 of 16, top 72 of 72 | lane 16 of 16, top 72 of 72 | signoff-6, signoff-8 |
| Control outputs known after reset, four states | none unknown | none, on RTL and routed netlists | none, on RTL and routed netlists at 625 ps | signoff-6, signoff-8 |
| Cells, all levels | 310,000 estimated | 140,034 after synthesis (lane 30,668 x 4, top 17,362 synthesized cells) | the same synthesized netlists | signoff-6, signoff-8 |
| CI from an empty build folder in a fresh clone | about 30 minutes (at most 45 for this release) | 20 minutes (1,209 s, 29 passed, 1 listed miss) | 35 minutes (2,108 s, 40 passed, 1 listed miss) beside the own checks of run signoff-8, 45 minutes (2,708 s) beside its sign-off runs | CI runs at ada12de, f1cb13d and a0e1d2e |

## Status

Both levels are signed off at one commit in both grades (release 2.1 above, and releases 2.0, 1.3,
1.2, 1.1 and 1.0 before it). RTL freeze: release 1.0's RTL is frozen at commit 755d3f7; release 1.1
changes it only by the patches in `eco/eco1/`, and releases 1.2 to 2.1 change no RTL. The die
outline that the lanes' 64% utilization and the top band give is derived in the specification,
section 10, and stands in the limits as a goal on die area.

CI starts from an empty build folder that it removes at the end. In a fresh clone at commit a0e1d2e,
with an empty HOME, it took 2,708 s with 40 steps passing and 1 listed miss (release 1.0's full-band
case, kept to show the stall that release 1.1 fixed). It ran at a lower priority beside the first
hour of run signoff-8, whose two sign-off streams took 16 threads of the machine's 15 cores. A
second run at the same commit, beside the run's own checks, took 2,108 s with the same result. Beside
release 1.3's steps it builds the 1.6 GHz grade's lane and top, the recovery stages included, and
runs their function checks at 625 ps, floorplan and routed checks, own checks (the top's idle power,
a gate-level run of the whole top, is left to `make signoff`, as release 1.3's is) and the own proof
of the grade top's netlist. The steps include the ECO'd top's combinational miter and the project's
own proofs of its synthesized and routed netlists, each with its check on a changed gate. Most of
the time is the function checks of the lane, the top and the ECO'd top with their mutant draws,
which run beside the flow.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test, the vector check, the sign-off command's function checks (design,
bench, coverage, mutants) at both levels, the flow at full size through detailed routing at both
levels, the routed-level checks of the sign-off command, its early checks on the placed levels, the
floorplan check, equivalence of the final netlists to the RTL, and the project's own checks. The
1.6 GHz grade's lane runs beside the release's: its flow, floorplan check, function checks and own
checks at lclk 625 ps.

Other targets:

| Target | Does |
|---|---|
| `make final-dtx_lane`, `make abstract-dtx_lane`, `make final-dtx_top` | the flow of each level to GDS, and the lane's views for the top |
| `make signoff RUN=run` | rebuilds the lane, release 1.0's top and the ECO on it, and the 1.6 GHz grade's lane and top (always with eight threads), runs the sign-off command with the release bars and the own checks on all four configurations, and ends with `make generated-docs-g1600` under the run's name |
| `make eco1`, `make final-checks-eco1` | the ECO on release 1.0's routed top, and the own checks on its result |
| `make equiv-eco1-synth`, `make equiv-eco1`, `make equiv-eco1-fault` | the project's own proof of the ECO's synthesized and routed netlists against the patched RTL, and the same proof on one changed gate, which must fail |
| `make miter-eco1`, `make miter-fault` | the ECO'd top against the ECO's synthesized netlist as one combinational miter (Yosys and ABC), and the same comparison on one changed gate, which must fail |
| `make lag-sweep` | the delay sweep of release 1.0's model and the ECO's, held to the ECO's targets |
| `make bench-rates` | both levels' benches on the RTL with every lclk at 0.678168, 0.65 and 0.625 ns (`BENCH_RATES`), from copies of the design files in `build/rates/` |
| `make trial-lane LCLK_PS=625` | the lane's flow through global route with the lclk family at another period, in `build/trial-lclk625/`, on a copy of its constraints |
| `make final-checks-dtx_lane`, `make final-checks-dtx_top` | the own checks on a routed level |
| `make g1600-top`, `make final-checks-g1600-top`, `make dac-paths-g1600-top` | the grade's top from the ECO'd top's routed database with the grade's lanes, its own checks at 625 ps, and its four RF-DAC paths flat, split at the lanes' pins |
| `make g1600-rfdac-doc RUN=run`, `make g1600-images` | the grade's RF-DAC timing document and its pictures by unit |
| `make g1600-lane` | the 1.6 GHz grade's lane to GDS and views, in `build/g1600/dtx_lane/`, from the release's netlist, die and pins |
| `make function-dtx_lane_1600`, `make check-floorplan-g1600-lane`, `make final-checks-g1600-lane` | the grade's lane: function checks at lclk 625 ps, the placed lane against the release's die, core, pins and tables, and the own checks on the routed lane at 625 ps |
| `make latency-g1600`, `make four-state-g1600` | latency and four-state on the RTL at lclk 625 ps (the scripts take the period from `LCLK_NS`, 0.678168 ns unless set) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty at SS, FF and typical, netlist, SPEF, DEF and both modes' SDC of each level, and the top's RF-DAC timing view |
| `make handoff-g1600` | the same views of the 1.6 GHz grade in `build/handoff/g1600/`, taken once the grade's layout is up to date at eight threads |
| `make check-views` | loads every hand-off view of both grades in the tool that reads it, holds the GDS, DEF, SDC and lane views to the files that each grade's sign-off configurations name, and writes `doc/handoff_views.rst` |
| `make generated-docs RUN=run` | the load check, RF-DAC timing, port slacks, layout and scan tables, and unit pictures, from the routed levels |
| `make power-breakdown SIGNOFF_OUT=build/signoff/NAME`, `make power-breakdown-record RUN=run` | standard-cell power of one sign-off folder by group, unit and threshold, with what-ifs, leakage at SS and the expected gains of the power levers, and the record of the grade's lane and top in `runs/` |
| `make generated-docs-g1600 RUN=run` | the load check of both grades and the grade's RF-DAC timing, port slacks (`doc/port_slacks_1600.rst`) and layout and scan tables (`doc/integration_tables_1600.rst`) |
| `make function-dtx_lane`, `make early-dtx_top`, ... | single groups of checks |

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with ABC, Verilator, KLayout, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/`, `top/`, and `macros/` models of the RAMs for simulation |
| `model/` | bit-exact reference model, its self-test and the convergence check |
| `tb/`, `tests/` | the two testbenches, vectors with their generators, and benches of the own checks |
| `constraints/` | SDC of each level and mode, and the additions for flat timing |
| `flow/`, `tools/` | layout settings and scripts, and the tool bindings |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
