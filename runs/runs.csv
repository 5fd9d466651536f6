run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilisation_pct,note
place-1,work before ba7bd0f,place,19.2,0,,,,4875,55,ideal clocks; slow corner only
cts-1,work before ba7bd0f,cts,,,,,,,,SRAM clock pins on their bank's branch net: pins 59 to 84 ps behind the bank controller
cts-2,work before ba7bd0f,cts,,,,,,,,two buffers from the bank's gate: pins 6 to 26 ps behind
cts-3,work before ba7bd0f,cts,,,,,,,,copy of the bank's gate on the free tree and buffers 110 um apart: pins 55 to 69 ps ahead
cts-4,work before ba7bd0f,cts,26.7,0,6.3,,,5272,57,hold buffers HB1 to HB4 freed: 583 slew violations up to 604 ps; reverted
cts-5,work before ba7bd0f,cts,22.6,0,6.2,,,5438,57,plain buffers for hold: 3380 of them and no limit broken
route-1,work before ba7bd0f,route,-75.4,-2128.2,9.7,0,0,,,port budgets read against an ideal clock after the tree; 3557 needless hold buffers
route-2,work before ba7bd0f,route,21.3,0,7.5,0,0,5554,58,port budgets against the tree; 476 mm of wire
eco-1,work before ba7bd0f,eco,21.3,0,10.2,0,0,5573,58,243 hold buffers on the extracted wires
signoff-1,work before ba7bd0f,signoff,29.6,0,-44.6,0,0,5460,57,SIGNOFF FAIL: electrical slew and port buffers; shift hold on axil_rst_n; rtl and gatesim on a layout older than the RTL; mutants
route-3,work before ba7bd0f,route,16.4,0,6.9,0,0,5574,57,current RTL; port buffers; scan_en tree; shift hold stage; 459 mm of wire
eco-3,work before ba7bd0f,eco,16.4,0,11.6,0,0,5594,57,256 hold buffers
signoff-2,work before ba7bd0f,signoff,23.0,0,11.5,0,0,5480,57,SIGNOFF PASS: 28 checks passed; 35679 placed cells; 459 mm of wire
route-4,work before eedaa35,eco,27.8,0,2.4,0,0,,,hold margins 3/3/2 ps and no padding of ends that meet them: 3202 hold buffers against 4713
route-5,work before eedaa35,eco,20.9,0,4.3,0,0,,,hold margins 5/5/4 ps without padding: 2818 hold buffers; SRAM lead tuned on global routes to 55-90 ps: routed 68 to 101 ps
route-6,work before eedaa35,eco,30.5,0,4.2,0,0,5431,57,SRAM lead window 55-85 ps on global routes: routed 59 to 88 ps; 33682 cells; 455 mm of wire
signoff-3,work before eedaa35,signoff,38.5,0,2.4,0,0,5318,57,SIGNOFF PASS on route-6; own checks pass: idle power 6.0% of load; sign-off reads hold 1.8 ps below the flow's extraction
route-7,work before eedaa35,eco,17.8,0,7.4,0,0,5444,57,hold margins 8/8/7 ps: 3083 hold buffers; SRAM lead routed 63 to 101 ps with the 55-85 ps window
route-8,work before eedaa35,eco,30.3,0,7.1,0,0,5448,57,SRAM lead window 55-80 ps: routed 66 to 98 ps; 3084 hold buffers
signoff-4,work before eedaa35,signoff,36.0,0,4.7,0,0,5334,57,SIGNOFF PASS on route-8 by make signoff; 33857 placed cells; 461 mm of wire; sign-off reads hold 2.4 ps below the flow's extraction
signoff-5,b69f2e6,signoff,36.0,0,4.7,0,0,5334,57,"SIGNOFF PASS by make signoff in a clean checkout, 21 min; own checks pass; figures equal to signoff-4"
route-9,work before a0e4238,eco,21.9,0,10.1,0,0,,,"chains stitched by clock branch, 676 of 6,699 neighbour pairs on two gates; hold margins 10 ps: 2,437 hold buffers; sign-off (slack, electrical) setup 29.0 ps, hold 9.7 ps, FAIL on 12 scan_en tree pins at 0.399 ns slew"
route-10,f08a6a7,eco,19.4,0,10.0,0,0,5240,56,"repair_design with the case on scan_en lifted; sign-off (slack, electrical) PASS, setup 24.7 ps, hold 10.2 ps; 2,440 hold buffers, 133 on scan inputs"
signoff-6,aa96beb,signoff,24.7,0,10.2,0,0,5240,56,"SIGNOFF PASS by make signoff-record on route-10 with the hold goals; own checks pass: idle power 5.6% of load, SLVT 4.2%; 33,251 placed cells; 443 mm of wire"
signoff-7,3c59f9e,signoff,24.7,0,10.2,0,0,5240,56,"release 1.0: make signoff in a clean checkout, 1,348 s; SIGNOFF PASS with the release bars, record compared (20 of 20); own checks pass; DEF and timing models equal to signoff-6"
signoff-8,a8a1b1a,signoff,24.7,0,10.2,0,0,5240,56,"make signoff in a clean checkout of the final commit of this work, 1,347 s; SIGNOFF PASS with the release bars, record compared; own checks pass; DEF equal to signoff-7; checkout left unchanged"
spare-1,f7d1aa8,final,21.2,0,10.1,0,0,5375,57,"99 spare groups, 103.9 um2 (1.9% of cells), every logic cell within 12.0 um of one; sign-off with --only on 21 checks PASS after the tie cells were renamed, setup 30.8 ps, hold 7.7 ps at FF; 2,699 hold buffers"
eco-drill-1,work before f0d6b0a,eco,21.2,0,10.1,0,0,5375,57,"metal-only drill on a copy of spare-1: 16 of 49 loads of net1169 behind spare_86_buf4_0; sign-off frozen ERROR (the start database's schema is newer than the reader's), six other checks PASS"
eco-drill-2,work before f0d6b0a,eco,21.2,0,10.1,0,0,5375,57,"the same drill with the release's DEF as the frozen start: frozen, equiv, routing, slack, electrical, drc, lvs PASS; 0 cells added or moved, 6 nets rerouted"
route-11,e9d94b3,eco,42.3,0,10.1,0,0,5067,56,"SRAM clock lead set at FF, the strings' last buffers kept by their pins in the channels: 447 hold buffers, 12 at SRAM pins; sign-off (slack, electrical, clocks) PASS, setup 50.2 ps, hold 10.1 ps"
signoff-9,work before 929345c,signoff,50.2,0,10.1,0,0,5067,56,"make signoff without the release bars on route-11: 29 checks PASS, record FAIL as expected (cell area, setup and wire moved); own checks PASS, idle/load 5.6% (0.316 / 5.658 mW)"
route-12,7733468,eco,28.3,0,10.2,0,0,,,"spare cells merged with the SRAM lead at FF: 560 hold buffers, 34 at SRAM pins, 214 between gated branches; axil_clk 28 ps ahead of clk after routing; sign-off (slack, electrical, clocks) PASS, setup 35.9 ps, hold 8.4 ps"
route-13,2974fd5,eco,27.9,0,10.2,0,0,5180,56,"axil_clk balanced again on the global routes, one more port buffer: axil_clk 5 ps behind clk at SS; 561 hold buffers"
signoff-10,8135f34,signoff,35.4,0,9.8,0,0,5180,56,"SIGNOFF PASS by make signoff-record on route-13, 29 checks with rebuilt; own checks PASS; 32,263 placed cells, 387 mm of wire"
eco-drill-3,8135f34,eco,27.9,0,10.2,0,0,5180,56,"the drill on a copy of the release layout of signoff-10: frozen, equiv, routing, slack, electrical, drc, lvs PASS; 0 cells added or moved, 3 nets rerouted, block slack unchanged"
signoff-11,3aaa2ef,signoff,35.4,0,9.8,0,0,5180,56,"release 1.1: make signoff in a clean checkout, 1,289 s; SIGNOFF PASS with the release bars, rebuilt and record (20 of 20) passed; own checks pass; DEF, views, GDS, netlist and SPEF equal to signoff-10; checkout left unchanged"
grade-1,3aaa2ef,signoff,-53.6,-5115.3,,,,,,"release 1.1's routed database timed at 800 ps on signoff-11's slow-corner parasitics: 265 failing endpoints in ten units; accumulator loop +59.1 ps, tone_valid to the tone gate +26.1 ps, rpt_tready -17.9 ps"
route-14,work before 73b224c,eco,24.1,0,9.5,0,0,,,"synthesis and layout at 800 ps, RTL of a44a946, core fixed at release 1.1's: tree stage +13.7 ps with no failing endpoint; sign-off (slack, electrical) at 1.25 GHz setup +32.4 ps, hold +4.5 ps at FF, under the 6 ps goal; 451 hold buffers"
route-15,73b224c,eco,20.2,0,10.5,0,0,,,"hold repaired first on the global routes and constraints read again on the extracted wires: sign-off at 1.25 GHz setup +23.9 ps, hold +9.7 ps; 471 hold buffers, 101 between gated branches, none at SRAM pins"
route-16,e3109f0,eco,14.7,0,10.1,0,0,,,"tone gate by the west pins: tone_valid to its enable +111.7 ps at the tree stage (+15.3 before); sign-off (slack, electrical, clocks) at 1.25 GHz setup +17.7 ps, hold +9.9 ps; 381 hold buffers"
frozen-probe,56d6a0d,signoff,,,,,,,,"the frozen check given the router's database as its start: ERROR again, schema 0.139 newer than the reader's 0.129; the drill keeps the release's DEF as its start"
eco-drill-4,00de6c2,eco,20.2,0,10.8,0,0,,,"the drill's edit list drawn from a query on the final database of the route-15 layout: 29 of net367's 59 loads behind spare_10_buf4_0; frozen, equiv, routing, slack, electrical, drc, lvs PASS; 0 cells added or moved, 3 nets rerouted, block slack unchanged"
eco-drill-5,eb43637,eco,14.7,0,8.5,0,0,5234,,"the query on the release 1.2 layout: 32 of net403's 64 loads behind spare_88_buf4_0; frozen, equiv, routing, slack, electrical, drc, lvs PASS at 1.125 GHz; 0 cells added or moved, 3 nets rerouted, sign-off slack unchanged (+106.7 / +9.9 ps)"
signoff-12,b4b0c13 and 684cf02,signoff,106.7,0,9.9,0,0,5234,56,"make signoff-record on the release 1.2 layout (route-16's build inputs): SIGNOFF PASS at 1.125 GHz (setup +106.7 ps, 34.8 mW, IR 0.38%) and at 1.25 GHz (setup +17.7 ps, 38.6 mW, IR 0.42%), hold +9.9 ps at both; 32,928 placed cells, 379 mm of wire; own checks: idle/load 6.7% at both grades, 381 hold buffers (108, 99, 0, 174)"
signoff-13,7283e3e,signoff,106.7,0,9.9,0,0,5234,56,"release 1.2: make signoff in a clean checkout, 2,458 s; SIGNOFF PASS with the release bars at 1.125 GHz and at 1.25 GHz (setup +17.7 ps), rebuilt and record (20 of 20 at each) passed; own checks of both grades pass; DEF, views, GDS, netlist and SPEF equal to signoff-12; checkout left unchanged"
idle-trace-1,e438dca and 1268748,power,,,,,,,,"make idle-tree on the release 1.2 layout at 1.125 GHz with sign-off TT parasitics (idle 0.3876 of 5.7572 mW, 6.7%): 46 of 498 tree buffers switch in idle: clk 6 by the pin to the coarse gates, 4 trunk to the tone gate and free-running registers, 1 to the tone gate alone, 17 to the 30 free-running registers alone; axil_clk 18; release 1.1 (3aaa2ef) 40: clk 10 to the gates, 13 to free-running registers, axil_clk 17; the 1.2 flow with the tone gate by the clk pin gave 51 ungated and +15.3 ps on tone_valid; the rise is the free-running registers subtree, not the tone gate"
eco-drill-6,9b8eff4,eco,14.7,0,10.1,0,0,,,"release 1.2 layout rebuilt in a fresh clone (GDS byte-equal to release 1.2), same query as eco-drill-5 with the new net declared: 32 of net403's 64 loads behind spare_88_buf4_0; drill's sign-off at 1.125 GHz and 1.25 GHz: frozen (0 changes in logic, base layers, pins, outline), equiv, routing, slack, electrical, drc, lvs PASS at each (SIGNOFF PARTIAL, 7 checks run); setup +106.7 / +17.7 ps, hold +9.9 ps, as the release; 4 nets rerouted; moved loads setup at SS +371.9 to +299.7 ps at 1.125 GHz and +282.9 to +210.7 ps at 1.25 GHz, hold at FF +133.9 to +166.4 ps; kept loads +370.5 to +386.9 / +281.5 to +297.9 ps setup, +130.9 to +120.3 ps hold; spare pins +299.7 / +210.7 ps setup, +166.4 ps hold (router's extraction)"
eco-drill-7,9f1faad,eco,,,,,,,,"make check-views-faults (runs check-eco-faults): the ECO stage stopped on the moved cell and on all ten faulty edit lists with no database written, e.g. 'no net net403_spaer, and no net line above makes it', 'no instance ...', 'has no pin a3', 'net net403_spare has 32 loads and 0 drivers after the edits'; the stage before the change passed the mistyped list and made an undriven net403_spaer"
l2-synth-1,fdebecd,synth,-51.0,-3286.2,,,,3331,53,"the derivative's trial synthesis at 889 ps with PURSLANE_SNR_LINES=2: 22,739 cells (estimate about 25,000), 5,312 flip-flops, 493 clock gates; slack on ideal clocks and fan-out wires"
l2-route-1,9403d92,final,41.6,0,10.2,0,,,,"the derivative's first layout, 44 s to GDS: placement +12.5 ps, floorplan check PASS; layout sign-off checks pass; axil_clk 24 ps behind clk at SS, the tree's balance having stopped only under 9 ps"
l2-route-2,194c010,final,30.2,0,10.5,0,,4058,58,"the tree's axil_clk balance stops within half a buffer (16 ps): axil_clk 10 ps ahead of clk at SS; the four-line block's tree unchanged"
fourline-check-1,9403d92 and 194c010,final,,,,,,5234,56,"clean checkouts build the four-line block with make gds views: synthesised netlist, final DEF, GDS, hand-off netlist, SPEF and kept views byte-equal to release 1.2's (13 files); check-faults with the new axil-clk fault passes"
l2-record-1,2088ec0,signoff,35.6,0,9.5,0,0,4058,58,"make signoff-record-level for purslane_snr_l2: every check passed but rebuilt (kept views from l2-route-1); own checks pass: idle/load 12.1%, 46 tree buffers switch in idle, 422 hold buffers (130, 130, 0, 162), SLVT 5.0%"
l2-signoff-bench-1,bfed9cf,bench,,,,,,,,"make signoff-bench-l2: lock, design, bench, coverage and mutants pass on the derivative's own cases (tests/cases/l2); 99.2% lines, 96.3% branches, mutants 27 of 30 and 19 of 20 after two better cases; nine runs 0.89 s"
l2-faults-1,bfed9cf,bench,,,,,,,,"make bench-four-state-l2-faults: doctored RTL copies with a two-entry array indexed by tone_line or by a register address fail 6 and 9 of the nine four-state runs; the two-state runs fail on both too"
lock-check-1,3c59f9e 3aaa2ef 7283e3e,lock,,,,,,,,"signoff lock in clean checkouts of releases 1.0, 1.1 and 1.2 against today's locked files: LOCK FAIL at each; 1.0 and 1.1 miss purslane_snr_1250.limits.toml and purslane_snr_l2.limits.toml, 1.2 misses purslane_snr_l2.limits.toml"
signoff-14,328d735,signoff,35.6,0,9.5,0,0,4058,58,"make signoff in a clean checkout, 3,723 s: SIGNOFF PASS with the release bars for purslane_snr (+106.7 ps), purslane_snr_1250 (+17.7 ps) and purslane_snr_l2 (+35.6 ps, hold +9.5 ps), rebuilt and record (20 of 20) at each; every own check of both levels passes, the four-line products equal to release 1.2's sums; checkout left unchanged"
signoff-15,b24675d,signoff,35.6,0,9.5,0,0,4058,58,"release 1.3: make signoff in a clean checkout, 3,644 s; SIGNOFF PASS with the release bars for purslane_snr (+106.7 ps), purslane_snr_1250 (+17.7 ps) and purslane_snr_l2 (+35.6 ps, hold +9.5 ps), rebuilt and record at each; every own check of both levels passes; products equal to signoff-14's and, for the four-line block, to release 1.2's; checkout left unchanged"
clock-tt-1,c2f644a,report,,,,,,,,"make clock-report on signoff-15's build of both layouts, with the typical corner in a session of its own: clk 213 to 230 ps (skew 17) and axil_clk 216 to 220 ps at TT in the four-line block, 212 to 240 ps (skew 29) and 213 to 218 ps in the derivative"
eco-rev1-1,work before 3090c4a,eco,,,,,42705,,,"revision 1's stage on a hand-written test list with the signal layers set to M2-M5 for the route: 4,213 nets with wire above M5 routed anew, 4,214 nets changed on V5 to M7"
eco-rev1-2,work before 3090c4a,eco,,,,,0,,,"design layers kept, layer range M2-M5 on the 4 rerouted nets: 4 nets changed; u_config_regs.u_slave._018_, which gains a load, lost its M6 span"
eco-rev1-3,3090c4a,eco,,,,,0,,,"touched nets with wire above M5 keep it and are extended: 4 nets changed, held layers unchanged; frozen check with the ten held layers PASS at 1.25 GHz"
eco-rev1-4,3090c4a,eco,,,,,0,,,"test list moving rebuffer356/A off _022_: the M6 branch to the moved pin went with it, the held-layer comparison stopped the stage"
eco-rev1-5,3090c4a,eco,,,,,0,,,"70 um test nets between spare groups 85 and 64: 49 neighbours rerouted, 12 of them on V5 to M7; comparison stopped the stage"
eco-rev1-6,0aeaf44,eco,,,,,0,,,"every other net held (special, wires as special wires) for the route: only the 7 routed nets changed, held layers unchanged; frozen, routing, drc, lvs PASS at 1.25 GHz"
eco-rev1-7,work before 8db5205,eco,,,,,0,,,"the query's list (33 edits, 9 spare gates in groups 76, 81, 86 and 97): net518, which gains a load, lost its M6 span to the incremental global route; comparison stopped the stage"
eco-rev1-8,8db5205,eco,14.7,0,10.1,,0,,,"pins gained by extended nets join after the global route: 30 nets changed, none from V5 up, 0 violations; partial sign-off (frozen, equiv, routing, slack, electrical, drc, lvs) PASS at both grades; 8 masks changed (V1 to M5)"
eco-rev1-9,366ba8d,signoff,106.7,0,9.9,0,0,5234,,"signoff run --record of purslane_snr_rev1 (1.125 GHz), 700 s: SIGNOFF PASS, 30 checks; 379,121 um of wire, 34.83 mW"
eco-rev1-10,366ba8d,signoff,17.7,0,9.9,0,0,5234,,"signoff run --record of purslane_snr_rev1_1250 (1.25 GHz), 732 s: SIGNOFF PASS, 30 checks; 38.64 mW"
eco-rev1-11,c6e0b60,signoff,106.7,0,9.9,0,0,5234,,"signoff run --release of purslane_snr_rev1, 744 s: SIGNOFF PASS, 31 checks, record 20 of 20"
eco-rev1-12,c6e0b60,signoff,17.7,0,9.9,0,0,5234,,"signoff run --release of purslane_snr_rev1_1250, 736 s: SIGNOFF PASS, 31 checks, record 20 of 20"
eco-rev1-13,3a716b8,report,,,,,,,,"make LEVEL=purslane_snr_rev1 own-checks, 1,275 s: drop-in and abstract equal to revision 0's, scan flush of 8 chains, 12 four-state runs, SLVT 8.1%, idle/load 6.7% at both grades: all PASS"
rev1-bench-1,c1f9069,bench,,,,,,,,"make bench-rev1: revision 1's twelve runs in Verilator on the patched copy and tests/cases/rev1 (revision 0's nine with PARAMS 0x104 and every STATUS read judged for REPORT_BUSY, report_busy, busy_stall, busy_reset): all pass, 0.05 to 0.64 s each"
rev1-four-state-1,c1f9069,bench,,,,,,,,"make bench-four-state-rev1: the same twelve runs in the four-state simulator, same reads and verdicts: all pass, 0.09 to 0.59 s each"
rev1-bench-1250-1,69cb95d,bench,,,,,,,,"the twelve runs on design_rev1_1250.json (clk at 800 ps): all pass"
rev1-faults-1,69cb95d,bench,,,,,,,,"make bench-rev1-faults: REPORT_BUSY from the report gate's enable fails reset_compute and busy_reset, without the reset mask busy_reset, without rpt_tvalid report_busy and busy_stall, PARAMS without REVISION config, revision 0's RTL report_busy"
rev1-hand-mutants-1,c1f9069,bench,,,,,,,,"14 hand-made mutants of report_busy, REVISION and STATUS [2] (stuck, inverted, unmasked, each term dropped, bits swapped or doubled): every one fails at least one revision 1 run"
rev1-signoff-bench-1,c1f9069,signoff,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on a scratch copy of the revision 1 configuration, 329 s: all pass; lines 99.2%, branches 96.3%, mutants 27 of 30 and 18 of 20 (survivors 9, 18, 24, 101, 109, as in revision 0); no draw fell on the changed lines"
rev1-faults-2,1a36ed8,eco,,,,,,,,"make check-rev1-edits-faults, 234 s: the edit generator stops with no list on a revision 1 netlist whose axil_rdata[3] takes bit 4's next state (three changed registers) and on its own result with a reused net inverted (differs at 2 points)"
signoff-16,938df0d,signoff,17.7,0,9.9,0,0,5234,56,"release 1.4: make signoff in a clean checkout, 6,675 s; SIGNOFF PASS with the release bars for purslane_snr (+106.7 ps), purslane_snr_1250 (+17.7 ps), purslane_snr_l2 (+35.6 ps), purslane_snr_rev1 (+106.7 ps) and purslane_snr_rev1_1250 (+17.7 ps, frozen with the held layers), rebuilt and record at each; every own check of the three levels passes; revision 0 and the derivative equal to their releases' sums, revision 1 equal to eco-rev1-9..13; checkout left unchanged"
ci-14,938df0d,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH: pass in 832 s"
flow-equal-1,50b5ecc,final,,,,,,,,"the flow reads the SRAM masters from the level's design file and finds the macros by query: the four-line block, the two-line derivative and revision 1 rebuilt to the views, every sum of releases 1.2, 1.3 and 1.4 OK; their floorplans and placements equal the main build's byte for byte"
w256-synth-1,47f67ea,synth,-182.8,-17733.2,,,,4710,53.9,"the derivative with wide SRAMs at 889 ps (RTL of 9388466): 31,926 cells, 7,502 flip-flops, 643 clock gates; the SRAM derate now applies to fakeram7_256x256"
w256-place-1,2a599c5,place,,,,,,,,"channel 30.25 um: the band left strips of rows 1.08 and 1.51 um wide at its ends, where the spare-cell step found no room for group 107; the channel went to 31.55 um"
w256-place-2,095b96a,place,-8.0,-8.0,,25196,,5480,57.2,"controllers' flip-flops free, as in the four-line block: global route over the placement 25,196 tracks over, 18% of the die above 100%, 869 mm; 296 ends failing to -292.4 ps on its wires before repair"
w256-place-3,3655988,place,30.6,0,,63,,5501,57.3,"controllers' flip-flops kept in their channels: global route over the placement 63 tracks over, 2.5% of the die above 100%, 599 mm; channel density 0.26; 86 ends failing to -137.5 ps before repair"
w256-route-1,3655988,final,16.9,0,10.1,0,0,6021,,"the derivative through the flow in about three minutes: 519.5 mm of wire, 0 routing violations, 48 hold buffers; views read back; the abstract drops in for the four-line block's; no sign-off configuration yet"
w256-synth-0,a1fbf15,synth,,,,,,,,"first wide RTL, synthesis with the wide SRAM's Liberty: 31,557 cells; revision 1's twelve runs pass on it with revision 1's cases"
w256-cycle-model-1,9388466,model,,,,,,,,"tests/test_wide_bank.py: 180 random streams of cuts, 173,893 write-backs, 47,587 reads that missed the macro, no stale other half; each of the four sources left out gives stale halves; the first RTL's choice of sources gave stale halves in 83 of 200 streams"
w256-cases-1,f24ae0c,model,,,,,,,,"model/cases.py --revision 1 --banks wide: the ten runs with rpt_tready high and busy_stall byte-equal to revision 1's; backpressure adds 28 cut events; a flat 7-cycle late bound had changed three runs with rpt_tready high"
w256-cases-2,6f85955,model,,,,,,,,"19 events of the wide bank's other paths added to backpressure (second-stage write-back source, served reads, reads behind a write-back); backpressure 546,880 to 548,336 cycles, 0.78 to 0.98 s in Verilator"
w256-bench-1,d6544eb,bench,,,,,,,,"make bench-w256 and bench-four-state-w256: twelve runs pass, 1.96 s and 3.13 s in all, drain 2,093 cycles (2,095 in backtoback); the write-back check bound into every wide controller"
w256-storm-1,11d6b73,bench,,,,,,,,"make bench-w256-storm: four seeds in both simulators, 64,577 to 175,462 write-backs a run, no stale half; on the first RTL (a1fbf15) every storm stopped on the check within 48,000 cycles"
w256-faults-1,516b5d8,bench,,,,,,,,"make bench-w256-faults: the check stops the bench on a controller that zeroes the other half, a word stage without each source, a missed read that ignores the write pins, and the three controller copies that other mutant seeds let pass (write_now, read_served, serve_flag) on backpressure"
w256-signoff-bench-1,d6544eb,signoff,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants: lines 99.3%, branches 96.6%, mutants 27 of 30 and 18 of 20, no survivor in wide_write_word"
w256-signoff-1,11d6b73,signoff,16.9,0,10.1,0,0,,58.7,"make LEVEL=purslane_snr_w256 signoff-level: SIGNOFF FAIL, clocks (clock-pin slew 61.1 ps at TT against 60 at 12 capture flip-flops of line 1, their leaf buffer 84 um below them outside the channel's region) and record (no row yet); own checks pass: drop-in, scan flush, four-state, SLVT 6.3%, idle/load 6.0%"
w256-cts-2,389ced1,final,20.1,0,8.7,0,0,,,"the tree's leaves whose loads are all in one channel group join it (99 buffers): signoff clocks and slack pass, largest clock-pin slew 55.4 ps"
w256-record-1,632c7e0,signoff,20.1,0,8.7,0,0,6038,58.7,"make LEVEL=purslane_snr_w256 signoff-record-level: SIGNOFF PASS, 29 checks; 38,614 placed cells, 528 mm of wire, 32.8 mW (SRAMs 26.7 mW, estimate), IR 0.47%, worst path log unit to formatter"
ci-15,389ced1,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH: pass in 1,042 s, with the derivative's bench, faults, sign-off bench and flow through placement"
w256-own-1,632c7e0,own,,,,,,,58.7,"make LEVEL=purslane_snr_w256 own-checks on the w256-record-1 layout: all pass; start 53.9%, drop-in, 8 chains flushed, 12 four-state runs, SLVT 6.1%, idle 6.0% (0.383 against 6.357 mW), 577 hold buffers (22 at the SRAM pins), SRAM clock 47.7 to 65.7 ps ahead at FF, clk 318.7 to 371.7 ps at SS"
ci-16,7cba5d1,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH, alongside signoff-17: pass in 2,780 s"
signoff-17,7cba5d1,signoff,17.7,0,8.7,0,0,6038,58.7,"release 1.5 candidate: make signoff in a clean checkout, three jobs at a time, 11,887 s (the first 46 minutes beside ci-16); SIGNOFF PASS with the release bars for purslane_snr (+106.7 ps), purslane_snr_1250 (+17.7 ps), purslane_snr_l2 (+35.6 ps), purslane_snr_rev1 and purslane_snr_rev1_1250 (frozen with the held layers) and purslane_snr_w256 (+20.1 ps setup, +8.7 ps hold), rebuilt and record at each; every own check of the four levels passes, the released levels equal to their releases' sums; the wide derivative's products give views/release-1.5; checkout left unchanged"
w256-paths-1,7cba5d1,signoff,20.1,0,,,,,,"make LEVEL=purslane_snr_w256 paths GRADE=w256 on signoff-17's layout and SS parasitics: no failing endpoint; accumulator loop +166.9 ps, tone_valid to the tone gate +149.6 ps, rpt_tready +89.7 ps, clock gate enables +36.7 ps"
ci-17,33eca56,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH, at the lowest priority alongside signoff-18: pass in 4,823 s"
signoff-18,33eca56,signoff,17.7,0,8.7,0,0,6038,58.7,"make signoff in a clean checkout, stopped before its end after about 9,100 s: SIGNOFF PASS with the release bars for all six configurations with signoff-17's check counts; level own checks of all four levels pass, the wide derivative's products equal to views/release-1.5; no grade's checks ended"
flow-equal-2,42e2248,final,,,,,,,,"the four-line block, the two-line derivative and the wide derivative rebuilt to their views with the flow scripts that place and clock each macro's own gate: every sum of views/release-1.2, views/release-1.3 and views/release-1.5 checks OK"
rev2-synth-1,25ab2ac,synth,,,,,,4214.5,52.5,"revision 2's RTL (revision 1's copy with a clock gate a macro) at 800 ps: 29,214 cells, 6,707 flip-flops, 583 clock gates of which 8 are the macro gates"
rev2-cts-1,work before 42e2248,cts,24.7,0,-48.2,,,,,"macro gates left on the tree while it was built: the tree builder hung their clock pins on a deep leaf; after the tuning's eight steps line 0's gates reached clknet_0_clk with hold into the macro pins -0.8 ps at FF, short of the 10 ps margin"
rev2-cts-2,42e2248,cts,12.5,0,-51.7,,,,,"macro gates off the tree with the macro pins, then hung on their bank gate's clock net and climbed as revision 0's copies do: every gate within four steps, macro clock 22 to 68 ps ahead of the bank controllers at SS; hold repaired on the global routes"
rev2-route-1,42e2248,final,14.5,0,10.4,0,0,5256,56.4,"flow's extraction at 800 ps after the ECO stage; 376 mm of wire, no router violation; a second build from synthesis gave the same GDS and netlist"
rev0-power-1,42e2248,signoff,,,,,,,,"signoff run --only power of purslane_snr.toml and purslane_snr_1250.toml on revision 0's rebuilt layout: power_mw 34.833 and 38.639, instance report for the before-and-after breakdown"
rev2-power-1,42e2248,signoff,,,,,,,,"signoff run --only power of revision 2's two configurations: power_mw 31.279 and 34.691, own 7.279 and 7.971 mW against revision 0's 10.833 and 11.919 (-32.8% and -33.1%); SRAM internal 4.184 to 0.764 mW, standard cells 5.593 to 5.483 mW (scripts/power_breakdown.py)"
rev2-record-1,42e2248,signoff,19.7,0,9.3,0,0,5256,56.4,"signoff run --record of purslane_snr_rev2.toml and _1250.toml on a clean checkout, side by side at four cores, 68 and 69 min: SIGNOFF PASS, 29 checks each; setup +108.7 ps at 889 ps, +19.7 ps at 800 ps; 33,039 placed cells, IR 0.35% and 0.39%, 31.28 and 34.69 mW"
rev2-bench-1,10b2dd0,bench,,,,,,,,"make bench-rev2 and bench-four-state-rev2: revision 1's twelve runs pass on revision 2 in both simulators with the pin and request monitors, longest 1.7 s and 2.0 s; each of line 0's macros 3,330 edges in 3,330 chip-enable cycles; no macro edge in the idle interval"
rev2-faults-1,10b2dd0,bench,,,,,,,,"make bench-rev2-faults: seven doctored bank controllers (a pin register that never clears, reads dropped, gates from the request, left open, from the write enable, report reads in every and every other free slot) each stopped by its named check in both simulators"
rev2-mutants-1,10b2dd0,signoff,,,,,,,,"signoff run --only coverage,mutants on revision 2: lines 99.2%, branches 96.3%, mutants 27 of 30 and 18 of 20 with the pin monitor in every mutant run; a macro gate enable tied to 1 and a pin register that never clears, planted in the mutant netlist, both stopped"
rev2-gatesim-1,10b2dd0,signoff,,,,,,,,"signoff run --only gatesim on revision 2's synthesised and final netlists: 24 of 24 items, 96 runs, with the pin monitor's lines in each log"
equivalence-1,f7a1b8c,place,,,,,,,,"make equivalence at purslane_snr, purslane_snr_l2 and purslane_snr_w256: EQUIVALENT at each, 1,214, 652 and 1,170 compare points (outputs and SRAM pins, registers free), none open; the input stage's product registers are no compare points there and are proven through the SRAM write data; revision 1 has no placement, so no run"
equivalence-2,42e2248,place,,,,,,,,"make LEVEL=purslane_snr_rev2 equivalence on a clean checkout: EQUIVALENT, 1,238 compare points, none open, 35 s"
ci-18,10b2dd0,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine: pass in 2,583 s, the parts one after another; over the 20 minutes aimed at"
rev2-own-1,42e2248,own,,,,,,,56.4,"revision 2's own checks on the rev2-record-1 layout (grade checks on the typical parasitics of rev2-power-1, equal to the full run's but for the date line): start 52.5%, drop-in and abstract equal to revision 0's, products equal to views/release-1.6, 8 chains flushed, 12 four-state runs; per grade SLVT 5.4%, idle/load 6.3%, standard cells 5.635 and 6.259 mW, idle 0.356 and 0.392 mW, own power 7.279 and 7.971 mW, all within their bounds; 444 hold buffers, none at the SRAM pins; macro enables +220 to +341 and +131 to +252 ps at SS; the idle tree check held counts per branch and failed (23 against 18 on axil_clk, 6 against 5 to the coarse gates) until it held branches that stand still in revision 0, which it passes (47 buffers against 46)"
rev2-power-faults-1,9538675,own,,,,,,,,"make LEVEL=purslane_snr_rev2 check-power-targets-faults at both grades: the breakdown at the other grade's counted power and with a 5 mW bound, the idle listing against a copy whose first switching branch stands still, and the comparison with a 1 mW bound each failed"
ci-19,7c01583,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine, make -j 3 ci: pass in 1,523 s; make test about 7.5 min, make ci 19.5 min with the levels started last"
ci-20,81d5196,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine, make -j 4 ci with the levels first: pass in 1,605 s; make test 10 min, make ci 17 min, its longest part the wide derivative's bench sign-off (mutants 328 s) and flow"
rev2-paths-1,42e2248,signoff,19.7,0,,,,,,"make LEVEL=purslane_snr_rev2 paths GRADE=rev2_1250 on rev2-record-1's layout and SS parasitics: no failing endpoint; accumulator loop +125.0 ps, tone_valid to the tone gate +119.6 ps, rpt_tready +29.6 ps, gate enables +47.4 ps, into the SRAM pins +250.5 ps"
rev2-mutants-2,6e97d4c,signoff,,,,,,,,"signoff run --only mutants --seed 2, 3 and 4 on revision 2: 26, 30 and 28 of 30, 14, 19 and 17 of 20; five mutants of the macro clocks and chip enables drawn, all caught; survivors in the bank controller: the read capture flag stuck at 1 (no output changes, since a capture is read only in the cycle after its flag asked for it; not decided by the proof), report_read_ready without its initialisation term, a gate's test enable inverted"
rev2-own-2,5850051,own,,,,,,,56.4,"make LEVEL=purslane_snr_rev2 grade-checks at both grades again, end to end with the scripts of 1acce81 on the same layout: exit 0 at each; figures as rev2-own-1, the idle tree check passing (47 buffers against 46, no branch that stands still in revision 0)"
signoff-19,01e3a41,signoff,17.7,0,8.7,0,0,6038,58.7,"release 1.6: make signoff in a clean checkout with nothing else on the machine, three jobs at a time, 12,407 s (jobs 36,052 s: sign-offs 22,250, grades' checks 11,514, layouts 1,454, level checks 834); SIGNOFF PASS with the release bars for all eight configurations: purslane_snr (+106.7 ps), purslane_snr_1250 (+17.7 ps), purslane_snr_l2 (+35.6 ps), purslane_snr_rev1 and purslane_snr_rev1_1250 (frozen 16 of 16), purslane_snr_w256 (+20.1 ps setup, +8.7 ps hold), purslane_snr_rev2 (+108.7 ps) and purslane_snr_rev2_1250 (+19.7 ps), rebuilt and record at each; every own check of the five levels and eight grades passes, every level's products equal to its sums; checkout left unchanged"
ci-21,2810e28,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine (right after signoff-19), make test beside make -j 4 ci after the shared patched copies: pass in 658 s; the model's 112 unit tests 250 s, mutant draws 148 and 172 s, the levels' equivalence runs ended 7 to 9 minutes in"
ci-22,2018e71,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine, as ci-21: pass in 647 s; the model's 112 unit tests 211 s"
ci-23,bc3f64e,ci,,,,,,,,".ci/run on a fresh clone of bc3f64e (the CI change of ef48136 on the RTL of b8dc3d4, a commit outside this history) with an empty HOME and a bare PATH, with revision 2's level part and revision 1's coverage, mutants and early sign-off added, pinned to six cores of a machine shared with other runs (load average 6.5 before, 16.5 after, up to 41 between): pass in 2,065 s, not an idle-machine figure and over the 20-minute aim; the model's 112 unit tests 382 s, make test done at 762 s; mutant draws 430 to 876 s; revision 2's early sign-off ended last"
directed-bench-1,6cea56b,bench,,,,,,,,"on a checkout whose RTL, model and cases equal those of 6cea56b: make bench-directed bench-directed-l2 bench-directed-rev1 bench-directed-w256 bench-directed-rev2: sync_load_reset and cut_after_close pass at every level in Verilator and the four-state simulator, 30 s with the builds; 27,375 and 373,761 cycles (27,343 in l2, 294,562 for revision 2's cut_after_close), drain 2,093 to 2,102 cycles; revision 2's line 3 bank A reaches three chip-enable cycles in a row"
directed-before-1,b8dc3d4,bench,,,,,,,,"the case files of 6cea56b for sync_load_reset and cut_after_close on the RTL of b8dc3d4 (make rev2-src in that checkout), every level in both simulators: all fail; sync_load_reset first at the read after the initialisation (SYNC_INDEX 0x000 against 0x200), then 0x000 in the sync symbol and sync_ok clear; cut_after_close first at group 0 of window 0 (overrun word after cuts of 1 and 4 tones), then three storms on the two-bank levels, nine more patterns on w256 until ten errors, and revision 2's pin monitor (four chip-enable cycles in a row)"
rel17-layout-1,451ae41,final,23.4,0,10.1,0,0,,,"make LEVEL=... signoff-products of the five levels from the repaired RTL (revision 1 with the ECO stage fix of 66766d6), then make release-views: flow slack at the closing period +23.4 / +10.1 ps (revision 0, 800 ps), +38.2 / +10.2 (two-line, 889 ps), +23.3 / +10.1 (wide, 889 ps), +17.7 / +10.2 (revision 2, 800 ps); route wire 379,863, 206,775, 561,721 and 395,252 um; revision 1 wired 11 spare gates (40 edits, 33 nets on M2-M5, held layers V5 and up unchanged); the first revision 1 run stopped on ODB-0369 (a spare cell's flag restored between two joining pins); every abstract byte-equal to release 1.6's; sums in views/release-1.7 (7c77812)"
rel17-record-1,7c77812,signoff,,,,,,,,"signoff run --record --only bench,size,routing,power,slack,exceptions,constrained,sdc,placement of the eight configurations on rel17-layout-1, four at a time beside other runs, 1,036 to 1,836 s each: setup / hold +119.2 / +9.2 ps (purslane_snr), +30.2 / +9.2 (_1250), +42.9 / +7.9 (_l2), as revision 0 (rev1, rev1_1250), +28.9 / +7.5 (_w256), +112.4 / +9.9 and +23.4 / +9.9 (rev2, rev2_1250); wire up to 6.2% over the last record (wide), so the figures were renewed (e8a8221)"
rel17-power-1,e8a8221,own,,,,,,,,"scripts/power_compare.py on rel17-layout-1 with the TT parasitics of rel17-record-1: revision 2 5.791 / 0.395 mW (1.125 GHz) and 6.433 / 0.436 mW (1.25 GHz) on the workload and in idle, over revision 0's 5.757 / 0.388 and 6.394 / 0.426 mW that it is held to, with 49 tree buffers switching in idle (29 on clk's free tree, among them four new free-running load flags of line control); revision 0's own layout 5.703 / 0.385 mW at 1.125 GHz, 58 tree buffers in idle"
rel17-power-2,d5aa285,own,,,,,,,,"revision 2 with line control's load flag on the pipeline clock, laid out from the patch of d5aa285 (route wire 389,018 um, flow slack +29.1 / +10.3 ps at 800 ps), power_mw 31.271 from signoff run --only power, and scripts/power_compare.py on its TT parasitics: 5.634 / 0.318 mW at 1.125 GHz and 6.258 / 0.350 mW at 1.25 GHz, at or below revision 0's bounds"
test-main-1,c82a824,bench,,,,,,,,"make -k test on the checkout: exit 0 in 599 s beside four sign-offs; every level's sign-off runs, long runs and the two directed runs in both simulators pass; 139 unit tests"
signoff-20,aae4ff4,signoff,30.2,0,7.5,0,0,6090,58.9,"release 1.7: make signoff in a clean checkout beside revision 2's run, SIGNOFF PASS with the release bars for purslane_snr (+119.2 / +9.2 ps), purslane_snr_1250 (+30.2 / +9.2), purslane_snr_l2 (+42.9 / +7.9), purslane_snr_rev1 and _rev1_1250 (frozen 16 of 16); SIGNOFF FAIL for purslane_snr_w256 (+28.9 / +7.5 ps; clocks: port skew 52.8 ps against 44.45, clock-pin slew 65 ps against 60 at TT) and its starting utilisation 54.1%; revision 2's superseded jobs stopped, after which the schedule started no job and ended at 8,899 s; the grades' checks and revision 1's level checks then ran in the same checkout with the jobs' commands, all passing (levels 91 to 132 s, grades 1,462 to 1,879 s); every product equal to views/release-1.7"
rev2-release-1,d5aa285,signoff,35.7,0,9.5,0,0,5248,56.5,"revision 2's jobs of make signoff by their commands in a clean checkout of d5aa285 (layout, both sign-offs at -j 3 beside signoff-20, level checks, both grades' checks with revision 0's build of signoff-20 linked in): SIGNOFF PASS with the release bars, 30 checks each, +124.7 / +9.5 ps at 889 ps and +35.7 / +9.5 ps at 800 ps, 5,498 and 5,515 s; products equal to views/release-1.7; standard cells 5.634 / 0.318 and 6.258 / 0.350 mW, own 7.271 and 7.963 mW (-32.5% and -32.9%), 40 tree buffers in idle against 58, 573 hold buffers, enables +206 to +323 and +117 to +234 ps"
rel17-paths-1,aae4ff4,signoff,30.2,0,,,,,,"make paths of revision 0 (1125, 1250), the two-line derivative, revision 1 (rev1_1125, rev1_1250) and the wide derivative on signoff-20's layouts and parasitics: no failing endpoint; tone_valid to the tone gate +153.2 / +64.2 ps, rpt_tready +125.3 / +36.3 ps (revision 0), +195.7 and +79.6 ps (two-line), +152.7 and +97.2 ps (wide); revision 1's busy state to the read data +183.2 / +94.2 ps"
ci-24,2366541,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine (load average 0.4 at the start): failed after 1,095 s, since the wide derivative's placement checks failed on its start utilisation of 54.1%, which signoff/pending lists; make test passed (139 unit tests in 296 s); the CI parts that had not started were not run"
ci-25,7e0cbe5,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine (load average 1.5 at the start), with revision 2's level part and revision 1's coverage, mutants and early sign-off: pass in 1,184 s, within the 20 minutes aimed at; make test beside make -j 4 ci, the model's 139 unit tests 390 s; four equivalence runs EQUIVALENT; the wide derivative's start printed as open"
w256-diag-1,adaae48,own,,,,,,,,"release 1.7's wide layout read with the flow's extraction by scripts outside the repository: clk registers 301 to 455 ps at SS (mean 320.8); 25 ungated registers on one sub-branch at 370 to 376 ps (tone_valid's at 375.3, 333.0 against a mean of 326.9 on the tree's placement estimate), two of its nets routed 38 and 33 um over their half-perimeters; line 0's address flip-flops at 449 to 456 ps behind a buffer at the pins; the write-data flip-flops with the worst clock-pin slew driven by enable gates at the foot of the band, 80 um below them; the repaired RTL's cells 4,741.7 um2 against 4,709.5, 19.7 of it in the report engine"
w256-synth-2,7885a12,synth,-98.9,-18015.1,,,,4685,53.9,"the wide derivative's RTL of release 1.7 built three ways by a copy of tools/synth.tcl as 7885a12 has it, at 4 threads (synthesis estimate, area by Liberty with the macros): -goal area 15,749.3 um2 and -147.5 ps (the balanced build kept); -effort high 15,701.4 um2 and -202.1 ps; -effort high -goal area 15,692.7 um2 and -98.9 ps, 31,369 cells, taken; the four-line block with no options byte-equal to release 1.7's netlist"
w256-layout-2,7885a12,final,21.2,0,9.4,0,0,,58.7,"make LEVEL=purslane_snr_w256 final and signoff-products: start 53.9%, placed 57.2% before repair, 58.7% after the ECO; enable gates in the channel groups (3,457 and 3,473 cells); tree estimate 309.6 to 349.1 ps, largest register slew 77.3 ps; the ECO moved tone_valid's register from 381.0 to 333.2 ps against a mean of 339.6 ps; 513,890 um of wire, 0 routing violations; register clock pins at most 42.9 ps at TT by the flow's extraction; equivalence EQUIVALENT"
w256-clocks-1,7885a12,signoff,29.3,0,7.8,,,,,"signoff run --only clocks,slack,electrical on w256-layout-2 with the two pending rows still listed: clocks 16 of 16 items passed (port skew 8.6 ps at SS, clock-pin slew 41.0 ps at TT, 0 of 7,506 pins over) and failed only on the rows that listed the misses; slack 36 of 36; electrical 13 of 13"
w256-record-2,a9b4903,signoff,29.3,0,7.8,0,0,6031,,"signoff run --record --only bench,size,routing,power,slack,exceptions,constrained,sdc,placement on w256-layout-2: 31,365 synthesised cells, 6,030.7 um2, 513,988 um of wire, 33.015 mW; reset exceptions end at 8 endpoints against 10"
ci-26,7885a12,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH, at lowest priority beside w256-record-2 (load average up to 22): pass in 1,361 s; 139 unit tests in 480 s"
w256-release-1,a9b4903,signoff,29.3,0,7.8,0,0,6031,58.7,"release 1.8: make signoff SIGNOFF_LEVELS=purslane_snr_w256 SIGNOFF_CORES=8 in a clean checkout with nothing else on the machine, exit 0 after 3,852 s: products equal views/release-1.8 (layout 370 s); SIGNOFF PASS with the release bars, 30 checks, +29.3 / +7.8 ps, port skew 8.6 ps at SS, clock-pin slew 41.0 ps at TT (1,948 s); level checks pass (start 53.9%, 134 s); grade checks pass (1,531 s): clk 317.7 to 391.4 ps at SS, SLVT 6.2%, idle 6.9% (0.450 against 6.555 mW), 808 hold buffers, SRAM lead 59.1 to 67.1 ps at FF"
w256-paths-2,a9b4903,signoff,29.3,0,,,,,,"make LEVEL=purslane_snr_w256 paths GRADE=w256 on w256-release-1's layout and SS parasitics: no failing endpoint; accumulator loop +220.2 ps, tone_valid to the tone gate +202.5 ps, rpt_tready +85.7 ps, clock gate enables +48.6 ps, into the SRAM pins +175.5 ps"
ci-27,d613507,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME and a bare PATH on an idle machine (load average 0.3 at the start): pass in 1,053 s; 139 unit tests in 262 s; the wide derivative's start checked as met, four equivalence runs EQUIVALENT"
flow-equal-2,d613507,own,,,,,,,,"the changed scripts on release 1.7's inputs of the other levels, outside make: tools/synth.tcl with no options gives revision 0's, the two-line derivative's and revision 2's netlists equal to views/release-1.7; flow/floorplan.tcl without channel flops and flow/eco.tcl without a port limit, on the synthesised netlist and the routed database of release 1.7, give floorplan and ECO DEFs byte-equal to those of the release builds at the three levels"
w256-cts-3,work before 596e7c1,route,,,,,,,,"the wide derivative with the tree's rule for channel leaves applied again until no buffer joins, so that buffers feeding both enable gates and channel leaves follow them (not committed): 178 buffers joined their group in five rounds against 119; on the routes clk's mean arrival at SS came to 366.9 ps against 339.6, and the ECO stage stopped on u_input_stage.high_square_q[7], a port register 41.5 ps before the mean; the rule stays as committed"
signoff-21,00a8b15,signoff,29.3,0,7.8,0,0,6031,58.7,"release 1.9: make signoff in a clean clone with nothing else on the machine, three jobs at a time, exit 0 after 13,957 s (jobs 40,098 s: sign-offs 24,647, grades' checks 13,570, layouts 1,267, level checks 614); SIGNOFF PASS with the release bars for all eight configurations: purslane_snr (+119.2 / +9.2 ps), purslane_snr_1250 (+30.2 / +9.2), purslane_snr_l2 (+42.9 / +7.9), purslane_snr_rev1 and _rev1_1250 (frozen 16 of 16), purslane_snr_w256 (+29.3 / +7.8), purslane_snr_rev2 (+124.7 / +9.5) and _rev2_1250 (+35.7 / +9.5); lock not applicable (no locked copy beside the clone); every own check passes and every product equals its sums; peak memory 34.3 GB; worst setup and area in this row are the wide derivative's"
signoff-21-lock,00a8b15,signoff,,,,,,,,"signoff lock (LOCK PASS, 0 of 55 files missing or changed) and signoff run --only lock for each of the eight configurations in signoff-21's clone after the run: lock passed at each"
signoff-21-paths,00a8b15,signoff,,,,,,,,"make paths at the eight grades on signoff-21's layouts and parasitics: no failing endpoint; tone_valid to the tone gate +153.2 / +64.2 ps (revision 0), +195.7 (two-line), +202.5 (wide); rpt_tready +125.3 / +36.3, +79.6, +85.7 ps"
eco-drill-8,00a8b15,eco,,,,0,0,5235,,"the drill on signoff-21's release 1.9 layout in its clone: the query moved 23 of net380's 46 loads behind spare_88_buf4_0; 0 cells added or moved, 3 nets rerouted (the only nets changed in the DEF); the drill's sign-off at 1.125 GHz and 1.25 GHz: frozen (0 changes in logic, base layers, pins, outline), equiv, routing, slack, electrical, drc, lvs PASS at each (SIGNOFF PARTIAL, 7 checks run); setup +119.2 / +30.2 ps, hold +9.2 ps, as the release; moved loads setup at SS +428.1 to +370.6 ps at 1.125 GHz and +339.1 to +281.6 ps at 1.25 GHz, hold at FF +120.2 to +141.7 ps; kept loads +297.7 to +325.8 / +208.7 to +236.8 ps setup, +113.2 to +104.6 ps hold (router's extraction); 1,356 s"
directed-before-2,13cd0a3,bench,,,,,,,,"the cut_after_close cases of b80eaad (56 patterns, 41 on revision 2 from 9852c52) on the RTL of release 1.9 in a worktree: the wide derivative fails four patterns at group 1 ((9, 1, 2) with the nine-tone symbol from C + 1, C + 2 and C + 3, and the storm (9, 2, 1, 3)), beat 0x07FFFFFF where the model gives the exact code, and its OVERRUN read; the four-line block passes in both simulators; revision 2 stops on its pin monitor (four chip-enable cycles) at the cut after 17 tones, which the old guard keeps"
rel20-layout-1,b80eaad,final,,,,0,0,,,"make LEVEL=... signoff-products for every level on the guard up to group 7: flow setup / hold at the layout constraints +17.8 / +10.1 ps (revision 0 and 1 at 800 ps), +29.8 / +10.3 (two-line), +32.5 / +10.2 (wide), +25.7 / +10.1 ps (revision 2 at 800 ps); the wide derivative's ECO stage first stopped on a port register at 507.4 ps against a mean of 319.2 ps, an estimate after earlier pins had moved, and with the registers judged before any move 18 tone-bus registers climbed, all within 8.2 ps of the mean after the reroute; revision 1's metal-only stage first changed V5 and M6 of rpt_tvalid's net (a via moved one track) and passed with M2 to M6 and V6 held; sums in views/release-2.0"
rel20-record-1,b80eaad,signoff,,,,,,,,"signoff run --only routing --record on rel20-layout-1's layouts: wire length 201,251 um (two-line, was 206,781), 534,173 um (wide, was 513,988), 377,920 um (revision 2 at both grades, was 395,253); each beyond the record check's 2%; the other recorded figures were not renewed"
directed-bench-2,9852c52,bench,,,,,,,,"make test on the guard up to group 7: pass; cut_after_close with 56 patterns at every level (41 on revision 2) in both simulators, every beat exact"
signoff-22,9852c52,signoff,23.5,0,-6.4,0,0,6119,59.0,"release 2.0: make signoff in a clean clone with the locked limits beside it, exit 2 after 11,879 s; SIGNOFF PASS with the release bars for purslane_snr (+112.5 / +8.3 ps), purslane_snr_1250 (+23.5 / +8.3), purslane_snr_rev1 and _rev1_1250 (+112.5 / +23.5, hold +8.8, frozen 14 of 14), purslane_snr_rev2 (+115.1 / +8.8) and _rev2_1250 (+26.1 / +8.8); purslane_snr_l2 FAIL on the record alone (excepted_endpoints 12 against 10; +40.0 / +7.7 ps); purslane_snr_w256 FAIL: clock-pin slew 87.7 ps at TT on 15 pins, hold in shift -6.4 ps at FF from rst_n (setup +30.3, func hold +9.5 ps, port skew 35.0 ps); lock passed at each; every own check passed; worst setup, hold and area in this row are the 1.25 GHz grade's and the wide derivative's"
rel20-record-2,0f1c7e2,signoff,,,,,,,,"signoff run --only exceptions --record for purslane_snr_l2 on the layout of b80eaad: excepted_endpoints 12 (was 10), exceptions 8 and max_delays 2.667 ns unchanged; 1,129 s beside signoff-22"
signoff-22-l2,0f1c7e2,signoff,40.0,0,7.7,0,0,4070,57.9,"make signoff SIGNOFF_LEVELS=purslane_snr_l2 in a clean clone with the locked limits beside it: exit 0 after 2,830 s of jobs (47 min), beside signoff-22; SIGNOFF PASS with the release bars, 30 checks; own checks pass, products equal views/release-2.0; idle 10.4% (0.270 against 2.599 mW), 432 hold buffers, clock-pin slew 39.9 ps"
