Design review
=============

The plan was reviewed once before the RTL was written, by working concrete cases through
the plan and the requirements. The second review's cases came in while the RTL existed,
and their fixes changed the RTL as well as the specification. Every fault found is listed
here with the fix now in the specification and the test or run that would fail if the
fault came back.
The runs are those of the sign-off bench (``doc/verification.rst``), named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The epoch flips at tone 4,095 while groups 510 and 511 are still in the pipeline,
       so they are discarded or tagged with the new window; with back-to-back symbols
       group 0 of the next window adds onto the closed window's word.
     - High
     - Each group is tagged with its window's epoch at its first tone; compare and
       write-back use the tag.
     - ``backtoback``: back-to-back symbols of one line across a close, groups 510, 511
       and 0 compared bit-exact; ``workload``.
   * - DR-2
     - Tone registers gated from the registered ``tone_valid`` get no edge on the first
       tone after a gap.
     - High
     - The tone input gate is enabled straight from the ``tone_valid`` port; the path is
       budgeted in the SDC.
     - ``backtoback``: gaps of 1, 2 and many cycles before symbols and a single isolated
       tone; the same run on the netlists (gate-level simulation).
   * - DR-3
     - The platform's SRAM model ORs each write into the old word and starts at X.
     - High
     - The project's own model of the macro replaces the word on a write; every bench
       uses it and sign-off names it as the macro's model.
     - Unit test of the model, seen to fail on OR-on-write; every bench run.
   * - DR-4
     - A registered ``rpt_tready`` takes a beat twice or drops ``rpt_tvalid`` without a
       transfer.
     - High
     - ``rpt_tready`` drives the output register's and the FIFO head's load enable
       through one mux level.
     - ``backpressure``: random ``rpt_tready`` with AXI4-Stream protocol assertions and
       every beat compared.
   * - DR-5
     - Back-pressure loses beats already in the divider and log pipeline.
     - High
     - Reads are issued only while the FIFO's free entries exceed the beats in flight.
     - ``backpressure``: long stalls at random points of a report.
   * - DR-6
     - A write-back 16 cycles after its read meets the next read of the same bank.
     - High
     - The write-back lands at most 15 cycles after the read; an RTL assertion checks
       the distance.
     - The assertion, in every run; ``workload``.
   * - DR-7
     - Clock gates closed during reset leave their flip-flops at power-up values.
     - High
     - Every gate's enable includes its domain's synchronized reset; each reset's
       minimum length covers synchronizer, gate and pipeline.
     - Gate-level runs from random and all-ones start states; ``reset_compute``,
       ``reset_axil`` and ``reset_both`` at the minimum length.
   * - DR-8
     - One epoch bit cannot tell window w from w + 2, so a long stall reports w + 2's
       partial sums as w's.
     - High
     - Counts and window number are copied at report start; a close while the line's
       report runs marks its unread groups as overrun.
     - ``backpressure``: 1-symbol windows and long stalls; every group correct or
       marked.
   * - DR-9
     - The ungated clock tree, leakage and idle flip-flops alone pass 15% of the small
       full-load power.
     - Medium
     - Coarse gates near the ``clk`` entry, tone registers gated from the port, RVT
       flip-flops and clock buffers.
     - Power of the ``workload`` and ``idle`` runs compared by the project's script.
   * - DR-10
     - Channel-sum saturation and 1,023-symbol windows need millions of cycles.
     - Low
     - They run in the project's long test, outside the sign-off bench.
     - ``long`` (run by ``make test``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - ``rst_n`` alone in traffic, window length 2: initialisation ends at tone 2,048
       and the half symbol is counted as a whole one, so half the groups read 3 dB low.
       Clearing the enable in mid-symbol leaves groups of two epochs in one window.
     - High
     - Tone 0 starts a symbol only on an active line, and the symbol then runs to tone
       4,095 whatever the enable does. Other tones are dropped and counted. A line
       disabled in mid-window keeps its window open.
     - ``reset_compute`` and ``config``.
   * - R2-2
     - Nothing aligns the sync pattern index with the line's sync sequence, so after
       ``rst_n`` alone the channel sum cancels and Hlog reports its floor as valid.
     - High
     - The index runs on across windows and is loadable per line; after ``rst_n`` Hlog
       is "no measurement" until it is loaded.
     - ``reset_compute`` (pattern + + - -, reset after the first sync symbol) and
       ``config``.
   * - R2-3
     - A second close while a report waits has contradictory outcomes in the plan.
     - Medium
     - A new close replaces the waiting report; the replaced window sends no packet and
       raises the overrun count.
     - ``backpressure``.
   * - R2-4
     - The SDC takes the two clock ports as exactly aligned, so a crossing closed at
       zero hold slack fails once the chip's two branches differ.
     - High
     - The specification sets a maximum skew between ``clk`` and ``axil_clk`` at the
       ports as an integration limit, and the SDC adds it to the setup and hold
       uncertainty between the two clocks.
     - Sign-off timing of the ``func`` mode (inter-clock paths at both corners).
   * - R2-5
     - An asynchronously asserted reset changes synchronous logic at any point of the
       cycle, so the running domain can sample a mix of old and reset values.
     - High
     - The reset synchronizers are two plain flip-flops, so the internal reset asserts
       and releases on a clock edge.
     - ``reset_axil`` (``axil_rst_n`` alone in traffic, window length taken from
       either the old or the reset value).

Found after release 1.0
-----------------------

This finding is DR-11 of the plan's design review ("Purslane-SNR: design review of the
architecture plan", section Found after release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-11
     - The SRAM clock lead was given without its corner, and the flow set it at SS (55 to
       80 ps on the global routes). Made of cell and wire delay, it shrank to 17 to 37 ps
       at FF, where the macros' 55 ps input hold is checked, and 1,976 of the 2,440 hold
       buffers of release 1.0 sat on the 1,104 macro inputs. The last clock buffer of
       each macro stood 87 um below its pin, pushed out of the bank controller's channel
       by legalisation.
     - Medium
     - The lead is set at FF: each copy of a bank's gate climbs the free tree until hold
       into its macros' pins keeps the 10 ps repair margin, bounded at SS by setup into
       those pins. The clock buffers join the channel's group and stay by the pins.
     - ``make sram-lead`` (lead at SS and FF, setup into and out of the macro pins) and
       ``make hold-buffers`` on the final layout: runs route-11 and signoff-10 in
       ``runs/sram_lead.rst``, 34 hold buffers on macro pins in release 1.1.

Plan of the 1.25 GHz grade
--------------------------

These findings are DR-12 to DR-16 of the plan's design review ("Purslane-SNR: design review
of the architecture plan", section Plan of the 1.25 GHz grade), and the two cases after them
came from the review of release 1.1's records. The runs are recorded in
``runs/speed_grade_1250.rst`` and ``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-12
     - The floorplan sized the core from the synthesised cell area at 53%, so a deeper
       pipeline or a faster mapping would add a row, give a 31,403 um2 die against the
       limit of 31,000 and move the west and east pins, and the part would no longer drop
       into release 1.1's place.
     - High
     - The core is a fixed figure from release 1.1 (200.448 x 146.88 um), and with it the
       die, the macro places and the pin places. The starting utilisation is checked
       against 53 +- 1% after synthesis.
     - ``scripts/check_dropin.py`` in ``make own-checks``: the new abstract's outline and
       every pin's layer and shape equal release 1.1's; ``make check-views-faults`` shows
       it failing on a moved pin and on a taller outline. Starting utilisation 52.5%
       (route-14).
   * - DR-13
     - ``tone_valid`` to the tone gate's enable: the gate stood by the south ``clk`` pin,
       clocked at about 42 ps, so at 800 ps about 95 ps were left for the input driver,
       the OR gate and about 175 um of route.
     - Medium
     - The tone gate stands by the west pins next to its registers, and the tree clocks it
       late. The enable still comes straight from the port.
     - Named path in every stage's ``reports/paths.txt``: +15.3 ps at the tree stage before
       the move (route-15), +111.7 ps after it (route-16).
   * - DR-14
     - Placed timing with ideal clocks hides what gate enables lose to their early clocks,
       so a freeze judged that way could leave RTL work after it.
     - Medium
     - Placed timing is judged at the tree stage, with the clock arrivals that the tree
       gives, scan flip-flops, clock gates, OCV and uncertainty in; the RTL is frozen only
       at zero or better there.
     - Tree-stage slack at 800 ps: +13.7 ps with the RTL of a44a946 (route-14), +14.8 ps on
       the release layout (route-16); no RTL change was called for.
   * - DR-15
     - Release 1.1's list of worst paths stopped at +61 ps at 889 ps, so failures at 800 ps
       were unlisted, and the accumulator loop, which cannot be pipelined, was unproven.
     - High
     - Release 1.1's routed database was timed at 800 ps first, with every failing
       endpoint by unit and the loop's slack; the loop was to be redesigned if short.
     - Run grade-1: 265 failing endpoints in ten units, worst -53.6 ps; the loop at
       +59.1 ps, so it stays a one-adder loop. The loop is a named path on every run.
   * - DR-16
     - Limits written by the project for the grade could drop a goal or a port budget and
       still give SIGNOFF PASS.
     - Medium
     - The grade's limits are locked (0.8 and 1.6 ns, 3.34 mW per SRAM, every other limit
       as at 1.125 GHz), and its configuration includes that file.
     - ``signoff lock``, and the grade's whole sign-off with the release bars in
       ``make signoff``.
   * - Case 3
     - Hold buffers between gated branches rose from 152 to 214 in release 1.1: the tree
       stage repaired hold before the route stage balanced ``axil_clk`` again on the global
       routes, and the buffers placed for the first balance stayed.
     - Low
     - Functional hold is repaired first on the global routes, after both clock balances
       and the SRAM lead's second tuning.
     - ``make hold-buffers``: 145 in that class before the change (route-14), 101 after it
       (route-15); the 34 SRAM-pin buffers of release 1.1 had the same cause and none are
       left.
   * - Case 8
     - Left untraced in release 1.1: setup at TT and FF fell by 20 to 25 ps while SS
       gained 11 ps, and which macro pins the 34 SRAM-pin hold buffers served.
     - Low
     - At TT and FF the worst setup path is ``rpt_tready`` to
       ``u_report_engine.u_fifo.read_pointer`` (signoff-11 and route-16): its 445 ps
       outside the block does not scale with the corner, so those figures follow that
       path's wire and its register's clock arrival, not the logic that sets SS. The 34
       buffers sat on the macros of lines 0 and 3 (24 and 10, 28 on write data and 6 on
       addresses), whose gate copies had reached the clock port at the tree stage with hold
       at +2.2 and +9.0 ps on estimates, under the 10 ps margin; the global routes gave them
       +31.7 and +38.1 ps.
     - Run grade-1 and the sign-off of route-16.

