import filecmp
import math
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402
import purslane_model as model  # noqa: E402
import stimulus  # noqa: E402
import timeline  # noqa: E402
from purslane_model import (DATA, HLOG_NONE, HLOG_TOP, K_HLOG, K_SNR, LINE_CTRL,  # noqa: E402
                            LINE_STATUS, OVERRUN_BEAT, QUIET, SNR_NONE, SNR_TOP, SUM_MAX,
                            SYNC, SYNC_INDEX, SYNC_PATTERN, WINDOW, Purslane, line_register)


# HELPERS

class Report:
    def __init__(self, n_ds=1, n_q=1, n_s=1, sync_ok=1, damaged=0):
        self.line = 0
        self.number = 0
        self.n_ds = n_ds
        self.n_q = n_q
        self.n_s = n_s
        self.sync_ok = sync_ok
        self.damaged = damaged


def ready_model(lines=4):
    block = Purslane(lines)
    block.compute_release(0)
    block.init_complete(0)
    return block


def send_symbol(block, line, kind, tones, sequence=0, time=0, count=4096):
    closed = None
    for index, (rx_i, rx_q, dec_i, dec_q) in enumerate(tones):
        if index == count:
            break
        result = block.tone(time + index, sequence + index, line, index, kind,
                            rx_i, rx_q, dec_i, dec_q)
        closed = result or closed
    return closed


def mode_tones(kind, mode, seed=7, elem=0):
    return stimulus.symbol_tones(kind, elem, mode, 4, 8192, seed, 4096)


# LOG2 UNIT

def truncating_log2(value, table=model.LOG2_TABLE):
    leading = value.bit_length() - 1
    mantissa = value << (63 - leading)
    index = (mantissa >> 57) & 0x3F
    fraction = (mantissa >> 47) & 0x3FF
    return (leading << 16) + table[index] + (((table[index + 1] - table[index]) * fraction) >> 10)


def check_log2():
    assert model.log2_unit(1) == 0
    assert model.log2_unit(2) == 1 << 16
    for power in range(64):
        assert model.log2_unit(1 << power) == power << 16
    for index in range(64):
        start = (64 + index) << 57
        assert model.log2_unit(start) == (63 << 16) + model.LOG2_TABLE[index]
        middle = start | 1 << 56
        low = model.LOG2_TABLE[index]
        high = model.LOG2_TABLE[index + 1]
        assert model.log2_unit(middle) == (63 << 16) + low + ((high - low) * 512 + 512) // 1024
        for value in (start, middle, start + (1 << 57) - 1):
            assert abs(model.log2_unit(value) - math.log2(value) * 65536) <= 4
    assert model.log2_unit((1 << 64) - 1) == (64 << 16) - 1


def check_log2_table():
    model.check_log2_table()


def test_log2():
    check_log2()


def test_log2_table_matches_specification():
    check_log2_table()


def test_log2_catches_truncated_interpolation(monkeypatch):
    monkeypatch.setattr(model, "log2_unit", truncating_log2)
    with pytest.raises(AssertionError):
        check_log2()


def test_log2_table_check_catches_a_wrong_entry(monkeypatch):
    wrong = list(model.LOG2_TABLE)
    wrong[17] += 1
    monkeypatch.setattr(model, "LOG2_TABLE", tuple(wrong))
    with pytest.raises(AssertionError):
        check_log2_table()


# DIVIDER

def check_rounding():
    assert model.divide_half_up(3, 2) == 2
    assert model.divide_half_up(5, 2) == 3
    assert model.divide_half_up(1, 4) == 0
    assert model.divide_half_up(3, 4) == 1
    assert model.divide_half_up(0, 7) == 0
    assert model.mean_power(1, 64) == 1
    assert model.mean_power(3, 64) == 2
    assert model.mean_power(SUM_MAX, 1) == (SUM_MAX << 5)
    assert model.mean_channel(1, 512) == 1
    assert model.mean_channel(-1, 512) == 1
    assert model.mean_channel(-3, 512) == 2
    assert model.mean_channel(-(1 << 23), 1) == 1 << 31


def test_rounding_half_up():
    check_rounding()


