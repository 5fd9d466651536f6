Purslane-SNR design plan
========================

Purslane-SNR is the per-tone measurement block of a G.fast distribution-point chip. It
takes the equalizer's tone stream, one tone a cycle, and accumulates per line and per
group of eight tones the error power of data and sync symbols, the received power of
quiet symbols and the channel estimate of sync symbols. When a line's measurement window
closes, it turns the sums into SNR, QLN and Hlog in the G.fast test-parameter formats and
sends them on an AXI4-Stream port. It is hardened as one flat block, ``purslane_snr``, on
ASAP7. One layout serves two speed grades, 1.125 GHz and 1.25 GHz, with the same outline
and pins. A chip carries four instances of four lines each.

The ports, registers, formats and reset behaviour are in ``interface.rst``. This plan
covers how the block is built, and derives the sizes and margins. It follows the
statement of work (sections Function, Targets and Known risks).

Block diagram
-------------

.. code-block:: text

            west                                                        east
   tone_* -->[tone input]-->[input stage]-->[group acc]-->[merge]--+
                  |              e, e^2, p     sum, tag      sat    |
           [symbol tracker]                                  write  |
           [line control x4]--close-------------------------+       |
                                                            v       v
                                  [bank pair 0..3: 2 x fakeram_256x128 each]
                                                            |  report reads
                                                            v
                      [report engine: reader -> divider -> channel power
                                -> log2 -> formatter -> FIFO -> stream] --> rpt_*
                      [AXI4-Lite slave + registers] <---------------------> axil_*

Data flow
---------

This section follows one symbol through the block. The symbol tracker decides per tone whether it is
accepted, and the line control of the tone's line keeps the window, the counts, the
epoch bit and the sync index. The input stage forms the error vector and its power in
four pipeline stages. The group accumulator adds the eight powers of a group in a loop
that holds one 37-bit adder and nothing else. At the group's first tone it tags the group
with line, bank, address, symbol type and the window's epoch, and at the first tone of a
sync symbol's group it takes the channel term.

The bank word of a group is read once per group, at the group's last tone (or when a
tone 0 cuts the group short), so the group sum is complete when the word arrives and no
holding register is needed. The merge stage adds the group sum to the noise or quiet
field with 36-bit saturation and the channel term to the channel fields with 24-bit
saturation. A word whose epoch bit differs from the group's tag belongs to an earlier
window and is taken as zero. The merged word is written back with the tag's epoch.

Pipeline
~~~~~~~~

With a tone on the port in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Tone fields captured behind the tone gate, enabled by the ``tone_valid`` port
   * - 1
     - Accept, drop or cut decision; error vector magnitudes
   * - 2
     - Bank read request into the SRAM pin registers; line events to line control;
       partial squares
   * - 3
     - SRAM read; epoch and sync element looked up, channel term formed;
       ``p = eI^2 + eQ^2``; a window's close pulse
   * - 4
     - Read data captured; the group sum adds ``p`` (the one-adder loop)
   * - 5
     - Captured word selected, a word of the other epoch taken as zero
   * - 6
     - 38-bit and 25-bit merge adds
   * - 7
     - Saturation and word assembly into the SRAM pin registers
   * - 8
     - SRAM write

Bank schedule
~~~~~~~~~~~~~

Groups alternate between a line's two banks by index bit 3, and the bank address is
index bits [11:4]. The next group in the same bank ends 16 tones after this one, so
its read comes at least 16 cycles after this group's read. The write-back lands exactly
5 cycles after the read, with or without gaps, well inside the 15 cycles that the next
read allows; an assertion checks the distance on every access. A streaming line keeps each of
its banks busy 2 cycles in 16, and report reads take the free slots.

Report engine
~~~~~~~~~~~~~

A window close sets the line's waiting report (counts, window number, epoch, flags). The
engine takes waiting lines in round-robin order, copies the report's data and offsets,
sends two header beats and reads the 512 group words in order, one group every four
cycles, only while the output FIFO's free entries exceed the beats in flight. Per group
one pipelined divider forms four means (noise, quiet, channel I and Q), a squarer forms
the channel power, one log2 unit takes three logarithms and the formatter gives the three
codes. A report takes 2,048 cycles plus the pipeline latency, while a line can close a
window at most every 4,096 cycles.

A group cut short is read at the cutting tone 0 and written back five cycles later, much
earlier than a full group. Right after a close, such groups of the same line can take their
bank's slots until the report's read of a group falls after a write-back of the next window
to it. A symbol that starts at the close writes group g back 8g + 7 cycles after it at the
earliest, and the report reads a group every 4 cycles (7 on the wide bank while its line
reads and writes its groups), so only the first groups can be overtaken: group 1 on the wide
bank behind a symbol cut after 9 tones and two short cuts, and up to group 6 under the
specified late bound. So from a close that finds the engine idle until that report's read of
group 7 is accepted, the symbol tracker drops the line's cut groups: they are neither read
nor written back. Their window is damaged and reports no sums. With the two header beats, the
reads of groups 0 to 7 take 10 of the output FIFO's 16 entries, so a stall that starts at
the close does not hold them up while the FIFO is empty.