Plan of the two-line derivative
-------------------------------

These findings are DR-17 to DR-21 of the plan's design review ("Purslane-SNR: design review
of the architecture plan", section Plan of the two-line derivative), and the four cases after
them came from the review of release 1.2's records. The runs are recorded in
``runs/derivative_l2.rst``, ``runs/idle_tree.rst``, ``runs/eco_drill.rst`` and
``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-17
     - The hold margin that the block keeps for flat timing at the chip was not carried
       over: a derivative that closed hold at +2 ps would pass its own sign-off and read
       -2 to -4 ps in the chip's flat timing.
     - Medium
     - The derivative's configuration includes the settings file that both levels share,
       which holds at least 6 ps of hold at FF in func and in shift as goals; its flow
       repairs hold with the four-line block's 10 ps margin.
     - The derivative's sign-off with the goals in it: hold at FF +9.5 ps in both modes
       (l2-record-1 and signoff-14).
   * - DR-18
     - Without four-state runs on the derivative's cases, a two-entry per-line array indexed
       by ``tone_line`` or by a register address of line 2 or 3 returns X in four-state
       simulation, while the two-state bench sees a defined value and passes.
     - Medium
     - The four-state runs of the bench on the derivative's cases are among its own checks
       (``scripts/run_bench.sh --four-state --design design_l2.json`` in ``make
       own-checks``), and its cases reach lines 2 and 3 by tone and by every register.
     - ``make bench-four-state-l2-faults`` in CI: doctored copies of the RTL with such an
       array fail 6 and 9 of the nine four-state runs (run l2-faults-1 in
       ``doc/verification.rst``). Weakness: the two-state runs fail on both copies too, so
       neither copy shows a miss that only the four-state runs catch.
   * - DR-19
     - The plan's derivative section put ``axil_clk`` and ``axil_rst_n`` on the south edge;
       a floorplan check against the flow's own pin settings would have passed that.
     - Medium
     - The derivative's pins follow the plan's table of ports by edge: the whole
       AXI4-Lite interface, its clock and reset included, on the east edge.
     - ``scripts/check_floorplan.py`` holds every pin to the side of that table and fails on
       the ``axil-clk`` fault (``axil_clk`` moved to the south edge) for both levels in
       ``make check-faults``: "pins: axil_clk is on the south edge, not the east"
       (l2-route-1, fourline-check-1).
   * - DR-20
     - A define given to the bench alone leaves synthesis, equivalence and the crossing
       check at four lines; and the top file's change could touch the released block.
     - High
     - The define is in ``design_l2.json``'s RTL defines and reaches synthesis
       (``SYNTH_DEFINES``), the project's equivalence run (``-D``), the bench's builds
       (``run_bench.sh --design``) and every sign-off check that reads the design file.
       The top's default stays 4, and the one-line change names the derivative (commit
       89ce226).
     - The four-line block's synthesised netlist, final DEF, GDS and every view are
       byte-equal to release 1.2's (fourline-check-1; ``sha256sum --check`` against
       ``views/release-1.2/purslane_snr.sha256`` in its own checks); the derivative's
       equivalence run compares four macros as boxes.
   * - DR-21
     - With two lines the sustained load halves while the idle floor stays, so the idle
       share rises toward the 15% limit; a workload at 70% of cycles would hide it.
     - Medium
     - The derivative's workload is its own, two lines at the full tone rate (35% of
       cycles); the coarse gates stand together by the ``clk`` pin; the budget is in
       ``doc/plan.rst``.
     - The derivative's power runs: idle 12.1% of load (0.316 against 2.604 mW), 46 tree
       buffers switching in idle, counted by branch (``make idle-tree``, l2-record-1).
   * - Case 9
     - The ECO drill was signed off at 1.125 GHz only, and its pin slacks were not read.
     - Low
     - ``make signoff-eco-drill`` signs the drill's variant off at both grades, each with
       ``frozen``, and reports the slack at its pins before and after the edit
       (``scripts/eco_drill_slack.tcl``).
     - Run eco-drill-6 in ``runs/eco_drill.rst``.
   * - Case 10
     - The metal-only ECO stage made a new, undriven net when a connect line mistyped a
       net's name, and passed.
     - Medium
     - The stage checks every name of the edit list before its first edit; a new net must
       be declared by a ``net`` line, and the stage stops on an open input or a net
       without one driver.
     - ``make check-eco-faults`` (run by ``make check-views-faults``): ten faulty lists,
       each of which stops the stage with no database (eco-drill-7).
   * - Case 11
     - The tree buffers that switch in idle rose from 40 to 46 in release 1.2, and the tone
       gate's place was named as the likely cause without a trace.
     - Low
     - Traced: 6 of the 46 lead to the coarse gates by the ``clk`` pin, 4 form a trunk to
       the tone gate and the free-running registers, 1 serves the tone gate alone, 17 the
       30 free-running registers and 18 ``axil_clk``; with the tone gate back by the
       ``clk`` pin the same flow gave 51. The rise is in the tree to the free-running
       registers, so no tone-gate fix was made, for the derivative or for the four-line
       block's next layout.
     - ``make idle-tree`` (run idle-trace-1 in ``runs/idle_tree.rst``).
   * - Case 12
     - A clean checkout of release 1.0 or 1.1 no longer passes ``signoff lock``, since the
       locked limits added since (the 1.25 GHz grade's, and the derivative's) are not in
       those commits.
     - Low
     - The README says so; each release was signed off against the locked files of its
       time, and its record gives that run.
     - The release records: signoff-7 (1.0), signoff-11 (1.1), signoff-13 (1.2),
       signoff-15 (1.3).

