from dataclasses import dataclass

from purslane_model import DATA, QUIET, SYNC, sat16

MAX_STIM_WORDS = 65536
MAX_EXPECT_WORDS = 262144

# OPCODES
OP_SYM = 0x01
OP_TONE = 0x02
OP_IDLE = 0x03
OP_AXI_WRITE = 0x04
OP_AXI_READ = 0x05
OP_RESET = 0x06
OP_TREADY = 0x07
OP_WAIT_INIT = 0x08
OP_MARK = 0x09
OP_ALIGN = 0x0A
OP_POLL = 0x0B
OP_END = 0xFF

# EXPECTATION RECORDS
KIND_PACKET = 0x1
KIND_BEAT = 0x2
KIND_CLOSE = 0x3
KIND_END = 0xF

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_HOLD_LAST = 3

# Boundaries of STATUS [2] that a run with polling must sample at their exact edges
EDGE_CODES = {"rise_before": 0, "rise_at": 1, "fall_at": 2, "fall_after": 3,
              "reset_before": 4, "reset_at": 5, "release_before": 6, "release_at": 7,
              "axil_release": 8, "meet_held": 9, "meet_gap": 10}

MARK_CODES = {"idle_start_ns": 0, "idle_end_ns": 1, "load_start_ns": 2, "load_end_ns": 3}


# TONE DATA GENERATOR

def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def sext16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def symbol_tones(kind, elem, mode, nshift, amp, seed, ntones):
    """Yields (rx_i, rx_q, dec_i, dec_q) of tones 0 to ntones - 1 of a SYM command."""
    state = seed
    negative = -amp if elem else amp
    for tone in range(ntones):
        state = xorshift(state)
        first = state
        state = xorshift(state)
        second = state
        shift = (nshift + (tone >> 9)) & 15
        noise_i = sext16(second) >> shift
        noise_q = sext16(second >> 16) >> shift
        if mode == 1:
            yield 32767, 32767, -32768, -32768
            continue
        if mode == 3:
            value = -32768 if elem else 32767
            yield value, value, 0, 0
            continue
        if kind == SYNC:
            point_i = point_q = negative
        elif kind == QUIET:
            point_i = point_q = 0
        else:
            point_i = -amp if first & 1 else amp
            point_q = -amp if first & 2 else amp
        if mode == 2:
            yield point_i, point_q, point_i, point_q
        else:
            yield sat16(point_i + noise_i), sat16(point_q + noise_q), point_i, point_q


# COMMANDS

@dataclass
class Sym:
    line: int
    kind: int = DATA
    elem: int = 0
    mode: int = 0
    nshift: int = 4
    amp: int = 8192
    seed: int = 1
    gap_before: int = 0
    ntones: int = 4096
    gap_every: int = 0

    def __post_init__(self):
        assert 0 <= self.line <= 3 and 0 <= self.kind <= 3 and self.elem in (0, 1)
        assert 0 <= self.mode <= 3 and 0 <= self.nshift <= 15 and 0 <= self.amp <= 32767
        assert 0 < self.seed < 1 << 32 and 0 <= self.gap_before < 1 << 16
        assert 1 <= self.ntones <= 4096 and 0 <= self.gap_every <= 255

    def encode(self):
        return (OP_SYM << 120 | self.line << 118 | self.kind << 116 | self.elem << 115
                | self.mode << 112 | self.nshift << 108 | self.amp << 92 | self.seed << 60
                | self.gap_before << 44 | self.ntones << 31 | self.gap_every << 23)

    def tones(self):
        return symbol_tones(self.kind, self.elem, self.mode, self.nshift, self.amp, self.seed,
                            self.ntones)

    def duration(self):
        gaps = (self.ntones - 1) // self.gap_every if self.gap_every else 0
        return self.gap_before + self.ntones + gaps


