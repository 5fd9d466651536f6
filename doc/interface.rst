Purslane-SNR interface specification
====================================

Purslane-SNR measures, per tone group, the mean error power, the mean quiet-line noise
and the mean channel estimate of up to four G.fast lines, and reports them as SNR, QLN
and Hlog in the formats of the G.fast test parameters (ITU-T G.9701, the clause on test
parameters). This document fixes what is seen at the ports and in the registers. The
plan (``plan.rst``) describes how the block is built.

The block is parameterized by ``LINES`` (2 to 4). The hardened block uses ``LINES`` = 4.
The two-line derivative ``purslane_snr_l2`` is the same design with ``LINES`` = 2 and the
same ports: ``PARAMS`` reads 2, tones for lines 2 and 3 are dropped and counted in
``DROPPED``, and the registers of lines 2 and 3 read 0 and ignore writes, as the rules
for a line at or above ``LINES`` below say.

The four-line block has three revisions, which ``PARAMS`` [11:8] tells apart. Revision 0
is the block as first released. Revision 1 is the same layout changed in metal only, and
adds one register bit, ``STATUS`` [2] ``REPORT_BUSY`` (see Report busy). Revision 2 is the
block laid out again for lower power. It has revision 1's registers and behaviour, and the
only difference that can be seen at the ports and in the registers is ``REVISION``, which
reads 2 (``PARAMS`` reads 0x204). Its SRAMs are clocked only in the cycles in which they
are accessed, which is internal to the block. Everything else in this document holds for
every revision. The two-line derivative is revision 0.

The derivative ``purslane_snr_w256`` is revision 1 of the four-line block with one 256 x 256
SRAM per line in place of each line's two 256 x 128 banks. It has the same ports, registers
and reports (``PARAMS`` reads 0x104). The bank organisation shows only in the slot rule of
report reads (see Wide banks).

Ports
-----

