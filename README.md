# Purslane-SNR

Purslane-SNR is the per-tone SNR, Hlog and quiet-line-noise accumulator of a 16-line G.fast
distribution-point chip. One instance serves four lines: it takes the equalizer's tone
stream at one tone a cycle, accumulates per line and per group of eight tones the error
power, the quiet-line noise and the channel estimate in eight single-port SRAMs, and at the
end of each measurement window sends SNR, QLN and Hlog in the G.fast test-parameter formats
on a 32-bit AXI4-Stream port. Configuration is on AXI4-Lite. The block is hardened flat on
ASAP7 in two speed grades from one layout, 1.125 GHz and 1.25 GHz. Four more levels share
its RTL: the two-line derivative `purslane_snr_l2` (four SRAMs, its own outline), revision 1
of the four-line block (one more status bit, `STATUS` [2] `REPORT_BUSY`, made in metal only
on revision 0's layout), the derivative `purslane_snr_w256`, which keeps the four-line
block's outline and pins with one 256 x 256 SRAM per line, and revision 2 of the four-line
block, revision 1's function laid out again with a clock gate for each SRAM, which cuts the
block's own workload power by a third (layout `doc/layout_rev2.png`).

![Layout of purslane_snr](doc/layout.png)

## Targets and results

Every figure below is from run signoff-22, `make signoff` in a clean checkout of commit
9852c52 with the locked limits beside it, except the two-line derivative's, which are from
run signoff-22-l2, `make signoff` of that level alone in a clean checkout of commit 0f1c7e2
(release 2.0). Between the two commits only the two-line derivative's recorded figures
changed: signoff-22 passed every check of that level but the comparison with the record,
since its netlist's reset synchronizer puts one more gate behind `rst_n` and the excepted
endpoints rose from 10 to 12. Both runs rebuilt their levels from the RTL to GDS and the
hand-off views, ECOs included, and ran the sign-off with the release bars and every own
check. Revision 0, revision 1 and revision 2 at both grades and the two-line derivative end
in SIGNOFF PASS with every own check passed, and are signed off. **The wide derivative is not
signed off in release 2.0**: its sign-off fails the clock-pin slew and hold in shift mode
(`signoff/pending`, `runs/release-2.0.rst`). Named paths of earlier releases (`make paths`)
were not measured again on these layouts.

| Target | Limit | `purslane_snr`, 1.125 GHz | `purslane_snr_1250` | `purslane_snr_l2`, 1.125 GHz | `purslane_snr_rev1` and `purslane_snr_rev1_1250` | `purslane_snr_w256`, 1.125 GHz | `purslane_snr_rev2` and `purslane_snr_rev2_1250` |
|---|---|---|---|---|---|---| --- |
| Compute clock, setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 889 ps (800 ps for the 1.25 GHz grade), slack >= 0 | +112.5 ps (func), +3,592 ps (shift at 100 MHz) | +23.5 ps (func), +3,592 ps (shift) | +40.0 ps (func), +3,711 ps (shift) | +112.5 / +23.5 ps (func), +3,592 ps (shift) | +30.3 ps (func), +3,624 ps (shift) | +115.1 ps (func at 889 ps), +26.1 ps (func at 800 ps), +3,550 ps (shift) |
| Hold at FF, 8 ps uncertainty | slack >= 0; each level keeps 6 ps for flat timing at the chip | +8.3 ps (func and shift) | +8.3 ps (func and shift) | +7.7 ps (func and shift) | +8.8 ps (func and shift, both grades) | **not met**: +9.5 ps (func), -6.4 ps (shift, `rst_n` to the reset synchronizer) | +8.8 ps (func and shift) |
| AXI4-Lite clock, clk / 2, synchronous | 1,778 ps (1,600 ps) | met in the same timing runs; 20 ps port skew allowed between the clocks | met | met | met | met | met |
| Port budgets: tone bus 355 ps, report stream 445 ps, AXI4-Lite 800 ps | from the mean clock arrival, the same in time at both grades | met (sign-off checks sdc, slack, clocks); port skew 6.5 ps | met | met; port skew 15.2 ps | met, as revision 0 | met; port skew 35.0 ps, with 18 tone-bus registers moved one tree buffer up by the ECO stage | met; port skew 10.8 ps |
| Clock tree, per clock at SS | own report | clk 286 to 304 ps (skew 19 ps), axil_clk 279 to 288 ps (skew 9 ps); clock-pin slew 33.9 ps at TT | the same | clk 304 to 333 ps (skew 29 ps), axil_clk 303 to 307 ps (skew 4 ps); clock-pin slew 39.9 ps | as revision 0 | **not met**: clock-pin slew 87.7 ps at TT on 15 pins (the moved tone-bus registers); clk 304 to 418 ps (skew 113 ps), axil_clk 312 to 318 ps (skew 6 ps) | clk 306 to 330 ps (skew 24 ps), axil_clk 308 to 311 ps (skew 3 ps); clock-pin slew 31.5 ps at TT |
| SLVT share | at most 32% of cells | 6.0% | 6.0% | 3.6% | 6.0% | 9.8% | 4.8% |
| Idle standard-cell power against the sustained workload, TT | at most 15% | 5.7% (0.323 mW against 5.629 mW); 38 tree buffers switch in idle | 5.7% (0.355 mW against 6.252 mW) | 10.4% (0.270 mW against 2.599 mW, two lines at 35% of cycles); 32 tree buffers switch in idle | 5.7% (0.323 against 5.630 mW) / 5.7% (0.355 against 6.253 mW) | 7.1% (0.464 mW against 6.513 mW); 44 tree buffers switch in idle | 5.5% (0.301 mW against 5.475 mW; 0.331 against 6.081 mW at 1.25 GHz), both at or below revision 0's bounds; 41 tree buffers switch in idle |
| Total power on the workload, TT | none | 34.7 mW, of which SRAMs 29.2 mW with 3 mW each counted for IR drop (estimate: typical-only SRAM views) | 38.5 mW, of which SRAMs 32.4 mW with 3.34 mW each counted (estimate) | 17.2 mW, of which SRAMs 14.6 mW with 3 mW each counted (estimate) | 34.7 / 38.5 mW (estimate, as revision 0) | 33.0 mW, of which SRAMs 26.7 mW with 6 mW each counted for IR drop (estimate) | 31.1 mW (34.5 mW at 1.25 GHz); the block's own 7.12 mW (7.80 mW at 1.25 GHz), 33.5% (33.8%) below revision 0's 10.71 mW (11.78 mW), an estimate resting on the SRAM view (`scripts/power_breakdown.py`) |
| Static IR drop | at most 3% per rail; 3 mW (3.34 mW) per SRAM, 6 mW per wide SRAM | 0.37% | 0.41% | 0.37% | 0.37% / 0.41% | 1.06% | 0.33% / 0.37% |
| Report drain | within 8,192 cycles of the close, with `rpt_tready` held high since the close and that of every report ahead of it | 2,095 cycles at most (`bench_max_drain_cycles`) | 2,095 cycles at most | 2,095 cycles at most | 2,095 cycles at most | 2,097 cycles at most | 2,095 cycles at most |
| Outline | rectangle, aspect 1:1 to 1.4:1; four-line: die area at most 31,000 um2, the same die and pins as release 1.1; wide derivative: at most 31,000 um2, the four-line block's die and pins | 204.8 x 151.2 um die (30,961 um2), 200.4 x 146.9 um core (aspect 1.36); abstract equal to release 1.1's (own drop-in check) | the same | 154.7 x 116.6 um die (18,039 um2), 150.3 x 112.3 um core (aspect 1.34), a fixed figure | as revision 0; abstract byte-equal to revision 0's | the four-line block's die and pins, 204.8 x 151.2 um (30,961 um2); abstract's outline and pins equal the four-line block's (own drop-in check) | revision 0's die and pins; abstract byte-equal to revision 0's |
| Starting utilisation | 53% | 52.5% (56.3% placed, before fillers) | the same | 53.0% (57.9% placed) | as revision 0 (the same cells and places) | 53.9% (59.0% placed), synthesised at high effort for area | 52.5% (56.4% placed) |
| Size | about 50,000 cells, ceiling 100,000; two-line derivative: about 25,000, ceiling 50,000; wide derivative: about 35,000, ceiling 70,000 | 29,182 synthesised, 32,641 placed (320 of them hold buffers, 990 spare cells), 8 SRAM macros, `LINES` = 4 | the same | 22,699 synthesised, 25,089 placed (432 hold buffers, 680 spare cells), 4 SRAM macros, `LINES` = 2 | 29,479 cells in the resynthesised copy (the equivalence reference); in the layout revision 0's 32,641 cells with 11 spare gates of groups 76, 80, 81, 85 and 96 wired in, 0 cells added, removed, moved or resized | 31,497 synthesised, 38,583 placed (1,438 hold buffers), 4 SRAM macros of 256 x 256 bits; ceiling 70,000 | 29,402 synthesised, 33,106 placed (562 hold buffers, 4 of them at the SRAM pins), 8 SRAM macros and 8 macro clock gates |
| Pins | tone bus west; reports and all of AXI4-Lite east; clock, reset and scan south | as required (own floorplan check) | the same | as required (own floorplan check, against the plan's table) | as revision 0 | as required (own floorplan check) | as required (own floorplan check) |
| Layers | signals M1 to M7; M8 and M9 power | signals on M2 to M7; supply pins on M9 | the same | the same | 11 new nets and 24 routed again on M2 to M6 only; V6 and every layer above as in revision 0 (frozen check, 14 of 14) | signals on M2 to M7; supply pins on M9 | signals on M2 to M7; supply pins on M9 |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS pass, 0 router violations | the same | the same | the same, 24 nets routed again | the same | the same |
| Bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.2% lines, 96.3% branches; 27 of 30 and 18 of 20 mutants | the same RTL and bench | 99.2% lines, 96.3% branches; 27 of 30 and 19 of 20 mutants, on the derivative's own cases | 99.2% lines, 96.3% branches; 27 of 30 and 18 of 20 mutants on the copy's RTL and its twelve runs | 99.3% lines, 96.6% branches; 27 of 30 and 18 of 20 mutants on its own cases; three controller mutants that other draws let pass fail its bench (`make bench-w256-faults`) | 99.2% lines, 96.3% branches; 27 of 30 and 18 of 20 mutants; the macro clock monitors run in every bench, mutant and gate-level run |

Timing near the SRAMs rests on their typical-only views with a 10% derate, and SRAM power
on their abstract Liberty, so those figures are estimates. The DRC deck ran on a sample of
the die's windows, as the sign-off samples a die of these sizes, and LVS treats the SRAMs as
black boxes, since the platform has no layout for them. The four-line block is below the
planned 50,000 cells because the function at the largest accepted `LINES` needs no more
(`doc/plan.rst`, Sizes); the derivative's 22,699 cells are 9% under its estimate of about
25,000. The worst setup paths of revision 0 and revision 1 at both grades run from the
divider's output into the channel power's product, those of revision 2 from `rpt_tready` to
the output FIFO's read pointer, the two-line derivative's inside the log2 unit, and the wide
derivative's from the reset synchronizer to a macro clock gate's enable.

## Releases

| Release | Commit | Run | What it added |
|---|---|---|---|
| 1.0 | 3c59f9e | signoff-7 | The four-line block at 1.125 GHz (`runs/release-1.0.rst`) |
| 1.1 | 3aaa2ef | signoff-11 | The SRAM clock lead set at FF, spare cells and the metal-only ECO stage (`runs/release-1.1.rst`) |
| 1.2 | 7283e3e | signoff-13 | The 1.25 GHz grade from the same layout (`runs/release-1.2.rst`) |
| 1.3 | b24675d | signoff-15 | The two-line derivative `purslane_snr_l2` (`runs/release-1.3.rst`, layout `doc/layout_l2.png`) |
| 1.4 | 938df0d | signoff-16 | Revision 1 by a metal-only ECO, at both grades (`runs/release-1.4.rst`) |
| 1.5 | 7cba5d1 | signoff-17 | The wide derivative `purslane_snr_w256`, one 256 x 256 SRAM a line on the four-line block's die and pins (`runs/release-1.5.rst`, `runs/derivative_w256.rst`, layout `doc/layout_w256.png`); `make signoff` runs its jobs side by side |
| 1.6 | 01e3a41 | signoff-19 | Revision 2 of the four-line block at both grades, a clock gate for each SRAM, a third less of the block's own workload power (`runs/release-1.6.rst`, `runs/power_rev2.rst`, layout `doc/layout_rev2.png`) |
| 1.7 | d5aa285 | signoff-20, rev2-release-1 | Two faults of the shared RTL repaired (DR-35, DR-36) and every level laid out again; revision 2's load flag on the pipeline clock; the wide derivative not signed off (`runs/release-1.7.rst`) |
| 1.8 | 7885a12 | w256-release-1 | The wide derivative laid out again on the repaired RTL and signed off: synthesis at high effort for area, its enable gates in the channel groups, and port registers that climb the routed tree (`runs/release-1.8.rst`, layout `doc/layout_w256.png`) |
| 1.9 | 00a8b15 | signoff-21 | Every level and grade signed off in one `make signoff` run from a clean checkout; the products are those of releases 1.7 and 1.8 (`runs/release-1.9.rst`) |
| 2.0 | 0f1c7e2 | signoff-22, signoff-22-l2 | Cut groups dropped until the report's read of group 7 (DR-37) and every level laid out again; revision 1's metal-only ECO on M2 to M6; the wide derivative not signed off (`runs/release-2.0.rst`) |

Each release was signed off with the release bars against the locked limits of its time,
and release 2.0 at every level but the wide derivative. Release 2.0's commit holds the flow,
the views and the sums of every level. Every level rebuilds byte-equal to its last layout,
and its own checks compare its products with the sums in `views/release-2.0/`; the sums of
earlier releases stay in `views/release-1.2/` to `views/release-1.8/`. A clean checkout of a
release before 1.4 no longer passes `signoff lock`, since the limits locked after it are not
in its commit.

Closed: every target of the statement of work at every level and grade but the wide
derivative (runs signoff-22 and signoff-22-l2). Open, each listed with its reason in
`runs/release-2.0.rst`:

- **The wide derivative is not signed off.** Its layout of release 2.0 misses the clock-pin
  slew (87.7 ps against 60 ps at TT on 15 pins, the tone-bus port registers that the ECO
  stage moved up the tree) and hold in shift mode from `rst_n` to the reset synchronizer
  (-6.4 ps at FF); both stand in `signoff/pending`. Its last signed-off layout is release
  1.8's, which carries the fault of DR-37. It holds 1,438 hold buffers.
- The release's sign-off is two runs, not one: signoff-22 of every level on commit 9852c52,
  in which the two-line derivative failed only its comparison with the record, and
  signoff-22-l2 of that level on commit 0f1c7e2 with the renewed record.
- `make signoff` took 11,879 s (run signoff-22), over the two and a half hours asked for.
  For 47 minutes of it the machine also ran signoff-22-l2 and a record run of the
  two-line derivative. Release 1.9's run took 13,957 s with the machine to itself.
- The wide derivative deviates from its plan in one point: a group read that meets a
  write-back goes first and the write-back waits (DR-25).
- One wide controller mutant is seen only by the bench's write-back check, which the
  sign-off's mutant draws do not run, and a mutant of revision 2's read capture flag survives
  a draw of the sign-off's mutants.
- Revision 2's SRAM pin monitor stops `cut_after_close` on two patterns that the
  specification allows (a cut after 49 or 65 tones with two short cuts behind it gives four
  chip-enable cycles in a row against its bound of three), so revision 2's run leaves them
  out.
- The integration notes give the timing, power and clock figures of release 1.9's layouts;
  they were not measured again on release 2.0's.

CI, with revision 2's level part and revision 1's coverage, mutants and early sign-off, took
1,053 s on an idle machine (run ci-27, commit d613507), within the 20 minutes aimed at. What
rests on estimates or samples, and what was seen and left alone, is listed in each release
record.

The RTL freeze stands at the RTL of commit a44a946, declared again for release 1.2 at
commit b4b0c13. Every later change to `rtl/` needs a reason from a report, a review case or
a failing test, named in its commit message and in a run record under `runs/`. Commit 89ce226
was one, for the derivative: the line that sets `LINES` takes the define
`PURSLANE_SNR_LINES` when a design file gives it, and stays 4 otherwise. Commit 37bc7c3 of
release 1.7 is another (below). Revision 1
leaves `rtl/` as it is: its change is the patch `eco/rev1/rtl.patch`, applied to a copy. The
wide derivative adds three files, `rtl/bank_wide.sv` (the wide bank's controller),
`rtl/sram_256x256.sv` (the wide macro's wrapper) and `rtl/wide_write_word.sv` (the stage that
takes each write-back's other half), and changes the top's bank generate, which takes them
under the define `PURSLANE_SNR_W256` that only `design_w256.json` gives (commit a1fbf15, and
9388466 for the other half that the cycle model and the bench's storms found stale, both
recorded in `runs/derivative_w256.rst`); without the define every released netlist
synthesises byte-equal (run flow-equal-1). Revision 2 leaves `rtl/` as it is too: its change,
the macro gates and `REVISION` = 2, is the patch `eco/rev2/rtl.patch` on revision 1's copy
(commit 25ab2ac, for the SRAM clock power of revision 0's sign-off power report, run
signoff-17), and in release 1.7 the load flag of line control on the pipeline clock (commit
d5aa285, for revision 2's standard-cell power, runs rel17-power-1 and rel17-power-2). Release
1.7 changes `rtl/` in commit 37bc7c3 for the two faults DR-35 and DR-36, which directed tests
at the ports found (runs directed-before-1 and directed-bench-1, `runs/release-1.7.rst`):
line control, the symbol tracker, the report engine and the top's wiring between them.
Release 2.0 changes `rtl/` in commit b80eaad for DR-37, which a directed test of the wide
derivative found (runs directed-before-2 and directed-bench-2, `runs/release-2.0.rst`): the
report engine's guard of cut groups lasts until the read of group 7, and the symbol tracker
and the top's wiring take its new name.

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
| `make test` | The test command: the model's unit tests (the wide bank's cycle model among them), the nine sign-off bench runs in Verilator and in the four-state simulator, and the long run, for the four-line block's cases and the two-line derivative's, revision 1's twelve runs on its patched copy in both simulators, the wide derivative's twelve runs in both simulators with its random storms of cut symbols, and revision 1's twelve runs on revision 2 with its cases and clock monitors in both simulators, and at every level the two runs outside the sign-off lists in both simulators |
| `make synth floorplan place` | Synthesis, floorplan with power grid and scan flip-flops, placement with scan chains |
| `make cts route eco final gds` | Clock trees, routing, the ECO stage, fill, final DEF and GDS |
| `make LEVEL=purslane_snr_l2 ...` | Any target for the two-line derivative, from `design_l2.json`, in `build/l2/`; the four-line block is the default level |
| `make LEVEL=purslane_snr_w256 ...` | Any target for the derivative with one 256 x 256 SRAM a line, from `design_w256.json` (revision 1's copy with the define `PURSLANE_SNR_W256`), in `build/w256/` |
| `make bench-w256`, `make bench-four-state-w256`, `make bench-w256-storm`, `make bench-w256-faults` | The wide derivative's twelve runs in each simulator, its random storms of cut symbols, and the write-back check on doctored copies of its RTL, on which it must stop the bench |
| `make LEVEL=purslane_snr_rev2 ...` | Any target for revision 2, from `design_rev2.json` (revision 1's copy with `eco/rev2/`, made in `build/rev2/src` by `make rev2-src`), in `build/rev2/` |
| `make bench-rev2`, `make bench-four-state-rev2`, `make bench-rev2-faults` | Revision 2's twelve runs in each simulator with the macro clock monitors, and the monitors on seven doctored bank controllers, on which they must stop the bench |
| `make LEVEL=purslane_snr_rev2 power-breakdown GRADE=rev2_1125`, `make LEVEL=purslane_snr_rev2 check-power-targets-faults GRADE=rev2_1125` | Revision 2's workload power by class and by unit against revision 0's sign-off of the same grade, and each check of its power targets on a bad input, on which it must fail |
| `make cases`, `make cases-l2`, `make cases-rev1`, `make cases-w256`, `make cases-rev2` | Each level's cases from the reference model into `tests/cases/` |
| `make bench-directed`, `make bench-directed-l2`, `make bench-directed-rev1`, `make bench-directed-w256`, `make bench-directed-rev2` | Each level's two runs outside the sign-off lists in both simulators: `sync_load_reset`, a `SYNC_INDEX` load written while `rst_n` alone holds the compute domain in reset, and `cut_after_close`, symbols cut short right after a close with `rpt_tready` high |
| `make place-congestion` | A global route over the placed database with the route stage's layers, with the overflow by region and a congestion map |
| `make rev1-src`, `make LEVEL=purslane_snr_rev1 synth` | Revision 1's copy of `rtl/` and `tb/` with the patches of `eco/rev1/` in `build/rev1/src`, and its synthesis, the equivalence reference |
| `make rev1-edits rev1-layout rev1-slack` | Revision 1's edit list from the two netlists (`scripts/eco_rev1_edits.py`), the metal-only ECO stage on the release's routed database with the held-layer comparison, and the slack at the ECO's pins before and after at both grades |
| `make check-rev1-faults`, `make bench-rev1-faults` | The edit generator's check, the held-layer comparison and revision 1's bench, each run on doctored inputs on which it must fail |
| `make signoff` | For each level (the four-line block, the two-line derivative, revision 1, the wide derivative and revision 2: eight configurations), everything from a clean checkout to GDS and the hand-off views, then `signoff run` at each of its grades with the release bars, its figures compared with `runs/signoff.csv`, and the project's own checks (`make own-checks`: utilisation, where a missed start that `signoff/pending` lists under `utilisation-LEVEL` is printed as open, for the four-line block the drop-in against release 1.1's abstract, for the wide derivative the drop-in against the four-line block's abstract, for revisions 1 and 2 their abstract against revision 0's, for every level its products against release 1.7's sums, scan flush, four-state bench on the level's cases, and for each grade the clock report, SLVT share, idle power with the tree buffers that switch in idle, hold buffers by class and SRAM lead, and for revision 2 its power targets against revision 0's) |
| `make signoff-record` | The same sign-off of each level and grade, writing its figures to `runs/signoff.csv` for later comparisons |
| `make views` | Hand-off views of the final layout: LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each grade and GDS (`doc/integration.rst`) |
| `make release-views` | Copies the built LEF, Liberty and SDC into `views/` (the derivatives' into `views/l2/` and `views/w256/`, revision 2's into `views/rev2/`), which every whole sign-off holds equal to the rebuilt ones |
| `make sram-lead`, `make hold-buffers`, `make paths` | The SRAM clock lead at SS and FF with setup and hold at the macro pins, the hold buffers by class, and the failing endpoints by unit with the named paths, at the grade that `GRADE=1125` or `GRADE=1250` names (1250 by default; the two-line derivative has the one grade `l2`, the wide derivative `w256`, revision 2 `rev2_1125` and `rev2_1250`); the lead report lists the slack of the macro gates' enables at SS |
| `make idle-tree` | The clock-tree buffers and inverters that switch in a power run's idle window, by branch |
| `make eco-drill`, `make signoff-eco-drill` | The metal-only ECO stage on a copy of the final layout with edits drawn from a query on that layout (`scripts/eco_drill_edits.tcl`), and its own sign-off against the release layout at both grades, with the slack at its pins |
| `make ci` | What CI runs: the two-line derivative's four-state faults, revision 1's bench faults, the wide derivative's write-back faults and revision 2's clock monitor faults; for each level with a layout flow (the four-line block, both derivatives and revision 2) the sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks and their faults, equivalence and the early sign-off of the placed DEF at each grade; for revision 1 the sign-off of lock, design, bench, coverage and mutants and the early sign-off of its synthesised netlist at each grade |

`build/` holds every product; it is not committed, and `make signoff` rebuilds all of it.

`make signoff` runs its jobs side by side in a make of their own, at most three at once
(`SIGNOFF_JOBS`): each level's layout and hand-off views, the sign-off of each grade at four
cores (`SIGNOFF_CORES`), the level's own checks, and each grade's checks once that grade's
sign-off has extracted its parasitics. Revision 1's layout waits for the four-line block's final
layout; the sign-offs wait for every layout and start with revision 1's, the longest chain. The
flow's stages keep their own thread counts, so the products stay byte-equal. Each job's output
and exit status go to `build/signoff_logs/`; the run ends with a line for each job and the
verdict of each sign-off, and fails if any job failed or could not start. Run signoff-21 took
13,957 s for eight configurations (`runs/release-1.9.rst`, Run time). Three sign-offs at once
held up to 34 GB of the machine's 47 GB, so a fourth slot would not fit. `SIGNOFF_LEVELS`
names the levels to run.
