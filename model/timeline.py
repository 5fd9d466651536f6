import dataclasses
import heapq
import itertools
from collections import deque
from dataclasses import dataclass

from purslane_model import (GROUPS, LAST_TONE, LINE_BASE, LINE_STATUS, LINE_STRIDE, OVERRUN_BEAT,
                            PACKET_BEATS, REG_CUT, REG_DROPPED, REG_STATUS, REPORT_BUSY,
                            SYNC_INDEX, Purslane, group_beat)
from stimulus import READY_HIGH, READY_HOLD_LAST, READY_LOW, AxiRead, ExpectedPacket

INFINITY = float("inf")


@dataclass(frozen=True)
class Timing:
    """One bound of the timing that the specification leaves to the design.

    Reset and initialisation times are counted from the port edge and place the
    event against the tones as they are driven.
    """
    name: str
    report_start: int        # close, or end of the previous report, to the report start
    read_period: int         # cycles between two group reads
    latency: int             # group read to its beat at the output register
    capacity: int            # beats read but not yet taken
    start_after_output: bool  # the next report starts after the last beat, not the last read
    random_ready_period: int  # random rpt_tready taken as high once in this many cycles
    writeback_delay: int     # a group's last tone to its write-back
    axi_latency: int         # AXI4-Lite request to its effect or sample
    poll: int                # WAIT_INIT beyond the end of initialisation
    reset_assert: int
    reset_release: int
    init_cycles: int
    axil_assert: int
    axil_release: int
    align_late: bool = False  # ALIGN waits its longest, modulus - 1 cycles
    busy_read_period: int = 0  # read_period while the report's line reads and writes its groups
    load_hold_delay: int = 0  # a SYNC_INDEX write this soon after rst_n asserts lands before it


# The report reads early, writes act early, and resets act late, so a write crossing a
# reset lands before it. A SYNC_INDEX write that takes effect within one AXI4-Lite latency of
# the assertion of rst_n counts as accepted before it, and its load is lost with the reset.
EARLY = Timing("early", report_start=1, read_period=4, latency=4, capacity=64,
               start_after_output=False, random_ready_period=1, writeback_delay=24,
               axi_latency=4, poll=4, reset_assert=3, reset_release=4, init_cycles=300,
               axil_assert=6, axil_release=6, load_hold_delay=4)

# The report reads late and its words are overwritten early; writes act late and
# resets early.
LATE = Timing("late", report_start=8, read_period=6, latency=48, capacity=16,
              start_after_output=True, random_ready_period=3, writeback_delay=2,
              axi_latency=40, poll=64, reset_assert=-4, reset_release=-1, init_cycles=256,
              axil_assert=-3, axil_release=-2, align_late=True)

# BANK ORGANISATIONS
# pair: two 256 x 128 banks a line, groups alternating by index bit 3. wide: one 256 x 256
# SRAM a line, whose word holds a group pair, for the derivative purslane_snr_w256.
BANKS = ("pair", "wide")

# With one SRAM a line, a report read is refused in the cycle of its line's group read, in the
# cycle after it and in the cycle of the write-back five cycles later. Full groups are read at
# least 8 cycles apart, so a read waits at most two cycles and the next one then falls in free
# cycles: 4 + 2 cycles, as the pair's late bound allows. A cut group can be read two cycles
# after its neighbour, and a group read that meets a write goes a cycle later, which adds
# refused cycles, so the late bound reads one group every 4 + 3 cycles while the report's
# own line reads and writes its groups. Only that line's SRAM refuses a report read, so
# otherwise it reads as the pair's. 7 cycles a group is still faster than a streaming line
# writes (8), so a report that starts ahead of the line's next window stays ahead, as under
# the pair's bound. The early bound already reads every 4 cycles and writes back 24 cycles
# after the last tone.
LATE_WIDE = dataclasses.replace(LATE, busy_read_period=7)

# A group read this many cycles before a report read can still refuse the next one.
BUSY_WINDOW = 8


def bounds(banks="pair"):
    """The early and the late bound of a bank organisation."""
    if banks not in BANKS:
        raise ValueError(f"no bank organisation {banks}")
    return EARLY, LATE_WIDE if banks == "wide" else LATE

COUNT_FIELDS = {REG_DROPPED: ((0, 16),), REG_CUT: ((0, 16),)}
LINE_COUNT_FIELDS = {SYNC_INDEX: ((0, 4),), LINE_STATUS: ((0, 16), (16, 16))}