All ports are synchronous to ``clk`` unless stated. ``axil_clk`` is ``clk`` divided by
two with rising edges aligned, so the two clocks form one timing domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Compute clock, 1.125 GHz or 1.25 GHz by speed grade
   * - ``rst_n``
     - in
     - 1
     - Compute-domain reset, active low
   * - ``tone_valid``
     - in
     - 1
     - A tone is on the bus this cycle
   * - ``tone_line``
     - in
     - 2
     - Line number (0 to 3)
   * - ``tone_index``
     - in
     - 12
     - Tone index within the symbol (0 to 4095)
   * - ``tone_type``
     - in
     - 2
     - Symbol type: 0 data, 1 sync, 2 quiet, 3 reserved
   * - ``tone_rx_i``, ``tone_rx_q``
     - in
     - 16 each
     - Received point, two's complement
   * - ``tone_dec_i``, ``tone_dec_q``
     - in
     - 16 each
     - Slicer decision, two's complement (zero in quiet symbols)
   * - ``rpt_tdata``
     - out
     - 32
     - Report stream data (AXI4-Stream master)
   * - ``rpt_tvalid``
     - out
     - 1
     - Report stream valid
   * - ``rpt_tready``
     - in
     - 1
     - Report stream ready
   * - ``rpt_tlast``
     - out
     - 1
     - Last beat of a packet
   * - ``axil_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` / 2
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite-domain reset, active low
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - AXI4-Lite slave: 12-bit addresses, 32-bit data, ``wstrb`` honoured per byte
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains (seven on ``clk``, chain 7 on ``axil_clk``)

Tone bus
--------

A tone is taken on every rising edge of ``clk`` with ``tone_valid`` high. There is no
back-pressure. The block follows one current symbol at a time (line ``L``, next tone
index ``k``) and treats each tone as follows.

* A tone with index 0 starts a new symbol on its line if the line is *active*: its line
  number is below ``LINES``, the bank initialisation has finished, the line's enable bit
  is set and the tone's type is not 3. The symbol's type is the type of tone 0; the type
  on later tones is ignored.
* A tone that continues the current symbol (same line, index ``k``) is accepted.
* Every other tone is dropped and counted in ``DROPPED``. A dropped tone does not
  disturb the current symbol, so a line whose symbol has started keeps it up to tone
  4,095 even if its enable bit is cleared or another line's tone arrives in between.
* A tone 0 that starts a new symbol while the current symbol has not reached tone 4,095
  cuts that symbol short. The cut symbol is not counted, its tones stay in the sums
  (except as under Report stream), its line's open window is marked *damaged* and ``CUT``
  rises by one.

A symbol is counted when its tone 4,095 is accepted: data symbols count as data-and-sync
and sync symbols both as data-and-sync and as sync, quiet symbols as quiet. A window
(1 to 1,023 symbols) opens with a line's first counted-symbol start after reset or after
its previous window closed, and takes its length from ``WINDOW`` at that moment. It
closes when its last symbol is counted, and a report is requested at once.

Gaps (``tone_valid`` low) may fall anywhere, also inside a symbol and inside a group.
Four lines at 70% of cycles is the sustained load, and two lines at 35% with ``LINES`` =
2; one line may stream every cycle.

Measurements
------------

For an accepted tone, with signed 16-bit inputs,

* ``eI = rx_i - dec_i`` and ``eQ = rx_q - dec_q`` (17 bits),
* ``p = eI*eI + eQ*eQ`` (unsigned, below 2^33).

A group is the eight tones ``8g`` to ``8g+7`` of a symbol (``g`` = index bits [11:3]).
Per window, per line and per group, the block keeps

* the noise sum: ``p`` summed over data and sync symbols, saturating at 2^36 - 1,
* the quiet sum: ``p`` summed over quiet symbols, saturating at 2^36 - 1,
* the channel sums ``cI`` and ``cQ``: over sync symbols, tone ``8g`` only, ``s*rx_i`` and
  ``s*rx_q``, where ``s`` is +1 or -1 from the line's sync pattern (below), each
  saturating to the signed 24-bit range [-2^23, 2^23 - 1].

Sums are saturated once per group, after adding the group's tones, which equals
saturating after every tone because every ``p`` is non-negative. The channel term of one
group is a single tone, so saturating after it is exact too.

Sync pattern
~~~~~~~~~~~~

Each line has a pattern of ``n`` elements (``SYNC_PATTERN``: bit ``j`` is element ``j``,
1 meaning ``s`` = -1; ``n`` = length field + 1) and a sync index ``j`` (0 to ``n`` - 1).
At tone 0 of every sync symbol the line takes element ``j``, and when that symbol is
counted ``j`` advances by one modulo ``n``. The index runs on across windows. A write to
``SYNC_INDEX`` is held as a pending load and takes effect at the next sync symbol's tone
0, which then uses the loaded index. An index loaded at or above ``n`` takes bit ``j`` of
``SYNC_PATTERN`` for its symbol and then advances to (``j`` + 1) mod ``n``. After ``rst_n``
the index is 0 and the line is not *aligned*; a load makes it aligned. A window's Hlog is
valid only if every sync symbol of the window, also one cut short, was taken while the line
was aligned (``sync_ok``).

Report formats
~~~~~~~~~~~~~~

When a window closes the block reads the window's 512 group words and computes, for each
group, with ``n_ds``, ``n_q`` and ``n_s`` the window's counts of data-and-sync, quiet and
sync symbols:

#. the means, rounded half up, with 8 fraction bits:

   * ``mN = floor(noise * 2^8 / (8*n_ds) + 1/2)``
   * ``mQ = floor(quiet * 2^8 / (8*n_q) + 1/2)``
   * ``aI = floor(|cI| * 2^8 / n_s + 1/2)`` and ``aQ`` likewise;
     channel power ``mH = aI*aI + aQ*aQ`` (16 fraction bits, at most 2^63)

#. the base-2 logarithm of each of ``mN``, ``mQ`` and ``mH`` by the log2 unit (below);
#. the codes, for a log value ``L`` of a mean with ``F`` fraction bits (8 for ``mN`` and
   ``mQ``, 16 for ``mH``):

   ``X = OFFSET * 2^24 - K*L + K*F*2^16`` and ``code = floor((X + 2^27) / 2^28)``

   with ``K`` = 24,660 for SNR and QLN (2 x 10 log10 2 in units of 2^-12) and 123,302 for
   Hlog (10 x 10 log10 2 in units of 2^-12). ``OFFSET`` is the line's signed 16-bit
   offset register in units of 1/16 code step, copied when the report starts.
   The code is clamped to 0 .. 254 (SNR, QLN) or 0 .. 1,022 (Hlog). A mean of zero gives
   the top code (254 or 1,022).

The codes follow G.9701: SNR = -32 + code/2 dB, QLN = -23 - code/2 dBm/Hz,
Hlog = 6 - code/10 dB. The offsets carry the line's reference levels:
``SNR_OFFSET = 32 x (ref + 32)`` where ``ref`` is the signal reference power in dB per
LSB squared, ``QLN_OFFSET = 32 x (-23 - ref)`` where ``ref`` is the dBm/Hz of one LSB
squared, and ``HLOG_OFFSET = 160 x (6 - ref)`` where ``ref`` is the dB of one LSB squared
of channel power.

"No measurement" is code 255 for SNR and QLN and 1,023 for Hlog. It is given

* for SNR when ``n_ds`` is 0, for QLN when ``n_q`` is 0, and for Hlog when ``n_s`` is 0
  or the window's ``sync_ok`` is clear,
* for all three when the window is damaged, and
* for all three, with the group's overrun flag, when the word read no longer belongs to
  the window (its epoch bit differs) or the group was read after a later close of the
  same line (below).

Log2 unit
~~~~~~~~~

For a 64-bit unsigned ``x`` above zero, let ``e`` be the position of its leading one
(0 to 63) and ``m = x << (63 - e)`` (64 bits). With ``i = m[62:57]`` and
``f = m[56:47]``,

``L = e * 2^16 + T[i] + floor(((T[i+1] - T[i]) * f + 512) / 1024)``

where ``T[i] = floor(log2(1 + i/64) * 2^16 + 1/2)`` for ``i`` = 0 to 64:

.. code-block:: text

   T[ 0.. 7] =     0  1466  2909  4331  5732  7112  8473  9814
   T[ 8..15] = 11136 12440 13727 14996 16248 17484 18704 19909
   T[16..23] = 21098 22272 23433 24579 25711 26830 27936 29029
   T[24..31] = 30109 31178 32234 33279 34312 35334 36346 37346
   T[32..39] = 38336 39316 40286 41246 42196 43137 44068 44990
   T[40..47] = 45904 46809 47705 48593 49472 50344 51207 52063
   T[48..55] = 52911 53751 54584 55410 56229 57040 57845 58643
   T[56..63] = 59434 60219 60997 61769 62534 63294 64047 64794
   T[64]     = 65536

Report stream
-------------

Each closed window gives one packet of 514 beats, unless the window was replaced while
waiting (below). ``rpt_tlast`` marks the last group beat. ``rpt_tdata``, ``rpt_tvalid``
and ``rpt_tlast`` follow AXI4-Stream: once ``rpt_tvalid`` is high, it and the data stay
until a cycle with ``rpt_tready`` high. Only ``rst_n`` can drop a beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0 (header)
     - [1:0]
     - Line
   * -
     - [2]
     - ``sync_ok`` of the window
   * -
     - [3]
     - Damaged window
   * -
     - [15:4]
     - Zero
   * -
     - [31:16]
     - Window number (the line's closed windows since ``rst_n``, from 0, modulo 2^16)
   * - 1 (header)
     - [9:0]
     - ``n_ds``, data-and-sync symbols
   * -
     - [19:10]
     - ``n_q``, quiet symbols
   * -
     - [29:20]
     - ``n_s``, sync symbols
   * -
     - [31:30]
     - Zero
   * - 2 + g (group g, 0 to 511)
     - [7:0]
     - SNR code
   * -
     - [15:8]
     - QLN code
   * -
     - [25:16]
     - Hlog code
   * -
     - [26]
     - Overrun: the group's word was lost
   * -
     - [31:27]
     - Zero

Reports are sent one at a time. Each line holds at most one waiting report. When several
lines wait, the engine starts the next line after the last one started, in round-robin
order. After ``rst_n`` the round robin starts at line 0. Counts, window number, flags and
the three offsets are copied when a report starts.

* A close while the same line's previous report is waiting replaces it: the waiting
  window sends no packet and ``OVERRUN`` of the line rises by one.
* A close while the same line's report is being read marks every group of that report
  not yet read as no measurement with the overrun flag, since one epoch bit cannot tell
  window w from window w + 2. The new window's report waits.
* Every group beat with the overrun flag raises ``OVERRUN`` of its line by one.

With ``rpt_tready`` held high since its window's close and the close of every report
ahead of it, the last beat of a report is sent within 8,192 cycles of that close. After a
close at ``clk`` edge ``C`` (the edge that takes tone 4,095) that finds no report running
or waiting, ``rpt_tvalid`` rises with the first header beat at ``C`` + 6. The engine
reads group 0 within a few cycles of the close and reads twice as fast as the line's next
window can write, so back-to-back windows of one line lose no group. A group that a cut
symbol leaves unfinished is written back early, so from a close that finds no report
running or waiting until the edge that accepts that report's read of group 7, such a group
of the same line is neither read nor written back. Its window is damaged and reports no
sums. With ``rpt_tready`` high, no group of the closed window is then written back by the
line's next symbols before the report has read it, in both bank organisations. After a stall a report also waits for the rest of the running report and
for each report ahead of it in the round robin, 2,048 cycles plus the pipeline latency
each.

Registers
---------

AXI4-Lite on ``axil_clk``. Addresses are byte addresses of 32-bit words. Every access
gets an OKAY response. Reads of unmapped addresses and of lines at or above ``LINES``
return 0, and writes to them are ignored. Bits outside the listed fields read 0. Write
strobes select bytes. A write other than to ``SYNC_INDEX`` takes effect at the edge that
accepts it, so a read accepted at a later edge returns the new value. A write and a read
of the same register accepted in the same cycle: the read returns the value from before
the write.

Global registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50534E52
     - Block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - ``LINES`` + 0x100 x revision
     - [2:0] ``LINES``, [11:8] ``REVISION`` (0, 1 or 2)
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] initialisation done, [1] compute domain in reset, [2] ``REPORT_BUSY``
       (revisions 1 and 2; 0 in revision 0)
   * - 0x00C
     - ``DROPPED``
     - RO
     - 0
     - [15:0] dropped tones, saturating
   * - 0x010
     - ``CUT``
     - RO
     - 0
     - [15:0] symbols cut short, saturating

Line registers at 0x100 + 0x20 x line:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``LINE_CTRL``
     - RW
     - 0
     - [0] enable
   * - 0x04
     - ``WINDOW``
     - RW
     - 1
     - [9:0] window length in symbols (0 acts as 1)
   * - 0x08
     - ``SYNC_PATTERN``
     - RW
     - 0
     - [15:0] elements, [19:16] length - 1
   * - 0x0C
     - ``SYNC_INDEX``
     - RW
     - 0
     - Write [3:0]: index to load at the next sync symbol (a write with ``wstrb[0]``
       set makes the load). Read: [3:0] current index, [8] aligned, [9] load pending
   * - 0x10
     - ``SNR_OFFSET``
     - RW
     - 0
     - [15:0] signed, 1/16 code step
   * - 0x14
     - ``QLN_OFFSET``
     - RW
     - 0
     - [15:0] signed, 1/16 code step
   * - 0x18
     - ``HLOG_OFFSET``
     - RW
     - 0
     - [15:0] signed, 1/16 code step
   * - 0x1C
     - ``LINE_STATUS``
     - RO
     - 0
     - [15:0] ``OVERRUN`` count, saturating; [31:16] closed windows since ``rst_n``

Configuration lives in the AXI4-Lite domain. ``DROPPED``, ``CUT``, ``STATUS``, the
current sync index, aligned and pending bits and ``LINE_STATUS`` are compute-domain
state read over synchronous paths.

Report busy
~~~~~~~~~~~

In revisions 1 and 2, ``STATUS`` [2] ``REPORT_BUSY`` reads 1 while any line's report
waits, runs, or has a beat anywhere before the report stream's output register or held on
the stream (``rpt_tvalid`` high), and 0 whenever ``STATUS`` [1] reads 1. Firmware polls it
to learn that every closed window's report has left the block, before it disables a line or
stops the clocks for a low-power state:

1. Clear ``LINE_CTRL`` [0] of every line and stop the lines' tones at the equalizer. A
   symbol already started completes if its tones arrive, and can close its window.
2. From the fourth ``clk`` edge after the last tone on, read ``STATUS`` until [2] reads 0.
   Every report of a window closed at least four edges before that read has then been
   taken on the stream, its last beat included.

A read returns the value at the ``axil_clk`` edge that accepts its address (the edge
with ``axil_arvalid`` and ``axil_arready`` high). Since ``axil_clk`` edges are ``clk``
edges, the timing is given in ``clk`` edges. Let edge ``C`` take the last tone of a
window (tone 4,095 of its last symbol), and edge ``E`` take the last beat of that
window's report (``rpt_tvalid``, ``rpt_tready`` and ``rpt_tlast`` high). The report
holds ``REPORT_BUSY`` at 1 for a read at every edge from ``C`` + 4 to ``E``, both
included. ``REPORT_BUSY`` is 1 at an edge if any report holds it there, and 0 otherwise:

* A read at ``C`` + 3 or earlier does not yet see the close.
* A read at ``E`` + 1 or later sees 0 unless another report holds it.
* A report replaced while waiting (see Report stream) holds ``REPORT_BUSY`` until the
  close that replaces it, whose own report holds it from there on, so the bit stays 1
  across the replacement.
* Where one report's last beat and another window's close meet, the bit stays 1 if the
  second report starts holding it by ``E`` + 1 (``C`` + 4 <= ``E`` + 1). Otherwise it
  reads 0 for the edges from ``E`` + 1 to ``C`` + 3.

Resets, with ``R`` the first ``clk`` edge at which ``rst_n`` is low and ``F`` the first
at which it is high again:

* A read at ``R`` + 1 or earlier returns ``REPORT_BUSY`` as above and ``STATUS`` [1] = 0.
* A read from ``R`` + 2 to ``F`` + 1 returns ``STATUS`` [1] = 1 and [2] = 0, the
  ``axil_clk`` phase of ``R`` notwithstanding. Every report is dropped at ``R`` + 2.
  ``rpt_tvalid`` falls at ``R`` + 2, so a beat can still be taken at that edge and none
  after it.
* A read at ``F`` + 2 or later returns [1] = 0 and [2] = 0 until the next close holds it.
* ``axil_rst_n`` alone does not change ``REPORT_BUSY``. The first read accepted after
  the AXI4-Lite domain's reset returns its current value.
* Before ``rst_n`` has been low at two ``clk`` edges after power-up, ``STATUS`` [2:1]
  are undefined.

When a configuration write takes effect:

* ``LINE_CTRL`` at the line's next tone 0; a symbol already started completes. A line
  disabled in mid-window keeps its window open and resumes it when enabled again.
* ``WINDOW`` at the line's next window start.
* ``SYNC_PATTERN`` at the line's next sync symbol.
* ``SYNC_INDEX`` at the line's next sync symbol (a second write before then replaces
  the pending value).
* Offsets at the next report start.

``LINE_CTRL`` and ``SYNC_INDEX`` act on a tone 0 taken at the edge that accepts the write
or later, ``WINDOW`` and ``SYNC_PATTERN`` on a tone 0 taken at the ``clk`` edge before it
or later, and offsets on a report that starts at the next ``clk`` edge or later. A
``SYNC_INDEX`` write shows as a pending load in a read accepted at the next ``axil_clk``
edge.

Resets
------

Both resets are active low. Each is sampled by a two-stage synchronizer of plain
flip-flops in its own domain, so the internal reset both asserts and releases on a clock
edge, two edges after the port changes. Every flip-flop has a synchronous reset, and
every clock gate is open while its domain is in reset. With ``scan_mode`` high the
synchronizers are bypassed. Both clocks must run during reset. ``R`` and ``F`` are the
``clk`` edges defined under Report busy.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Own domain
     - Other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Lines, windows, epochs, sync indices and counters cleared; any report dropped at
       once (``rpt_tvalid`` low); after release every bank word is written to zero
       (256 cycles, edges ``F`` + 2 to ``F`` + 257) before tone 0 is accepted; the first
       tone 0 accepted is one taken at ``F`` + 257
     - Configuration kept; compute-domain status reads its reset value from ``R`` + 3
       (``STATUS`` [2:1] from ``R`` + 2), and ``STATUS`` [1] reads 1 and ``STATUS`` [2]
       reads 0 during the reset
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - Registers to reset values, AXI4-Lite handshakes dropped
     - Lines become disabled at their next tone 0; an open window stays open; a report
       in progress keeps its copied offsets; a pending ``SYNC_INDEX`` load is kept, also
       that of a write accepted before the reset

During ``rst_n`` and the initialisation after it, tones are dropped; tones that arrive
after the internal reset releases are counted in ``DROPPED``. From the second
``axil_clk`` edge after ``axil_rst_n`` falls until the internal reset releases, the slave
asserts no ``ready`` and no ``valid``, so no transfer completes at an edge at which the
domain is in reset. A request that the master holds across the release is accepted at the
fourth ``axil_clk`` edge at which ``axil_rst_n`` is high. A pending ``SYNC_INDEX`` load
is lost with ``rst_n``, also that of a write accepted at ``R`` or earlier. A
``SYNC_INDEX`` write accepted from ``R`` + 1 until the internal reset releases is kept and
becomes a pending load at the first ``clk`` edge after the release, unless the AXI4-Lite
domain's internal reset asserts before that edge.

Wide banks
----------

In ``purslane_snr_w256`` each line has one single-port macro of 256 words of 256 bits. A
word holds a group pair.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - Word address
     - Tone index bits [11:4] (the group pair ``2k`` and ``2k + 1``)
   * - [127:0]
     - Even group (index bit 3 = 0), in the word layout of one 256 x 128 bank, with its own
       epoch bit
   * - [255:128]
     - Odd group, laid out the same way

The macro has no write mask, so every write-back carries the whole word: the merged half and
the other group's half. Each group is read once, at its last tone or at the tone 0 that
cuts it, and written back 5 cycles after its read, as with two banks. A streaming line
uses its macro 4 cycles in 16, and report reads take the free cycles.

The other half of a write-back is always the value last written to that half, also where
the other group's write-back was formed after this group's read (a group cut short after
1 to 4 tones, right behind its partner) and in a damaged window. No write-back carries a
half older than the last write to that word.

A group read and a write-back of the same line can meet in one cycle only after a symbol
was cut short (a cut group is read earlier than a full one).

* Write-back of another word: the read takes the macro and the write-back waits in the
  write pins, one cycle or more while further group reads of the line arrive. When another
  write-back is due in the next cycle, the waiting one goes first instead.
* Write-back of the same word: the write-back goes first, and its word is the read's data.

A group read that does not reach the macro (the second case, or the first when a waiting
write-back goes first) takes the last write-back's word as its data. Its group is the cut
group or follows one within a few cycles, so its window is damaged, and only the sums of
that window, which its report does not give, can differ from exact. The other half of every
write-back stays the last written.

Report reads follow this slot rule:

.. list-table::
   :header-rows: 1

   * - Organisation
     - A report read of group g of line L is accepted in a cycle in which
   * - Two banks
     - g's bank has no initialisation write, group read or write-back
   * - Wide bank
     - L's macro has no initialisation write, group read, write-back or waiting write-back,
       and L had no group read in the cycle before

A report reads each word twice, once for each half, and each half keeps its own epoch bit,
so the drain bound and the overrun rule hold per group. With ``rpt_tready`` high the
reports are the same in both organisations. When a stalled report resumes while its line
streams the next window, a report read can be accepted a cycle or two later with the wide
bank than with two banks, so the first group marked as overrun can be one later in the
two-bank organisation than in the wide one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Initialisation, accumulator and report read on one bank in one cycle
     - Initialisation first, then the accumulator, then the report read, which waits for
       a free slot
   * - Accumulator read and write-back on one bank in one cycle
     - Only possible after a cut symbol: the write wins, and the window is already damaged.
       In the wide bank the read goes first and the write-back waits (see Wide banks)
   * - AXI4-Lite write and read of one register in one cycle
     - The read returns the old value
   * - Configuration write in mid-window or mid-report
     - As listed under registers
   * - A close while the line's report waits or runs
     - As listed under report stream
   * - A read of ``STATUS`` where a report's last beat and another close meet
     - As listed under report busy
   * - Tones for a line at or above ``LINES``, tones during initialisation, tones out of
       order
     - Dropped and counted
   * - Tone 0 while the current symbol is unfinished
     - The current symbol is cut short and its window damaged

Fine points
-----------

These follow from the rules above and are listed because a test can see them.

* A window opens at any symbol start, also of a symbol that is later cut short.
* A window with no sync symbols has ``sync_ok`` set (its Hlog is "no measurement" through
  ``n_s`` = 0).
* A ``SYNC_INDEX`` load that reaches the compute domain in the same cycle as a sync
  symbol's tone 0 stays pending for the next sync symbol.
* A sync symbol that is cut short uses up a pending load but does not advance the index.
* A report group counts as read when its bank read is accepted. A close of the same line
  in that cycle leaves the group unmarked.
* A close in the cycle in which the line's waiting report would start replaces it.
* Address bits [1:0] are ignored, so an unaligned address reaches its word.
* ``DROPPED``, ``CUT``, the index, aligned and pending bits of ``SYNC_INDEX`` and the
  closed-window count of ``LINE_STATUS`` change at the second ``clk`` edge after the edge
  that takes the tone that moves them, so a read accepted at the third edge or later
  returns the new value. ``OVERRUN`` rises when an overrun group's word returns from its
  bank, before its beat is sent.
