# Purslane-SNR

Release 1.2 is commit 7283e3e: a clean checkout of it passes `make signoff` with the
release bars at both speed grades, `rebuilt` and `record` included (run signoff-13,
`runs/release-1.2.rst`). It adds a 1.25 GHz speed grade: one layout, closed at 800 ps on
release 1.1's outline and pins, is signed off at 1.125 GHz with the specification's limits
and at 1.25 GHz with the grade's limits (`runs/speed_grade_1250.rst`). The RTL is
that of 1.1 and 1.0 (frozen at a44a946); synthesis now maps it for 800 ps, the tone gate
stands by the west pins, and hold is repaired first on the global routes, which takes the
hold buffers from 561 to 381. The abstract is byte-equal to release 1.1's, so the block
drops into the same place on the chip. Release 1.1 is commit 3aaa2ef (run signoff-11,
`runs/release-1.1.rst`), and release 1.0 is commit 3c59f9e (run signoff-7,
`runs/release-1.0.rst`); both stay buildable from their commits.

Purslane-SNR is the per-tone SNR, Hlog and quiet-line-noise accumulator of a 16-line G.fast
distribution-point chip. One instance serves four lines: it takes the equalizer's tone
stream at one tone a cycle, accumulates per line and per group of eight tones the error
power, the quiet-line noise and the channel estimate in eight single-port SRAMs, and at the
end of each measurement window sends SNR, QLN and Hlog in the G.fast test-parameter formats
on a 32-bit AXI4-Stream port. Configuration is on AXI4-Lite. The block is hardened flat on
ASAP7, in two speed grades from one layout: 1.125 GHz and 1.25 GHz.

![Layout of purslane_snr](doc/layout.png)

## Targets and results

