Purslane-SNR verification
=========================

Purslane-SNR is verified at its ports. A Python reference model of the interface
specification generates, for every testbench run, a stimulus file and a file of expected
report beats. The SystemVerilog testbench replays the stimulus cycle by cycle, compares
every report beat and every register read with the files, checks the AXI4-Stream and
AXI4-Lite protocols, and prints ``BENCH PASS`` only when all of it matched. The nine
sign-off runs and the long run are listed below with what each covers.

Reference model
---------------

``model/purslane_model.py`` is a transaction-level model in pure Python integers. It
follows the interface specification section by section:

* the symbol tracker with one current symbol, the accept, drop and cut rules, active
  lines and the initialisation after ``rst_n``,
* per line the open window (length taken at its first symbol start), the counts, the
  epoch bit, the closed-window number, the sync index with its aligned and pending bits,
  and ``sync_ok`` and damaged flags,
* a ``SYNC_INDEX`` write taken while ``rst_n`` holds the compute domain in reset, held and
  made a pending load at the release unless ``axil_rst_n`` comes first,
* per line the interval from a close that finds the report engine idle until its report
  reads group 0, in which a group that a cut symbol of the line leaves unfinished keeps the
  bank word it had, since it is neither read nor written back,
* the bank words of each line with the epoch compare, ``sat36`` power sums and ``sat24``
  channel sums,
* the report queue with one waiting report per line, replacement, the overrun mark of
  the running report on a close of its line, and round robin,
* the divider with rounding half up, channel power, the log2 unit with the table typed in
  from the specification (the model also recomputes the table exactly and stops if the
  two differ), and the formatters with offsets, clamps and no-measurement codes,
* header and group beats, the overrun word ``0x07FFFFFF``, and the registers with reset
  values, write strobes, unmapped addresses and absent lines,
* ``DROPPED``, ``CUT``, ``OVERRUN`` and the window counters.

The model knows no clock. The caller gives every tone, register access and reset a time,
and it calls the report engine's start and group reads at the times it chooses. A report
read of a group whose word was already written by a later window, or that comes after a
later close of the same line, gives the overrun word.

Testbench
---------

The testbench (``purslane_snr_tb``) has one driver that executes the stimulus commands in
order, an AXI4-Lite master, a reset process, and a monitor on the report stream. The
monitor matches each received packet by its two header beats against the next expected
packets of its line, skipping optional ones, and compares the 512 group beats. A packet
that matches no expected packet fails the run. A packet cut by ``rst_n`` is discarded
when the stimulus pulsed ``rst_n`` at that time. ``END`` waits until every packet that is
not optional has arrived, runs the final checks and prints ``FIGURE drain_cycles`` and
``BENCH PASS``. A watchdog ends a run that makes no progress.

Case files
----------

Each run ``NAME`` (plusarg ``+test=NAME``) reads ``tests/cases/NAME.stim`` and
``tests/cases/NAME.exp`` with ``$readmemh``. The first line of each file is a comment
saying that ``model/cases.py`` generated it. Unused bits are 0, and both files end with
an ``END`` word. A stimulus file holds at most 65,536 words and an expectation file at
most 262,144.

Stimulus words are 128 bits (32 hex digits), with the opcode in bits [127:120].

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Opcode
     - Command
     - Fields
   * - 0x01
     - ``SYM``
     - Send tones 0 to ntones - 1 of one symbol on consecutive cycles, apart from the
       gaps. [119:118] line, [117:116] type, [115] elem (true sync sign, 1 = negative),
       [114:112] mode, [111:108] nshift, [107:92] amp (at most 32,767), [91:60] seed
       (not zero), [59:44] gap_before (idle cycles before tone 0), [43:31] ntones (1 to
       4,096), [30:23] gap_every (0 for none, else one idle cycle after every gap_every
       tones)
   * - 0x02
     - ``TONE``
     - One raw tone. [119:118] line, [117:116] type, [115:104] index, [103:88] rx_i,
       [87:72] rx_q, [71:56] dec_i, [55:40] dec_q, [39:24] gap_before
   * - 0x03
     - ``IDLE``
     - [119:88] idle cycles with ``tone_valid`` low
   * - 0x04
     - ``AXI_WRITE``
     - [119:108] address, [107:76] data, [75:72] strobes, [71] nonblocking (1 issues the
       write and goes on with the next command at once, 0 waits for the B response)
   * - 0x05
     - ``AXI_READ``
     - [119:108] address, [107:76] expected, [75:44] mask. Blocking. The read passes when
       (rdata & mask) equals (expected & mask).
   * - 0x06
     - ``RESET``
     - [119] pulse ``rst_n``, [118] pulse ``axil_rst_n``, [117:102] low time in ``clk``
       cycles, [101] nonblocking (1 lets a parallel process apply the pulse while the
       driver goes on), [100:93] extra ``clk`` cycles before the pulse starts
   * - 0x07
     - ``TREADY``
     - [119:118] mode (0 high, 1 random with P(high) = [117:110] / 256, 2 low),
       [109:78] seed
   * - 0x08
     - ``WAIT_INIT``
     - Poll ``STATUS`` over AXI4-Lite until bit 0 is 1
   * - 0x09
     - ``MARK``
     - Print ``FIGURE <name> <time in ns>`` with the name chosen by [87:80]: 0
       ``idle_start_ns``, 1 ``idle_end_ns``, 2 ``load_start_ns``, 3 ``load_end_ns``
   * - 0xFF
     - ``END``
     - Wait for every expected packet, run the final checks, print ``FIGURE
       drain_cycles N`` and ``BENCH PASS``

Expectation words are 40 bits (10 hex digits): kind in [39:36], flags in [35:32] and a
value in [31:0].

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Kind
     - Record
     - Meaning
   * - 0x1
     - ``PACKET``
     - A packet starts. The value is the sequence number, counted from 0 over every tone
       that ``SYM`` and ``TONE`` drove in the run, of the tone whose acceptance closed the
       window. Drain is measured from the cycle that tone was driven to the cycle the
       packet's last beat is taken. Flag 0 marks the packet optional: it may be missing
       (replaced, or lost to a reset).
   * - 0x2
     - ``BEAT``
     - One beat, header or group, with its ``rpt_tdata`` as value. Flag 0 allows the
       overrun word ``0x07FFFFFF`` instead. ``rpt_tlast`` is expected on the 514th beat.
   * - 0xF
     - ``END``
     - End of the expectations

Tone data generator
-------------------

``SYM`` tones are made by a 32-bit xorshift that the model (``model/stimulus.py``) and
the testbench implement alike. With ``xs(x)`` the three steps ``x ^= (x << 13) &
0xFFFFFFFF``, ``x ^= x >> 17`` and ``x ^= (x << 5) & 0xFFFFFFFF``, the state starts at the
seed, and for each tone ``t`` from 0 to ntones - 1 (its index):

#. ``state = xs(state)``, ``a = state``, ``state = xs(state)``, ``b = state``,
#. ``sh = (nshift + (t >> 9)) & 15``, ``ni = sext16(b[15:0]) >>> sh`` and
   ``nq = sext16(b[31:16]) >>> sh`` (arithmetic shifts),
#. the tone by mode:

   * mode 0 (random): ``si = a[0] ? -amp : amp`` and ``sq = a[1] ? -amp : amp``, except
     that sync symbols (type 1) take ``si = sq = elem ? -amp : amp`` and quiet symbols
     (type 2) take ``si = sq = 0``. Then ``dec = (si, sq)`` and
     ``rx = (sat16(si + ni), sat16(sq + nq))``.
   * mode 1 (largest error): ``rx_i = rx_q = 32767`` and ``dec_i = dec_q = -32768``.
   * mode 2 (no error): ``rx = dec = (si, sq)`` as in mode 0, without noise.
   * mode 3 (largest channel): ``rx_i = rx_q = elem ? -32768 : 32767`` and ``dec = 0``.

``sat16`` clamps to [-32768, 32767], and every tone carries the command's type. Because
the noise shift grows by one every 512 tones and wraps at 16, one symbol spans noise
levels 40 dB to 90 dB apart, which the clamp cases use. From state 1 the first five
xorshift values are 270369, 67634689, 2647435461, 307599695 and 2398689233.

Generator
---------

``model/cases.py`` builds each run as a list of commands, drives the model with them and
writes both files. Some outcomes depend on timing that the specification leaves to the
design: when a report starts and how fast it reads, how far a group's write-back trails
its last tone, how long an AXI4-Lite access takes, and where an internal reset lands
against the tones. The generator therefore runs every case twice, under an early and a
late bound, and merges the results.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Early bound
     - Late bound
   * - Report start after the close or the previous report
     - 1 cycle after the close
     - 8 cycles after the previous report's last beat
   * - Cycles between group reads
     - 4
     - 6
   * - Group read to beat at the output register
     - 4
     - 48
   * - Beats read but not yet taken
     - 64
     - 16
   * - Random ``rpt_tready`` taken as high
     - every cycle
     - one cycle in three
   * - Group write-back after its last tone
     - 24
     - 2
   * - AXI4-Lite access to effect or sample
     - 4
     - 40
   * - ``rst_n`` as seen by the tones, from the port edges
     - asserts 3 after the fall, releases 4 after the rise
     - asserts 4 before the fall, releases 1 before the rise
   * - Initialisation done after the ``rst_n`` rise
     - 300
     - 256
   * - ``axil_rst_n`` as seen by the registers
     - 6 after the fall to 6 after the rise
     - 3 before the fall to 2 before the rise
   * - ``SYNC_INDEX`` write after the assertion of ``rst_n`` taken as accepted before it
     - 4 cycles
     - none