def test_rounding_catches_truncation(monkeypatch):
    monkeypatch.setattr(model, "divide_half_up", lambda numerator, divisor: numerator // divisor)
    with pytest.raises(AssertionError):
        check_rounding()


# FORMATTERS

def check_formats():
    assert model.format_code(0, 8, 0, K_SNR, SNR_TOP) == SNR_TOP
    assert model.format_code(0, 16, -32768, K_HLOG, HLOG_TOP) == HLOG_TOP
    assert model.format_code(1 << 40, 8, 0, K_SNR, SNR_TOP) == 0
    assert model.format_code(1, 8, 32767, K_SNR, SNR_TOP) == SNR_TOP
    assert model.format_code(1, 16, 32767, K_HLOG, HLOG_TOP) == HLOG_TOP
    # a mean of exactly 1 (256 with 8 fraction bits) gives OFFSET / 16
    assert model.format_code(256, 8, 100 * 16, K_SNR, SNR_TOP) == 100
    assert model.format_code(1 << 16, 16, 500 * 16, K_HLOG, HLOG_TOP) == 500
    # doubling the mean costs 3.01 dB: 6 SNR steps and 30 Hlog steps
    assert model.format_code(512, 8, 100 * 16, K_SNR, SNR_TOP) == 94
    assert model.format_code(1 << 17, 16, 500 * 16, K_HLOG, HLOG_TOP) == 470

    word = (1000, 1000, 100, 100)
    assert model.group_codes(word, Report(n_ds=0), (0, 0, 0))[0] == SNR_NONE
    assert model.group_codes(word, Report(n_q=0), (0, 0, 0))[1] == SNR_NONE
    assert model.group_codes(word, Report(n_s=0), (0, 0, 0))[2] == HLOG_NONE
    assert model.group_codes(word, Report(sync_ok=0), (0, 0, 0))[2] == HLOG_NONE
    assert model.group_codes(word, Report(damaged=1), (0, 0, 0)) == (SNR_NONE, SNR_NONE, HLOG_NONE)
    assert model.group_beat(word, Report(damaged=1), (0, 0, 0)) == model.NO_MEASUREMENT
    assert OVERRUN_BEAT == 0x07FFFFFF


def test_formats():
    check_formats()


def test_formats_catch_a_missing_clamp(monkeypatch):
    unclamped = lambda mean, bits, offset, scale, top: (
        (top, "zero mean") if mean == 0 else (model.raw_code(mean, bits, offset, scale), "raw"))
    monkeypatch.setattr(model, "format_outcome", unclamped)
    with pytest.raises(AssertionError):
        check_formats()


def test_formats_catch_a_wrong_zero_mean(monkeypatch):
    original = model.format_outcome
    monkeypatch.setattr(model, "format_outcome",
                        lambda mean, *rest: original(max(mean, 1), *rest))
    with pytest.raises(AssertionError):
        check_formats()


# SATURATION

def check_saturation():
    block = ready_model()
    block.config.enable[0] = 1
    block.config.window[0] = 3
    send_symbol(block, 0, DATA, mode_tones(DATA, 1))
    assert block.lines[0].bank[5][1] == 8 * 2 * 65535 * 65535
    send_symbol(block, 0, QUIET, mode_tones(QUIET, 1))
    send_symbol(block, 0, DATA, mode_tones(DATA, 1))
    assert all(word[1] == SUM_MAX for word in block.lines[0].bank)
    assert all(word[2] == 8 * 2 * 65535 * 65535 for word in block.lines[0].bank)

    assert model.sat24(model.CHANNEL_MAX + 1) == model.CHANNEL_MAX
    assert model.sat24(model.CHANNEL_MIN - 32768) == model.CHANNEL_MIN
    block = ready_model()
    for line in (0, 1):
        block.config.enable[line] = 1
        block.config.window[line] = 300
    for _ in range(257):
        send_symbol(block, 0, SYNC, mode_tones(SYNC, 3, elem=0))
        send_symbol(block, 1, SYNC, mode_tones(SYNC, 3, elem=1))
    assert all(word[3] == model.CHANNEL_MAX and word[4] == model.CHANNEL_MAX
               for word in block.lines[0].bank)
    assert all(word[3] == model.CHANNEL_MIN and word[4] == model.CHANNEL_MIN
               for word in block.lines[1].bank)


def test_saturation():
    check_saturation()


def test_saturation_catches_a_missing_sat36(monkeypatch):
    monkeypatch.setattr(model, "sat36", lambda value: value)
    with pytest.raises(AssertionError):
        check_saturation()


def test_saturation_catches_a_missing_sat24(monkeypatch):
    monkeypatch.setattr(model, "sat24", lambda value: value)
    with pytest.raises(AssertionError):
        check_saturation()


# TONE DATA GENERATOR

def check_generator():
    state = 1
    values = []
    for _ in range(5):
        state = stimulus.xorshift(state)
        values.append(state)
    assert values == [270369, 67634689, 2647435461, 307599695, 2398689233]
    tones = list(stimulus.symbol_tones(DATA, 0, 0, 4, 8192, 0x12345678, 3))
    assert tones == [(-7606, 8533, -8192, 8192), (6857, 6171, 8192, 8192),
                     (7716, 8858, 8192, 8192)]
    tones = list(stimulus.symbol_tones(SYNC, 1, 0, 4, 8192, 0x12345678, 2))
    assert tones == [(-7606, -7851, -8192, -8192), (-9527, -10213, -8192, -8192)]
    assert next(stimulus.symbol_tones(QUIET, 0, 1, 4, 8192, 5, 1)) == (32767, 32767, -32768, -32768)
    assert next(stimulus.symbol_tones(SYNC, 1, 3, 4, 8192, 5, 1)) == (-32768, -32768, 0, 0)


def test_generator():
    check_generator()


def test_generator_catches_a_wrong_shift(monkeypatch):
    def wrong(state):
        state ^= (state << 15) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        return state

    monkeypatch.setattr(stimulus, "xorshift", wrong)
    with pytest.raises(AssertionError):
        check_generator()


# SYMBOLS, WINDOWS AND REPORTS

def test_symbol_rules():
    block = ready_model()
    block.config.enable[0] = 1
    block.config.enable[1] = 1
    block.config.window[0] = 2
    tones = list(mode_tones(DATA, 0))
    send_symbol(block, 0, DATA, tones, count=100)
    assert block.tone(0, 0, 1, 5, DATA, 0, 0, 0, 0) is None
    assert block.tone(0, 0, 0, 101, DATA, 0, 0, 0, 0) is None
    assert block.tone(0, 0, 2, 0, DATA, 0, 0, 0, 0) is None
    assert block.tone(0, 0, 1, 0, 3, 0, 0, 0, 0) is None
    assert (block.dropped, block.cut) == (4, 0)
    block.config.enable[0] = 0
    for index in range(100, 4096):
        block.tone(0, 0, 0, index, 3 if index == 200 else DATA, *tones[index])
    assert block.lines[0].window.count == 1
    send_symbol(block, 0, DATA, tones, count=10)
    assert block.dropped == 14
    block.config.enable[0] = 1
    send_symbol(block, 0, DATA, tones, count=10)
    send_symbol(block, 1, DATA, tones)
    assert block.cut == 1 and block.lines[0].window.damaged == 1


def test_absent_lines_drop_their_tones():
    # LINES = 2: tone 0 of lines 2 and 3 neither starts a symbol nor cuts the current one
    block = ready_model(lines=2)
    block.config.enable[0] = 1
    tones = list(mode_tones(DATA, 0))
    send_symbol(block, 0, DATA, tones, count=100)
    for line in (2, 3):
        for kind in (DATA, SYNC, QUIET):
            assert block.tone(0, 0, line, 0, kind, 0, 0, 0, 0) is None
    assert (block.dropped, block.cut, block.current.line) == (6, 0, 0)
    for index in range(100, 4096):
        block.tone(0, 0, 0, index, DATA, *tones[index])
    assert block.lines[0].window is None and block.lines[0].closed == 1
    block.dropped = model.COUNTER_MAX - 1
    for index in range(3):
        block.tone(0, 0, 3, index, DATA, 0, 0, 0, 0)
    assert block.dropped == model.COUNTER_MAX


def test_cut_inside_a_group_overwrites_the_waiting_report():
    # line 0 closes while line 1's report runs, so its report waits and the partial group of
    # its next symbol is written back like the full ones
    block = ready_model()
    block.config.enable[0] = 1
    block.config.enable[1] = 1
    tones = list(mode_tones(DATA, 0))
    send_symbol(block, 1, DATA, tones)
    assert block.start_report(4096).line == 1
    send_symbol(block, 0, DATA, tones, time=4100)
    assert not block.lines[0].guarded
    send_symbol(block, 0, DATA, tones, time=9000, count=8 * 3 + 2)
    send_symbol(block, 1, DATA, tones, time=10000)
    assert block.cut == 1 and block.lines[0].window.damaged == 1
    partial = sum((rx_i - dec_i) ** 2 + (rx_q - dec_q) ** 2
                  for rx_i, rx_q, dec_i, dec_q in tones[24:26])
    assert block.lines[0].bank[3][1] == partial
    while block.running is not None:
        block.read_group(11000)
    assert block.start_report(15000).line == 0
    beats = [block.read_group(15000) for _ in range(5)]
    assert beats[:4] == [OVERRUN_BEAT] * 4 and beats[4] != OVERRUN_BEAT


def test_cut_group_after_an_idle_close_is_dropped():
    # From a close that finds the engine idle until its report reads group 7, a group that a
    # cut symbol of the line leaves unfinished is neither read nor written back.
    block = ready_model()
    block.config.enable[0] = 1
    block.config.enable[1] = 1
    tones = list(mode_tones(DATA, 0))
    closed = send_symbol(block, 0, DATA, tones)
    assert block.lines[0].guarded
    send_symbol(block, 0, DATA, tones, time=5000, count=1)
    send_symbol(block, 0, DATA, tones, time=5001, count=8 + 4)
    send_symbol(block, 1, DATA, tones, time=5013, count=3)
    assert block.cut == 2 and block.lines[0].window.damaged == 1
    # group 0 of the second cut symbol is whole and written; group 1 keeps the closed window's
    assert block.lines[0].bank[0][0] != closed.epoch and block.lines[0].bank[1][0] == closed.epoch
    assert tuple(block.lines[0].bank[1][1:]) == closed.words[1]
    packet = block.start_report(6000)
    beats = [block.read_group(6000) for _ in range(3)]
    assert beats[0] == OVERRUN_BEAT
    assert beats[1] == model.group_beat(closed.words[1], closed, packet.offsets)
    # until the read of group 7 a cut group is still dropped
    assert block.lines[0].guarded
    send_symbol(block, 0, DATA, tones, time=6500, count=8 * 5 + 1)
    send_symbol(block, 0, DATA, tones, time=6600, count=1)
    assert block.lines[0].bank[5][0] == closed.epoch
    beats += [block.read_group(6700) for _ in range(4)]
    assert beats[5] == model.group_beat(closed.words[5], closed, packet.offsets)
    assert block.lines[0].guarded
    beats.append(block.read_group(6800))
    # after the read of group 7 a cut group is written back again
    assert not block.lines[0].guarded
    send_symbol(block, 0, DATA, tones, time=7000, count=8 * 5 + 1)
    send_symbol(block, 0, DATA, tones, time=7100, count=1)
    assert block.lines[0].bank[5][0] != closed.epoch
    # a close while another report waits leaves the line unguarded
    send_symbol(block, 1, DATA, tones, time=8000)
    send_symbol(block, 0, DATA, tones, time=13000)
    assert block.has_waiting() and not block.lines[0].guarded


def test_sync_index_write_during_compute_reset():
    block = ready_model()
    address = line_register(0, SYNC_INDEX)
    # a write in reset becomes a pending load at the release
    block.compute_reset(0)
    block.write(address, 3, 0xF)
    assert block.read(address) == 0
    block.compute_release(1)
    assert block.read(address) == 1 << 9
    # axil_rst_n before the release drops it
    block.compute_reset(2)
    block.write(address, 3, 0xF)
    block.axil_reset(3)
    block.compute_release(4)
    assert block.read(address) == 0
    # a load pending before the reset is lost with it
    block.write(address, 3, 0xF)
    assert block.read(address) == 1 << 9
    block.compute_reset(5)
    block.compute_release(6)
    assert block.read(address) == 0
    # with a hold delay a write before hold_loads counts as landing before the reset
    block.hold_delay = 4
    block.compute_reset(7)
    block.write(address, 3, 0xF)
    block.hold_loads(11)
    block.write(line_register(1, SYNC_INDEX), 2, 0xF)
    block.compute_release(12)
    assert block.read(address) == 0 and block.read(line_register(1, SYNC_INDEX)) == 1 << 9


def test_window_and_sync_index():
    block = ready_model()
    block.write(line_register(0, LINE_CTRL), 1, 0xF)
    block.write(line_register(0, WINDOW), 0, 0xF)
    block.write(line_register(0, SYNC_PATTERN), 0x3_000C, 0xF)
    assert block.read(line_register(0, SYNC_INDEX)) == 0
    closed = send_symbol(block, 0, SYNC, mode_tones(SYNC, 2))
    assert closed is not None and closed.sync_ok == 0 and closed.n_s == 1
    assert block.read(line_register(0, SYNC_INDEX)) == 1
    block.write(line_register(0, SYNC_INDEX), 2, 0xE)
    assert block.read(line_register(0, SYNC_INDEX)) == 1
    block.write(line_register(0, SYNC_INDEX), 3, 0x1)
    assert block.read(line_register(0, SYNC_INDEX)) == 1 | 1 << 9
    closed = send_symbol(block, 0, SYNC, mode_tones(SYNC, 2, elem=1))
    assert closed.sync_ok == 1 and closed.words[0][2] == 8192
    assert block.read(line_register(0, SYNC_INDEX)) == 0 | 1 << 8
    # the first report still waits, so the second close replaces it
    assert block.read(line_register(0, LINE_STATUS)) == 2 << 16 | 1


def test_report_queue():
    block = ready_model()
    for line in range(4):
        block.config.enable[line] = 1
    tones = list(mode_tones(DATA, 0))
    send_symbol(block, 2, DATA, tones)
    packet = block.start_report(0)
    assert packet.line == 2
    for group in range(10):
        block.read_group(1)
    send_symbol(block, 0, DATA, tones)
    send_symbol(block, 3, DATA, tones)
    send_symbol(block, 2, DATA, tones)
    send_symbol(block, 0, DATA, tones)
    assert len(block.replaced) == 1 and block.lines[0].overrun == 1
    while block.running is not None:
        block.read_group(2)
    assert packet.beats[9] != OVERRUN_BEAT and packet.beats[10] == OVERRUN_BEAT
    assert block.lines[2].overrun == 502
    assert [block.start_report(3).line for _ in range(3) if block.has_waiting()] == [3, 0, 2]


def test_registers():
    block = ready_model(lines=2)
    assert block.read(0x000) == model.ID_VALUE
    assert block.read(0x004) == 2
    assert block.read(line_register(1, WINDOW)) == 1
    block.write(line_register(1, WINDOW), 0x3FF, 0x2)
    assert block.read(line_register(1, WINDOW)) == 0x301
    block.write(line_register(2, WINDOW), 5, 0xF)
    assert block.read(line_register(2, WINDOW)) == 0
    block.write(0x00C, 5, 0xF)
    assert block.read(0x00C) == 0
    block.write(line_register(0, model.SNR_OFFSET), 0xFFFF8000, 0xF)
    assert block.config.offsets(0)[0] == -32768
    block.write(line_register(0, WINDOW) + 3, 7, 0x1)
    assert block.read(line_register(0, WINDOW) + 2) == 7


def test_case_encoding():
    command = stimulus.Sym(3, SYNC, elem=1, mode=2, nshift=9, amp=1234, seed=0xDEADBEEF,
                           gap_before=77, ntones=4096, gap_every=5)
    word = command.encode()
    fields = [(word >> 120) & 0xFF, (word >> 118) & 3, (word >> 116) & 3, (word >> 115) & 1,
              (word >> 112) & 7, (word >> 108) & 15, (word >> 92) & 0xFFFF,
              (word >> 60) & 0xFFFFFFFF, (word >> 44) & 0xFFFF, (word >> 31) & 0x1FFF,
              (word >> 23) & 0xFF, word & ((1 << 23) - 1)]
    assert fields == [1, 3, SYNC, 1, 2, 9, 1234, 0xDEADBEEF, 77, 4096, 5, 0]
    word = stimulus.Reset(True, False, 4, True, 200).encode()
    assert (word >> 119 & 1, word >> 118 & 1, word >> 102 & 0xFFFF, word >> 101 & 1,
            word >> 93 & 0xFF) == (1, 0, 4, 1, 200)


def expected_beats(name):
    run = cases.RUN_BUILDERS[name]()
    run.add(stimulus.End())
    packets, _ = timeline.resolve(run.commands)
    return [beat for packet in packets for beat in packet.beats]


@pytest.mark.parametrize("name, attribute, fault", [
    ("saturation", "divide_half_up", lambda numerator, divisor: numerator // divisor),
    ("config", "log2_unit", truncating_log2),
])
def test_cases_see_the_rounding(name, attribute, fault, monkeypatch):
    reference = expected_beats(name)
    monkeypatch.setattr(model, attribute, fault)
    changed = sum(a != b for a, b in zip(reference, expected_beats(name)))
    assert changed >= 20


@pytest.mark.parametrize("name", cases.ALL_RUNS + cases.DIRECTED_RUNS)
def test_committed_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES", str(tmp_path))
    cases.generate(name)
    for suffix in (".stim", ".exp"):
        committed = os.path.join(ROOT, "tests", "cases", name + suffix)
        assert filecmp.cmp(committed, str(tmp_path / (name + suffix)), shallow=False)


# THE TWO-LINE DERIVATIVE

@pytest.mark.parametrize("name", cases.ALL_RUNS + cases.DIRECTED_RUNS)
def test_committed_l2_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES", str(tmp_path))
    cases.generate(name, lines=2)
    for suffix in (".stim", ".exp"):
        committed = os.path.join(ROOT, "tests", "cases", "l2", name + suffix)
        assert filecmp.cmp(committed, str(tmp_path / "l2" / (name + suffix)), shallow=False)


def absent_line_traffic(name):
    """Tones (with tone 0 among them), register writes and register reads that the
    derivative's run sends to lines 2 and 3."""
    run = cases.RUN_BUILDERS_L2[name]()
    assert run.lines == 2
    tone_lines, zero_lines, written, read = set(), set(), set(), set()
    for command in run.commands:
        if isinstance(command, (stimulus.Sym, stimulus.Tone)):
            tone_lines.add(command.line)
            if isinstance(command, stimulus.Sym) or command.index == 0:
                zero_lines.add(command.line)
        elif isinstance(command, (stimulus.AxiWrite, stimulus.AxiRead)):
            line = (command.address - model.LINE_BASE) // model.LINE_STRIDE
            if 0 <= command.address - model.LINE_BASE < 4 * model.LINE_STRIDE:
                (written if isinstance(command, stimulus.AxiWrite) else read).add(line)
    return tone_lines, zero_lines, written, read


def test_l2_cases_reach_the_absent_lines():
    # Over the nine runs, lines 2 and 3 get tone 0 and other tones, every register of both
    # is written and read, and every run but the workload sends them something.
    zero_lines, offsets_written, offsets_read = set(), set(), set()
    for name in cases.SIGNOFF_RUNS:
        tone_lines, zeros, written, read = absent_line_traffic(name)
        zero_lines |= zeros
        if name != "workload":
            assert (tone_lines | written | read) & {2, 3}, name
    assert {2, 3} <= zero_lines
    run = cases.RUN_BUILDERS_L2["config"]()
    for command in run.commands:
        if isinstance(command, (stimulus.AxiWrite, stimulus.AxiRead)) \
                and command.address >= model.LINE_BASE + 2 * model.LINE_STRIDE \
                and command.address < model.LINE_BASE + 4 * model.LINE_STRIDE:
            offset = (command.address - model.LINE_BASE) % model.LINE_STRIDE
            target = offsets_written if isinstance(command, stimulus.AxiWrite) else offsets_read
            target.add((command.address - model.LINE_BASE) // model.LINE_STRIDE * 0x100 + offset)
    every = {line * 0x100 + offset for line in (2, 3) for offset in range(0, model.LINE_STRIDE, 4)}
    assert every <= offsets_written and every <= offsets_read


def test_l2_workload_fills_35_percent():
    summary_run = cases.RUN_BUILDERS_L2["workload"]()
    summary_run.add(stimulus.End())
    _, (early, _) = timeline.resolve(summary_run.commands, 2)
    (start, first), (end, last) = early.marks["load_start_ns"], early.marks["load_end_ns"]
    assert {command.line for command in summary_run.commands
            if isinstance(command, stimulus.Sym)} == {0, 1}
    assert 0.345 <= (last - first) / (end - start) <= 0.355


# REVISION 1

def test_params_carry_the_revision():
    assert ready_model().read(model.REG_PARAMS) == 0x004
    assert Purslane(4, revision=1).read(model.REG_PARAMS) == 0x104
    assert Purslane(4, revision=2).read(model.REG_PARAMS) == 0x204
    with pytest.raises(ValueError):
        Purslane(4, revision=3)


def test_close_records():
    words = stimulus.expect_words([], [(7, 2, False), (4102, 3, True)])
    assert words == [0x3 << 36 | 2 << 33 | 7, 0x3 << 36 | 3 << 33 | 1 << 32 | 4102, 0xF << 36]


def case_lines(folder, name, suffix):
    with open(os.path.join(ROOT, "tests", "cases", *folder, name + suffix)) as handle:
        return handle.read().splitlines()[1:]


@pytest.mark.parametrize("name", cases.SIGNOFF_RUNS + cases.DIRECTED_RUNS)
def test_rev1_cases_change_only_params_status_and_closes(name):
    # Revision 0's nine runs, regenerated for revision 1: the stimulus differs in the expected
    # PARAMS and in STATUS [2] left to the testbench, the expectations in the close records.
    old = case_lines((), name, ".stim")
    new = case_lines(("rev1",), name, ".stim")
    assert len(old) == len(new)
    for old_word, new_word in zip(old, new):
        if old_word == new_word:
            continue
        old_word, new_word = int(old_word, 16), int(new_word, 16)
        assert old_word >> 120 == new_word >> 120 == stimulus.OP_AXI_READ
        address = new_word >> 108 & 0xFFF
        assert old_word >> 108 & 0xFFF == address
        old_value, new_value = old_word >> 76 & 0xFFFFFFFF, new_word >> 76 & 0xFFFFFFFF
        old_mask, new_mask = old_word >> 44 & 0xFFFFFFFF, new_word >> 44 & 0xFFFFFFFF
        if address & ~3 == model.REG_PARAMS:
            assert (old_value, new_value, new_mask) == (4, 0x104, old_mask)
        else:
            assert address & ~3 == model.REG_STATUS
            assert new_mask == old_mask & ~model.REPORT_BUSY and new_value == old_value & new_mask
    kept = [line for line in case_lines(("rev1",), name, ".exp") if not line.startswith("3")]
    assert kept == case_lines((), name, ".exp")


@pytest.mark.parametrize("name", cases.REV1_RUNS + cases.DIRECTED_RUNS)
def test_committed_rev1_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES", str(tmp_path))
    cases.generate(name, revision=1)
    for suffix in (".stim", ".exp"):
        committed = os.path.join(ROOT, "tests", "cases", "rev1", name + suffix)
        assert filecmp.cmp(committed, str(tmp_path / "rev1" / (name + suffix)), shallow=False)


# THE DERIVATIVE WITH ONE WIDE SRAM A LINE

def test_bounds_of_the_bank_organisations():
    early, late = timeline.bounds("pair")
    assert (early, late) == (timeline.EARLY, timeline.LATE)
    early, late = timeline.bounds("wide")
    assert early == timeline.EARLY and late.busy_read_period == 7
    assert late.read_period == timeline.LATE.read_period
    with pytest.raises(ValueError):
        timeline.bounds("single")


@pytest.mark.parametrize("name", cases.REV1_RUNS + cases.DIRECTED_RUNS)
def test_committed_w256_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES", str(tmp_path))
    cases.generate(name, revision=1, banks="wide")
    for suffix in (".stim", ".exp"):
        committed = os.path.join(ROOT, "tests", "cases", "w256", name + suffix)
        assert filecmp.cmp(committed, str(tmp_path / "w256" / (name + suffix)), shallow=False)


def stalls_rpt_tready(name):
    """The run sets rpt_tready low or random at some point (READY_HOLD_LAST only holds a last
    beat that the run releases)."""
    return any(isinstance(command, stimulus.Ready)
               and command.mode in (stimulus.READY_LOW, stimulus.READY_RANDOM)
               for command in cases.W256_BUILDERS[name]().commands)


def read_case(folder, name, suffix):
    with open(os.path.join(folder, name + suffix)) as handle:
        return handle.read()


def check_w256_equals_rev1(w256_folder, rev1_folder):
    # With rpt_tready high the wide organisation's reports read the same groups as the pair's.
    high = [name for name in cases.REV1_RUNS + cases.DIRECTED_RUNS if not stalls_rpt_tready(name)]
    assert len(high) == 12
    for name in high:
        for suffix in (".stim", ".exp"):
            assert read_case(w256_folder, name, suffix) == read_case(rev1_folder, name, suffix), \
                name + suffix


def test_w256_cases_with_rpt_tready_high_equal_rev1():
    cases_folder = os.path.join(ROOT, "tests", "cases")
    check_w256_equals_rev1(os.path.join(cases_folder, "w256"), os.path.join(cases_folder, "rev1"))


def test_w256_comparison_catches_a_changed_beat(tmp_path):
    cases_folder = os.path.join(ROOT, "tests", "cases")
    for name in cases.REV1_RUNS + cases.DIRECTED_RUNS:
        for suffix in (".stim", ".exp"):
            text = read_case(os.path.join(cases_folder, "w256"), name, suffix)
            (tmp_path / (name + suffix)).write_text(text)
    lines = (tmp_path / "workload.exp").read_text().splitlines()
    beat = next(index for index, line in enumerate(lines) if line.startswith("2"))
    lines[beat] = lines[beat][:-1] + ("0" if lines[beat][-1] != "0" else "1")
    (tmp_path / "workload.exp").write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_w256_equals_rev1(str(tmp_path), os.path.join(cases_folder, "rev1"))


def expectation_records(folder, name):
    """(close words, packets) of an expectation file; a packet is its record word and its
    beat words."""
    closes, packets = [], []
    for line in case_lines(folder, name, ".exp"):
        word = int(line, 16)
        kind = word >> 36
        if kind == stimulus.KIND_CLOSE:
            closes.append(word)
        elif kind == stimulus.KIND_PACKET:
            packets.append([word, []])
        elif kind == stimulus.KIND_BEAT:
            packets[-1][1].append(word)
    return closes, packets


@pytest.mark.parametrize("name", [name for name in cases.REV1_RUNS if stalls_rpt_tready(name)])
def test_w256_back_pressure_cases_keep_rev1_expectations(name):
    # Under back-pressure the wide organisation's late bound changes no beat of revision 1's
    # packets: the w256 files add the cut events' closes and packets after them.
    closes, packets = expectation_records(("w256",), name)
    old_closes, old_packets = expectation_records(("rev1",), name)
    assert closes[:len(old_closes)] == old_closes
    assert packets[:len(old_packets)] == old_packets
    # the stimulus up to the closing status reads (ten reads and END) is revision 1's
    stim = case_lines(("w256",), name, ".stim")
    old_stim = case_lines(("rev1",), name, ".stim")
    assert stim[:len(old_stim) - 11] == old_stim[:-11]


def added_undamaged_packets(folder):
    """Beats of the undamaged packets that the w256 back-pressure run adds to revision 1's."""
    _, packets = expectation_records((folder,), "backpressure")
    _, old_packets = expectation_records(("rev1",), "backpressure")
    return [beats for _, beats in packets[len(old_packets):] if not beats[0] >> 3 & 1]


def test_w256_cut_events_read_as_planned():
    # Each stalled report has read groups 0 to 13 (14 to 61 under the early bound) before the
    # cut symbol, reads groups 62 to the cut group as overrun and every later group measured.
    stalled = added_undamaged_packets("w256")[:28]
    events = cases.cut_event_list()
    assert len(events) == 28
    assert set(events) == {(tones, parity, same) for tones in range(1, 8) for parity in (0, 1)
                           for same in (False, True)}
    for (tones, parity, same_line), beats in zip(events, stalled):
        group = cases.cut_group(tones, parity, same_line)
        assert group % 2 == parity and group > cases.STALLED_GROUPS
        values = [word & 0xFFFFFFFF for word in beats[2:]]
        loose = [word >> 32 & 1 for word in beats[2:]]
        assert loose == [0] * 14 + [1] * 48 + [0] * (512 - 62)
        assert OVERRUN_BEAT not in values[:14]
        assert values[62:group + 1] == [OVERRUN_BEAT] * (group - 61)
        assert OVERRUN_BEAT not in values[group + 1:]


WIDE_KINDS = ("second stage", "served read", "behind a write-back")


def event_symbols(commands, events):
    """Checks that each event is a symbol of F tones on its line, one of S tones on that line
    right behind it and a tone 0 G cycles later, of another line under a stalled report and of
    the line itself under a reading report."""
    symbols = [command for command in commands if isinstance(command, stimulus.Sym)]
    start = 0
    for line, _, first, second, gap, stalled in events:
        index = next((number for number in range(start, len(symbols) - 2)
                      if symbols[number].line == line and symbols[number].ntones == first), None)
        assert index is not None, f"no symbol of {first} tones on line {line}"
        follower, cutter = symbols[index + 1], symbols[index + 2]
        assert (follower.line, follower.ntones, follower.gap_before) == (line, second, 0)
        assert cutter.gap_before == gap and (cutter.line != line) == stalled
        start = index + 2


def check_wide_events(packets):
    # Under a stalled report the event's line reads word 0 after the event: groups 0 to
    # (F - 1) / 8 as overrun and every later group measured; under a reading report, which
    # has read the event's groups, every group measured. No beat is loose.
    events = cases.wide_event_list()
    assert len(packets) == len(events)
    for (line, _, first, _, _, stalled), beats in zip(events, packets):
        assert beats[0] & 3 == line
        written = (first - 1) // 8 + 1 if stalled else 0
        values = [word & 0xFFFFFFFF for word in beats[2:]]
        assert [word >> 32 & 1 for word in beats[2:]] == [0] * 512
        assert values[:written] == [OVERRUN_BEAT] * written
        assert OVERRUN_BEAT not in values[written:]


def test_w256_wide_events_as_planned():
    events = cases.wide_event_list()
    stalled = [event for event in events if event[5]]
    # each kind on each line under a stalled report, and a served read on each line under a
    # reading report
    assert {(line, kind) for line, kind, *_ in stalled} == {(line, kind) for line in range(4)
                                                              for kind in WIDE_KINDS}
    assert {line for line, kind, *_, is_stalled in events if not is_stalled} == set(range(4))
    for line, kind, first, second, gap, _ in events:
        if kind == "second stage":
            assert 9 <= first <= 15 and (second, gap) == (1, 0)
        elif kind == "served read":
            assert first == 17 and second + gap == 3 and second >= 1
        else:
            assert first in (33, 49) and second + gap == 4 and second >= 1
    assert sorted(first - 8 for _, kind, first, *_ in events if kind == "second stage") \
        == list(range(1, 8))
    assert {second for _, kind, _, second, *_ in stalled if kind == "behind a write-back"} \
        == {1, 2, 3, 4}
    assert {second for _, kind, _, second, *_ in events if kind == "served read"} == {1, 2, 3}
    commands = cases.W256_BUILDERS["backpressure"]().commands
    event_symbols(commands, events)
    # a served read cut one cycle late
    line, kind, first, second, gap, stalled = events[0]
    with pytest.raises(AssertionError):
        event_symbols(commands, [(line, kind, first, second, gap + 1, stalled)] + events[1:])


def test_w256_wide_events_read_as_planned():
    check_wide_events(added_undamaged_packets("w256")[28:])


def test_w256_wide_event_check_catches_a_changed_beat():
    packets = [list(beats) for beats in added_undamaged_packets("w256")[28:]]
    stalled = [event[5] for event in cases.wide_event_list()].index(True)
    # group 1 read measured, as where a stale other half of the closed window reached word 0
    packets[stalled][3] = packets[stalled][4]
    with pytest.raises(AssertionError):
        check_wide_events(packets)


# RUNS OUTSIDE THE SIGN-OFF LISTS

# the case folders of the levels, each with its line of the bring-up and the cut patterns
DIRECTED_FOLDERS = {"": 3, "l2": 1, "rev1": 3, "w256": 3, "rev2": 3}


def case_words(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().splitlines()[1:]]


def packet_records(path):
    """(packet record, beat words) of each packet of an expectation file."""
    packets = []
    for word in case_words(path):
        if word >> 36 == stimulus.KIND_PACKET:
            packets.append((word, []))
        elif word >> 36 == stimulus.KIND_BEAT:
            packets[-1][1].append(word)
    return packets


def check_cut_after_close(path, patterns):
    # Every packet is required and every beat strict, none the overrun word: the undamaged
    # window that each pattern follows, and the damaged window that the pattern opens.
    packets = packet_records(path)
    assert len(packets) == 2 * len(patterns)
    for number, (record, beats) in enumerate(packets):
        assert not record >> 32 & 1, f"packet {number} is optional"
        assert [word >> 32 & 1 for word in beats] == [0] * model.PACKET_BEATS, \
            f"packet {number} has a loose beat"
        assert OVERRUN_BEAT not in [word & 0xFFFFFFFF for word in beats[2:]], \
            f"packet {number} has an overrun beat"
        assert beats[0] >> 3 & 1 == number % 2, f"packet {number}: damaged flag"


def short_cuts_in_a_row(pattern):
    longest = run = 0
    for symbol in pattern:
        tones = symbol[1] if isinstance(symbol, tuple) else symbol
        run = run + 1 if tones <= 3 else 0
        longest = max(longest, run)
    return longest


@pytest.mark.parametrize("folder", DIRECTED_FOLDERS)
def test_cuts_after_a_close_are_exact(folder):
    patterns = cases.REV2_CUT_PATTERNS if folder == "rev2" else cases.CUT_PATTERNS + cases.CUT_STORMS
    check_cut_after_close(os.path.join(ROOT, "tests", "cases", folder, "cut_after_close.exp"), patterns)


def test_cut_patterns():
    # cuts after 1 to 17 tones, in groups 0, 1 and 2; a symbol from the close cut in each of
    # groups 1 to 8 with two short cuts behind it; revision 2's patterns hold no more than
    # two cuts of 1 to 3 tones in a row, and every storm does
    lengths = {symbol for pattern in cases.CUT_PATTERNS for symbol in pattern
               if not isinstance(symbol, tuple)}
    assert set(range(1, 18)) <= lengths
    assert {pattern[0] for pattern in cases.CUT_PATTERNS if pattern[1:] == (1, 2)} \
        == {8 * group + 1 for group in range(1, 9)}
    assert max(short_cuts_in_a_row(pattern) for pattern in cases.CUT_PATTERNS) == 2
    assert min(short_cuts_in_a_row(pattern) for pattern in cases.CUT_STORMS) >= 3
    assert any(isinstance(symbol, tuple) for pattern in cases.CUT_PATTERNS for symbol in pattern)


def test_cut_check_catches_a_loose_beat(tmp_path):
    folder = os.path.join(ROOT, "tests", "cases", "rev1")
    text = read_case(folder, "cut_after_close", ".exp").splitlines()
    beat = next(index for index, line in enumerate(text) if index and line.startswith("20"))
    text[beat] = "21" + text[beat][2:]
    (tmp_path / "cut_after_close.exp").write_text("\n".join(text) + "\n")
    with pytest.raises(AssertionError, match="loose beat"):
        check_cut_after_close(str(tmp_path / "cut_after_close.exp"),
                              cases.CUT_PATTERNS + cases.CUT_STORMS)


def sync_index_reads(path, line):
    """(expected, mask) of the reads of the line's SYNC_INDEX in a stimulus file."""
    address = line_register(line, SYNC_INDEX)
    return [(word >> 76 & 0xFFFFFFFF, word >> 44 & 0xFFFFFFFF) for word in case_words(path)
            if word >> 120 == stimulus.OP_AXI_READ and word >> 108 & 0xFFF == address]


def check_sync_load_reset(folder, line):
    stim = os.path.join(folder, "sync_load_reset.stim")
    # after the initialisation a load pending, in the sync symbol index 3 aligned, after it
    # index 0 aligned, and a load written in reset pending after an axil_rst_n that follows
    # the release; then the closing status reads
    assert sync_index_reads(stim, line)[:4] == [(0x200, 0xFFFFFFFF), (0x103, 0xFFFFFFFF),
                                                (0x100, 0xFFFFFFFF), (0x200, 0xFFFFFFFF)]
    # the sweep: every write issued three or more cycles into the pulse is a pending load
    delays = [delay for _, values in cases.SWEEP for _ in range(2) for delay in values]
    reads = sync_index_reads(stim, line - 1)
    assert len(reads) == len(delays) + 1
    for delay, (expected, mask) in zip(delays, reads):
        if delay >= 3:
            assert (expected, mask) == (0x200, 0xFFFFFFFF), f"sweep write {delay} cycles in"
        else:
            assert expected & mask == 0 and mask | 0x200 == 0xFFFFFFFF
    # the window of the sync and the data symbol closes with sync_ok, every beat strict
    ((record, beats),) = packet_records(os.path.join(folder, "sync_load_reset.exp"))
    assert not record >> 32 & 1 and beats[0] & 0xFFFFFFFF == line | 1 << 2
    assert beats[1] & 0xFFFFFFFF == 2 | 1 << 20
    assert [word >> 32 & 1 for word in beats] == [0] * model.PACKET_BEATS


@pytest.mark.parametrize("folder", DIRECTED_FOLDERS)
def test_sync_load_reset_reads_are_strict(folder):
    check_sync_load_reset(os.path.join(ROOT, "tests", "cases", folder), DIRECTED_FOLDERS[folder])


def test_sync_load_check_catches_a_masked_read(tmp_path):
    folder = os.path.join(ROOT, "tests", "cases", "rev2")
    for suffix in (".stim", ".exp"):
        (tmp_path / ("sync_load_reset" + suffix)).write_text(
            read_case(folder, "sync_load_reset", suffix))
    lines = (tmp_path / "sync_load_reset.stim").read_text().splitlines()
    read = next(index for index, line in enumerate(lines) if line.startswith("0516c"))
    word = int(lines[read], 16) & ~(0x200 << 44)
    lines[read] = f"{word:032x}"
    (tmp_path / "sync_load_reset.stim").write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_sync_load_reset(str(tmp_path), 3)
