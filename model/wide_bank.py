"""Cycle model of the wide bank's port schedule and of the other half of its write-backs.

It follows the controller and the merge of the derivative with one 256 x 256 SRAM per line
cycle by cycle, with values in place of sums: every write-back's merged half is a new
number, so that a write-back that carries a stale other half is seen at the macro. The
sources of the other half and the handling of a group read that does not reach the macro
are options, so that each can be left out.
"""
import random
from dataclasses import dataclass, field

READ_TO_STAGE0 = 3
READ_TO_STAGE1 = 4
WRITE_DISTANCE = 5


@dataclass(frozen=True)
class Sources:
    stage0_write: bool = True    # the write-back formed in the cycle of stage 0
    stage0_last: bool = True     # the line's last write-back, if of the same word
    stage1_write: bool = True    # the write-back formed in the cycle of stage 1
    served_landing: bool = True  # a read that misses the macro takes the write pins


DESIGN = Sources()


def group_reads(rng, cycles, cut, gap, other_line, lines):
    """Group reads of a random tone stream: {cycle: (line, group)} at each group's last tone
    and at each tone 0 that cuts a group short."""
    reads = {}
    symbol = None
    for cycle in range(cycles):
        draw = rng.random()
        if draw < gap:
            continue
        if symbol is None or draw < gap + cut:
            line = rng.randrange(lines) if rng.random() < other_line else (symbol[0] if symbol else 0)
            if symbol is not None and symbol[1] % 8:
                reads[cycle] = (symbol[0], (symbol[1] - 1) >> 3)
            symbol = [line, 1]
            continue
        index = symbol[1]
        if index % 8 == 7:
            reads[cycle] = (symbol[0], index >> 3)
        symbol[1] = index + 1
        if symbol[1] > 4095:
            symbol = None
    return reads


@dataclass
class Controller:
    history: list = field(default_factory=lambda: [False] * 4)
    waiting: bool = False
    write_address: int = 0
    write_half: int = 0
    write_word: list = field(default_factory=lambda: [0, 0])
    pins: tuple = None
    flag: str = None
    macro_out: list = None
    capture: list = field(default_factory=lambda: [0, 0])


def run(seed, cycles=3000, cut=0.15, gap=0.1, other_line=0.05, lines=2, report=0.5, sources=DESIGN):
    """Returns (write-backs with a stale other half, write-backs, reads that missed the macro)."""
    rng = random.Random(seed)
    reads = group_reads(rng, cycles, cut, gap, other_line, lines)
    memory = [[[0, 0] for _ in range(256)] for _ in range(lines)]
    banks = [Controller() for _ in range(lines)]
    writes_due = {}
    stage0 = {}
    stage1 = {}
    other0 = {}
    other1 = {}
    value = 1
    stale = writes = missed = 0

    for cycle in range(cycles + 20):
        read = reads.get(cycle)
        write = writes_due.pop(cycle, None)
        word = None
        if write is not None:
            word = [0, 0]
            word[write["half"]] = write["merged"]
            word[1 - write["half"]] = other1.pop(cycle)

        def write_hit(group):
            return write is not None and write["line"] == group[0] and write["word"] == group[1]

        # OTHER HALF
        group = stage0.pop(cycle, None)
        if group is not None:
            line, address, half = group
            bank = banks[line]
            if sources.stage0_write and write_hit(group):
                other0[cycle + 1] = word[1 - half]
            elif sources.stage0_last and bank.write_address == address:
                other0[cycle + 1] = bank.write_word[1 - half]
            else:
                other0[cycle + 1] = bank.capture[1 - half]
        group = stage1.pop(cycle, None)
        if group is not None:
            carried = other0.pop(cycle)
            other1[cycle + 1] = word[1 - group[2]] if sources.stage1_write and write_hit(group) else carried

        # PORT SCHEDULE
        decisions = []
        for line, bank in enumerate(banks):
            read_here = read is not None and read[0] == line
            write_here = write is not None and write["line"] == line
            due_next = bank.history[3]
            address = read[1] >> 1 if read_here else None
            write_now = write_here and (not read_here or due_next or write["word"] == address)
            held = write_here and not write_now
            waiting_now = bank.waiting and (not read_here or due_next)
            read_now = read_here and not write_now and not waiting_now
            served = read_here and not read_now
            ready = not write_here and not bank.waiting and not read_here and not bank.history[0]
            assert not (write_here and bank.waiting)
            missed += served
            if write_now:
                pins = ("write", write["word"], write["half"], served)
            elif waiting_now:
                pins = ("write", bank.write_address, bank.write_half, served)
            elif read_now:
                pins = ("read", address)
            elif ready and rng.random() < report:
                pins = ("read", rng.randrange(256))
            else:
                pins = None
            decisions.append((pins, held, waiting_now, read_here, write_here))

        # CLOCK EDGE
        for line, bank in enumerate(banks):
            pins, held, waiting_now, read_here, write_here = decisions[line]
            if bank.flag == "read":
                bank.capture = bank.macro_out
            elif bank.flag == "served" and sources.served_landing:
                bank.capture = list(bank.write_word)
            bank.flag = None
            bank.macro_out = None
            if bank.pins is not None and bank.pins[0] == "write":
                _, address, half, served = bank.pins
                writes += 1
                stale += bank.write_word[1 - half] != memory[line][address][1 - half]
                memory[line][address] = list(bank.write_word)
                bank.flag = "served" if served else None
            elif bank.pins is not None:
                bank.macro_out = list(memory[line][bank.pins[1]])
                bank.flag = "read"
            if write_here:
                bank.write_word = list(word)
                bank.write_address = write["word"]
                bank.write_half = write["half"]
            if held:
                bank.waiting = True
            elif waiting_now:
                bank.waiting = False
            bank.pins = pins
            bank.history = [read_here] + bank.history[:3]

        if read is not None:
            line, group_index = read
            tag = (line, group_index >> 1, group_index & 1)
            stage0[cycle + READ_TO_STAGE0] = tag
            stage1[cycle + READ_TO_STAGE1] = tag
            writes_due[cycle + WRITE_DISTANCE] = dict(line=line, word=group_index >> 1, half=group_index & 1,
                                                      merged=value)
            value += 1
    return stale, writes, missed