The early bound lets reports win every race with the next window and lets writes land
before a reset that meets them. The late bound does the reverse. A result that
depends on timing moves one way between these extremes, so the two runs bracket the
design. They are merged as follows:

* a register read keeps the bits on which both bounds agree, and a counter field
  (``DROPPED``, ``CUT``, ``OVERRUN``, the closed-window count, the sync index) is masked
  whole when the bounds differ,
* packets are aligned by line and header, and a packet seen under one bound only is
  optional,
* a group beat that is correct under one bound and overrun under the other may be the
  overrun word,
* a packet cut by ``rst_n`` is optional, and its groups not yet read may be overrun.

The generator stops if two bounds give different values for a beat that neither marks
as overrun, or if an optional packet shares its header with a later packet of its line
before the next packet that must arrive. It also checks the intent of each case with
probes on the model (for example that two reports were replaced while waiting), and
stops if some sign-off run does not reach every code outcome listed under coverage.

A read issued in the same cycle as a nonblocking write to the same register returns the
old value. The testbench must present a nonblocking write and the read that follows it
in one cycle for that case (``config``) to test the specification's rule.

Runs
----

Cycle counts are the generator's estimates under the early and late bounds, printed by
``python3 model/cases.py``. They add up to 342,837 and 365,254 cycles for the nine
sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Cycles
     - Content
   * - ``workload``
     - 85,159 to 86,755
     - Four lines at 69.9% of the cycles between ``load_start_ns`` and ``load_end_ns``,
       with gaps before and inside symbols, data, sync and quiet symbols, windows of 1
       to 3 symbols, ten reports sent while tones keep arriving and ``rpt_tready`` high.
       It gives the throughput figure and the activity for power.
   * - ``idle``
     - 18,600 to 20,632
     - Initialisation and configuration, then 18,000 cycles without tones and reports
       between ``idle_start_ns`` and ``idle_end_ns``, with a register read every 1,000
       cycles.
   * - ``reset_compute``
     - 32,372 to 34,933
     - ``rst_n`` alone: ``STATUS`` and status reads during a 300-cycle reset, ten resets
       at the minimum length starting in successive cycles of a ``SYNC_INDEX`` load with
       reads in the first cycle after release, then a reset in traffic that cuts a
       running report and an open window of length 2 and ends inside a symbol. The rest
       of that symbol is dropped and the next two symbols form window 0. A line with sync
       pattern + + - - loses its index with the reset, sends one report with Hlog not
       aligned, is loaded and then sends a correct one.
   * - ``reset_axil``
     - 28,345 to 30,982
     - ``axil_rst_n`` alone in mid-report and mid-symbol: the report keeps its offsets,
       the started symbol finishes, the open window keeps its length 2, and the next
       tone 0 of every line is dropped until the line is enabled again. Line 3's QLN
       offset is then written a byte at a time, the low byte first and with bit 6 clear,
       and a quiet symbol closes the open window, so its QLN codes show the offset. A
       reset that meets a window start gives either window length, 2 or the reset value
       1, never another. Sixteen resets at the minimum length start in successive cycles
       of a register write, each followed by a read in the first cycle after release, and
       a read and a write are held across a reset.
   * - ``reset_both``
     - 27,518 to 30,551
     - Both resets together in mid-report and mid-symbol, twelve more at the minimum
       length from successive and random start offsets across a ``SYNC_INDEX`` load,
       then configuration from reset values and windows that clamp SNR low and QLN and
       Hlog high.
   * - ``backpressure``
     - 45,311 to 47,958
     - Random ``rpt_tready`` throughout. A report stalled and then overwritten by a
       window that does not close, so its late groups are overrun by the epoch compare.
       A stall of about 20,000 cycles in which the running report's line closes twice
       (its unread groups are marked, and window w + 2 writes with w's epoch), two
       waiting reports are replaced, and three lines wait for round robin. In that stall
       line 0's next symbol is cut inside group 40 by line 3's tone 0, and the waiting
       report of line 0 must show the partial group as overrun, like groups 0 to 39.
   * - ``backtoback``
     - 28,754 to 30,851
     - Back-to-back symbols of one line across a close, a symbol of that line six
       cycles after its next close, whose first group reads make the report wait for
       bank A, symbols after gaps of 1, 2 and 1,000 cycles, a symbol whose last group
       arrives as isolated tones with gaps of up to 100 cycles, an isolated tone 0 cut
       by the next symbol of its line (a damaged window), an isolated dropped tone, and
       a symbol with a gap after every tone.
   * - ``saturation``
     - 39,367 to 41,212
     - Noise and quiet sums saturated at 2^36 - 1 and reported in range. A window of
       three sync symbols with noise of one LSB, where the divider's rounding moves codes
       by a step, and wrapped noise shifts that clamp SNR high and Hlog low. Zero means
       in every format.
   * - ``config``
     - 37,411 to 41,380
     - The register map with unmapped addresses, lines 4 to 7 and writes to read-only
       registers, write strobes, unaligned addresses, a write and a read of one register
       in one cycle, a symbol whose line is disabled by a write in its middle and which
       carries out-of-order, repeated and foreign tones and a reserved type (32 of its
       groups are placed where the rounding of the log2 interpolation decides the SNR
       code), window length and offsets changed in mid-window and offsets in mid-report,
       a replaced sync index load and a pattern change in mid-window that makes line 3's
       second sync symbol negative, a symbol cut by another line's tone 0, and a window
       length of 0.
   * - ``long``
     - 4,192,612 to 4,193,953
     - One window of 1,023 symbols on one line: 260 sync symbols at full amplitude
       saturate the channel sums high, 600 with the opposite sign saturate them low, 100
       more at a lower amplitude raise them again, and 63 data and quiet symbols fill the
       window. The noise sums stay below saturation and differ between groups, so the
       divider meets many remainders of divisors above 512 (``n_ds`` = 1,000). It runs
       outside the sign-off bench (``make test``).

Loose checks
------------

These checks accept more than one outcome, because the outcome rests on timing that the
specification does not fix.

* ``reset_compute``: the report cut by ``rst_n`` is optional. ``DROPPED`` after the reset
  in traffic is not compared, and in the ten resets across a sync index load the pending
  bit may be either value.
* ``reset_axil``: the two packets of the window that meets the reset are optional, one of
  them must arrive (the closed-window count after it is compared exactly). In the
  sixteen resets across a write, ``WINDOW`` may read 1 or 5. ``DROPPED`` is not compared.
* ``reset_both``: the report cut by the resets is optional, and the pending bit in nine
  of the twelve resets may be either value.
* ``backpressure``: in the two reports that stall, 240 group beats between the groups
  certainly read and the groups certainly overwritten may be the overrun word. The
  ``OVERRUN`` count of line 0 is not compared. The count of line 3 (one replaced report)
  and of lines 1 and 2 are compared exactly.
* ``sync_load_reset``: the pending bit may be either value after 24 of the 48 writes
  against a pulse (section Runs outside the sign-off lists).

``workload``, ``idle``, ``backtoback``, ``saturation``, ``config``, ``long`` and
``cut_after_close`` have no loose check.

Design review cases
-------------------

The design review's findings are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Id
     - Run
     - How
   * - DR-1
     - ``backtoback``, ``workload``
     - Back-to-back symbols of line 0 across a close with no gap, every group compared,
       groups 510, 511 and 0 exactly
   * - DR-2
     - ``backtoback``
     - Symbols after gaps of 1, 2 and 1,000 cycles, a gap after every tone, isolated
       tones in the last group and an isolated tone 0 whose capture shows as a cut
   * - DR-3
     - every run
     - The testbench uses the project's model of the macro
   * - DR-4
     - ``backpressure``
     - Random ``rpt_tready`` from the first report on, every beat compared
   * - DR-5
     - ``backpressure``
     - Stalls of about 4,000 and 20,000 cycles inside reports, no beat lost or repeated
   * - DR-6
     - ``workload``, every run
     - The write-back distance assertion of the RTL
   * - DR-7
     - ``reset_compute``, ``reset_axil``, ``reset_both``
     - Resets at the minimum lengths, alone and together
   * - DR-8
     - ``backpressure``
     - One-symbol windows, a long stall and a later window written with the stalled
       report's epoch, with each group correct or overrun and never wrong
   * - DR-9
     - ``workload``, ``idle``
     - The marks for the two power runs
   * - DR-10
     - ``long``
     - Channel sums saturated both ways in a 1,023-symbol window
   * - R2-1
     - ``reset_compute``, ``reset_axil``, ``config``
     - ``rst_n`` in traffic with window length 2 ending inside a symbol, whose rest is
       dropped, and the enable cleared in mid-symbol by ``axil_rst_n`` and by a write
       while the started symbol finishes
   * - R2-2
     - ``reset_compute``
     - Pattern + + - -, ``rst_n`` after the first sync symbol, Hlog not aligned until the
       index is loaded, then correct
   * - R2-3
     - ``backpressure``
     - Two closes while a report waits: no packet for the first, ``OVERRUN`` + 1
   * - R2-4
     - none
     - Timing only, nothing to simulate
   * - R2-5
     - ``reset_axil``
     - ``axil_rst_n`` near a window start gives length 2 or 1, and nothing else

Coverage of the formats
-----------------------

The generator counts, for every group of every report, the reason behind each code. The
sign-off runs reach every reason.

.. list-table::
   :header-rows: 1

   * - Outcome
     - SNR
     - QLN
     - Hlog
   * - In range
     - every run with reports
     - most runs
     - ``workload``, ``backpressure``, ``config`` and others
   * - Clamped to 0
     - ``reset_axil``, ``reset_both``
     - ``reset_axil``
     - ``saturation``
   * - Clamped to the top code
     - ``saturation``
     - ``workload``, ``reset_both``
     - ``reset_both``
   * - Zero mean
     - ``saturation``
     - ``saturation``
     - ``saturation``
   * - No symbols of the kind
     - ``workload`` and others
     - ``workload`` and others
     - ``workload`` and others
   * - Window not aligned
     -
     -
     - ``reset_compute``
   * - Damaged window
     - ``backtoback``, ``config``
     - ``backtoback``, ``config``
     - ``backtoback``, ``config``
   * - Overrun
     - ``backpressure``
     - ``backpressure``
     - ``backpressure``

Rounding is seldom visible in a code, because half an LSB of a mean with 8 or 16
fraction bits moves its log by far less than a code step. Cases are therefore placed where
it is visible. In ``saturation`` the divider's rounding half up decides 25 codes, and in
``config`` the log2 interpolation's rounding decides 32 codes, chosen by setting one
tone of each of those groups so that the mean falls on such a step.

The specification fixes ``tone_line`` at two bits for every ``LINES``, so with the
hardened ``LINES`` = 4 no tone can name an absent line. Absent lines are covered in the
register map only (``config``). The two-line derivative's runs reach absent lines by tone
as well (section Two-line derivative).

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control
logic, and the testbench must fail on 26 and 14 of them. Every survivor is answered with a
test, or with the reason why no input can reach it. The figures come from ``signoff run
signoff/purslane_snr.toml --only design,bench,coverage,mutants`` with the default draw,
before and after the tests below were added. The release sign-off (run signoff-7) measured
the same figures as the After column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Needed
     - Before
     - After
   * - Mutants caught, all modules
     - 26 of 30
     - 24 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20
     - 18 of 20
   * - Lines covered
     - 90%
     - 1,032 of 1,040
     - 1,032 of 1,040
   * - Branches covered
     - 90%
     - 386 of 403
     - 388 of 403

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Answer
   * - 0
     - Bit 6 of line 3's ``QLN_OFFSET`` set by a write to it that leaves the low byte
       alone
     - ``reset_axil`` writes the offset a byte at a time, the low byte first with bit 6
       clear, reads it back and reports a quiet symbol with it.
   * - 1
     - The flush of a cut symbol's partial group taken at a cut on a group boundary
       instead of a cut inside a group
     - ``backpressure`` cuts a symbol inside group 40 while its line's report waits,
       and the partial group must show as overrun. A flush at a group boundary only
       writes the group just finished once more, into the cut line's damaged window, so
       no beat can show that half of the change.
   * - 9
     - Bit 16 of the held channel Q sum inverted at the register's output
     - No input shows it. The hold path reads the same output, so the stored bit flips
       at every clock edge without a new word, and the channel Q division, one edge after
       the load, sees it flipped twice. Words come at least four cycles apart (an
       assertion checks it), and the report clock runs while a group is in flight.
   * - 18
     - Bit 6 of the held SNR code inverted after the hold multiplexer
     - No input shows it. The bit flips at every clock edge, and the three codes of a
       group come on consecutive cycles, so the beat formed with the Hlog code sees it
       flipped twice.
   * - 23
     - Line 3's sync pattern element always negative
     - ``config`` closes a window of line 3 with a positive and a negative sync symbol.
   * - 24
     - Bit 9 of a difference in stage 8 of the divider stuck at 0
     - Only a divisor above 512 gives a difference of 512 or more there, and only for
       a power sum, since a channel dividend is below 2^27. Such a window has more than
       512 symbols of one kind (2.1 million cycles), which no sign-off run can hold. The
       ``long`` run fails with this mutant.
   * - 92
     - Line 0's report reads of bank A not held off by a group read of bank A
     - ``backtoback`` starts line 0's next symbol six cycles after its close, so a group
       read meets the report's read of group 2.
   * - 101
     - Every line's bank pair takes the report's read requests
     - No input shows it. An extra read replaces only the read word of another line's
       bank. It comes one cycle after that line's group read at the earliest, and its
       word lands in the cycle after the merge has taken the group's word. The report
       takes its data from its own line.
   * - 103
     - A flushed partial group lost in the accumulator
     - The ``backpressure`` case of mutant 1.
   * - 109
     - Bit 8 of line 3's window counter stuck at 0
     - It needs a window of more than 256 symbols on line 3, about a million cycles.
       The ``long`` run uses line 0.

Mutants 9, 18 and 24 of the first draw and 101 and 109 of the second survive.

Two-line derivative
-------------------

``purslane_snr_l2`` is the same RTL with ``LINES`` = 2, chosen by the define
``PURSLANE_SNR_LINES=2`` in its design file ``design_l2.json``. The locked testbench runs it
on its own cases in ``tests/cases/l2``, which the design file passes with
``+cases=tests/cases/l2``. The same reference model makes them at ``LINES`` = 2
(``python3 model/cases.py --lines 2``). The model did not change: no case failed on the
derivative, so no case is listed as showing the model wrong. Only ``model/cases.py`` gained
the derivative's runs, and the four-line cases regenerate byte-equal from it.

Cases and runs
~~~~~~~~~~~~~~

The nine sign-off runs keep their names and their purpose. What a four-line run does on
lines 2 and 3 moves to lines 0 and 1, and every run but ``workload`` also sends tones or
register accesses to the absent lines 2 and 3: their tones must be dropped and counted in
``DROPPED`` and cut no symbol, their registers must read 0, and writes to them must change
nothing. ``idle`` and ``long`` are the four-line runs at ``LINES`` = 2.

Cycles are the generator's early and late bounds and the cycles that the testbench ran;
the times are the wall time of each run, Verilator in run l2-bench-1 (``make bench-l2``)
and the four-state simulator in run l2-four-state-1 (``make bench-four-state-l2``), both at
commit bfed9cf, one run at a time.

.. list-table::
   :header-rows: 1
   :widths: 13 17 12 58

   * - Run
     - Cycles: bounds, ran
     - Wall time: Verilator, four-state
     - Content, where it differs from the four-line run
   * - ``workload``
     - 143,458 to 144,550; 144,530
     - 0.21 s, 0.31 s
     - Lines 0 and 1 alone, each at 197 M tones/s: tones on 35.0% of the cycles between
       ``load_start_ns`` and ``load_end_ns`` (one symbol every 11,702 cycles, against 5,851
       for four lines), twelve symbols, windows of 1 and 3 symbols, eight reports. It gives
       the activity for the derivative's power check.
   * - ``idle``
     - 18,600 to 20,632; 18,773
     - 0.04 s, 0.11 s
     - The four-line run: its configuration of lines 2 and 3 is ignored, and its reads of
       line 2's ``LINE_STATUS`` and line 3's ``SYNC_INDEX`` during idle return 0.
   * - ``reset_compute``
     - 32,890 to 35,451; 34,130
     - 0.06 s, 0.16 s
     - The ten resets across a ``SYNC_INDEX`` load on line 1, each followed by a read of
       line 2's or line 3's ``SYNC_INDEX``; 512 tones of line 2 after the reset in traffic.
   * - ``reset_axil``
     - 28,419 to 31,056; 30,095
     - 0.06 s, 0.16 s
     - Line 0 takes line 3's part (the symbol that finishes after ``axil_rst_n``), line 1
       takes line 2's (the reset near a window start) and has its QLN offset written a byte
       at a time; 64 tones of line 3 while the lines are disabled; two resets across writes
       to lines 2 and 3.
   * - ``reset_both``
     - 31,617 to 34,650; 32,859
     - 0.07 s, 0.16 s
     - The twelve resets across a ``SYNC_INDEX`` load and the Hlog clamp on line 1; a sync
       symbol of line 3 inside line 0's open window.
   * - ``backpressure``
     - 45,313 to 46,769; 45,427
     - 0.09 s, 0.18 s
     - Line 1 takes line 3's part, so three reports are replaced in the stall (one of line 0,
       two of line 1) and two lines wait for round robin. Tone 0 of line 3 and a sync tone 0
       of line 2 come inside group 20 of line 0's symbol and cut nothing; line 1's tone 0
       then cuts it inside group 40.
   * - ``backtoback``
     - 28,855 to 30,952; 30,478
     - 0.07 s, 0.19 s
     - The isolated tone 0 cut by the next symbol of its line is on line 1; between them an
       isolated tone of line 2 and an isolated tone 0 of line 3 are dropped and cut nothing.
   * - ``saturation``
     - 102,949 to 104,405; 103,063
     - 0.10 s, 0.25 s
     - The zero means are on line 0 in a second window. Sixteen symbols of lines 2 and 3 of
       every type, 65,536 tones, saturate ``DROPPED`` at 65,535.
   * - ``config``
     - 37,729 to 43,966; 39,762
     - 0.08 s, 0.17 s
     - ``PARAMS`` reads 2; every register of lines 2 and 3 is written with all ones and
       read as 0, and every register of lines 0 and 1 is read unchanged after it; byte
       writes to line 2; line 1 takes the parts of lines 2 and 3 (window length 0, the
       replaced sync index load and the pattern change); the sync pattern of both lines
       written with byte 2 alone. Tone 0 of lines 2 and 3 with every type, and a tone of line
       2 in mid-symbol, come inside line 0's symbol; nine foreign tones are dropped.
   * - ``long``
     - 4,192,612 to 4,193,953; 4,194,160
     - 3.45 s, 1.81 s
     - The four-line run on line 0, outside the sign-off bench: in ``make test``
       (``make bench-long-l2``, run l2-long-1), and in the four-state simulator once (run
       l2-four-state-long-1).