Clocks and resets
-----------------

``clk`` is the compute clock: 889 ps in the 1.125 GHz grade and 800 ps in the 1.25 GHz
grade. ``axil_clk`` is ``clk`` divided by two in the chip's clock controller, with rising
edges aligned; the SDC declares it as a generated clock on its own port, so every path
between the two is a single-cycle synchronous path. The layout is closed at 800 ps and
signed off at both periods, each grade with its own constraints (``constraints/func.sdc``
and ``constraints/func_1250.sdc``), which differ only in the periods and the bounds that
follow them. The external delays belong to the neighbouring blocks and are the same in
time at both grades.
The two ports come from separate branches of the chip's tree, so an integration limit of
20 ps is set on the skew between them and added to the setup and hold uncertainty
between the two clocks in both directions.

Each reset passes through two plain flip-flops in its own domain, so the internal reset
asserts and releases on a clock edge. All other flip-flops have a synchronous reset. Every
clock gate's enable includes its domain's reset.

A ``SYNC_INDEX`` write is the one configuration command that acts in the compute domain, as a
load strobe two ``clk`` cycles long. A strobe that rises while the compute domain is in reset
waits in line control, on the free clock, and makes its load at the first edge after the
release; the AXI4-Lite domain's reset clears it.

Power intent
------------

The sustained load moves one bank word per eight tones and runs the report engine about
an eighth of the time, so full-load power is small and the idle share is decided by the
ungated clock tree, leakage and flip-flops that toggle in idle. Clock gates:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled by
   * - Tone input registers
     - The ``tone_valid`` port
   * - Input stage, accumulator and merge
     - Tones in flight
   * - Each line's bank pair and its SRAM clocks
     - An access or the initialisation
   * - Report engine
     - A waiting or running report, or beats in its pipeline or FIFO
   * - Configuration registers
     - A write

Every enable also includes the domain's reset. The coarse gates stand together near the
``clk`` entry, except the tone gate, which stands by the west pins next to the tone
registers. Its enable comes straight from ``tone_valid``, and standing there it is clocked
late, after the wire across the block, which leaves that port path more than 100 ps at
800 ps. Flip-flops and clock buffers are RVT; LVT and SLVT cells are used only where slack
needs them.

Floorplan
---------

The eight macros stand in a band along the north edge, unrotated, with their pins on M4
along one 84 um side. Each line's two banks face each other across a channel that holds
that line's bank controller: bank A mirrored so its pins face east, bank B as drawn with
pins facing west. Neighbouring pairs stand back to back, lines 0 to 3 from west to east.
Below the band the logic follows the data from west to east: tone input and input stage
near the west pins, accumulator, merge and line control in the middle, report engine,
FIFO and AXI4-Lite slave toward the east pins. Clock, reset and scan pins are on the south
edge.

The power grid has M1 and M2 rails, M5 straps over logic and macros (reaching the macros'
M4 rails), M6 and M7, and M8 and M9 for power only; the block's supply pins are its M9
straps. Signals stay on M1 to M7.

Two-line derivative
~~~~~~~~~~~~~~~~~~~

The derivative's floorplan follows the four-line block's with two bank pairs, and was fixed
before its first placement from its trial synthesis (run l2-synth-1: 3,331 um2 of cells and
5,618 um2 of macros).

- Band: the four macros stand along the north edge as in the four-line block, two pairs facing
  across their channels (bank A mirrored, bank B as drawn), each line's bank controller in its
  channel, the pairs back to back, line 0 west of line 1. With 14.38 um channels and 2.29 um
  between the pairs the band is 97.9 um wide, centred on the core.
- Outline: the core is 150.336 x 112.32 um (16,886 um2), which puts the synthesised cells and
  macros at 53.0%, with an aspect of 1.34. The height is 52 rows of 2.16 um: the band's 84 um
  leaves 28 um below it for the merge and bank interface, the clock gates by the ``clk`` pin
  and the south pins' logic. The width leaves 26 um of core beside the band on each side: the
  tone input, input stage and group accumulator lie in the west column by the tone pins, and the
  report engine, which is 58% of the cell area, fills the east column by the report and
  AXI4-Lite pins and the east half of the strip below the band. A square core of the same area
  (130 x 130 um) would leave 16 um beside the band, too narrow for the report engine by its
  pins, and spread the logic under the band away from both pin columns. The core is a fixed
  figure of the level (``CORE_purslane_snr_l2`` in the Makefile), so it does not drift with the
  netlist, and the die adds 2.16 um round it for the pins.
