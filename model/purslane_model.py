import functools

# SIZES
TONES = 4096
GROUPS = 512
LAST_TONE = TONES - 1
SUM_MAX = (1 << 36) - 1
CHANNEL_MIN = -(1 << 23)
CHANNEL_MAX = (1 << 23) - 1
COUNTER_MAX = 0xFFFF

# SYMBOL TYPES
DATA = 0
SYNC = 1
QUIET = 2
RESERVED = 3

# REPORT FORMATS
K_SNR = 24660
K_HLOG = 123302
SNR_TOP = 254
HLOG_TOP = 1022
SNR_NONE = 255
HLOG_NONE = 1023
NO_MEASUREMENT = SNR_NONE | SNR_NONE << 8 | HLOG_NONE << 16
OVERRUN_BEAT = NO_MEASUREMENT | 1 << 26
PACKET_BEATS = 2 + GROUPS
# From a close that finds the engine idle, the line's cut groups are dropped until the
# report's read of this group. Read every 7 cycles, the report stays ahead of a symbol that
# starts at the close from group 7 on.
GUARD_LAST_GROUP = 7

# Typed in from the specification, section Log2 unit
LOG2_TABLE = (
    0, 1466, 2909, 4331, 5732, 7112, 8473, 9814,
    11136, 12440, 13727, 14996, 16248, 17484, 18704, 19909,
    21098, 22272, 23433, 24579, 25711, 26830, 27936, 29029,
    30109, 31178, 32234, 33279, 34312, 35334, 36346, 37346,
    38336, 39316, 40286, 41246, 42196, 43137, 44068, 44990,
    45904, 46809, 47705, 48593, 49472, 50344, 51207, 52063,
    52911, 53751, 54584, 55410, 56229, 57040, 57845, 58643,
    59434, 60219, 60997, 61769, 62534, 63294, 64047, 64794,
    65536,
)

# REGISTER MAP
ID_VALUE = 0x50534E52
REVISIONS = (0, 1, 2)
REVISION_SHIFT = 8
REPORT_BUSY = 1 << 2
REG_ID = 0x000
REG_PARAMS = 0x004
REG_STATUS = 0x008
REG_DROPPED = 0x00C
REG_CUT = 0x010
LINE_BASE = 0x100
LINE_STRIDE = 0x20
LINE_CTRL = 0x00
WINDOW = 0x04
SYNC_PATTERN = 0x08
SYNC_INDEX = 0x0C
SNR_OFFSET = 0x10
QLN_OFFSET = 0x14
HLOG_OFFSET = 0x18
LINE_STATUS = 0x1C

CONFIG_FIELDS = {
    LINE_CTRL: ("enable", 0x1),
    WINDOW: ("window", 0x3FF),
    SYNC_PATTERN: ("pattern", 0xFFFFF),
    SNR_OFFSET: ("snr_offset", 0xFFFF),
    QLN_OFFSET: ("qln_offset", 0xFFFF),
    HLOG_OFFSET: ("hlog_offset", 0xFFFF),
}


def line_register(line, offset):
    return LINE_BASE + LINE_STRIDE * line + offset


# ARITHMETIC

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def sat24(value):
    return max(CHANNEL_MIN, min(CHANNEL_MAX, value))


def sat36(value):
    return min(value, SUM_MAX)


def divide_half_up(numerator, divisor):
    return (2 * numerator + divisor) // (2 * divisor)


def mean_power(total, symbols):
    return divide_half_up(total << 8, symbols << 3)


def mean_channel(total, symbols):
    return divide_half_up(abs(total) << 8, symbols)


def channel_power(mean_i, mean_q):
    return mean_i * mean_i + mean_q * mean_q


