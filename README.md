# Purslane-SNR

Release 1.1 is commit 3aaa2ef: a clean checkout of it passes `make signoff` with the release
bars, `rebuilt` and `record` included (run signoff-11). Release 1.0 is commit 3c59f9e, and
stays buildable from it (run signoff-7, `runs/release-1.0.rst`). Release 1.1 keeps the RTL
of 1.0 (frozen at a44a946) and changes the layout: the SRAM clock lead is set at the fast
corner, which takes the hold buffers from 2,440 to 561, the block carries 99 groups of spare
cells with a metal-only ECO stage tried on a drill, and the abstract, the timing models and
the SDC are kept in `views/` (`runs/release-1.1.rst`).

Purslane-SNR is the per-tone SNR, Hlog and quiet-line-noise accumulator of a 16-line G.fast
distribution-point chip. One instance serves four lines: it takes the equalizer's tone
stream at one tone a cycle, accumulates per line and per group of eight tones the error
power, the quiet-line noise and the channel estimate in eight single-port SRAMs, and at the
end of each measurement window sends SNR, QLN and Hlog in the G.fast test-parameter formats
on a 32-bit AXI4-Stream port. Configuration is on AXI4-Lite. The block is hardened flat on
ASAP7 at 1.125 GHz.

![Layout of purslane_snr](doc/layout.png)

## Targets and results

All figures are from run signoff-10, `make signoff-record` on the release 1.1 layout
(commit 8135f34, whose build inputs are those of release 1.1). It ended in SIGNOFF PASS (29
checks passed, `rebuilt` among them), and every one of the project's own checks passed.
Run signoff-11, `make signoff` in a clean checkout of 3aaa2ef, gave the same figures and
the same layout, with the release bars and the record compared
(`runs/signoff-11_excerpt.txt`). The design is signed off.

| Target | Limit | Measured (signoff-10, 8135f34) |
|---|---|---|
| Compute clock, setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps, slack >= 0 | +35.4 ps (func), +3,645 ps (shift at 100 MHz) |
| Hold at FF, 8 ps uncertainty | slack >= 0; the block keeps 6 ps for flat timing at the chip | +9.8 ps (func and shift) |
| AXI4-Lite clock, clk / 2, synchronous | 1,778 ps | met in the same timing runs; 20 ps port skew allowed between the clocks |
| Port budgets: tone bus 355 ps, report stream 445 ps, AXI4-Lite 800 ps | from the mean clock arrival | met (sign-off checks sdc, slack, clocks); port skew 15 ps |
| Clock tree, per clock at SS | own report | clk 295 to 320 ps (skew 25 ps), axil_clk 307 to 317 ps (skew 10 ps); clock-pin slew 37 ps at TT |
| SLVT share | at most 32% of cells | 4.4% |
| Idle standard-cell power against the sustained workload, TT | at most 15% | 5.9% (0.330 mW against 5.585 mW) |
| Total power on the workload, TT | none | 34.7 mW, of which SRAMs 29.2 mW with 3 mW each counted for IR drop (estimate: typical-only SRAM views) |
| Static IR drop, 3 mW per SRAM | at most 3% per rail | 0.37% |
| Report drain | within 8,192 cycles of the close | 2,095 cycles at most (`bench_max_drain_cycles`, run signoff-10) |
| Outline | rectangle, aspect 1:1 to 1.4:1; die area at most 31,000 um2 | 204.8 x 151.2 um die (30,961 um2), 200.4 x 146.9 um core (aspect 1.36) |
| Starting utilisation | 53% | 52.3% (56.1% placed, before fillers) |
| Size | about 50,000 cells, ceiling 100,000 | 28,670 synthesised, 32,263 placed (561 of them hold buffers, 990 spare cells), 8 SRAM macros, `LINES` = 4 |
| Pins | tone bus west; reports and AXI4-Lite east | as required (own floorplan check) |
| Layers | signals M1 to M7; M8 and M9 power | signals on M2 to M7; supply pins on M9 |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS pass, 0 router violations |
| Bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.2% lines, 96.3% branches; 27 of 30 and 18 of 20 mutants |

Timing near the SRAMs rests on their typical-only views with a 10% derate, and SRAM power
on their abstract Liberty, so those figures are estimates. The DRC deck ran on 68 of the
die's 336 windows, as the sign-off samples a die of this size, and LVS treats the SRAMs as
black boxes, since the platform has no layout for them. The size is below the planned
50,000 cells because the function at the largest accepted `LINES` needs no more
(`doc/plan.rst`, Sizes).

Closed: every target of the statement of work, the outline goal, the hold margin for flat
timing at the chip, and the hand-off views, which `make views` builds and reads back and
`views/` keeps. Open: nothing fails. What rests on estimates or samples (the SRAM's
typical-only views, 68 of 336 DRC windows, LVS with the SRAMs as black boxes) is listed in
`runs/release-1.1.rst`.

The RTL is frozen at commit a44a946. Every later change to `rtl/` needs a reason from a
report, a review case or a failing test, named in its commit message and in a run record
under `runs/`.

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
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then `signoff run` with the release bars, its figures compared with `runs/signoff.csv`, and the project's own checks (`make own-checks`: clock report, utilisation, SLVT share, idle power, scan flush, four-state bench, hold buffers by class) |
| `make signoff-record` | The same sign-off, writing its figures to `runs/signoff.csv` for later comparisons |
| `make views` | Hand-off views of the final layout: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS (`doc/integration.rst`) |
| `make release-views` | Copies the built LEF, Liberty and SDC into `views/`, which every whole sign-off holds equal to the rebuilt ones |
| `make sram-lead`, `make hold-buffers` | The SRAM clock lead at SS and FF with setup and hold at the macro pins, and the hold buffers by class |
| `make eco-drill`, `make signoff-eco-drill` | The metal-only ECO stage on a copy of the final layout with edits drawn from a query on that layout (`scripts/eco_drill_edits.tcl`), and its own sign-off against the release layout |
| `make ci` | What CI runs: sign-off of lock, design, bench and mutants, the flow through placement with its checks, equivalence and the early sign-off |

`build/` holds every product; it is not committed, and `make signoff` rebuilds all of it.