The nine sign-off runs add up to 469,830 to 492,431 cycles in the generator and 479,117
cycles in the testbench; one after another they took 0.78 s in Verilator and 1.69 s in
the four-state simulator, after 9 s for the Verilator build, against the sign-off bench's
bound of 40 s for the runs. Every run passed in both simulators. Every code outcome listed
under coverage of the formats is reached by the derivative's sign-off runs too.

The runs reach lines 2 and 3 by tone 0 of every type and by other tones (``reset_compute``,
``reset_axil``, ``reset_both``, ``backpressure``, ``backtoback``, ``saturation``,
``config``), by every register (``config``) and by reads and writes around resets
(``idle``, ``reset_compute``, ``reset_axil``, ``reset_both``, and the status reads at the end
of each run). A unit test checks this of the stimulus.

Sign-off bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run l2-signoff-bench-1 is ``make signoff-bench-l2``, that is ``signoff run
signoff/purslane_snr_l2.toml --only lock,design,bench,coverage,mutants``, at commit bfed9cf:
lock, design, bench, coverage and mutants passed (SIGNOFF PARTIAL, as ``--only`` gives), in
161 s; the bench check took 21 s with its build, of which 0.89 s for the nine runs. The
lines and branches left uncovered are the same 8 lines and 15 branches as the four-line
block's (the same command on ``signoff/purslane_snr.toml`` at the same commit, run
signoff-bench-4l-1, which again gave 27 of 30 and 18 of 20 mutants).