@functools.lru_cache(maxsize=1)
def computed_log2_table():
    # T[i] = round(2^16 log2(r)) with r = (64 + i) / 64. With P = (64 + i)^(2^17),
    # log2(P) = 2^17 log2(r) + 6 * 2^17, and the rounding needs only floor(log2(P)).
    table = []
    for i in range(65):
        exponent = ((64 + i) ** 131072).bit_length() - 1
        table.append((exponent - 786431) // 2)
    return tuple(table)


def check_log2_table():
    computed = computed_log2_table()
    if computed != LOG2_TABLE:
        wrong = [i for i in range(65) if computed[i] != LOG2_TABLE[i]]
        raise AssertionError(f"log2 table differs from the specification at entries {wrong}")


def log2_unit(value, table=LOG2_TABLE):
    if not 0 < value < 1 << 64:
        raise ValueError(f"log2 input out of range: {value}")
    leading = value.bit_length() - 1
    mantissa = value << (63 - leading)
    index = (mantissa >> 57) & 0x3F
    fraction = (mantissa >> 47) & 0x3FF
    low = table[index]
    step = table[index + 1] - low
    return (leading << 16) + low + ((step * fraction + 512) >> 10)


def raw_code(mean, fraction_bits, offset, scale):
    level = offset * (1 << 24) - scale * log2_unit(mean) + scale * fraction_bits * (1 << 16)
    return (level + (1 << 27)) >> 28


def format_outcome(mean, fraction_bits, offset, scale, top):
    if mean == 0:
        return top, "zero mean"
    code = raw_code(mean, fraction_bits, offset, scale)
    if code < 0:
        return 0, "clamped low"
    if code > top:
        return top, "clamped high"
    return code, "in range"


def format_code(mean, fraction_bits, offset, scale, top):
    return format_outcome(mean, fraction_bits, offset, scale, top)[0]


# REPORT BEATS

def header_beats(report):
    first = report.line | report.sync_ok << 2 | report.damaged << 3 | report.number << 16
    second = report.n_ds | report.n_q << 10 | report.n_s << 20
    return first, second


def group_outcomes(word, report, offsets):
    """Codes of one group with the reason for each: SNR, QLN, Hlog."""
    noise, quiet, channel_i, channel_q = word
    snr_offset, qln_offset, hlog_offset = offsets
    if report.damaged:
        return ((SNR_NONE, "damaged"), (SNR_NONE, "damaged"), (HLOG_NONE, "damaged"))
    snr = (SNR_NONE, "no symbols")
    if report.n_ds:
        snr = format_outcome(mean_power(noise, report.n_ds), 8, snr_offset, K_SNR, SNR_TOP)
    qln = (SNR_NONE, "no symbols")
    if report.n_q:
        qln = format_outcome(mean_power(quiet, report.n_q), 8, qln_offset, K_SNR, SNR_TOP)
    if not report.n_s:
        hlog = (HLOG_NONE, "no symbols")
    elif not report.sync_ok:
        hlog = (HLOG_NONE, "not aligned")
    else:
        power = channel_power(mean_channel(channel_i, report.n_s), mean_channel(channel_q, report.n_s))
        hlog = format_outcome(power, 16, hlog_offset, K_HLOG, HLOG_TOP)
    return snr, qln, hlog


def group_codes(word, report, offsets):
    return tuple(code for code, _ in group_outcomes(word, report, offsets))


def group_beat(word, report, offsets):
    snr, qln, hlog = group_codes(word, report, offsets)
    return snr | qln << 8 | hlog << 16


# STATE

class Config:
    def __init__(self, lines):
        self.lines = lines
        self.reset()

    def reset(self):
        count = self.lines
        self.enable = [0] * count
        self.window = [1] * count
        self.pattern = [0] * count
        self.snr_offset = [0] * count
        self.qln_offset = [0] * count
        self.hlog_offset = [0] * count
        self.load_index = [0] * count

    def offsets(self, line):
        return (signed16(self.snr_offset[line]), signed16(self.qln_offset[line]),
                signed16(self.hlog_offset[line]))


class Window:
    def __init__(self, length):
        self.length = length
        self.count = 0
        self.n_ds = 0
        self.n_q = 0
        self.n_s = 0
        self.sync_ok = 1
        self.damaged = 0


class ClosedWindow:
    def __init__(self, line, number, window, epoch, words, time, sequence):
        self.line = line
        self.number = number
        self.n_ds = window.n_ds
        self.n_q = window.n_q
        self.n_s = window.n_s
        self.sync_ok = window.sync_ok
        self.damaged = window.damaged
        self.epoch = epoch
        self.words = words
        self.time = time
        self.sequence = sequence


class Symbol:
    def __init__(self, line, kind, sign, sync_length, serial):
        self.line = line
        self.kind = kind
        self.sign = sign
        self.sync_length = sync_length
        self.serial = serial
        self.next_index = 0
        # its current group's word before its first tone there
        self.before = None


class LineState:
    def __init__(self):
        self.epoch = 0
        self.window = None
        self.closed = 0
        self.sync_index = 0
        self.aligned = 0
        self.pending = 0
        self.overrun = 0
        self.bank = [[0, 0, 0, 0, 0] for _ in range(GROUPS)]
        self.changed = [None] * GROUPS
        self.changed_by = [None] * GROUPS
        # from a close with the engine idle to its read of GUARD_LAST_GROUP
        self.guarded = False


class Packet:
    def __init__(self, report, offsets, start_time):
        self.report = report
        self.line = report.line
        self.header = header_beats(report)
        self.offsets = offsets
        self.beats = []
        self.loose = []
        self.sequence = report.sequence
        self.start_time = start_time
        self.end_time = None
        self.cut = False


class RunningReport:
    def __init__(self, report, packet):
        self.report = report
        self.packet = packet
        self.next_group = 0
        self.abort_group = None


class Purslane:
    """Transaction-level model of the block at its ports and registers.

    Times are cycles chosen by the caller. A group's write-back is placed at
    writeback_time(first, last) of the tone times of the write that changed the
    word's epoch, so that a report read can be ordered against it.
    """

    def __init__(self, lines=4, revision=0):
        if not 2 <= lines <= 4:
            raise ValueError("LINES must be 2 to 4")
        if revision not in REVISIONS:
            raise ValueError(f"no revision {revision}")
        self.lines_count = lines
        self.revision = revision
        self.config = Config(lines)
        self.writeback_time = lambda first, last: last
        self.packets = []
        self.replaced = []
        self.closes = []
        self.symbol_serial = 0
        self.in_reset = True
        self.init_done = False
        # SYNC_INDEX loads written in reset, pending at the release
        self.held_loads = [0] * lines
        # cycles of the reset before a written load is held
        self.hold_delay = 0
        self.holding = False
        self.last_cut_dropped = False
        self.clear_compute()

    # RESETS

    def clear_compute(self):
        self.lines = [LineState() for _ in range(self.lines_count)]
        self.dropped = 0
        self.cut = 0
        self.current = None
        self.waiting = [None] * self.lines_count
        self.running = None
        self.last_started = self.lines_count - 1

    def compute_reset(self, time):
        if self.running is not None:
            self.running.packet.cut = True
        self.in_reset = True
        self.init_done = False
        self.holding = not self.hold_delay
        self.clear_compute()

    def hold_loads(self, time):
        if self.in_reset:
            self.holding = True

    def compute_release(self, time):
        self.in_reset = False
        self.holding = False
        for line, held in enumerate(self.held_loads):
            if held:
                self.lines[line].pending = 1
        self.held_loads = [0] * self.lines_count

    def init_complete(self, time):
        if not self.in_reset:
            self.init_done = True

    def axil_reset(self, time):
        self.config.reset()
        self.held_loads = [0] * self.lines_count

    # TONES

    def active(self, line, kind):
        return (line < self.lines_count and self.init_done and self.config.enable[line]
                and kind != RESERVED)

    def tone(self, time, sequence, line, index, kind, rx_i, rx_q, dec_i, dec_q):
        """Takes one tone; returns the closed window if its acceptance closes one."""
        if self.in_reset:
            return None
        if not self.init_done:
            self.drop()
            return None
        symbol = self.current
        if index == 0 and self.active(line, kind):
            if symbol is not None and symbol.next_index <= LAST_TONE:
                self.cut_symbol(symbol)
            symbol = self.start_symbol(line, kind)
        elif symbol is None or line != symbol.line or index != symbol.next_index:
            self.drop()
            return None
        return self.accept(symbol, time, sequence, index, rx_i, rx_q, dec_i, dec_q)

    def drop(self):
        self.dropped = min(self.dropped + 1, COUNTER_MAX)

    def cut_symbol(self, symbol):
        self.cut = min(self.cut + 1, COUNTER_MAX)
        state = self.lines[symbol.line]
        state.window.damaged = 1
        # a guarded line's unfinished group is dropped
        self.last_cut_dropped = bool(symbol.next_index % 8 and state.guarded)
        if self.last_cut_dropped:
            group, word, changed, changed_by = symbol.before
            state.bank[group] = word
            state.changed[group] = changed
            state.changed_by[group] = changed_by

    def start_symbol(self, line, kind):
        state = self.lines[line]
        if state.window is None:
            state.window = Window(max(1, self.config.window[line]))
        sign = 1
        sync_length = 0
        if kind == SYNC:
            pattern = self.config.pattern[line]
            sync_length = (pattern >> 16) + 1
            if state.pending:
                state.sync_index = self.config.load_index[line]
                state.aligned = 1
                state.pending = 0
            if (pattern >> state.sync_index) & 1:
                sign = -1
            if not state.aligned:
                state.window.sync_ok = 0
        self.symbol_serial += 1
        self.current = Symbol(line, kind, sign, sync_length, self.symbol_serial)
        return self.current

    def accept(self, symbol, time, sequence, index, rx_i, rx_q, dec_i, dec_q):
        state = self.lines[symbol.line]
        group = index >> 3
        word = state.bank[group]
        if index % 8 == 0:
            changed = state.changed[group]
            symbol.before = (group, list(word), changed and list(changed), state.changed_by[group])
        if word[0] != state.epoch:
            word[0] = state.epoch
            word[1] = word[2] = word[3] = word[4] = 0
            state.changed[group] = [time, time]
            state.changed_by[group] = symbol.serial
        elif state.changed_by[group] == symbol.serial:
            state.changed[group][1] = time

        error_i = rx_i - dec_i
        error_q = rx_q - dec_q
        power = error_i * error_i + error_q * error_q
        if symbol.kind == QUIET:
            word[2] = sat36(word[2] + power)
        else:
            word[1] = sat36(word[1] + power)
        if symbol.kind == SYNC and index & 7 == 0:
            word[3] = sat24(word[3] + symbol.sign * rx_i)
            word[4] = sat24(word[4] + symbol.sign * rx_q)

        symbol.next_index = index + 1
        if index == LAST_TONE:
            return self.count_symbol(symbol, time, sequence)
        return None

    def count_symbol(self, symbol, time, sequence):
        state = self.lines[symbol.line]
        window = state.window
        window.count += 1
        if symbol.kind == QUIET:
            window.n_q += 1
        else:
            window.n_ds += 1
        if symbol.kind == SYNC:
            window.n_s += 1
            state.sync_index = (state.sync_index + 1) % symbol.sync_length
        if window.count < window.length:
            return None
        return self.close(symbol.line, time, sequence)

    def close(self, line, time, sequence):
        state = self.lines[line]
        words = [tuple(word[1:]) for word in state.bank]
        report = ClosedWindow(line, state.closed, state.window, state.epoch, words, time, sequence)
        state.closed = (state.closed + 1) & 0xFFFF
        state.epoch ^= 1
        state.window = None
        state.guarded = self.running is None and not self.has_waiting()
        self.closes.append(report)
        self.request(report)
        return report

    # REPORT QUEUE

    def bump_overrun(self, line):
        state = self.lines[line]
        state.overrun = min(state.overrun + 1, COUNTER_MAX)

    def request(self, report):
        line = report.line
        running = self.running
        if running is not None and running.report.line == line and running.abort_group is None:
            running.abort_group = running.next_group
        if self.waiting[line] is not None:
            self.replaced.append(self.waiting[line])
            self.bump_overrun(line)
        self.waiting[line] = report

    def has_waiting(self):
        return any(report is not None for report in self.waiting)

    def start_report(self, time):
        for step in range(1, self.lines_count + 1):
            line = (self.last_started + step) % self.lines_count
            if self.waiting[line] is not None:
                break
        else:
            raise RuntimeError("no report waits")
        report = self.waiting[line]
        self.waiting[line] = None
        self.last_started = line
        packet = Packet(report, self.config.offsets(line), time)
        self.packets.append(packet)
        self.running = RunningReport(report, packet)
        return packet

    def overwritten(self, report, group, time):
        state = self.lines[report.line]
        if state.bank[group][0] == report.epoch:
            return False
        return self.writeback_time(*state.changed[group]) <= time

    def read_group(self, time):
        running = self.running
        group = running.next_group
        report = running.report
        aborted = running.abort_group is not None and group >= running.abort_group
        if group == GUARD_LAST_GROUP:
            self.lines[report.line].guarded = False
        if aborted or self.overwritten(report, group, time):
            beat = OVERRUN_BEAT
            self.bump_overrun(report.line)
        else:
            beat = group_beat(report.words[group], report, running.packet.offsets)
        running.packet.beats.append(beat)
        running.next_group += 1
        if running.next_group == GROUPS:
            self.running = None
        return beat

    # REGISTERS

    def write(self, address, data, strobe):
        address &= ~3
        if address < LINE_BASE:
            return
        line, offset = divmod(address - LINE_BASE, LINE_STRIDE)
        if line >= self.lines_count:
            return
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        if offset == SYNC_INDEX:
            if strobe & 1:
                self.config.load_index[line] = data & 0xF
                if self.in_reset:
                    # pending from the release
                    self.held_loads[line] |= int(self.holding)
                else:
                    self.lines[line].pending = 1
            return
        if offset not in CONFIG_FIELDS:
            return
        name, field_mask = CONFIG_FIELDS[offset]
        values = getattr(self.config, name)
        values[line] = ((values[line] & ~byte_mask) | (data & byte_mask)) & field_mask

    def read(self, address):
        address &= ~3
        if address == REG_ID:
            return ID_VALUE
        if address == REG_PARAMS:
            return self.lines_count | self.revision << REVISION_SHIFT
        if address == REG_STATUS:
            return int(self.init_done) | int(self.in_reset) << 1
        if address == REG_DROPPED:
            return self.dropped
        if address == REG_CUT:
            return self.cut
        if address < LINE_BASE:
            return 0
        line, offset = divmod(address - LINE_BASE, LINE_STRIDE)
        if line >= self.lines_count:
            return 0
        state = self.lines[line]
        if offset == SYNC_INDEX:
            return state.sync_index | state.aligned << 8 | state.pending << 9
        if offset == LINE_STATUS:
            return state.overrun | state.closed << 16
        if offset in CONFIG_FIELDS:
            return getattr(self.config, CONFIG_FIELDS[offset][0])[line]
        return 0