class Engine:
    """Report engine timing: reads, output register and rpt_tready."""

    def __init__(self, runner):
        self.runner = runner
        self.model = runner.model
        self.timing = runner.timing
        self.now = 0
        self.output = deque()
        self.reading = False
        self.next_read = 0
        self.free_time = 0
        self.requests = {}
        self.ready_mode = READY_HIGH
        self.packets_open = []

    def request(self, line, time):
        self.requests[line] = time

    def set_ready(self, mode, time):
        self.ready_mode = mode
        self.now = max(self.now, time)

    def held(self):
        """The last beat of a packet waits at the output until rpt_tready is set high."""
        return (self.ready_mode == READY_HOLD_LAST and bool(self.output)
                and self.output[0][2] == PACKET_BEATS - 1)

    def ready_at(self, cycle):
        if self.ready_mode in (READY_HIGH, READY_HOLD_LAST):
            return not self.held()
        if self.ready_mode == READY_LOW:
            return False
        return cycle % self.timing.random_ready_period == 0

    def start_time(self):
        times = [self.requests[line] for line, report in enumerate(self.model.waiting)
                 if report is not None]
        if not times:
            return INFINITY
        return max(self.free_time, min(times) + self.timing.report_start)

    def next_time(self):
        candidates = []
        if self.output and self.ready_mode != READY_LOW and not self.held():
            candidates.append(self.now)
        if self.reading and len(self.output) < self.timing.capacity:
            candidates.append(max(self.now, self.next_read))
        if not self.reading and self.model.has_waiting():
            candidates.append(max(self.now, self.start_time()))
        return min(candidates, default=INFINITY)

    def step(self):
        cycle = max(self.now, self.next_time())
        timing = self.timing
        if self.output and self.output[0][0] <= cycle and self.ready_at(cycle):
            _, packet, beat = self.output.popleft()
            if beat == PACKET_BEATS - 1:
                packet.end_time = cycle
                self.packets_open.remove(packet)
                if timing.start_after_output:
                    self.free_time = cycle + timing.report_start

        if self.reading and cycle >= self.next_read and len(self.output) < timing.capacity:
            packet = self.model.running.packet
            self.model.read_group(cycle)
            self.output.append((cycle + timing.latency, packet, len(packet.beats) + 1))
            self.next_read = cycle + timing.read_period
            if timing.busy_read_period and self.runner.line_busy(packet.line, cycle):
                self.next_read = cycle + timing.busy_read_period
            if self.model.running is None:
                self.reading = False
                if not timing.start_after_output:
                    self.free_time = cycle + 1
                else:
                    self.free_time = INFINITY

        if not self.reading and self.model.has_waiting() and cycle >= self.start_time():
            packet = self.model.start_report(cycle)
            self.packets_open.append(packet)
            self.output.append((cycle + timing.latency, packet, 0))
            self.output.append((cycle + timing.latency, packet, 1))
            self.reading = True
            self.next_read = cycle + 1
        self.now = cycle + 1

    def reset(self, time):
        for packet in self.packets_open:
            packet.cut = True
        self.packets_open = []
        self.output.clear()
        self.reading = False
        self.requests = {}
        self.free_time = time
        self.now = max(self.now, time)