.. list-table::
   :header-rows: 1

   * - Figure
     - Needed
     - First cases
     - l2-signoff-bench-1
   * - Mutants caught, all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20
   * - Lines covered
     - 90%
     - 1,032 of 1,040
     - 1,032 of 1,040 (99.2%)
   * - Branches covered
     - 90%
     - 388 of 403
     - 388 of 403 (96.3%)

The first cases had the byte writes of ``reset_axil`` on line 0 and the byte-2 pattern
write of ``config`` on line 1 alone. The survivors and their answers:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Answer
   * - 0
     - Bit 6 of line 1's ``QLN_OFFSET`` set by a write to it that leaves the low byte
       alone
     - ``reset_axil`` writes line 1's offset a byte at a time, the low byte first with bit
       6 clear, reads it back and reports a quiet symbol with it.
   * - 92
     - Line 0's ``SYNC_PATTERN`` bits 15 to 8 written when write strobe 1 is clear
     - ``config`` writes the pattern of lines 0 and 1 with strobe 2 alone and reads it
       back.
   * - 9, 18
     - Bit 16 of the held channel Q sum, and bit 6 of the held SNR code, inverted
     - No input shows them, as for the four-line block's mutants 9 and 18.
   * - 24
     - Bit 9 of a difference in stage 8 of the divider stuck at 0
     - As the four-line block's mutant 24: only a window of more than 512 symbols of one
       kind reaches it. The derivative's ``long`` run fails with it (run l2-mutant-24-1:
       the mutant bench that l2-signoff-bench-1 built, run on ``long``, got 0x00CD5D63 for
       0x00CD5D62 in beat 8, and passed with no mutant on).
   * - 100
     - Every line's bank pair takes the report's read requests (``rpt_rd_line == line``
       stuck at 1), the same change as the four-line block's mutant 101
     - No input shows it, for the four-line block's reason: an extra read replaces only
       the read word of another line's bank, after the merge has taken its group's word,
       and the report takes its data from its own line. It was not proved anew for two
       lines.

Mutants 9, 18 and 24 of the first draw and 100 of the second survive.

Four-state runs
~~~~~~~~~~~~~~~

The four-state runs on the derivative's cases are among its own checks (finding DR-18 of the
plan's design review): ``scripts/run_bench.sh --four-state --design design_l2.json`` (``make
bench-four-state-l2``, in ``make test``) takes the files, the define and the plusargs
from the design file, and the define reaches Verilator and the four-state simulator alike
through the file list. All nine runs passed in run l2-four-state-1, and ``long`` too.

``make bench-four-state-l2-faults`` (run l2-faults-1, at commit bfed9cf) runs them on two
doctored copies of the RTL in which a two-entry per-line array is indexed by a 2-bit line
number. With ``cfg_enable[tone_line_q]`` as the symbol tracker's active-line test, six of
the nine runs fail (``reset_axil``, ``reset_both``, ``backpressure``, ``backtoback``,
``saturation``, ``config``: ``DROPPED`` differs). With the read multiplexer returning
``cfg_enable`` indexed by the address's line field for every line address, all nine fail
with ``axil_rdata`` unknown on reads of lines 2 and 3. Verilator's two-state runs also
failed on both copies (six and nine runs), since its out-of-range reads of these packed
arrays did not give 0; these two faults therefore do not show a fault that only the
four-state runs catch.

Revision 1
----------

Revision 1's testbench is revision 0's with ``eco/rev1/bench.patch`` applied, in the copy
that ``make rev1-src`` makes under ``build/rev1/src``, and its cases are in
``tests/cases/rev1`` (``python3 model/cases.py --revision 1``). The model differs between
the revisions in ``PARAMS`` alone, which reads ``LINES`` + 0x100 x revision, and revision 0's
cases regenerate from it byte-equal. ``STATUS`` [2] follows closes and last beats to the
cycle, which the two bounds do not place, so the generator leaves it out of the mask of
every ``STATUS`` read and the testbench judges it.

Report busy checks
~~~~~~~~~~~~~~~~~~

The testbench keeps every read of ``STATUS`` with the ``clk`` edge that accepted its
address, whether the run's stimulus or ``WAIT_INIT`` issued it. It also keeps the edge ``C``
of every close, the edge ``E`` of every received packet's last beat and the edges ``R`` and
``F`` of every ``rst_n`` pulse, and at ``END`` it judges each read by the rules of the
specification's report busy section:

* a report holds bit 2 from ``C`` + 4 to ``E``, and a report replaced while waiting holds
  it until ``C`` + 3 of the close that replaces it,
* ``rst_n`` ends every hold at ``R`` + 1, and from ``R`` + 2 to ``F`` + 1 bit 1 must read 1
  and bit 2 must read 0; outside these edges bit 1 must read 0,
* bits 31 to 3 must read 0, and a read with bits 2 and 1 both set fails at once.

The closes come from the expectation file. A close seen under one bound only, whose
packet never arrives, may not have happened, so a read that only such a close would hold
at 1 is not judged; no read of the twelve runs is of that kind. For the new runs the
testbench has two commands and a ready mode of its own:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Name
     - Fields
   * - opcode 0x0A
     - ``ALIGN``
     - [119:104] modulus, [103:88] residue. Waits with ``tone_valid`` low for the first
       ``clk`` edge whose number is the residue modulo the modulus.
   * - opcode 0x0B
     - ``POLL``
     - [119] 1 starts reading ``STATUS`` back to back, with ``arvalid`` and ``rready``
       held high, which gives one read every four ``clk`` edges (the slave takes an
       address every other ``axil_clk`` cycle); 0 stops once the reads in flight are
       done. A request is held across ``axil_rst_n``. [110:100] names boundaries that
       the run must read at their exact edges (below). While polling, ``WAIT_INIT``
       watches the polled reads, and ``AXI_READ`` stops the run.
   * - opcode 0x07, mode 3
     - ``TREADY``
     - ``rpt_tready`` high, but low from the edge after a packet's second-to-last beat
       is taken until the next ``TREADY`` command, so that the stimulus sets ``E``.
   * - kind 0x3
     - ``CLOSE``
     - The sequence number of a closing tone. Flag 0 marks a close seen under one bound
       only, flags [2:1] give its line.