Revision 1
----------

These findings are DR-22 to DR-24 of the plan's design review ("Purslane-SNR: design review
of the architecture plan", section Revision 1 by a functional metal-only ECO). The runs are
recorded in ``runs/eco_rev1.rst``, ``doc/verification.rst`` (Revision 1) and
``runs/release-1.4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-22
     - ``REPORT_BUSY`` taken from the report gate's enable reads 1 in reset, since the
       enable is the reset OR the close strobe OR the busy terms: with ``rst_n`` low alone
       and a report running, ``STATUS`` reads [2] = 1 with [1] = 1. Built from the state
       flip-flops alone it still reads 1 at the ``axil_clk`` edge that meets the first
       ``clk`` edge of the internal reset, since the flip-flops clear one edge later.
     - High
     - ``REPORT_BUSY`` is the OR of the state flip-flops' terms masked by the synchronised
       compute reset, never the gate's enable; the interface specification gives its
       value at every edge around a reset and its latency from a close and from the last
       beat.
     - The revision 1 runs ``reset_compute`` and ``busy_reset``, which read ``STATUS`` at
       ``R`` + 1, ``R`` + 2, ``F`` + 1 and ``F`` + 2 at every phase of an ``axil_clk``
       period, with ``axil_rst_n`` alone and with both resets (rev1-bench-1,
       rev1-four-state-1); ``make bench-rev1-faults`` fails copies of the RTL with the
       gate's enable and with the mask taken off (rev1-faults-1); equivalence of the ECO
       layout with the resynthesised copy in both grades' sign-off (eco-rev1-9,
       eco-rev1-10).
   * - DR-23
     - With only ports, clock tree, base layers, pins and outline kept, the router can take
       a new net onto M6 or M7, or move a neighbour's wires there, and V5 to M7 change with
       no check failing.
     - Medium
     - The ECO stage routes its nets on M2 to M6 (M2 to M5 until release 1.9) and holds
       every other net with its wires for the route; it compares the two DEFs on V6 and every
       layer above and stops on a difference. Both revision 1 configurations list those
       layers under ``frozen.layers``.
     - The frozen check with the held layers at both grades (eco-rev1-9, eco-rev1-10); the
       stage's own comparison fails on two doctored DEFs (``make check-rev1-faults``); the
       plain incremental route changed held layers on 4,214 nets and, for a 70 um test
       net, on 12 neighbours (eco-rev1-1, eco-rev1-5).
   * - DR-24
     - Revision 1's register table would live only in a patch applied under ``build/``, so
       ``doc/interface.rst`` would still show ``STATUS`` [2] and ``PARAMS`` [11:8] as 0.
     - Medium
     - ``doc/interface.rst`` describes both revisions, which ``PARAMS`` [11:8] tells apart,
       with a section on ``REPORT_BUSY``; the patches in ``eco/rev1`` hold only the RTL and
       the bench's expectations, and the model takes the revision as an option.
     - The revision 1 bench, written from that section (rev1-bench-1); revision 0's cases
       and the derivative's regenerate byte-equal from the model (``make test``).

