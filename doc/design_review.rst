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
