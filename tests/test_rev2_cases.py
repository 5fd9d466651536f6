import filecmp
import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402
import purslane_model as model  # noqa: E402
import stimulus  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
REV1 = os.path.join(CASES, "rev1")
REV2 = os.path.join(CASES, "rev2")
RUNS = cases.REV1_RUNS + cases.DIRECTED_RUNS
FILES = sorted(name + suffix for name in RUNS for suffix in (".stim", ".exp"))
# Revision 2 leaves out the storms of cut symbols, which its SRAM clock monitor stops
OWN = ("cut_after_close.stim", "cut_after_close.exp")

# PARAMS of the four-line block, typed in from the specification, section Registers
PARAMS_REV1 = 0x104
PARAMS_REV2 = 0x204

# Fields of a read command in the stimulus
VALUE_SHIFT = 76
MASK_SHIFT = 44
FIELD = 0xFFFFFFFF


# HELPERS

def case_words(folder, file_name):
    with open(os.path.join(folder, file_name)) as handle:
        return handle.read().splitlines()


def reads_params(word):
    address = word >> 108 & 0xFFF
    return word >> 120 == stimulus.OP_AXI_READ and address & ~3 == model.REG_PARAMS


def expecting(word, value):
    """The read command with its expected value replaced, under its own mask."""
    mask = word >> MASK_SHIFT & FIELD
    return word & ~(FIELD << VALUE_SHIFT) | (value & mask) << VALUE_SHIFT


def compare_with_rev1(rev2_folder, rev1_folder=REV1):
    """Compares every case file of both folders word by word, but revision 2's own files. The
    only words allowed to differ are revision 1's PARAMS reads, which must expect 0x104 there
    and 0x204 in revision 2; returns those words as (file, line)."""
    assert sorted(os.listdir(rev1_folder)) == FILES
    assert sorted(os.listdir(rev2_folder)) == FILES, "the revision 2 folder holds other files"
    differences = []
    for file_name in FILES:
        if file_name in OWN:
            continue
        old = case_words(rev1_folder, file_name)
        new = case_words(rev2_folder, file_name)
        assert len(new) == len(old), f"{file_name}: {len(new)} lines against {len(old)}"
        assert new[0] == old[0] == cases.HEADER, f"{file_name}: header"
        for line, (old_text, new_text) in enumerate(zip(old, new)):
            if line == 0:
                continue
            where = f"{file_name} line {line + 1}: {new_text} against {old_text}"
            old_word = int(old_text, 16)
            if file_name.endswith(".stim") and reads_params(old_word):
                assert old_word == expecting(old_word, PARAMS_REV1), where
                wanted = f"{expecting(old_word, PARAMS_REV2):0{len(old_text)}x}"
                assert new_text == wanted, where
                if new_text != old_text:
                    differences.append((file_name, line + 1))
            else:
                assert new_text == old_text, where
    return differences


# REVISION 2

@pytest.mark.parametrize("name", RUNS)
def test_committed_rev2_cases_are_current(name, tmp_path, monkeypatch):
    monkeypatch.setattr(cases, "CASES", str(tmp_path))
    cases.generate(name, revision=2)
    for suffix in (".stim", ".exp"):
        committed = os.path.join(REV2, name + suffix)
        assert filecmp.cmp(committed, str(tmp_path / "rev2" / (name + suffix)), shallow=False)


def test_rev2_cases_equal_rev1_but_for_revision():
    # Revision 1's twelve runs read PARAMS five times, all in the stimulus; no expectation
    # file holds it. The runs outside the sign-off lists read it nowhere.
    differences = compare_with_rev1(REV2)
    assert [file_name for file_name, _ in differences] == [
        "busy_reset.stim", "busy_stall.stim", "config.stim", "report_busy.stim",
        "report_busy.stim"]


@pytest.mark.parametrize("file_name, start, replace", [
    # a group beat of the first packet
    ("workload.exp", "2", lambda text: text[:-1] + ("0" if text[-1] != "0" else "1")),
    # PARAMS expected as in revision 1
    ("config.stim", "05004", lambda text: text.replace("00000204", "00000104", 1)),
    # ID expected as 0
    ("config.stim", "05000", lambda text: text[:5] + "0" * 8 + text[13:]),
])
def test_rev2_comparison_catches_a_changed_word(file_name, start, replace, tmp_path):
    folder = tmp_path / "rev2"
    shutil.copytree(REV2, folder)
    lines = (folder / file_name).read_text().splitlines()
    line = next(index for index, text in enumerate(lines) if index and text.startswith(start))
    changed = replace(lines[line])
    assert changed != lines[line]
    lines[line] = changed
    (folder / file_name).write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError, match=f"{file_name} line {line + 1}:"):
        compare_with_rev1(str(folder))


def test_rev2_comparison_catches_a_missing_file(tmp_path):
    folder = tmp_path / "rev2"
    shutil.copytree(REV2, folder)
    (folder / "busy_stall.exp").unlink()
    with pytest.raises(AssertionError, match="other files"):
        compare_with_rev1(str(folder))


def test_wide_banks_carry_revision_1_only():
    assert cases.case_folder(4, 1, "wide") == os.path.join(cases.CASES, "w256")
    with pytest.raises(ValueError):
        cases.case_folder(4, 2, "wide")