- Pins, as in the plan's table of ports by edge: the tone bus at mid-height of the west edge;
  the report stream and the whole AXI4-Lite interface, ``axil_clk`` and ``axil_rst_n`` included,
  on the east edge; ``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` and the scan ports on the south
  edge about its middle. Below the band there is no room for the east column of 132 pins, so it
  stands at mid-height beside the band, next to the report engine. The floorplan check holds
  every pin to its side by that table (not by the flow's own settings) and fails on a layout
  with ``axil_clk`` moved to the south edge (``make check-faults``, fault ``axil-clk``).
- Clock gates: as in the four-line block, the coarse gates stand by their clock's pin and the
  tone gate by ``tone_valid``; the SRAM gate copies climb the free tree as far as the lead at
  FF needs.
- Power grid: the four-line block's (``flow/pdn.tcl``), which finds macros and rows by query.
- Spare cells: the same groups on a grid that the flow derives from the core, about 2% of the
  cell area, a group within about 20 um of every logic cell.

Derivative with wide SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``purslane_snr_w256`` keeps the four-line block's die, core (200.448 x
146.88 um) and pins, so that its abstract drops in for the four-line block's; the floorplan
check compares its outline and pins with the four-line block's kept abstract. Its four
``fakeram7_256x256`` macros (33.25 x 84 um) have their 523 signal pins on M4 at 0.144 um pitch
along the edge at x = 0 of the kit's abstract, which is the west edge as drawn, and block M1 to
M4 over the whole macro.

- Band: the macros stand along the north edge, unrotated. Line 0's is mirrored so that its pins
  face east, line 1's stands as drawn with its pins facing west, and the two face each other
  across a channel that holds both lines' controllers; lines 2 and 3 stand the same way across
  the second channel, and the two pairs stand back to back, lines 0 to 3 from west to east.
- Channel width w: the band must fit the core, 4 x 33.25 + 2w + 2.16 between the pairs +
  1.08 at each end <= 200.448 um, so w <= 31.56 um. The cells and the vertical tracks set the
  least width, 28.2 um as derived below, and we take the widest channel that fits, w = 31.5 um
  (``CHANNEL_purslane_snr_w256``). With macro corners on the 0.432 um grid the channel is
  31.55 um (64.80 um from corner to corner) and the band 198.27 um, which leaves 0.86 um of
  core west of it and 1.31 um east, where no row survives the keep-out, as in the four-line
  block. The first choice, 30.25 um, left strips of rows 1.08 and 1.51 um wide along the
  band's ends, where the spare-cell step found no room for a group (run w256-place-1).
- Controllers' flip-flops: the derivative keeps them in their channel's group through the scan
  swap (``CHANNEL_FLOPS_purslane_snr_w256``), as derived below. The clock gates that synthesis
  makes for their enables (eight bits or more) join the group too, while the RTL's own gates
  stay by the clock port. A group's region keeps other cells out, so in release 1.7's layout
  those gates stood at the foot of the band and drove their eight write-data or address
  flip-flops at the macro pins over about 80 um: 17 of those clock pins had 65 ps of slew at TT
  against the 60 ps limit, and the address flip-flops of line 0 came 130 ps after the mean
  behind a buffer that the tree builder put at the pins (run signoff-20). In the channel the
  gates stand by their flip-flops, whose clock pins then have at most 43 ps of slew at TT by the
  flow's extraction (run w256-layout-2).
- Everything else comes from the four-line block's scripts, which find the macros by query (the
  instances of block masters) and read their views by the names in the design file's list of
  macros: the power grid with the M5 straps reaching the macros' M4 rails, the clock gates by
  their pins with the tone gate by ``tone_valid``, the SRAM clock lead set at FF, the scan
  chains, spare cells at about 2% and hold repair by class.

Cells. Each line's controller holds about 550 flip-flops (256 write-data pins, 256 read
captures, the address, enables and the in-flight write's address), so a channel serves about
1,100, which are 401 um2 as SDFHx1. The half-select and write multiplexers and the enables
double the four-line block's controller logic, which is 97 to 105 um2 a channel in release
1.2's placement, to about 200 um2 a line, 400 um2 a channel. All of it at the placement
density of 0.65 needs 1,232 um2 of rows, 14.7 um across the 84 um of the band, so w >= 16.9 um
with the keep-outs: the cells do not set the width. In the four-line block the controllers'
flip-flops do not stay in the channel group, because the scan swap makes them anew after the
group is formed; placement puts them by timing, and in release 1.2 1,641 of the 1,668 bank
flip-flops stand below the band under their channels. Placed that way, the derivative's 1,100
flip-flops of a channel stood under its mouth, each macro pin's net ran down the channel to
them and their nets ran on to the merge and the shared other-half stage in the middle, and the
global route over the placement overflowed by 25,196 tracks, 18% of the die above what
detailed routing can fill, against 775 tracks for the four-line block's placement (run
w256-place-2). Kept in the channel next to their pins, the flip-flops fill the channels to a
placed density of 0.26 and the same global route overflows by 63 tracks (run w256-place-3).

Tracks. The 2 x 523 pin nets of a channel (two lines' 512 read and write data bits with their
address and enables) leave it southward on the vertical layers. The horizontal layers do not
limit them (design review, DR-28).

.. list-table:: Vertical tracks a um in a channel
   :header-rows: 1

   * - Layer
     - Pitch um
     - Tracks a um
     - After the straps
   * - M3
     - 0.036
     - 27.8
     - 25.8 (via stacks under the M5 straps, about 7%)
   * - M5
     - 0.048
     - 20.8
     - 19.3 (0.12 um strap pairs at 5.4 um, about 7%)
   * - M7
     - 0.064
     - 15.6
     - 13.3 (0.544 um strap pairs at 10.8 um, about 15%)
   * - Total
     -
     - 64.2
     - 58.4

The four-line block's 14.38 um channel has 840 such tracks for one line's 534 pin nets, a
share of 64%, and routes without violations (release 1.2). The same share for 1,046 nets
needs w >= 14.38 x 1,046 / 534 = 28.2 um. At 31.55 um the channel has 1,842 tracks, 57% of
them for the pin nets. M5 and M7 over the macros add about 1,080 vertical tracks each, which
this count leaves out. The floorplan check holds the channels to 28 to 32 um and prints each
channel's placed density. The nets that the global route found short of tracks were not the
channels' vertical ones but those at their mouths, where the pin nets met the traffic to the
middle (run w256-place-2).

Clock structure
~~~~~~~~~~~~~~~

Both trees are built on RVT buffers with the clock wires estimated on M5, and the tree
builder's skew bound is 30 ps. ``axil_clk``'s port is buffered until its mean insertion
delay matches that of ``clk``, so that the single-cycle paths between the two domains see
only the tree's skew, and the balance is checked again on the global routes. Functional
hold is repaired only after that second balance, so that no hold buffer is placed for a
balance that changes.

The registers on port paths must arrive within 5% of the period of their clock's mean, 44.45 ps
at 1.125 GHz, since the port budgets count from that mean. The tree is balanced on placement
estimates, and the routes can slow one branch against them. In the wide derivative 25 of the
50 ungated registers of ``clk``, ``tone_valid``'s register among them, hang on one sub-branch,
which the routes made about 40 ps later than estimated, so that register came 52.8 ps after
the mean at SS (release 1.7, run signoff-20), while no ungated leaf stood within 22 ps of the
mean. A level
may therefore set a limit (``PORT_LIMIT_level``, 30 ps for the wide derivative): in the ECO
stage, on the extracted routes, a port register later than that climbs one buffer, from its
leaf's output to the leaf's input, and the moved pins are routed before the repair round. An
early port register or a leaf too late at its input stops the stage. The resets' registers
are left out, since their bounds ignore clock latency. In the wide derivative's new layout
``tone_valid``'s register came at 381.0 ps against a mean of 339.6 ps and climbed to 333.2 ps
(run w256-layout-2). The released levels' port registers stood within 13 ps of the mean on
their routed trees, and they set no limit.

The SRAMs need 55 ps of input hold (50 ps plus 10% for their typical-only view).
Each bank pair's macros are clocked ahead of its controller's flip-flops, so that the controller
meets that hold without delay chains. Hanging the macro clock pins on the controller's own
branch did not give the lead: that branch reaches the channel about 150 um after its gate,
and the pins came out up to 84 ps behind the flip-flops (run cts-1 in ``runs/``). Each bank
pair's clock gate therefore has a copy with the same enable and test enable, placed with
the coarse gates at the ``clk`` entry, and the copy drives the pair's two macros through a
string of BUFx6f buffers 80 um apart, up the channel's centre line. The last buffer of each
macro stands next to its clock pin, in the bank controller's channel.

The macros' hold is the same at every corner, while the lead is made of cell and wire delay
and is shortest at FF, where hold is checked. The lead is therefore set at FF: each copy
takes its clock from the highest level of the ungated tree needed for hold into its macros'
pins to keep the 10 ps repair margin before any repair. An earlier macro clock takes setup
from the paths into the macros (address, write data and enables) and gives it to the read
data out of them, so at SS the lead is bounded by setup into the macro pins, which must keep
50 ps at the tree and 30 ps on the global routes. On the release 1.2 layout the lead is 53
to 78 ps at SS and 32 to 50 ps at FF on average over the flip-flops that drive the macro
pins, setup into the pins keeps 285 ps at SS at 800 ps, and no hold buffer sits on a macro
input (run signoff-12, ``make sram-lead``).

Scan chains
~~~~~~~~~~~

Seven chains run on ``clk`` and one on ``axil_clk``, so that no chain crosses clocks. They
are stitched after the first global placement. The flops of each clock branch (those under
one clock gate) stay together in groups of at most 16, and the groups are cut into seven
chains of equal length from west to east. Neighbours in a chain then mostly share a clock
gate, and the scan path between them sees little skew, which saved 787 hold buffers on
scan inputs (``runs/hold_closure.rst``). A synchroniser's second stage follows its first,
so no chain ends on a first stage.

Sizes
-----

``LINES`` sets the size. The first synthesis at ``LINES`` = 4, the largest value the
requirements accept, gave 28,466 standard cells (6,707 flip-flops and 579 clock gates, 570
of them inferred by synthesis) and 4,137 um2 of cell area beside the 11,236 um2 of the
eight macros. That is below the planned 50,000 cells, and ``LINES`` = 4 is the nearest
allowed value, so it is kept. No logic was added to reach the planned count. The frozen
RTL synthesised to 28,670 cells at 889 ps (release 1.1). Since release 1.2 the flow
synthesises it at the 1.25 GHz grade's 800 ps, which maps the arithmetic for speed: 29,232
cells and 4,209 um2 of cell area, 58 um2 more than at 889 ps (run signoff-12).

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Report engine (divider 4,818, channel power 2,841, log2 1,338, FIFO 1,018,
       formatter 976, control and sequencer 2,290)
     - 13,281
     - 3,027
   * - Bank pairs (four)
     - 5,341
     - 1,668
   * - Line control (four)
     - 2,517
     - 508
   * - Merge and write-back
     - 1,762
     - 344
   * - Configuration registers and AXI4-Lite slave
     - 1,661
     - 372
   * - Input stage
     - 1,329
     - 162
   * - Group accumulator
     - 1,045
     - 304
   * - Report read port
     - 849
     - 141
   * - Symbol tracker
     - 396
     - 96
   * - Tone input
     - 246
     - 81

Two-line derivative
~~~~~~~~~~~~~~~~~~~

The derivative ``purslane_snr_l2`` is the same RTL with ``LINES`` = 2, chosen by the define
``PURSLANE_SNR_LINES=2`` in its design file, ``design_l2.json``, for a distribution point with
fewer lines per instance. Its trial synthesis at 889 ps (run l2-synth-1, commit fdebecd, the
RTL of commit 89ce226) gave 22,739 standard cells, 5,312 flip-flops, 493 clock gates and
3,331 um2 of cell area beside the 5,618 um2 of four macros: 9% under the estimate of about
25,000 cells and far under the ceiling of 50,000. The units shared by all lines keep their size
(the report engine, input stage, accumulator, merge, report read port, symbol tracker and
AXI4-Lite slave), while the bank pairs, the line controls and the line registers halve.

.. list-table:: Cells by unit at the derivative's trial synthesis (run l2-synth-1)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area um2
   * - Report engine (divider 4,827, channel power 2,812, log2 1,335, FIFO 1,019,
       formatter 1,002, control, sequencer, stream and assembly 1,723)
     - 12,718
     - 2,894
     - 1,915
   * - Bank pairs (two)
     - 2,667
     - 834
     - 392
   * - Merge and write-back
     - 1,490
     - 344
     - 221
   * - Input stage
     - 1,347
     - 162
     - 177
   * - Line control (two)
     - 1,268
     - 254
     - 166
   * - Group accumulator
     - 1,042
     - 304
     - 156
   * - Configuration registers and AXI4-Lite slave
     - 931
     - 204
     - 125
   * - Report read port
     - 586
     - 141
     - 89
   * - Symbol tracker
     - 409
     - 90
     - 53
   * - Tone input
     - 246
     - 81
     - 35
   * - Reset synchronisers, pipeline gate and top
     - 35
     - 4
     - 4

The outline follows from the macro band. Four pairs of 16.72 um macros with 14.38 um
channels and 2.16 um between pairs make the band about 200 um wide, and the core is sized
for 53% utilization of cells and macros, which gives a core of about 200 x 147 um (aspect
1.36 to 1.39). Since release 1.2 the core is a fixed figure, release 1.1's 200.448 x
146.88 um, so that both grades have the same outline and pins; the netlist of 800 ps starts
at 52.5%, within the check's 53 +- 1%.

RTL freeze
----------

The RTL was frozen at commit a44a946, whose last change masked the AXI4-Lite slave's ready
and valid outputs with its reset. For release 1.2 the freeze was declared again at commit
b4b0c13, with the RTL of a44a946 unchanged. Release 1.1's routed database failed 265
endpoints at 800 ps (run grade-1), all of them mapped by synthesis for 889 ps; synthesis at
800 ps left none failing at the tree stage, timed with the tree's clock arrivals, scan
flip-flops, clock gates, OCV and uncertainty (route-14, +13.7 ps), so no report called for a
deeper pipeline, and the pipeline table above stands for both grades. From there on, every
change to ``rtl/`` needs a reason from a report, a review case or a failing test, named in
its commit message and in a run record under ``runs/``. One such change was made for release
1.3: commit 89ce226 changed the one line of ``rtl/purslane_snr.sv`` that sets ``LINES``, so
that it takes the define ``PURSLANE_SNR_LINES`` when the design file gives one, for the two-line
derivative ``purslane_snr_l2``. Without the define the value stays 4, and the four-line block's
synthesised netlist is byte-equal to release 1.2's. At the freeze the outline joined the
specification's limits as a goal of at most 31,000 um2 of die area, which the die of 204.768
x 151.2 um (30,961 um2) meets. The outline, its aspect of 1.36 and the starting utilization
of 53% stay as they are, and the project's utilization check holds them.

Revision 1
----------

Revision 1 of the four-line block adds ``STATUS`` [2] ``REPORT_BUSY`` and ``PARAMS`` [11:8]
``REVISION`` (interface specification, Report busy) to the release layout in metal only, as a
change after tape-out would be made: every cell, place, fill shape and pin stays, and the new
logic is wired from the spare gates that the layout holds. ``rtl/``, the bench, the cases, the
constraints and the flow of revision 0 stay as they are, and revision 0 still rebuilds
byte-equal to release 1.2.

- RTL: the change is the patch ``eco/rev1/rtl.patch``. In the report engine, ``report_busy``
  is the OR of the waiting flags, the state register away from idle, the credit count below
  the FIFO depth and ``rpt_tvalid``, masked by the synchronised compute reset; the read
  multiplexer returns it as ``STATUS`` [2] and ``PARAMS`` gains ``REVISION`` = 1. The report
  gate's enable is not reused, since it holds the reset and the close strobe and so reads 1
  in reset (review DR-22).
- Copy: ``make rev1-src`` copies ``rtl/`` and ``tb/`` to ``build/rev1/src`` and applies the
  patches of ``eco/rev1/`` (the RTL's, then the bench's). The copy has its own design files,
  ``design_rev1.json`` and ``design_rev1_1250.json``, and its cases are in
  ``tests/cases/rev1``, written by the model with ``--revision 1``. ``make
  LEVEL=purslane_snr_rev1 synth`` synthesises the copy with the release's script and
  constraints, and that netlist is the reference of revision 1's equivalence check.
- Edits: ``scripts/eco_rev1_edits.py`` derives the edit list from the two netlists and the
  release DEF. It finds the registers whose next state changed (the read-data register's bits
  2 and 8), the pin at which each new value is the old one ORed with a term (the input of the
  cell ahead of the flip-flop that carries the read multiplexer's bit, so that the read
  enable and the hold path stay as they are), and the term itself. Existing nets are reused
  where one carries a part of a term exactly, proved over that net's whole support, and the
  rest is mapped to the NAND2, NOR2, AOI22 and inverters of the nearest spare groups. The
  edited netlist is compared with revision 1's before the list is written.
- Layout: the metal-only stage applies the list to the release's routed database and routes
  the new and touched nets on M2 to M6, while every other net is held with its wires, since
  the router otherwise moves neighbours' wires onto higher layers. V6 and every layer above
  it stay as released, and the stage compares the two DEFs on them; the sign-off's
  ``frozen`` check holds them too (review DR-23). M6 is in the range because the edits join
  the report stream's valid net, which runs on M6 in release 2.0's layout, and the router
  moves its via to M6 when it extends it. On release 2.0's layout the ECO uses 11 spare
  gates of five groups (run rel20-layout-1, ``runs/release-2.0.rst``).
- Timing: the new path runs from the report engine's state flip-flops on ``clk`` to the
  read-data register on ``axil_clk``, a single-cycle path between the two synchronous clocks,
  like the other status bits. It must meet setup at SS and hold at FF at both grades in both
  modes, with the 6 ps hold goal, and every existing net that gains a load must keep its slack
  at 800 ps.

Wide banks
----------

The derivative ``purslane_snr_w256`` is revision 1 with one ``fakeram7_256x256`` per line in
place of the line's two ``fakeram_256x128`` (interface specification, Wide banks). It is
built from revision 1's copy under ``build/rev1/src``, with the define
``PURSLANE_SNR_W256`` in its design file ``design_w256.json``, which chooses the wide
controller in the top's generate; without the define the RTL elaborates as before. The
symbol tracker, accumulator, merge and report engine stay as they are: the tracker's bank
bit is the half, its address the word, and the report read port already splits a group
into word (group bits [8:1]) and half (group bit 0).

- Controller (``bank_wide``): address, control and 256 write-data flip-flops at the macro
  pins and a 256-bit read capture, as the bank pair has for its two macros. The write pins
  and an 8-bit address hold the last write-back until the next one, so together they are
  the newest contents of that word. A group read that meets a write-back of another word
  takes the macro, since the merge needs its data at a fixed cycle, and the write-back waits
  in the pins; a four-stage history of group reads tells one cycle ahead that another
  write-back is due, and then the waiting one goes first. A write-back of the same word goes
  first. A group read that does not reach the macro loads the write pins into the capture
  two cycles later, when the macro's data would arrive. Initialisation writes every word to
  zero, and the priority is initialisation, write-back, group read, report read. A report
  read is also refused in the cycle after a group read.
- Other half (``wide_write_word``): the merge forms the merged 128-bit half as before. A
  shared stage beside the merge's first stage takes the other half of the group's word from
  the newest copy: the write-back formed in that cycle, else the line's last write-back if
  it is of the same word, else the capture. In the next stage a write-back of the same word
  formed then replaces it, and a shared 128-bit register carries it to the merge's last
  stage, which puts the two halves together. ``model/wide_bank.py`` follows the controller
  and the merge cycle by cycle with a new value for every merged half, and
  ``tests/test_wide_bank.py`` runs it on 180 random tone streams (a tone 0 in one tone of
  fifty to three of five, gaps, other lines, report reads): no write-back carries a stale
  other half, while leaving out any one source, or the capture of the write pins for a read
  that misses the macro, gives stale halves.
- Area (review DR-27), derived before the first synthesis: revision 1's synthesised cells
  are 4,236 um2 and the four wide macros 11,172 um2, in a core of 29,442 um2. Each line
  gains 128 write-pin flip-flops and 12 for the write in flight and the read history, and
  loses 11 of the second macro's pins and flag; the shared stage adds 152 flip-flops. With
  0.29 um2 a flip-flop that is about 196 um2, and the half selection, the word assembly and
  the wider write-data multiplexers add about 150 um2 more, so the start is near
  (4,236 + 346 + 11,172) / 29,442 = 53.5%, within the project's 53 +- 1%. The final RTL
  synthesised to 4,709.5 um2 of cells by the kit's abstracts, a start of 53.9% (run
  w256-synth-1); the first-stage register of the other half and the capture of the write
  pins, added after the estimate, account for about 107 um2 of the synthesis tool's count.
  Release 1.7's repair added about 7 um2 of its own, and the changed RTL drew the synthesis
  tool's cells anew, 20 um2 more in the report engine alone: 4,741.7 um2, a start of 54.1%
  (run signoff-20). Since the die is fixed, the derivative is synthesised at high effort for
  area (``SYNTH_OPTIONS_purslane_snr_w256``): 4,685.1 um2, a start of 53.9%, and a worst
  slack by the synthesis estimate of -98.9 ps against -147.5 ps at the default effort (run
  w256-synth-2). The other levels keep the default effort, and their netlists are unchanged.

Revision 2
----------

Revision 2 is the four-line block laid out again in every layer with its workload power cut,
as the next tape-out would be. It carries revision 1's function with ``PARAMS`` [11:8]
``REVISION`` = 2 (interface specification, Revisions), and keeps revision 0's ports, pins,
die, floorplan and abstract, so that it drops in for revision 0 or 1. It is signed off at
both grades from one layout, closed at 800 ps like revision 0.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Revision 0 on the workload at TT and 1.125 GHz draws 34.83 mW in the sign-off's power
report, of which 24 mW are the 3 mW per SRAM that the limits count (run signoff-17). The
design's own 10.83 mW are:

- the SRAMs' own view, 5.24 mW: 4.18 mW internal, 1.03 mW leakage and 0.03 mW switching. The
  view charges 1.345 pJ to every rising and every falling clock edge, enabled or not;
- the clock network, 2.32 mW: tree buffers 1.86 mW, clock gates 0.42 mW and other clock
  cells 0.04 mW;
- flip-flops 2.38 mW, 0.88 mW of them in the report engine, and logic 0.89 mW.

Each line's bank gate opens in the cycle in which a request is set up and in the two after
it, and clocks both macros of the pair, so each macro is clocked in 13 to 22% of cycles
(3.03 mW for a macro clocked in every cycle), about six times the edges that its own
accesses need. Synthesis already gates the report engine's data registers (1,305 of the
divider's 1,328 flip-flops), so its stages offer no comparable saving, and gating its stage
valids would keep a stale valid and emit a second code per group (review DR-33).

The target is the design's own workload power, ``power_mw`` less the counted SRAM power, at
least 25% below revision 0's at each grade: at most 8.12 mW at 1.125 GHz and 8.94 mW at
1.25 GHz, so ``power_mw`` at most 32.12 and 35.66 mW. Most of the cut rests on the SRAMs'
typical-only view and is an estimate. The standard cells must not pay for it (review
DR-32): their workload power in the project's own comparison stays at or below revision 0's
5.757 and 6.394 mW, their idle power at or below 0.388 and 0.426 mW, and the idle share at
most 15%.

Macro clock gates
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Stands
     - Enabled by
     - Clocks
   * - ``u_cg_bank``, one a line
     - With the coarse gates by the ``clk`` pin
     - Reset, initialisation, a request set up, and the two cycles after one
     - The bank controller's pin registers, read capture and initialisation address
   * - ``u_cg_macro_a``, ``u_cg_macro_b``, one a macro
     - Beside its line's bank gate, in the same row by the ``clk`` pin
     - That macro's chip-enable pin register ``ce_pin``
     - That macro alone, through a string of BUFx6f buffers up its channel

- Enable: the chip-enable and write-enable pin registers stay on the bank clock, which runs
  in every cycle in which a request is set up and in the cycle after it, when their chip
  enable is high. So the chip enable is high for exactly one cycle per access and clears
  after it, and the macro's gate passes exactly the edge at which the macro takes the
  access (review DR-30). The read capture's flag is on the same clock. The macro gates hold
  no reset term: the pin registers clear in reset, and a macro holds nothing that the reset
  clears. In scan shift ``scan_en`` opens them, as every gate.
- Place: each macro gate stands where revision 0's copy of the bank gate stood, with the
  coarse gates by the ``clk`` pin, and drives its macro through its own string of BUFx6f
  buffers 80 um apart, 5 um into the channel from the macro's pin edge. No clock string runs
  up a channel ahead of its gate, so the string toggles only with its macro's accesses, and
  the free tree gains only the four more gate clock pins (review DR-31).
- Lead: as in revision 0 (Clock structure), each macro gate takes its clock from the level
  of the free tree at which hold into its macro's pins keeps the 10 ps repair margin at FF,
  and no higher than setup into those pins allows at SS. Hold at the macro pins is met by
  the lead, and no hold buffer may sit on a macro input.
- Enable budget: the enable runs from the pin register in the channel, by the macro, back
  to the gate by the ``clk`` pin, about 200 um. It is launched on the bank controller's
  branch, about 300 ps after the gate's own clock at SS, and must arrive before the gate's
  next clock edge less the 27 ps uncertainty and the gate's setup. That leaves about 350 ps
  at 800 ps for the register's clock-to-output, the wire and its buffers, and 439 ps at
  889 ps. ``make sram-lead`` reports each enable's slack at SS against this budget.

Line control's flag that holds a ``SYNC_INDEX`` load written during a compute-domain reset
(Clocks and resets) runs on the pipeline clock in revision 2, not on the free clock: the
reset and the load event keep that clock open in every cycle in which the flag can change,
so the flag costs the free tree no sink and no edge in idle (``runs/release-1.7.rst``).

Nothing else changes: the bank schedule, the priority, the word layout, every width and
every report bit are revision 1's. Any further measure is chosen from the before-and-after
breakdown by class and by unit, with the figure that justifies it.

Build and area
~~~~~~~~~~~~~~

The RTL is revision 1's copy with ``eco/rev2/rtl.patch``, applied by ``make rev2-src`` under
``build/rev2/src``: the two macro gates of ``bank_pair``, the load flag's clock in
``line_control`` and ``REVISION`` = 2. Without it
every released netlist synthesises as before. The level is ``purslane_snr_rev2``, with
``design_rev2.json`` and ``design_rev2_1250.json``, its cases in ``tests/cases/rev2``, and its
layout from the flow in ``build/rev2``.

The starting utilisation was derived before the first synthesis: revision 0 synthesised to
4,209 um2 of cells at 800 ps (run signoff-12), revision 1's busy term adds a few gates, and
the eight macro gates add 8 x 0.262 um2 = 2.1 um2, so with the 11,236 um2 of macros in the
29,442 um2 core the start stays near 52.5%, within the project's 53 +- 1%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup
     - 889 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade) at SS, 0.63 V, 100 C, 5% derate
       on cells and nets, 27 ps uncertainty; the layout is closed at 800 ps
   * - Hold
     - At FF, 8 ps uncertainty, and at least 6 ps of slack kept in the block in both modes
       for flat timing at the chip (a goal of the sign-off configuration)
   * - Between ``clk`` and ``axil_clk``
     - 20 ps more uncertainty in setup and hold, both directions (port skew limit)
   * - SRAM
     - Typical view only, 10% derate on delays and checks
   * - Tone inputs
     - 355 ps outside, port to flip-flop inside
   * - ``tone_valid`` to the tone gate
     - 355 ps outside, then buffer and gate enable setup
   * - Report stream
     - 445 ps outside; outputs straight from flip-flops; ``rpt_tready`` through one mux
       level to the output register's load enable
   * - AXI4-Lite
     - 800 ps outside of 1,778 ps or 1,600 ps, inputs and outputs
   * - SLVT
     - At most 32% of cells
   * - Idle power
     - Standard-cell power at most 15% of the sustained workload's, both at the typical
       corner
   * - IR drop
     - 3% per rail with 3 mW per SRAM, 3.34 mW at 1.25 GHz

In the routed layout the idle power is mostly the clock tree ahead of the coarse gates:
46 tree buffers switch in idle (40 in release 1.1). Traced by branch (run idle-trace-1,
``make idle-tree``): 6 lead to the coarse gates by the ``clk`` pin, 4 form a trunk to the
tone gate and the 30 free-running registers (busy, init, drain and in-flight flags and the
reset synchroniser), 1 serves the tone gate alone, 17 the free-running registers alone, and
18 are ``axil_clk``'s. The six more than in release 1.1 are in the tree to the free-running
registers, not the tone gate's doing: with the tone gate back by the ``clk`` pin the same
flow gave 51. They take 69% of the idle standard-cell power, which is 6.7% of the full-load
figure at both grades (run signoff-12, the project's own power comparison: 0.388 against
5.757 mW at 1.125 GHz, 0.426 against 6.394 mW at 1.25 GHz).

The two-line derivative's sustained workload is two lines at the full tone rate, 35% of
cycles, so its load is about half the four-line block's while the idle floor (the free
tree, the AXI4-Lite domain and leakage) stays: the plan's budget is an idle share near 13%
against the 15% limit. Its own workload and idle runs give 12.1% (0.316 against 2.604 mW at
TT, run l2-record-1), with 46 tree buffers switching in idle; the coarse gates stand two to
five buffers below the ``clk`` pin.