class Runner:
    def __init__(self, commands, timing, lines=4, revision=0):
        self.commands = commands
        self.timing = timing
        self.model = Purslane(lines, revision)
        self.model.writeback_time = lambda first, last: last + timing.writeback_delay
        self.model.hold_delay = timing.load_hold_delay
        self.engine = Engine(self)
        self.time = 0
        self.sequence = 0
        self.events = []
        self.order = itertools.count()
        self.reads = {}
        self.marks = {}
        self.init_done_at = None
        self.axil_resets = []
        self.group_reads = {}

    # EVENTS

    def at(self, time, action):
        heapq.heappush(self.events, (time, next(self.order), action))

    def advance(self, until):
        while True:
            event_time = self.events[0][0] if self.events else INFINITY
            engine_time = self.engine.next_time()
            if self.events and event_time <= engine_time and event_time <= until:
                _, _, action = heapq.heappop(self.events)
                action(event_time)
            elif engine_time < until:
                self.engine.step()
            else:
                return

    def drive(self, time, line, index, kind, rx_i, rx_q, dec_i, dec_q):
        self.advance(time)
        before = self.model.current
        before_next = before.next_index if before is not None else None
        closed = self.model.tone(time, self.sequence, line, index, kind, rx_i, rx_q, dec_i, dec_q)
        if closed is not None:
            self.engine.request(line, time)
        self.sequence += 1
        symbol = self.model.current
        if symbol is not before and before is not None and before_next <= LAST_TONE \
                and before_next % 8 and not self.model.last_cut_dropped:
            # the cut symbol's partial group is read at the tone 0 that cuts it
            self.group_reads[before.line] = time
        accepted = symbol is not None and (symbol is not before or symbol.next_index != before_next)
        if accepted and index % 8 == 7:
            self.group_reads[line] = time

    def line_busy(self, line, cycle):
        """A group read or write-back of the line can refuse a report read in the next cycles."""
        symbol = self.model.current
        if symbol is not None and symbol.line == line and 0 < symbol.next_index <= LAST_TONE:
            return True
        return self.group_reads.get(line, -INFINITY) >= cycle - BUSY_WINDOW

    # COMMANDS

    def run(self):
        for index, command in enumerate(self.commands):
            handler = getattr(self, "do_" + type(command).__name__.lower())
            handler(index, command)
        return self

    def do_sym(self, index, command):
        time = self.time + command.gap_before
        for tone, (rx_i, rx_q, dec_i, dec_q) in enumerate(command.tones()):
            if command.gap_every and tone and tone % command.gap_every == 0:
                time += 1
            self.drive(time, command.line, tone, command.kind, rx_i, rx_q, dec_i, dec_q)
            time += 1
        self.time = time

    def do_tone(self, index, command):
        time = self.time + command.gap_before
        self.drive(time, command.line, command.index, command.kind, command.rx_i, command.rx_q,
                   command.dec_i, command.dec_q)
        self.time = time + 1

    def do_idle(self, index, command):
        self.time += command.cycles

    def axil_hold(self, time):
        for start, end in self.axil_resets:
            if start <= time <= end:
                return end + self.timing.axi_latency
        return None

    def axi_time(self, issue):
        effect = issue + self.timing.axi_latency
        held = self.axil_hold(effect)
        return effect if held is None else held

    def do_axiwrite(self, index, command):
        effect = self.axi_time(self.time)
        self.at(effect, lambda time: self.apply_write(time, command))
        if not command.nonblocking:
            self.advance(effect)
            self.time = effect + 1

    def apply_write(self, time, command):
        held = self.axil_hold(time)
        if held is not None:
            # the master holds the request across the release
            self.at(held, lambda later: self.apply_write(later, command))
            return
        self.model.write(command.address, command.data, command.strobe)

    def do_axiread(self, index, command):
        sample = self.axi_time(self.time)
        # a write that takes effect in the cycle of the read is not seen by it
        self.advance(sample - 1)
        self.reads[index] = self.model.read(command.address)
        self.time = sample + 1

    def do_reset(self, index, command):
        fall = self.time + command.offset
        rise = fall + command.low
        timing = self.timing
        if command.compute:
            self.at(fall + timing.reset_assert, self.compute_reset)
            if timing.load_hold_delay:
                self.at(fall + timing.reset_assert + timing.load_hold_delay, self.model.hold_loads)
            self.at(rise + timing.reset_release, self.model.compute_release)
            self.at(rise + timing.init_cycles, self.model.init_complete)
            self.init_done_at = rise + timing.init_cycles
        if command.axil:
            self.axil_resets.append((fall + timing.axil_assert, rise + timing.axil_release))
            self.at(fall + timing.axil_assert, self.model.axil_reset)
        if not command.nonblocking:
            self.advance(rise)
            self.time = rise

    def compute_reset(self, time):
        self.engine.reset(time)
        self.model.compute_reset(time)

    def do_ready(self, index, command):
        self.advance(self.time)
        self.engine.set_ready(command.mode, self.time)

    def do_waitinit(self, index, command):
        if self.init_done_at is None:
            raise RuntimeError("WAIT_INIT before any RESET of the compute domain")
        self.time = max(self.time, self.init_done_at) + self.timing.poll
        self.advance(self.time)
        if not self.model.init_done:
            raise RuntimeError("initialisation not done at the end of WAIT_INIT")

    def do_align(self, index, command):
        if self.timing.align_late:
            self.time += command.modulus - 1

    def do_poll(self, index, command):
        # STATUS reads back to back take the read channel; they change no state
        pass

    def do_mark(self, index, command):
        self.marks[command.name] = (self.time, self.sequence)

    def do_probe(self, index, command):
        self.advance(self.time)
        if not command.check(self.model):
            raise AssertionError(f"{self.timing.name}: probe failed: {command.message}")

    def do_end(self, index, command):
        self.advance(self.time)
        if self.engine.ready_mode == READY_LOW and (self.engine.output or self.model.has_waiting()):
            raise RuntimeError("the run ends with rpt_tready low and reports left")
        if self.engine.ready_mode == READY_HOLD_LAST:
            self.advance(INFINITY)
            if self.engine.output:
                raise RuntimeError("the run ends with a last beat held")
        self.advance(INFINITY)
        self.end_time = max([self.time] + [p.end_time for p in self.model.packets
                                            if p.end_time is not None])


# MERGING THE TWO BOUNDS

def count_fields(address):
    if address in COUNT_FIELDS:
        return COUNT_FIELDS[address]
    if address >= LINE_BASE:
        return LINE_COUNT_FIELDS.get((address - LINE_BASE) % LINE_STRIDE, ())
    return ()