Derivative with one wide SRAM a line
------------------------------------

These findings are DR-25 to DR-29 of the plan's design review ("Purslane-SNR: design review
of the architecture plan", section Derivative with one 256 x 256 SRAM per line). The runs are
recorded in ``runs/derivative_w256.rst``, ``doc/verification.rst`` (Derivative with one wide
SRAM a line) and ``runs/release-1.5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-25
     - A cut group is read in the cycle of its neighbour's write-back, or before it, on the
       line's one port. If the write wins, the cut group's later write-back carries an
       unknown other half over a group that a stalled report still needs; if the read goes
       first, the cut group puts back the half that its neighbour's write-back is about to
       change.
     - High
     - Every write-back carries the other half as last written: a shared stage takes it
       from the newest copy (the write-back formed in that cycle, the line's last
       write-back, the capture) at the merge's first stage and again at its second. A group
       read that meets a write-back of another word goes first and the write-back waits in
       the write pins; a write-back of the same word goes first and is the read's data. The
       plan had the read go one cycle later, which the fixed merge pipeline cannot take
       (interface specification, Wide banks).
     - The bench's check of every group write-back against the SRAM model's contents, bound
       into each controller in every RTL run of the derivative's bench, Verilator and the
       four-state simulator, with no exception (w256-bench-1); the 28 cut events of
       ``backpressure`` (cuts after 1 to 7 tones of even and odd groups, the same line and
       another line, the line's report stalled before the cut words, w256-cases-1), and its
       19 events of the other paths (a write-back formed at the second stage, reads served
       from a write-back, reads behind a waiting write-back, w256-cases-2); random storms of
       cuts (w256-storm-1); the check stops the bench on a controller that zeroes the other
       half and on copies that the sign-off's mutant draws let pass (w256-faults-1); the
       cycle model, with each source left out (w256-cycle-model-1).
   * - DR-26
     - Under back-pressure a report read can land a slot later with one macro a line, so the
       group at which overrun starts moves by one, while the locked overrun run's
       expectations are timed for two banks.
     - Medium
     - The interface specification gives the slot rule of each organisation; the model
       takes the organisation as an option (``--banks``), whose late bound reads one group
       every 7 cycles while the report's own line reads and writes groups; the derivative's
       cases come from it.
     - A unit test holds that the derivative's runs with ``rpt_tready`` high equal revision
       1's byte for byte (ten runs, and ``busy_stall``); the back-pressure run keeps revision
       1's expectations and adds the cut events, and the record lists the differences
       (w256-cases-1).
   * - DR-27
     - The fixed die leaves about 64 um2 for a derivative that adds a register per pipeline
       stage and line; 1,000 added flip-flops start it at 53.8% or more.
     - Medium
     - The added cells are the 256-bit write pins, the write in flight (an address; the
       word is the write pins), the capture of the write pins for a read that misses the
       macro and one shared stage of 256 flip-flops for the other half; the start was
       derived before synthesis (53.5%, ``doc/plan.rst``, Wide banks).
     - The utilisation check at the derivative's synthesis and placement: 53.9% at the
       start (w256-synth-1), 57.3% placed (w256-place-3) and 58.7% in the final layout
       (w256-own-1).
   * - DR-28
     - The channel width cannot come from the horizontal tracks, which outnumber the pin
       nets at any width.
     - Low
     - The width comes from the controllers' cells and the vertical tracks that two lines'
       data need to leave the channel southward (``doc/plan.rst``, channel of the
       derivative), and was widened to the widest that the core allows, 31.55 um, since a
       narrower band left rows too short for a spare group.
     - The derivation before the first placement; the congestion map and the channels'
       placed density at global route: 63 tracks over, density 0.26, against 25,196 with the
       controllers' flip-flops placed freely (w256-place-2, w256-place-3).
   * - DR-29
     - Built from ``rtl/`` without the patches, the derivative would read ``STATUS`` [2] and
       ``PARAMS`` [11:8] as 0, and firmware's low-power sequence would go ahead with reports
       still in the block.
     - High
     - The derivative is built from revision 1's patched copy under ``build/rev1/src``
       with its bench; ``PARAMS`` reads 0x104.
     - Revision 1's twelve runs on the derivative, among them ``report_busy``,
       ``busy_stall``, ``busy_reset`` and ``config``, which reads ``PARAMS`` as 0x104
       (w256-bench-1); equivalence of its layout with the copy's synthesis (w256-record-1).

Revision 2, a power recovery in every layer
-------------------------------------------

These findings are DR-30 to DR-34 of the plan's design review ("Purslane-SNR: design review
of the architecture plan", section Plan of revision 2). The runs are recorded in
``runs/power_rev2.rst``, ``doc/verification.rst`` (Revision 2) and ``runs/release-1.6.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-30
     - A chip-enable pin register behind a gate opened only by requests never clears. With
       one such gate for the pair each macro is clocked 8 cycles in 16; with one a bank, bank
       A's enables stay high after its write-back and B's write data is written into A. A
       bench check "chip enable high, so an edge" passes by construction.
     - High
     - The pin registers stay on the bank clock, which runs in the cycle in which a request
       is set up and in the two after it, so the chip enable is high for exactly one cycle
       per access; the read capture's flag likewise. Each macro's gate takes that macro's
       chip-enable pin register as its enable.
     - The monitors of each macro's clock, both ways: one bound into the macro model, which
       runs in every bench run, mutant run and gate-level run, and one of the requests bound
       into the bank controller (rev2-bench-1, rev2-mutants-1, rev2-gatesim-1); seven doctored
       controllers, among them a pin register that never clears, a gate taken from the
       request, a gate left open in idle and report reads in idle, each stopped in both
       simulators (rev2-faults-1); a macro gate's enable stuck at 1 planted in the mutant
       runs' netlist is stopped too.
   * - DR-31
     - A macro gate placed beside its macro would put the clock string up the channel on the
       free clock: about 760 um of string and 16 to 20 buffers switching in every idle cycle,
       0.09 to 0.14 mW over revision 0's 0.388 mW.
     - Medium
     - The macro gates stand beside their bank's gate by the ``clk`` pin, where revision 0's
       copies stood, and each drives its own string up the channel behind it; the enable
       runs back about 200 um with a budget of the period less 450 ps (``doc/plan.rst``,
       Revision 2).
     - The enables' slack at SS at both grades and the lead (``make sram-lead``), the idle
       tree listing held per branch to revision 0's, and the idle power comparison
       (rev2-record-1, rev2-own-1).
   * - DR-32
     - The SRAM view's clock energy alone meets the 25% target, so a layout whose standard
       cells draw more than revision 0's would still pass it.
     - Medium
     - The cut is reported as an estimate with the SRAM share apart, and the standard cells'
       workload and idle power must stay at or below revision 0's in the project's own
       comparison (5.757 and 6.394 mW, 0.388 and 0.426 mW).
     - The before-and-after breakdown by class and by unit at both grades, and the own power
       comparison with revision 0's figures as limits, in revision 2's checks of each grade
       (rev2-power-1, rev2-own-1).
   * - DR-33
     - Gating the report engine's stages by their valids removes no edge that synthesis has
       not already removed, and a valid behind its own gate keeps its last value, so every
       group would give a second code and the FIFO overflows.
     - High
     - The measure is left out; no further measure was taken, since the breakdown shows the
       report engine's flip-flops already gated (``runs/power_rev2.rst``).
     - Revision 1's twelve runs on revision 2 with its cases, bit-exact, in both simulators
       (rev2-bench-1).
   * - DR-34
     - The plan's breakdown did not add up (4.18 + 1.03 is 5.21 mW) and gave the macros'
       clocked share as 30 to 43% of cycles instead of 13 to 22%.
     - Low
     - The breakdown names the SRAM switching (0.03 mW) and the other clock cells (0.04
       mW), and gives 13 to 22%.
     - ``scripts/power_breakdown.py``, which fails unless the instances add up to
       ``power_mw`` less the counted SRAM power (rev2-power-1).

Found after release 1.6
-----------------------

These two faults were found with directed tests at the ports after release 1.6. Both are in
the RTL that every level shares, and the fix went into every level (release 1.7,
``runs/release-1.7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-35
     - With ``rst_n`` alone low for 88 cycles, firmware writes ``WINDOW``, ``SYNC_PATTERN``,
       ``LINE_CTRL`` and ``SYNC_INDEX`` = 3. The write is answered OKAY, but its load strobe
       reaches line control while the compute domain is in reset and is cleared with the
       pending load. ``SYNC_INDEX`` reads 0 after the initialisation, the next sync symbol is
       taken unaligned and every window reports Hlog as no measurement.
     - High
     - Line control keeps a strobe that rises during the compute domain's reset and loads it
       at the first edge after the release. The AXI4-Lite domain's reset clears it.
     - ``sync_load_reset`` at every level in both simulators (directed-bench-1), which fails
       on the RTL of release 1.6 (directed-before-1).
   * - DR-36
     - Line 3, ``WINDOW`` = 1, ``rpt_tready`` high: the window closes at C, and two symbols
       cut after 1 and 4 tones follow. The first cut group's write-back reaches bank 0 at
       C + 9 while the report's read of group 0, raised at C + 8, waits behind the second cut
       group's read. Group 0 goes out as no measurement with the overrun flag. On the wide
       bank several such patterns fail.
     - Medium
     - From a close that finds no report running or waiting until the edge that accepts the
       report's read of group 0, the symbol tracker drops the line's cut groups. They belong
       to a damaged window, whose sums are never reported.
     - ``cut_after_close`` at every level in both simulators, 42 cut patterns after an idle
       close with every beat exact (directed-bench-1); it fails on the RTL of release 1.6
       (directed-before-1). The sign-off's run backpressure, whose cut group overwrites a
       stalled report, passes unchanged.

Found after release 1.9
-----------------------

This fault was found with a directed test at the ports of the wide derivative after release
1.9. Its fix is in the RTL that every level shares and went into every level (release 2.0,
``runs/release-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-37
     - Wide derivative, ``WINDOW`` = 1, ``rpt_tready`` high: the window closes at C, a symbol
       of 9 tones follows, then symbols of 1 and 2 tones. The report's read of group 1,
       raised at C + 12, waits behind the group reads and write-backs of the short symbols
       until C + 19, and the cut group 1 is written back at C + 17. Group 1 goes out as no
       measurement with the overrun flag. With two banks the RTL reads group 1 in time, but
       the specified late bound (one read every 6 or 7 cycles) lets a symbol from the close
       overtake the report up to group 6.
     - Medium
     - The symbol tracker drops the line's cut groups from a close that finds no report
       running or waiting until the edge that accepts the report's read of group 7, not
       group 0.
     - ``cut_after_close`` at every level in both simulators with 56 cut patterns (41 on
       revision 2, whose pin monitor stops on storms and on two of the new ones), among
       them a symbol from the close cut in each of groups 1 to 8 with two short cuts behind
       it, every beat exact (directed-bench-2); on the RTL of release 1.9 the wide
       derivative fails four of them at group 1 and the four-line block passes
       (directed-before-2).