A boundary is read at its exact edge when a judged read falls on it: bit 2 rising (read at
the edge before the rise, as ``C`` + 3, and at the rise, ``C`` + 4), falling (at ``E`` and
``E`` + 1), ``R`` + 1 with bit 2 at 1, ``R`` + 2 after bit 2 at 1, ``F`` + 1, ``F`` + 2, the
first read accepted after ``axil_rst_n`` with bit 2 at 1, a last beat at the edge before
with a hold that began at most three edges earlier (the bit stays 1), and a 0 between a
last beat and a close's ``C`` + 4 at most three edges apart. Because the reads come every
four edges, each new run repeats its events at the four phases of that rhythm with
``ALIGN``, and ``END`` fails if a boundary that the run names was never read.

Runs
~~~~

Cycles are the generator's early and late bounds and the cycles that the testbench ran.
The times are the wall time of each run, Verilator in run rev1-bench-1 (``make
bench-rev1``) and the four-state simulator in run rev1-four-state-1 (``make
bench-four-state-rev1``), both at commit c1f9069, one run at a time. Every run passed in
both simulators with the same reads and verdicts. Every run also passes on the design
file of the 1.25 GHz grade, ``design_rev1_1250.json`` (run rev1-bench-1250-1, at commit
69cb95d).

.. list-table::
   :header-rows: 1
   :widths: 13 19 9 11 48

   * - Run
     - Cycles: bounds, ran
     - Reads of ``STATUS``
     - Wall time: Verilator, four-state
     - Content
   * - the nine runs of revision 0
     - as revision 0's; 18,773 to 86,281
     - 31 to 389
     - 0.05 to 0.24 s, 0.09 to 0.32 s
     - Revision 0's stimulus; ``PARAMS`` must read 0x104 (``config``), and every read of
       ``STATUS``, the polls of ``WAIT_INIT`` and the reads during ``rst_n`` included, is
       judged.
   * - ``report_busy``
     - 230,524 to 232,124; 230,695
     - 57,538
     - 0.64 s, 0.59 s
     - Four single reports, the close at each phase; eight back-to-back closes round the
       lines and back, after gaps of 0 to 3 cycles; then twenty closes, each while the
       previous line's report holds its last beat, which is taken 0 to 4 cycles after the
       close, every difference at every phase. For ``E`` = ``C`` to ``C`` + 2 the bit
       reads 0 from ``E`` + 1 to ``C`` + 3, for ``C`` + 3 and ``C`` + 4 it stays 1.
   * - ``busy_stall``
     - 152,509 to 153,953; 152,639
     - 38,031
     - 0.48 s, 0.39 s
     - Four stalls with ``rpt_tready`` low from before the first close. Line a's report
       runs into the stall, line b waits, a closes again (the rest of the running report
       is marked), b closes again (its waiting report is replaced) and c waits. The four
       reports then drain with each last beat held and taken in turn, the last one at each
       phase, so bit 2 stays 1 for about 35,000 cycles and falls at ``E`` + 1 of the last.
   * - ``busy_reset``
     - 164,499 to 167,494; 163,929
     - 40,825
     - 0.63 s, 0.38 s
     - ``rst_n`` alone at ``C`` + 2 (before the close shows), ``C`` + 10 at every phase,
       ``C`` + 42, in mid-report at every phase, for 300 cycles in mid-report, and
       around a held last beat with ``R`` - ``E`` from -3 to 2, low for 4 to 7 cycles;
       ``axil_rst_n`` alone in mid-report at every phase; both together in mid-report
       four times. The reads go on through each reset and the initialisation after it.

The boundaries that the new runs read at their exact edges:

.. list-table::
   :header-rows: 1

   * - Run
     - ``C`` + 3, ``C`` + 4
     - ``E``, ``E`` + 1
     - ``R`` + 1, ``R`` + 2
     - ``F`` + 1, ``F`` + 2
     - After ``axil_rst_n``
     - Beat and close: held, gap
   * - ``report_busy``
     - 6, 7
     - 6, 6
     -
     -
     -
     - 2, 6
   * - ``busy_stall``
     - 1, 1
     - 1, 1
     -
     -
     -
     -
   * - ``busy_reset``
     - 12, 4
     - 1, 2
     - 5, 3
     - 7, 2
     - 4
     -

Faults
~~~~~~

``make bench-rev1-faults`` (run rev1-faults-1, at commit 69cb95d) runs the bench on
doctored copies of the copy's RTL and on revision 0's RTL, and requires each to fail its
named runs:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - RTL
     - Runs that fail
     - First failure
   * - ``REPORT_BUSY`` taken from the report gate's enable (DR-22)
     - ``reset_compute``, ``busy_reset``
     - A read of ``STATUS`` during ``rst_n`` returns 0x6
   * - ``REPORT_BUSY`` without the reset mask (DR-22)
     - ``busy_reset``
     - The read at ``R`` + 2 in mid-report returns 0x7
   * - ``REPORT_BUSY`` without ``rpt_tvalid``
     - ``report_busy``, ``busy_stall``
     - Reads while a last beat waits on the stream return 0
   * - ``PARAMS`` without ``REVISION``
     - ``config``
     - ``PARAMS`` reads 0x004
   * - Revision 0's RTL
     - ``report_busy``
     - ``PARAMS`` reads 0x004, and ``STATUS`` [2] reads 0 from ``C`` + 5 on

Fourteen hand-made mutants of the changed lines, each run on the twelve runs (run
rev1-hand-mutants-1, at commit c1f9069), all fail: ``REPORT_BUSY`` stuck at 0 and at 1,
inverted, without the reset mask, and without each of its four terms (waiting reports,
engine state, credits, ``rpt_tvalid``); ``REVISION`` at 0 and at 3; ``STATUS`` [2] stuck
at 0 and at 1, bits 2 and 1 swapped, and ``REPORT_BUSY`` on bit 3 as well. Every one fails
at least two of the three new runs, and the reset mask is caught by ``busy_reset`` alone.

Sign-off bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run rev1-signoff-bench-1 is ``signoff run --only lock,design,bench,coverage,mutants -j 4``
at commit c1f9069 on a configuration that is ``signoff/purslane_snr.toml`` with the design
file ``design_rev1.json`` and the copy's synthesised netlist, since revision 1's own
configuration was not yet in the project: lock, design, bench, coverage and mutants passed
(SIGNOFF PARTIAL, as ``--only`` gives). The checks took 329 s together, the bench check 33 s
with its build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Needed
     - rev1-signoff-bench-1
   * - Mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 18 of 20
   * - Lines covered
     - 90%
     - 1,032 of 1,040 (99.2%)
   * - Branches covered
     - 90%
     - 388 of 403 (96.3%)

The uncovered lines and branches are revision 0's 8 lines and 15 branches, and the
survivors, 9, 18 and 24 of the first draw and 101 and 109 of the second, are revision 0's
mutants of those numbers, with the same answers. The draw has no mutant in the
changed lines, nor do the draws with ``--seed 2`` and ``--seed 3`` (runs rev1-mutants-2 and
rev1-mutants-3, at commit 29168ba, before the check of bits 31 to 3): 26 of 30 and 14 of 20,
and 30 of 30 and 19 of 20. The ten survivors of the second draw are all in revision 0's
logic. The hand-made mutants above stand for the changed lines.

Derivative with one wide SRAM a line
------------------------------------

``purslane_snr_w256`` is revision 1 with one 256 x 256 SRAM a line in place of the two
256 x 128 banks. Its cases are in ``tests/cases/w256`` (``python3 model/cases.py --revision 1
--banks wide``, ``make cases-w256``). The model takes the bank organisation as an option,
``pair`` or ``wide``, which changes only the late bound of the report reads; its function
is revision 1's.

Late bound of the report reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line's group reads, write-backs and report reads share one single-port SRAM. A report
read is refused in the cycle of a group read of its line (``t``), in the cycle after it
(``t`` + 1) and in the cycle of the write-back (``t`` + 5), and the report engine requests
one group every four cycles. Full groups are read at least 8 cycles apart, so a read waits
at most two cycles and the next one falls in free cycles: 4 + 2 cycles, which the pair's late
bound of 6 already allows. A cut group can be read two cycles after its neighbour, and a
group read that meets a write goes a cycle later, which adds refused cycles. The late bound
of the wide organisation therefore reads one group every 7 cycles while the report's own
line has a symbol in progress or read a group in the last 8 cycles, and every 6 cycles
otherwise, since no other line's SRAM can refuse the read. 7 cycles is still faster than a
streaming line writes (8 cycles a group), so a report that starts ahead of its line's next
window stays ahead. The early bound is the pair's.