def read_mask(address, first, second):
    mask = ~(first ^ second) & 0xFFFFFFFF
    for low, width in count_fields(address):
        field = ((1 << width) - 1) << low
        if (first ^ second) & field:
            mask &= ~field
    return mask


def packet_key(packet):
    return packet.line, packet.header


def expected_from(packet):
    beats = list(packet.beats)
    loose = [False] * len(beats)
    if packet.cut:
        # A report cut by rst_n can be seen whole only if the design is faster than
        # both bounds, so the groups not yet read may be correct or overrun.
        for group in range(len(beats), GROUPS):
            beats.append(group_beat(packet.report.words[group], packet.report, packet.offsets))
            loose.append(True)
    return ExpectedPacket(packet.line, packet.header, beats, loose, packet.sequence,
                          optional=packet.cut)


def merge_beats(first, second):
    beats = []
    loose = []
    for index, (a, b) in enumerate(zip(first.beats, second.beats)):
        a_loose = first.loose[index]
        b_loose = second.loose[index]
        if a == b:
            beats.append(a)
            loose.append(a_loose or b_loose)
        elif a == OVERRUN_BEAT:
            beats.append(b)
            loose.append(True)
        elif b == OVERRUN_BEAT:
            beats.append(a)
            loose.append(True)
        elif a_loose or b_loose:
            beats.append(a if not a_loose else b)
            loose.append(True)
        else:
            raise AssertionError(f"line {first.line} packet {first.header[0] >> 16} group {index}:"
                                 f" {a:#x} against {b:#x}")
    return beats, loose


def merge_packets(first, second):
    """Aligns two packet lists by header and keeps packets seen in one list as optional."""
    keys_a = [packet_key(p) for p in first]
    keys_b = [packet_key(p) for p in second]
    rows, cols = len(keys_a), len(keys_b)
    common = [[0] * (cols + 1) for _ in range(rows + 1)]
    for i in range(rows - 1, -1, -1):
        for j in range(cols - 1, -1, -1):
            if keys_a[i] == keys_b[j]:
                common[i][j] = common[i + 1][j + 1] + 1
            else:
                common[i][j] = max(common[i + 1][j], common[i][j + 1])
    merged = []
    i = j = 0
    while i < rows or j < cols:
        if i < rows and j < cols and keys_a[i] == keys_b[j]:
            a, b = first[i], second[j]
            beats, loose = merge_beats(a, b)
            merged.append(ExpectedPacket(a.line, a.header, beats, loose,
                                         a.sequence, optional=a.optional or b.optional))
            i += 1
            j += 1
        elif j >= cols or (i < rows and common[i + 1][j] >= common[i][j + 1]):
            packet = first[i]
            packet.optional = True
            merged.append(packet)
            i += 1
        else:
            packet = second[j]
            packet.optional = True
            merged.append(packet)
            j += 1
    check_skips(merged)
    return merged


def check_skips(packets):
    """An optional packet must not share its header with a packet of its line that the
    bench may meet while skipping it."""
    for index, packet in enumerate(packets):
        if not packet.optional:
            continue
        for later in packets[index + 1:]:
            if later.line != packet.line:
                continue
            if packet_key(later) == packet_key(packet):
                raise AssertionError(f"optional packet of line {packet.line} window "
                                     f"{packet.header[0] >> 16} repeats its header")
            if not later.optional:
                break


def merge_closes(first, second):
    """(tone sequence, line, optional) of every close under either bound, in order; a close
    under one bound only is optional."""
    seen = {}
    for closes in (first, second):
        for report in closes:
            entry = seen.setdefault(report.sequence, [report.line, 0])
            entry[1] += 1
    return [(sequence, line, count == 1) for sequence, (line, count) in sorted(seen.items())]


def resolve(commands, lines=4, revision=0, banks="pair"):
    """Runs both bounds of the bank organisation and returns (packets, runners)."""
    runners = [Runner(commands, timing, lines, revision).run() for timing in bounds(banks)]
    early, late = runners
    for index, command in enumerate(commands):
        if isinstance(command, AxiRead):
            first = early.reads[index]
            second = late.reads[index]
            command.expected = first
            command.final_mask = command.mask & read_mask(command.address, first, second)
            # REPORT_BUSY follows closes and last beats to the cycle, which the bounds do not
            # place; the testbench checks it at every read of STATUS.
            if revision >= 1 and command.address & ~3 == REG_STATUS:
                command.final_mask &= ~REPORT_BUSY
    packets = merge_packets([expected_from(p) for p in early.model.packets],
                            [expected_from(p) for p in late.model.packets])
    return packets, runners