All figures are from run signoff-12, `make signoff-record` on the release 1.2 layout
(commit b4b0c13 for the 1.125 GHz grade and 684cf02 for the 1.25 GHz grade, whose design
file gives the bench that grade's periods; the layout is the same), and from
`make own-checks` on the same layout. Each grade ended in SIGNOFF PASS, and every one of
the project's own checks passed. Run signoff-13, `make signoff` in a clean checkout of
7283e3e, gave the same figures and the same layout, with the release bars and the record
compared (`runs/signoff-13_excerpt.txt`). The design is signed off at both grades.

| Target | Limit, 1.125 GHz / 1.25 GHz | Measured at 1.125 GHz | Measured at 1.25 GHz |
|---|---|---|---|
| Compute clock, setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps / 800 ps, slack >= 0 | +106.7 ps (func), +3,586 ps (shift at 100 MHz) | +17.7 ps (func), +3,586 ps (shift) |
| Hold at FF, 8 ps uncertainty | slack >= 0; the block keeps 6 ps for flat timing at the chip | +9.9 ps (func and shift) | +9.9 ps (func and shift) |
| AXI4-Lite clock, clk / 2, synchronous | 1,778 ps / 1,600 ps | met in the same timing runs; 20 ps port skew allowed between the clocks | met |
| Port budgets: tone bus 355 ps, report stream 445 ps, AXI4-Lite 800 ps | from the mean clock arrival, the same in time at both grades | met (sign-off checks sdc, slack, clocks); port skew 15 ps; `tone_valid` to the tone gate +213.6 ps, `rpt_tready` +114.4 ps | met; `tone_valid` to the tone gate +124.6 ps, `rpt_tready` +25.4 ps (`make paths` on sign-off's parasitics) |
| Clock tree, per clock at SS | own report | clk 305 to 329 ps (skew 24 ps), axil_clk 311 to 315 ps (skew 4 ps); clock-pin slew 37 ps at TT | the same |
| SLVT share | at most 32% of cells | 8.1% | 8.1% |
| Idle standard-cell power against the sustained workload, TT | at most 15% | 6.7% (0.388 mW against 5.757 mW) | 6.7% (0.426 mW against 6.394 mW) |
| Total power on the workload, TT | none | 34.8 mW, of which SRAMs 29.2 mW with 3 mW each counted for IR drop (estimate: typical-only SRAM views) | 38.6 mW, of which SRAMs 32.4 mW with 3.34 mW each counted for IR drop (estimate) |
| Static IR drop | at most 3% per rail; 3 mW / 3.34 mW per SRAM | 0.38% | 0.42% |
| Report drain | within 8,192 cycles of the close | 2,095 cycles at most (`bench_max_drain_cycles`) | 2,095 cycles at most |
| Outline | rectangle, aspect 1:1 to 1.4:1; die area at most 31,000 um2; the same die and pins as release 1.1 | 204.8 x 151.2 um die (30,961 um2), 200.4 x 146.9 um core (aspect 1.36); abstract equal to release 1.1's (own drop-in check) | the same |
| Starting utilisation | 53% | 52.5% (56.3% placed, before fillers) | the same |
| Size | about 50,000 cells, ceiling 100,000 | 29,232 synthesised, 32,928 placed (381 of them hold buffers, 990 spare cells), 8 SRAM macros, `LINES` = 4 | the same |
| Pins | tone bus west; reports and AXI4-Lite east | as required (own floorplan check) | the same |
| Layers | signals M1 to M7; M8 and M9 power | signals on M2 to M7; supply pins on M9 | the same |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS pass, 0 router violations | the same |
| Bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.2% lines, 96.3% branches; 27 of 30 and 18 of 20 mutants | the same RTL and bench |

Timing near the SRAMs rests on their typical-only views with a 10% derate, and SRAM power
on their abstract Liberty, so those figures are estimates. The DRC deck ran on 68 of the
die's 336 windows, as the sign-off samples a die of this size, and LVS treats the SRAMs as
black boxes, since the platform has no layout for them. The size is below the planned
50,000 cells because the function at the largest accepted `LINES` needs no more
(`doc/plan.rst`, Sizes). The setup slack of the 1.25 GHz grade, +17.7 ps, is set by the log
unit's output into the formatter; at TT and FF the `rpt_tready` port path has the least
slack.

Closed: every target of the statement of work at both grades, the outline goal, the drop-in
of the abstract, the hold margin for flat timing at the chip, and the hand-off views, which
`make views` builds and reads back and `views/` keeps. Open: nothing fails. What rests on
estimates or samples is listed in `runs/release-1.2.rst`.

The RTL freeze stands at the RTL of commit a44a946, declared again for release 1.2 at
commit b4b0c13. Every later change to `rtl/` needs a reason from a report, a review case or
a failing test, named in its commit message and in a run record under `runs/`.

## Documents

- `doc/plan.rst`: the design plan, with the block diagram, pipeline, bank schedule,
  clocking, power intent, floorplan, sizes and budgets.
- `doc/interface.rst`: ports, registers, report formats, resets and the outcome wherever
  requests meet.
- `doc/verification.rst`: the reference model, the testbench, the case files and what
  each run covers.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that
  cover them.
- `doc/integration.rst`: the hand-off views and what chip integration must provide.
- `runs/`: the table of layout and sign-off runs and a record of each run that decided
  something.
- `tools/README.rst`: the tools and their versions, and which tool runs each step.

## Building and testing

The project needs the chip machine's installed tools: the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their versions and
steps, Verilator, OpenROAD, KLayout and the `signoff` command, which is the project's
sign-off. The ASAP7 platform is read in place from the installed flow scripts.

| Command | What it does |
|---|---|
| `make test` | The test command: the model's unit tests, the nine sign-off bench runs in Verilator and in the four-state simulator, and the long run |
| `make synth floorplan place` | Synthesis, floorplan with power grid and scan flip-flops, placement with scan chains |
| `make cts route eco final gds` | Clock trees, routing, the ECO stage, fill, final DEF and GDS |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then `signoff run` at each speed grade with the release bars, its figures compared with `runs/signoff.csv`, and the project's own checks (`make own-checks`: utilisation, drop-in against release 1.1's abstract, scan flush, four-state bench, and for each grade the clock report, SLVT share, idle power, hold buffers by class and SRAM lead) |
| `make signoff-record` | The same sign-off at each grade, writing its figures to `runs/signoff.csv` for later comparisons |
| `make views` | Hand-off views of the final layout: LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each grade and GDS (`doc/integration.rst`) |
| `make release-views` | Copies the built LEF, Liberty and SDC into `views/`, which every whole sign-off holds equal to the rebuilt ones |
| `make sram-lead`, `make hold-buffers`, `make paths` | The SRAM clock lead at SS and FF with setup and hold at the macro pins, the hold buffers by class, and the failing endpoints by unit with the named paths, at the grade that `GRADE=1125` or `GRADE=1250` names (1250 by default) |
| `make eco-drill`, `make signoff-eco-drill` | The metal-only ECO stage on a copy of the final layout with edits drawn from a query on that layout (`scripts/eco_drill_edits.tcl`), and its own sign-off against the release layout |
| `make ci` | What CI runs: sign-off of lock, design, bench and mutants, the flow through placement with its checks, equivalence and the early sign-off |

`build/` holds every product; it is not committed, and `make signoff` rebuilds all of it.
