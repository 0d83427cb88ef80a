run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synthesis-1,f0ee5b5,dtx_lane,synth,0.000,0.000,-,-,-,4964.4,30670,slack by the synthesis estimate; two tables included
synthesis-1,f0ee5b5,dtx_top,synth,0.003,0.000,-,-,-,6662.3,18144,slack by the synthesis estimate; RAMs included and lanes left out
place-1,9ca5775,dtx_lane,place,0.003,0.000,-0.008,0.0996,-,5549,-,lane core aspect 1.3; hold before the clock tree
place-1,9ca5775,dtx_top,place,-0.052,-0.141,0.003,0.0997,-,7469,-,RF-DAC port buffers in the north band; lanes' early views
place-2,f0ee5b5,dtx_lane,place,0.007,0.000,-0.012,0.0987,-,5553,32505,hold before the clock tree at the tables' write ports
place-2,f0ee5b5,dtx_top,place,0.163,0.000,0.000,0.0991,-,7476,22188,port rows under the lanes; lanes' early views
cts-1,6f186f3,dtx_lane,cts,0.023,0.000,0.010,-,-,5591,-,first tree: lclk 196 to 205 ps from the pin at SS with 9 ps skew; placement parasitics
route-1,6f186f3,dtx_lane,final,0.029,0.000,0.006,0,0,5074,33555,sign-off FAIL on ir (0.67 %) and the shift budget of dac_; M5 straps at 5.4 um as in 9ca5775
route-2,6f186f3,dtx_lane,final,0.024,0.000,0.002,0,0,5053,33257,M5 straps at 2.7 um and at 1.08 um over the tables; ir 0.25 %; SIGNOFF PASS
route-3,1167afb,dtx_lane,final,0.028,0.000,0.015,0,0,5141,34412,hold repaired with 20 ps in hand; dac_ +64 ps; lclk trees 195 to 200 ps with 11 ps skew; SIGNOFF PASS
top-route-1,8baff6f,dtx_top,grt,-0.159,-25.817,0.001,12563,-,-,-,capture RAMs mid-band and 10602 crosstalk buffers; lanes' early views; RF-DAC miss is the view's arc
top-route-2,8baff6f,dtx_top,route,-0.145,-,0.001,2,0,-,-,lanes on the M5 tracks and RAM stacks 2.16 um apart; before that 916 lane pins without access then 2 M4 spacing
top-route-3,516ba07,dtx_top,route,0.042,0.000,0.009,4,0,3245,22939,lanes' routed views; drop 2.67% VDD and 3.18% VSS with RAM power alone
top-route-4,9640711,dtx_top,route,0.030,0.000,0.010,34,0,-,-,dense M8 straps; drop 1.39% and 1.88%; overflow is derated and no gcell edge is short
top-route-5,8439784,dtx_top,route,0.030,0.000,0.010,34,0,3277,23668,dense M9 straps; drop 2.05% and 2.19% with the lanes' own power; whole sign-off open on one crossing
top-route-6,e0e5c04,dtx_top,final,0.030,0.000,0.011,34,0,3192,22571,bridge status decodes registered before pclk; whole sign-off PASS (signoff-dtx_top-2)
flat-1,01695ba,dtx_top,flat,0.023,0.000,0.0115,-,-,-,-,flat timing of top and four lanes, one session per mode and corner; every figure passes
flat-2,e0e5c04,dtx_top,flat,0.028,0.000,0.0102,-,-,-,-,flat timing on sign-off's SPEF of top-full-3 and lane-10; against the flow's SPEF the 20 worst paths per group move -2.5 to +29.8 ps in setup and -2.6 to +0.9 ps in hold at FF
top-route-7a,e0e5c04,dtx_top,route,0.030,0.000,0.010,14,0,3192,22571,rebuilt from a clean checkout and identical; 22 edges over derated capacity at global route and 14 after its repairs; all on M5 strap columns over lanes 1 and 2
top-route-7b,scratch,dtx_top,route,0.0297,0.000,-,5,0,-,-,soft blockage over the band's lowest 6 um
top-route-7c,11de665,dtx_top,route,0.030,0.000,0.010,1,0,3286,-,soft blockage 6 um and M5 straps every 10.8 um; one edge left with free tracks; drop 1.53% and 1.54%
signoff-1,59b0e6f,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,34412,whole make signoff from a clean checkout with THREADS=8; SIGNOFF PASS (29 checks); own checks pass
signoff-1,59b0e6f,dtx_top,signoff,0.0302,0.000,0.0096,1,0,3248,23281,same run; SIGNOFF PASS (30 checks with levels); flat timing setup +23.4 ps and hold +9.8 ps at FF; 3361 s for both levels
lclk-insertion-1,59b0e6f,dtx_top,clocks,-,-,-,-,-,-,-,insertion script re-run on the release databases; the flat run timed the lanes' lclk and bbclk feeds without wire and all three lane trees as lclkN; fixed script gives lclkN 200.1 ps (div2 197.0 and div4 201.7) against 174.8 and bbclk skew 16.9 ps against 27.8; lane alone unchanged at 198.4
lag-sweep-1,e392eba,model,sweep,-,-,-,-,-,-,-,fractional-lag sweep of release 1.0 and the ECO model; 34 cases 0 misses; full band at 20.3 samples -20.49 dB against -10.98; narrow band at most 0.15 dB worse than release 1.0
eco1-1,scratch,dtx_top,eco,0.0302,0.000,0.0079,0,0,-,-,ECO of u_adapt.u_align with the real change on the release top; routed checks lock frozen placement routing slack pass; repair on global-route parasitics; bbclk skew 21.0 ps; 8414 cells by swap and 2200 by repair; 9389 removed; 9903 nets routed again
handoff-eco1,scratch,dtx_top,handoff,0.0320,0.000,0.0114,-,-,-,-,hand-off of the ECO'd top from build/eco1 at a4ff2e5; RF-DAC view equal to release 1.0 in every bit and corner; dacN port slacks unchanged; bbin0 setup 485.0 to 215.6 ps through an ECO hold buffer in u_slice0; 23 of 23 views load
signoff-2,e8565e4,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,34412,whole make signoff THREADS=8 from a fresh clone; SIGNOFF PASS (29 checks)
signoff-2,e8565e4,dtx_top_eco1,signoff,0.0302,0.000,0.0104,-,0,3170,22930,same run (2377 s); SIGNOFF FAIL: equiv 55 and rtl 48 registers of u_lms; gatesim adaptation runs fail by a few LSB in the accumulator words; clock slew at TT 70.6 ps on 15 new flops; record row missing
eco1-3,51f7c14,dtx_top_eco1,eco,0.0302,0.000,0.0092,-,-,-,-,u_lms fault found by a combinational miter (remap7448 read a net whose value the ECO had changed); release-value copies (274 cells) and nearer clock leaves (96 pins); partial sign-off equiv rtl frozen structure clocks goals pass; clock slew 35.4 ps
signoff-3,3bd15be,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,-,whole make signoff THREADS=8 from a fresh clone (2252 s); SIGNOFF PASS (29 checks)
signoff-3,3bd15be,dtx_top_eco1,signoff,0.0302,0.000,0.0092,-,0,3190,-,same run; SIGNOFF FAIL on record only: power 190.99 mW against 22.8 recorded from a build folder without the lane's run; every other check passed
signoff-4,4e0a522,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,-,whole make signoff THREADS=8 from a fresh clone; SIGNOFF PASS (29 checks); own checks pass
signoff-4,4e0a522,dtx_top_eco1,signoff,0.0302,0.000,0.0092,-,0,3190,-,same run; SIGNOFF PASS (31 checks incl. levels frozen goals record); frozen figures 1886 added 2095 removed 5263 resized 5978 moved 12154 nets; own checks pass incl. miter-eco1
signoff-5,80f300e,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,-,whole make signoff THREADS=8 from a fresh clone; SIGNOFF PASS (29 checks); own checks pass; bench 11 runs 0.36 s; mutants 29/30 all 19/20 control (survivors 9 94)
signoff-5,80f300e,dtx_top_eco1,signoff,0.0302,0.000,0.0092,-,0,3190,-,same run; SIGNOFF PASS (31 checks incl. levels frozen goals record); layout figures equal signoff-4; bench 11 runs 11.0 s; mutants 28/30 all 18/20 control (survivors 6 7 95 110); own checks pass incl. miter-eco1 equiv-eco1-synth equiv-eco1
trial-1600-1,ac7280a,dtx_lane,grt,0.0165,0.000,0.0191,0,-,5872,35720,lclk at 625 ps on release 1.2's lane flow to global route; every clock met at SS on global-route estimates (lclk +16.5 ps); worst class complex multiply; SLVT 19.9%; dac_ +22.7 ps against the lclk pin; die 84.711 x 97.118 um is not the release's outline
bench-rates-lane-1,4cbfd5e,dtx_lane,bench,-,-,-,-,-,-,-,lane bench at lclk 0.678168 0.65 0.625 ns with bbclk at 491.52 MHz; 12 of 12 runs pass at each rate; R+319 seen at 0.65 and 0.625 ns; mutants 29/30 19/20 (survivors 9 94)
bench-rates-top-1,3146971,dtx_top_eco1,bench,-,-,-,-,-,-,-,ECO'd top bench at lclk 0.678168 0.65 0.625 ns; 12 of 12 runs pass at each rate incl. adapt_live with four lanes streaming; mutants 28/30 18/20 (survivors 6 7 95 110)
signoff-6,c2d8e2d,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,-,whole make signoff THREADS=8 from a fresh clone (3237 s); SIGNOFF PASS (29 checks); own checks pass; bench 12 runs 0.38 s incl. range at 0.625 ns; mutants 29/30 all 19/20 control (survivors 9 94); layout equals signoff-5
signoff-6,c2d8e2d,dtx_top_eco1,signoff,0.0302,0.000,0.0092,-,0,3190,-,same run; SIGNOFF PASS (31 checks incl. levels frozen goals record); layout figures equal signoff-5; bench 12 runs 12.9 s incl. adapt_live at 0.625 ns; mutants 28/30 all 18/20 control (survivors 6 7 95 110); own checks pass incl. miter-eco1 equiv-eco1-synth equiv-eco1
g1600-top-1,214d461,dtx_top_1600,eco,0.0467,0.000,0.0092,-,0,3195.6,23072,ECO'd top with the grade lanes at lclk 0.625 ns; 216 top cells resized for 3 slew misses and flat lclkN_div4 -11.5 ps on scan inputs; flat div4 +18.3 ps after; dac +46.8 to +47.0 ps SS and +137.8 ps FF flat; sign-off --only 8 checks pass; own checks pass
g1600-lane-1,799079b,dtx_lane_1600,route,0.0448,0.000,0.0101,0,0,5278,-,grade lane at lclk 0.625 ns from the release netlist die and pins; root beside the pin; dac_ registers on four early-branch buffers at 170.5 ps; repair margin 40 ps; SLVT 27.6%; dac_ +48.1 ps against 312 ps; sign-off setup and hold
g1600-top-2,f3e779f,dtx_top_1600,eco,0.0509,0.000,0.0092,-,0,3213,-,the 240 RF-DAC port buffers sized for the top's part of the window (51 to 29.9 ps flat); dac groups +69.5 ps SS and +130.1 ps FF flat; SLVT 6.07%
signoff-7,357a7f4,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,-,whole make signoff THREADS=8 from a fresh clone with four configurations (7576 s); SIGNOFF PASS (29 checks); routed DEF equal to signoff-6
signoff-7,357a7f4,dtx_top_eco1,signoff,0.0302,0.000,0.0092,-,0,3190,-,same run; SIGNOFF PASS (31 checks); routed DEF equal to signoff-6; own checks pass
signoff-7,357a7f4,dtx_lane_1600,signoff,0.0448,0.000,0.0101,0,0,5278,-,same run; SIGNOFF PASS (29 checks incl. record); lclk 0.625 ns; power 46.6 mW; drop 0.36%; own checks pass (idle 3.40%)
signoff-7,357a7f4,dtx_top_1600,signoff,0.0509,0.000,0.0092,-,0,3213,-,same run; SIGNOFF PASS (31 checks incl. frozen levels goals record); power 209.4 mW; drop 2.43%; flat setup +18.2 ps hold +10.1 ps; dac +69.5 ps; own proof equivalent
handoff-g1600-1,728f141,dtx_top_1600,handoff,0.0182,0.000,0.0114,-,-,-,-,hand-off of the grade from signoff-7's databases; 46 of 46 views of both grades load; 26 of 26 files equal to the sign-off configurations' files; a GDS changed in one byte fails; dac +69.5 ps; layout tables equal to release 1.3
signoff-8,a0e1d2e,dtx_lane,signoff,0.0276,0.000,0.0148,0,0,5141,-,whole make signoff THREADS=8 RUN=signoff-8 from a fresh clone (9797 s) with the release bars on four configurations; SIGNOFF PASS (29 checks); routed DEF equal to signoff-7
signoff-8,a0e1d2e,dtx_top_eco1,signoff,0.0302,0.000,0.0092,-,0,3190,-,same run; SIGNOFF PASS with the release bars (31 checks); routed DEF equal to signoff-7; own checks pass
signoff-8,a0e1d2e,dtx_lane_1600,signoff,0.0120,0.000,0.0112,0,0,5218,-,same run; SIGNOFF PASS with the release bars (29 checks); power 44.9 mW (standard cells 27.43 mW); SLVT 8.23%; drop 0.34%; idle 3.12%
signoff-8,a0e1d2e,dtx_top_1600,signoff,0.0218,0.000,0.0103,-,0,3213,-,same run; SIGNOFF PASS with the release bars (31 checks); power 202.8 mW; SLVT 2.01%; drop 2.34%; flat setup +10.0 ps hold +10.4 ps; dac +53.4 ps; idle 4.84%; hand-off 46 of 46 views
empty-build-1,2899fff,all,build,-,-,-,-,-,-,-,make check-views THREADS=8 once from an empty build folder (820 s); 46 of 46 views load; 274 of 305 layout files byte-equal to the rebuild after signoff-8 and the other 31 differ only in GDS dates and the RF-DAC views' commit line; each Use target run after it
empty-build-2,9863c4b,all,build,-,-,-,-,-,-,-,make check-views THREADS=8 once from an empty build folder (868 s) with the ECO's fill stage reading the lane's GDS; same equality as empty-build-1; wrote the committed Hand-off Views
boundaries-1,8289407,all,layout,-,-,-,-,0,-,-,repair of the stream reset and APB boundaries and the shift constraints; lane outline fixed in the settings; ECO moves loads of a removed flop to the new flop of that name; routed lane +24.5/+15.1 ps and ECO'd top +23.2/+6.9 ps setup/hold
signoff-9,7cbad59,dtx_lane,signoff,0.0245,0.000,0.0151,0,0,5133,-,make signoff THREADS=8 RUN=signoff-9 in a fresh clone on layouts built there at 8289407; SIGNOFF PASS with the release bars (29 checks); power 42.5 mW; SLVT 15.65%; drop 0.28%; idle 4.68%
signoff-9,8b188da,dtx_top_eco1,signoff,0.0232,0.000,0.0069,-,0,3220,-,same clone; failed goals (ECO size) at 7cbad59 and passed after 8b188da set them again; SIGNOFF PASS with the release bars (31 checks); power 192.7 mW; flat +22.3/+7.0 ps; dac +24.4 ps; idle 7.00%
signoff-9,7cbad59,dtx_lane_1600,signoff,0.0125,0.000,0.0152,0,0,5233,-,same run; SIGNOFF PASS with the release bars (29 checks); power 45.5 mW; SLVT 8.91%; drop 0.34%; idle 3.57%
signoff-9,7cbad59,dtx_top_1600,signoff,0.0301,0.000,0.0072,-,0,3237,-,same run; SIGNOFF PASS with the release bars (31 checks); power 204.9 mW; SLVT 1.48%; drop 2.37%; flat setup +10.1 ps hold +7.4 ps; idle 5.47%
signoff-10,6da3fc1,dtx_lane,signoff,0.0245,0.000,0.0151,0,0,5133,-,make signoff with no RUN or THREADS in a fresh clone from an empty build folder; no stop; SIGNOFF PASS with the release bars (29 checks); figures as signoff-9
signoff-10,6da3fc1,dtx_top_eco1,signoff,0.0232,0.000,0.0069,-,0,3220,-,same run; SIGNOFF PASS with the release bars (31 checks); figures as signoff-9
signoff-10,6da3fc1,dtx_lane_1600,signoff,0.0125,0.000,0.0152,0,0,5233,-,same run; SIGNOFF PASS with the release bars (29 checks); figures as signoff-9
signoff-10,6da3fc1,dtx_top_1600,signoff,0.0301,0.000,0.0072,-,0,3237,-,same run; SIGNOFF PASS with the release bars (31 checks); figures as signoff-9
signoff-10,6da3fc1,dtx_top,signoff,0.0232,0.000,0.0097,-,0,3357,-,same run; release 1.0's top (the ECO's start) with the repaired RTL; SIGNOFF PASS with the release bars (30 checks); power 192.7 mW; drop 2.21%; mutants 27/30 and 17/20