@dataclass
class Tone:
    line: int
    kind: int
    index: int
    rx_i: int
    rx_q: int
    dec_i: int
    dec_q: int
    gap_before: int = 0

    def __post_init__(self):
        assert 0 <= self.line <= 3 and 0 <= self.kind <= 3 and 0 <= self.index <= 4095
        for value in (self.rx_i, self.rx_q, self.dec_i, self.dec_q):
            assert -32768 <= value <= 32767
        assert 0 <= self.gap_before < 1 << 16

    def encode(self):
        return (OP_TONE << 120 | self.line << 118 | self.kind << 116 | self.index << 104
                | (self.rx_i & 0xFFFF) << 88 | (self.rx_q & 0xFFFF) << 72
                | (self.dec_i & 0xFFFF) << 56 | (self.dec_q & 0xFFFF) << 40
                | self.gap_before << 24)


@dataclass
class Idle:
    cycles: int

    def encode(self):
        assert 0 <= self.cycles < 1 << 32
        return OP_IDLE << 120 | self.cycles << 88


@dataclass
class AxiWrite:
    address: int
    data: int
    strobe: int = 0xF
    nonblocking: bool = False

    def encode(self):
        assert 0 <= self.address < 1 << 12 and 0 <= self.data < 1 << 32 and 0 <= self.strobe <= 15
        return (OP_AXI_WRITE << 120 | self.address << 108 | self.data << 76 | self.strobe << 72
                | int(self.nonblocking) << 71)


@dataclass
class AxiRead:
    address: int
    mask: int = 0xFFFFFFFF
    expected: int = None
    final_mask: int = None

    def encode(self):
        assert self.expected is not None, "read not resolved by the model"
        return (OP_AXI_READ << 120 | self.address << 108 | (self.expected & self.final_mask) << 76
                | self.final_mask << 44)


@dataclass
class Reset:
    compute: bool
    axil: bool
    low: int
    nonblocking: bool = False
    offset: int = 0

    def encode(self):
        assert self.compute or self.axil
        assert 0 < self.low < 1 << 16 and 0 <= self.offset <= 255
        return (OP_RESET << 120 | int(self.compute) << 119 | int(self.axil) << 118
                | self.low << 102 | int(self.nonblocking) << 101 | self.offset << 93)


@dataclass
class Ready:
    mode: int
    probability: int = 0
    seed: int = 1

    def encode(self):
        assert self.mode in (READY_HIGH, READY_RANDOM, READY_LOW, READY_HOLD_LAST)
        assert 0 <= self.probability <= 255
        return OP_TREADY << 120 | self.mode << 118 | self.probability << 110 | self.seed << 78


@dataclass
class WaitInit:
    def encode(self):
        return OP_WAIT_INIT << 120


@dataclass
class Mark:
    name: str

    def encode(self):
        return OP_MARK << 120 | MARK_CODES[self.name] << 80


@dataclass
class Align:
    """Waits for the first cycle whose number is residue modulo modulus."""
    modulus: int
    residue: int

    def encode(self):
        assert 1 <= self.modulus < 1 << 16 and 0 <= self.residue < self.modulus
        return OP_ALIGN << 120 | self.modulus << 104 | self.residue << 88


@dataclass
class Poll:
    """Starts or stops reading STATUS back to back; edges names the boundaries that the
    run must sample exactly."""
    on: bool
    edges: tuple = ()

    def encode(self):
        required = 0
        for name in self.edges:
            required |= 1 << EDGE_CODES[name]
        return OP_POLL << 120 | int(self.on) << 119 | required << 100


@dataclass
class End:
    def encode(self):
        return OP_END << 120


@dataclass
class Probe:
    """A check of the generator on the model at this point; it writes nothing."""
    check: object
    message: str

    def encode(self):
        return None


@dataclass
class ExpectedPacket:
    line: int
    header: tuple
    beats: list
    loose: list
    sequence: int
    optional: bool = False
    note: str = ""


def expect_words(packets, closes=()):
    """closes: (tone sequence, line, optional) of every window close, for revision 1."""
    words = []
    for sequence, line, optional in closes:
        words.append(KIND_CLOSE << 36 | line << 33 | int(optional) << 32 | sequence)
    for packet in packets:
        words.append(KIND_PACKET << 36 | int(packet.optional) << 32 | packet.sequence)
        values = list(packet.header) + list(packet.beats)
        loose = [False, False] + list(packet.loose)
        for value, may_overrun in zip(values, loose):
            words.append(KIND_BEAT << 36 | int(may_overrun) << 32 | value)
    words.append(KIND_END << 36)
    return words
