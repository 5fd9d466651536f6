import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wide_bank  # noqa: E402

STREAMS = [dict(cut=cut, gap=gap, other_line=other, lines=lines)
           for cut in (0.02, 0.2, 0.6)
           for gap, other, lines in ((0.1, 0.05, 2), (0.0, 0.5, 4))]


def stale_halves(sources, seeds=12):
    total = 0
    for stream in STREAMS:
        for seed in range(seeds):
            stale, _, _ = wide_bank.run(seed, cycles=2000, sources=sources, **stream)
            total += stale
    return total


def test_design_keeps_every_other_half():
    writes = missed = 0
    for stream in STREAMS:
        for seed in range(30):
            stale, count, lost = wide_bank.run(seed, cycles=3000, **stream)
            assert stale == 0, f"seed {seed}, stream {stream}"
            writes += count
            missed += lost
    assert writes > 150000
    assert missed > 1000


@pytest.mark.parametrize("left_out", ["stage0_write", "stage0_last", "stage1_write", "served_landing"])
def test_each_source_is_needed(left_out):
    sources = wide_bank.Sources(**{left_out: False})
    assert stale_halves(sources) > 0