Under this bound every beat and read of revision 1's twelve runs stays as it was: the ten
runs that keep ``rpt_tready`` high (``READY_HOLD_LAST`` included, which only holds a last
beat) give byte-equal files, and so does ``busy_stall``. The late bound reads 7 cycles apart
in ``backtoback`` (both reports of line 0, read while line 0's next window streams),
``config`` (line 1, groups 64 to 511), ``report_busy`` (line 3's second report) and
``backpressure`` (line 0's first report from group 140 on), 2,355 reads in all; in the first
three the report stays ahead of the write front, and in ``backpressure`` the late bound
already reads line 0's first and second reports as overrun from groups 140 and 147, and
the early bound from 263 and 264, so groups 140 to 262 and 147 to 263 stay loose as in
revision 1. A wide design whose overrun point moves by one group (DR-26 of the design
review) stays inside these ranges.

Cut events
~~~~~~~~~~

A cut group is read at the tone 0 that cuts it and written back with the other half of its
pair word. ``backpressure`` adds 28 events after revision 1's content, before its closing
status reads: a symbol cut after 1 to 7 tones of an even and of an odd group, the cutting
tone 0 of the same line and of another line. The cut group's read thus comes 2 to 8 cycles
after its neighbour's read, before, at and after the neighbour's write-back. Each cut symbol's
line has just closed an undamaged window, whose report runs into ``rpt_tready`` low and
stalls after group 13 (61 under the early bound). ``rpt_tready`` rises after the cut symbol's
last tone, and the cutting tone 0 follows in the next cycle. The cut groups are 72 to 125, one
pair word apart per event, so no bound has read the cut symbol's last words. The report
then reads:

.. list-table::
   :header-rows: 1

   * - Groups
     - Beat
   * - 0 to 13
     - measured, read before the cut symbol wrote them
   * - 14 to 61
     - loose: measured under the early bound, overrun under the late bound
   * - 62 to the cut group
     - overrun: the cut symbol wrote them, an odd cut group's even half included
   * - after the cut group
     - measured: the other half of an even cut group's word and every later group hold the
       closed window's sums; a symbol of the same line starts over at group 0, 8 cycles a
       group, behind the report

A symbol cut by another line leaves its line's window open and damaged; the next event with
another line cuts with a symbol of that line, which closes the damaged window, so every
stalled report is of an undamaged window. The events add 259,112 to 257,921 cycles.

Events of the wide bank's other paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

19 more events follow in ``backpressure``, each a symbol of F tones on line L, a symbol of S
tones on L right behind it, and a tone 0 that cuts it G cycles later. Each reaches a path of
the other half that the cut events do not:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Event
     - F, S, G
     - Path
   * - Second stage
     - 8 + k (k = 1 to 7), 1, 0
     - group 1 is read at L's tone 0 and the one-tone symbol's group 0 one cycle later, so the
       word stage takes group 1's write-back, formed at its second stage, as the other half
       of word 0
   * - Served read
     - 17, n, 3 - n (n = 1 to 3)
     - group 2 is cut after one tone, and group 0 is read 5 cycles after group 1, in the cycle
       of group 1's write-back of the same word, which goes first and is the read's data;
       group 2's write-back comes before the word stage takes the other half, which then comes
       from the capture (with m tones of group 2 and m + n + gaps = 4, only m = 1 without a
       gap does this; otherwise the line's last write-back is of word 0)
   * - Read behind a write-back
     - 16q + 1 (q = 2, 3), n, 4 - n (n = 1 to 4)
     - word 0 is read in the cycle after group 2q - 1's write-back, which has no group read
       beside it and goes at once, while group 2q's write-back, of a word whose odd half is
       the closed window's, is due in the next cycle

Each event's line has just closed an undamaged window. In 15 events its report waits behind
another line's damaged report, which ``rpt_tready`` low stalls, so it reads word 0 after the
event: groups 0 to (F - 1) / 8 overrun and every later group measured, with no loose beat
under either bound. In five batches of three, each line has each kind; the symbol of S tones
is cut by the next event's first tone, the last by a symbol of the stalled line. A line's
damaged window closes before its next undamaged one, and the report of the damaged window,
still waiting, is replaced. Four served reads (n = 1, 2, 3, 1 on lines 1, 2, 3, 0) come
instead 40 cycles after the close while the report reads with ``rpt_tready`` high: it has
read groups 0 to 2, so every group reads measured. From group 1's read on, the line's group
reads and write-backs leave one cycle free before the served read, and the report's read
taken there passes through the capture just before the served read's word is due. The
symbol of S tones is then cut by a symbol of the same line, which closes the damaged window
after the report.

``backpressure`` takes 546,880 to 548,336 cycles, and the twelve runs 1,391,938 to
1,419,203. In Verilator ``backpressure`` runs in 1.0 s (0.5 s before the new events) and in
0.9 s in the four-state simulator; the bench allows 40 s a run.

Differences from revision 1's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Files
     - Difference
   * - ten runs with ``rpt_tready`` high, and ``busy_stall``
     - none, byte-equal
   * - ``backpressure.stim``
     - revision 1's words up to its closing status reads, then the 28 cut events and the 19
       events of the other paths; the status reads expect 76 cuts and the closed-window
       counts and sync indices after the events, and mask the ``OVERRUN`` fields of all four
       lines, which the bounds count differently (revision 1 masks line 0's)
   * - ``backpressure.exp``
     - revision 1's 7 closes and 5 packets with every beat and loose flag unchanged, then 56
       closes and 56 packets of the cut events: 28 stalled reports with 48 loose beats each
       (groups 14 to 61) and 28 reports of damaged windows; then 41 closes and 29 packets of
       the other events: 19 reports of the events' lines with no loose beat and 10 of damaged
       windows (12 reports of damaged windows are replaced)

SRAM model and write-back check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's model of ``fakeram7_256x256`` (``tb/macro/fakeram7_256x256.sv``) behaves as the
narrow one: a write replaces the whole word, a read returns the old word in the next cycle,
the contents are unknown at power-up and the read data after a cycle without a read. Its own
test, ``tb/macro/fakeram7_model_tb.sv`` (``make check-wide-model``), passes in Verilator and
in the four-state simulator and fails in both on a copy that ORs every write into the word.

``tb/macro/wide_write_check.sv`` is bound into every ``bank_wide``. At each edge of the
macro's clock that writes a group write-back (``group_write_pin``), it compares the half that
the write-back did not merge (the other one than ``write_half_pin``) with the model's word
at that address before the write lands, with no exception for damaged windows, and it also
fails on an unknown enable or an unknown kind of write. Both files are the macro's model in
``signoff/purslane_snr_w256.settings.toml``, and ``scripts/run_bench.sh`` takes the model
files from the sign-off's macro tables, so the check acts in every RTL run of the bench: both
simulators and the sign-off's bench and coverage runs. A netlist has no ``bank_wide``, so the
bind is empty at gate level: the sign-off's gate-level runs on the synthesised netlist, which
take the same model files, passed all twelve runs from its four starts. The sign-off's mutants run on the design as Yosys flattens it,
where the same holds, so they are caught by the reports alone.

``make bench-w256-faults`` shows the check stop the bench on doctored copies of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Copy
     - Stopped by the check in
   * - Controller puts zeros in the other half
     - ``workload``, both simulators
   * - Word stage takes the other half from the read capture alone
     - ``backpressure``, and every storm
   * - Word stage without the write-back formed at its first stage, or without the line's
       last write-back
     - every storm (``backpressure`` stops on both too)
   * - Word stage without the write-back formed at its second stage
     - every storm, and ``backpressure`` (second stage events)
   * - Controller whose group read that misses the macro keeps the old capture
     - ``storm2`` to ``storm4``
   * - Controller whose write-back waits unless another is due or a read of its word meets
       it (``write_now`` without its no-read term)
     - ``backpressure`` (reads behind a write-back)
   * - Controller that serves the reads that reach the macro instead of those that miss it
       (``read_served``)
     - ``backpressure`` (served reads)
   * - Controller whose capture takes the write pins when no read was served (``serve_flag``
       takes the inverse of ``serve_pin``)
     - ``backpressure`` (served reads under a reading report)

The copies build in about 10 s each and ``make bench-w256-faults`` takes 1 min 45 s.

Storms of cut symbols
~~~~~~~~~~~~~~~~~~~~~

``tb/wide_storm_tb.sv`` is a bench of its own, outside the sign-off. After reset it enables
every line with windows of one symbol and drives random symbols: full ones, one-tone
symbols back to back, symbols cut after 1 to 7 tones of groups 0 to 3 and symbols cut
anywhere, on the same line or another, with and without gaps, while ``rpt_tready`` moves
through phases of 500 to 5,000 cycles held high, random at 50% or 10%, or low. It then waits
for ``REPORT_BUSY`` to fall. The write-back check, the RTL's assertions, the packet framing
of the stream and known control outputs judge it; the report contents are the sign-off
bench's. Each process draws from its own generator, so both simulators drive the same
stream. ``make bench-w256-storm`` (part of ``make test``) runs four seeds:

.. list-table::
   :header-rows: 1

   * - Run
     - Symbols
     - Full
     - Packets
     - Write-backs
     - Within 7 cycles of one to the same word
     - Cycles
   * - ``storm1`` (seed 1)
     - 2,001
     - 57
     - 57
     - 116,319
     - 632
     - 1,135,199
   * - ``storm2`` (seed 3, 10% full)
     - 2,001
     - 192
     - 191
     - 175,462
     - 575
     - 1,716,063
   * - ``storm3`` (seed 5, short symbols)
     - 4,001
     - 114
     - 114
     - 64,577
     - 2,435
     - 574,669
   * - ``storm4`` (seed 7, short symbols on few lines)
     - 4,001
     - 118
     - 116
     - 67,062
     - 2,569
     - 600,043

Full groups' write-backs to one word are 8 cycles apart, so the last column counts the
write-backs that cuts brought close together. Every run passes in both simulators, in 1.0 to
2.7 s in Verilator and 0.9 to 1.4 s in the four-state simulator. On the controller and word
stage of the derivative's first RTL, before a write-back of the same word went ahead of a
group read, every storm stopped on the check within 48,000 cycles, while the twelve sign-off
runs passed.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/purslane_snr_w256.toml --only lock,design,bench,coverage,mutants``
passed: 99.3% of lines and 96.6% of branches (every line and branch of ``bank_wide`` and
``wide_write_word``), and 27 of 30 and 18 of 20 mutants caught. Draws with ``--seed`` 2, 3
and 4 caught 27 of 30 and 15, 17 and 16 of 20. Their survivors in the wide bank, each also
tried as a hand-made copy on the sign-off runs and the storms; the first three were tried
again on ``backpressure`` with the events of the other paths, with the check's errors
stopping the run and with them counted only (Verilator's ``+verilator+error+limit+100000``),
so that the reports alone judge it, as in the sign-off's mutant runs:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Mutant
     - Sign-off runs, cut events only
     - Storms
     - ``backpressure`` with the other paths' events
   * - ``write_now`` without its no-read term: every write-back waits unless another is due
     - pass
     - 3 of 4 stopped by the check
     - fails: the check and the reports (group 1 of the four reads behind a write-back, one
       on each line)
   * - ``read_served`` on the reads that reach the macro instead of those that miss it
     - pass
     - 3 of 4 stopped by the check
     - fails: the check and the reports (group 1 of the four served reads under a stalled
       report, one on each line)
   * - ``serve_flag`` takes the inverse of ``serve_pin``
     - pass
     - 1 of 4 stopped by the check
     - fails: the check alone (the four served reads under a reading report)
   * - ``|busy`` stuck at 1 in the bank clock's enable
     - pass
     - pass
     - not tried
   * - line 1's controller takes every line's group reads
     - pass
     - pass
     - not tried

The first three change the other half only where a group read misses the macro, or where a
write-back waits, which the cut events did not bring about; the events of the other paths
do. The word stage without the write-back formed at its second stage also fails the reports,
in group 1 of all seven second stage events. ``serve_flag`` changes a served read's data only
where a report read of the same line passed through the capture in the cycle before. The
wrong half goes into word 0, next to the cut symbol's group 0, in the damaged window; the
symbol that closes that window writes both halves again before any report can read them, so
no report can show it, and the write-back check alone stops it. It stays a survivor of the
sign-off's mutant runs, which have no check; we have not rerun the sign-off's draws with the
new cases. The clock enable is a power-saving term that changes no output. Line 1's extra
reads change only when its report reads and write-backs reach the macro, inside the bounds
of the cases.

Revision 2
----------

Revision 2's testbench is revision 1's with ``eco/rev2/bench.patch`` applied on top, in the
copy that ``make rev2-src`` makes under ``build/rev2/src``. The patch adds two variables to
the bench, ``idle_measured`` (high between the idle run's two marks) and ``run_ending``
(set at the end of the run, whose verdict then comes one ``clk`` edge later), and changes
nothing else. The cases are in ``tests/cases/rev2`` (``python3 model/cases.py --revision
2``). The model differs from revision 1 in ``PARAMS`` alone, which reads 0x204, and
``tests/test_rev2_cases.py`` holds every word of the 24 files of the twelve runs and of
``sync_load_reset`` equal to revision 1's except the five expected ``PARAMS`` reads
(``config``, ``report_busy`` twice, ``busy_stall``, ``busy_reset``); it fails on a copy with one changed group beat, a ``PARAMS`` read left at
0x104, a changed ID read or a missing file.

Macro clock monitors
~~~~~~~~~~~~~~~~~~~~

The bench may not reach into the design, so the checks of each macro's clock (review DR-30)
are model files of ``fakeram_256x128``, listed in revision 2's sign-off settings and taken by
``scripts/run_bench.sh`` for ``design_rev2.json``. A module bound into the bench copies its
``clk``, ``rst_n`` and the two flags into the package ``sram_clock_flags``, clock last, so
that a monitor woken by the copied clock reads the flags of the same instant. Checks run at
the falling edge of ``clk`` and start once ``rst_n`` has been low for four cycles with the
macro's chip enable and clock low.

- Pin monitor, bound into every macro model (``tb/macro/sram_clock_monitor.sv``), so it runs
  in RTL runs, in the sign-off's mutant runs on the flattened RTL and in the gate-level runs:
  an edge on the macro's clock in a cycle if and only if its chip enable was high in that
  cycle, and never two; the count of edges equal to the count of chip-enable cycles, printed
  at the end; no edge in the idle run's measured interval; and at most three chip-enable
  cycles in a row outside initialisation, which the pins show as writes of zeros to words 0,
  1, 2 and on. Three is the schedule's longest run while cut symbols of 1 to 3 tones come at
  most two in a row: a cut puts a bank's write-back and its next group read two cycles apart,
  and one report read, at most one in four cycles, can fall between them. Three or more such
  cuts in a row bring longer runs, and so does a cut in a group of bank A that the guard no
  longer drops (after 49 or 65 tones) with two short cuts behind it, which gives four. The
  monitor stops the run on them, so revision 2's ``cut_after_close`` leaves them out. The
  bound of three was derived for short cuts alone and does not hold for every input that
  the specification allows, so those patterns go unchecked on revision 2. The twelve runs reach one (seven runs) or two (four
  runs), and ``cut_after_close`` three.
- Request monitor, bound into the bank controller (``tb/macro/sram_request_monitor.sv``),
  RTL runs only: the chip enable is high at the pins exactly in the cycle after each request
  of that bank, initialisation's writes included. With the pin monitor's count this gives
  edges equal to accesses.

Each check prints a NOTE when it is first exercised, and a failing one prints ``BENCH FAIL``
with the instance and the time, then stops the run. In the workload each of line 0's macros
takes 3,330 edges in 3,330 chip-enable cycles, and in the idle run no macro has an edge in
the 18,153 cycles of the measured interval (run rev2-bench-1).

Runs
~~~~

``make bench-rev2`` and ``make bench-four-state-rev2`` run revision 1's twelve runs on
revision 2 with its cases, and both are in ``make test``. All pass in both simulators, the
longest (``report_busy``) in 1.7 s in Verilator and 2.0 s in the four-state simulator, about
6 and 10 s for the twelve (run rev2-bench-1). ``signoff run
signoff/purslane_snr_rev2.toml --only lock,design,bench`` passes, 16 of 16 bench items, with
the monitors' lines in its logs; CI runs it with coverage and mutants.

``make bench-rev2-faults`` builds seven doctored copies of the bank controller and runs each
in both simulators, where each must fail with the named check's message (run rev2-faults-1):

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Copy
     - Run
     - Stopped by
   * - A chip-enable pin register that a request sets and nothing clears
     - ``workload``
     - request monitor: chip enable high with no request in the cycle before
   * - Pin registers that drop every read
     - ``workload``
     - request monitor: request with the chip enable low in the cycle after
   * - Macro gates enabled by the request instead of the pin register
     - ``workload``
     - pin monitor: edge with the chip enable low
   * - Gates left open once initialisation is done
     - ``idle``
     - pin monitor: edge with the chip enable low
   * - Gates enabled by the write enable
     - ``workload``
     - pin monitor: chip enable high with no edge
   * - A report read taken in every free slot, asked for or not
     - ``idle``
     - pin monitor: chip enable high for four cycles in a row
   * - A report read taken in every other free slot
     - ``idle``
     - pin monitor: edge in the idle interval

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/purslane_snr_rev2.toml --only coverage,mutants`` passed on revision 2's
RTL: 99.2% of lines and 96.3% of branches (nothing uncovered in ``bank_pair``), 27 of 30 and
18 of 20 mutants caught, with the pin monitor in every mutant run (run rev2-mutants-1). The
survivors are in the report path (``report_sequencer``, ``report_assembly``,
``report_divider``, ``report_read_port``) and in ``line_control``'s symbol count, none in the
new enables, which the draw did not reach. In its place a macro gate's enable tied to 1 and a
pin register that never clears were planted in the mutant runs' netlist and run with their
commands: the pin monitor stopped both. The sign-off's gate-level runs pass on the
synthesised and the final netlist, 48 runs each, with the pin monitor's lines in every log
(run rev2-gatesim-1), and so does the whole sign-off of both grades (run rev2-record-1).

Three more draws (``--seed`` 2, 3 and 4, run rev2-mutants-2) caught 26, 30 and 28 of 30 and
14, 19 and 17 of 20. They drew five mutants of the macro clocks and chip enables (a macro
gate's clock stuck at 0, a macro's clock inverted, a chip-enable pin stuck at 0 and stuck at
1), and the runs caught each, the pin monitor among them. Three survivors of the second draw
are in the bank controller:

- the read capture's flag of one bank stuck at 1, so that the capture loads the macro's read
  data in every cycle of the bank clock. It changes no output: the merge and the report read
  port read a capture only in the cycle after an edge at which the flag asks for it, and there
  both versions load the same data. No test can catch it, and the sign-off's proof did not
  decide it within its minute, so it counts as a survivor;
- ``report_read_ready`` without its initialisation term, which no run reaches, since no report
  can wait while the banks initialise;
- the bank gate's test enable inverted at the report gate's pin, which only opens that gate
  (power alone).

Runs outside the sign-off lists
-------------------------------

Every level's cases hold two more runs, ``sync_load_reset`` and ``cut_after_close``. No
design file lists them, so the sign-off bench does not run them. ``make test`` runs them by
name in both simulators (``make bench-directed``, ``bench-directed-l2``,
``bench-directed-rev1``, ``bench-directed-w256`` and ``bench-directed-rev2``). They work on
line L, line 3 or line 1 in the two-line derivative, and check rules of the interface
specification on which the two bounds agree, so the reads that decide them are unmasked and
every beat is exact.

``sync_load_reset`` follows a bring-up during ``rst_n`` alone (section Resets). ``rst_n`` is
low for 88 cycles, and line L is programmed meanwhile: ``WINDOW`` 2, ``SYNC_PATTERN``
0x30006, ``LINE_CTRL`` 1 and ``SYNC_INDEX`` 3, which the testbench accepts at R + 46. After
the initialisation ``SYNC_INDEX`` reads 0x200, a load pending. A sync symbol takes index 3
aligned (0x103, read in its middle), and a data symbol closes the window with ``sync_ok`` set
in the header. Then 48 ``SYNC_INDEX`` writes of line L - 1 meet a pulse of 4 cycles, accepted
from R - 2 to F + 3, or one of 40 cycles, accepted from R + 3 to R + 11 and from F - 3 to
F + 3, each from both ``axil_clk`` phases, and a read follows each initialisation. Last,
``axil_rst_n`` right after the release of another 88-cycle ``rst_n`` keeps the load written
during it. The early bound takes a write within 4 cycles of the reset's assertion as
accepted before it, so the pending bit is compared for the 24 writes issued three or more
cycles into a pulse, accepted from R + 6 on, and masked for the others. Those include every
write accepted inside the short pulse, whose outcome turns on one edge that the bounds do
not place. The testbench applies one reset pulse at a time and cannot start ``axil_rst_n``
while ``rst_n`` is low, so no run shows ``axil_rst_n`` dropping a load written in the reset.

``cut_after_close`` holds ``rpt_tready`` high and closes an undamaged one-symbol window of
line L with the engine idle 56 times. Each close is followed at once by a pattern of cut
symbols and then a whole symbol, which closes the damaged window. The patterns cut after 1 to
17 tones (groups 0, 1 and 2, and the group boundaries after 8 and 16), one to four times in
a row, by line L's tone 0 and by line 0's. Ten cut a symbol that starts at the close, or one
or two cycles after it, in group 1 to 8 (after 9, 17 and so on to 65 tones) with cuts of 1
and 2 tones behind it, and thirteen are storms of three to twelve cuts of 1 to 3 tones in a
row, four of them behind a symbol cut after 9, 17, 49 or 57 tones. Every beat of the 112
packets is exact, with no loose beat and no overrun word. The late bound reads group g at
C + 9 + 6g (7g with a wide bank) and writes a cut group back 2 cycles after its last tone,
so without the guard up to group 7 a cut in groups 1 to 6 right after the close would be
overrun there. Revision 2's run leaves out the storms and the cuts after 49 and 65 tones with
two short cuts behind them (41 patterns, 82 packets), since its pin monitor stops the run on
them (section Macro clock monitors).

Cycles are the generator's bounds and the cycles that the testbench ran, the times each
run's wall time with the two runs side by side, Verilator and the four-state simulator, in
run directed-bench-1. Run directed-before-1 ran the same cases on the RTL before the SYNC_INDEX
hold and the guard of cut groups: both runs fail at every level in both simulators.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 16 40

   * - Run
     - Level
     - Cycles: bounds, ran
     - Verilator, four-state
     - First failure in directed-before-1
   * - ``sync_load_reset``
     - four-line, rev1, w256, rev2
     - 29,030 to 32,078; 27,375
     - 0.10 to 0.32 s, 0.63 to 0.92 s
     - ``SYNC_INDEX`` reads 0 after the initialisation, 0 in the sync symbol, and the packet
       has ``sync_ok`` clear
   * - ``sync_load_reset``
     - l2
     - 29,010 to 31,914; 27,343
     - 0.07 s, 0.61 s
     - as above, on line 1
   * - ``cut_after_close``
     - four-line, l2, rev1
     - 497,279 to 498,159; about 497,000 (442 us)
     - 1.61 to 2.14 s, 1.04 to 1.49 s
     - group 0 of the first window overrun (cuts after 1 and 4 tones), and three storms
   * - ``cut_after_close``
     - w256
     - 497,279 to 498,159; about 497,000 (442 us)
     - 2.39 s, 1.20 s
     - as above, and six more patterns before the bench stops at ten errors
   * - ``cut_after_close``
     - rev2
     - 365,053 to 365,933; about 365,000 (325 us)
     - 1.52 s, 1.03 s
     - group 0 of the first window overrun, then the pin monitor (four chip-enable cycles in
       a row)

Run directed-before-2 ran the ``cut_after_close`` cases of release 2.0 on the RTL of release
1.9, whose guard ended at the read of group 0. The wide derivative fails four patterns at
group 1, the issue's pattern with the nine-tone symbol from C + 1, C + 2 and C + 3 and the
storm (9, 2, 1, 3), with the overrun word where the model gives the exact code. The
four-line block passes, and revision 2 stops on its pin monitor at the cut after 17 tones,
which the old guard keeps. The times above are from run directed-bench-2 (``make test``).

Unit tests
----------

``tests/test_model.py`` (pytest) checks the model's arithmetic and rules: the log2 unit
at 1, 2, every power of two, the start and middle of each table segment and the largest
input, the table against the specification, rounding half up at exact halves, the
clamps, zero means and no-measurement codes, ``sat36`` and ``sat24``, the generator's
first values, the symbol rules, a symbol cut inside a group while its report waits and after
a close that found the engine idle, a ``SYNC_INDEX`` write in a compute-domain reset, the
report queue, the registers and the stimulus encoding. Each arithmetic test also runs against a
deliberately wrong model (truncating interpolation, a wrong table entry, truncating
division, a missing clamp, a wrong zero mean, missing saturation, a wrong xorshift shift)
and must fail there. Two tests check
that the cases themselves change under a truncating divider (``saturation``) and a
truncating log2 interpolation (``config``). The last tests regenerate every case of the
block, of the two-line derivative and of revision 1 into a scratch folder and compare them
with the committed files. Three more check the derivative: the model drops tones of lines 2 and 3
without a cut and saturates ``DROPPED``, the runs reach lines 2 and 3 by tone 0 and by every
register, and the workload sends tones of lines 0 and 1 alone on 34.5% to 35.5% of the
cycles between its marks. Two check revision 1: ``PARAMS`` carries the revision, and
revision 1's nine runs differ from revision 0's only in the expected ``PARAMS``, in
``STATUS`` [2] left out of the mask, and in the close records. For the derivative with one
wide SRAM a line, the tests check the bounds of both bank organisations, that its cases with
``rpt_tready`` high equal revision 1's byte for byte (and that this comparison fails on a
copy with one beat changed), that its back-pressure cases keep revision 1's closes, packets
and stimulus before the added events, that every cut event's report reads as planned, and
that the events of the other paths have their planned symbols, gaps and lines (a served
read cut one cycle late fails) and their reports read as planned (a copy with group 1 read
measured fails). For revision 2, ``tests/test_rev2_cases.py`` regenerates its twelve runs and
holds them equal to revision 1's but for the ``PARAMS`` reads (section Revision 2). The runs
outside the sign-off lists are regenerated at every level too, and their checks hold every
beat of ``cut_after_close`` exact and the decisive reads of ``sync_load_reset`` unmasked; each
fails on a copy with one loose beat or one masked read.

Regenerating the cases
----------------------

``python3 model/cases.py`` rewrites every file in ``tests/cases`` and prints each run's
cycle estimates, packets, optional packets and loose beats and reads. With ``--lines 2`` it
writes the derivative's cases into ``tests/cases/l2``, with ``--revision 1`` revision 1's
into ``tests/cases/rev1``, and with ``--revision 1 --banks wide`` those of the derivative with
one wide SRAM a line into ``tests/cases/w256``, and with ``--revision 2`` revision 2's into
``tests/cases/rev2``; ``make cases``, ``make cases-l2``, ``make cases-rev1``, ``make
cases-w256`` and ``make cases-rev2`` run these. Each writes the two runs outside the sign-off
lists as well. Names of runs
limit it to those, and ``--verbose`` lists the packets and the code outcomes of each.
The long run takes about half a minute. ``python3 -m pytest tests/test_model.py`` runs
the unit tests (``requirements-dev.txt`` names pytest).
