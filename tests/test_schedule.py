import functools
import pathlib
import re
import shutil

import pytest

from model import gen_cases, schedule, vectors
from scripts import cycle_figures

ROOT = pathlib.Path(__file__).resolve().parent.parent
DOCTORED = ROOT / "tests" / "cases" / "cycle_counts_doctored.txt"


@functools.lru_cache(maxsize=None)
def model_counts(lanes, actives):
    return schedule.run_sets(lanes, actives)


def figures_at(lanes):
    return [figure for figure in schedule.read_figures(schedule.FIGURES) if figure.lanes == lanes]


# MODEL AGAINST THE RTL'S FIGURES

@pytest.mark.parametrize("lanes", [4, 8, 12])
def test_model_counts_equal_rtl_figures(lanes):
    figures = figures_at(lanes)
    counts = model_counts(lanes, tuple(sorted({figure.active for figure in figures})))
    got = [(figure.case, counts[figure.active].factor, counts[figure.active].total)
           for figure in figures]
    want = [(figure.case, figure.factor, figure.total) for figure in figures]
    assert got == want


def test_figures_cover_every_case_at_each_lane_count():
    figures = schedule.read_figures(schedule.FIGURES)
    names = sorted(spec.name for spec in gen_cases.CASES)
    for lanes in (4, 8, 12):
        assert sorted(figure.case for figure in figures if figure.lanes == lanes) == names
    for figure in figures:
        assert figure.active == vectors.load_case(figure.case).config.active


@pytest.mark.parametrize("lanes", [4, 8, 12])
def test_schedule_checks_hold(lanes):
    counts = model_counts(lanes, (0xFFFF,))[0xFFFF]
    assert counts.max_queue <= schedule.QUEUE_DEPTH
    assert counts.writes == sum(min(31, 351 - j) for j in range(352)) + 352
    assert counts.goal() <= schedule.CYCLE_LIMIT


def test_back_order_equals_rtl_table():
    text = (ROOT / "rtl" / "back_order_table.sv").read_text()
    table = {}
    pairs = None
    for line in text.splitlines():
        if match := re.match(r"\s+(\d+): begin$", line):
            pairs = int(match.group(1))
        elif match := re.match(r"\s+\{4'd(\d+), 3'd(\d+)\}: offset = 5'd(\d+);", line):
            table.setdefault(pairs, {})[(int(match.group(1)), int(match.group(2)))] = int(match.group(3))
    for pairs, order in schedule.BACK_ORDER.items():
        listed = {(step, pair): offset for step, offsets in enumerate(order)
                  for pair, offset in enumerate(offsets) if offset is not None}
        assert table[pairs] == listed


# THE COMPARISON CATCHES A BAD FIGURE

def test_doctored_figure_file_fails():
    lines, misses = schedule.compare(schedule.read_figures(DOCTORED))
    assert misses == ["8 lanes, sustained_mixed: timeslot 30491, measured 30490"]
    assert schedule.main(["--check", str(DOCTORED)]) == 1


def test_unreadable_figure_line_fails(tmp_path):
    path = tmp_path / "figures.txt"
    path.write_text("8 sustained_mixed ffff 27713\n")
    with pytest.raises(ValueError, match="4 fields"):
        schedule.read_figures(path)
    assert schedule.main(["--check", str(path)]) == 1


# VECTOR CHECK

def test_vector_check_passes_on_committed_case():
    assert gen_cases.main(["--check", "short_qpsk_zf"]) == 0


def test_vector_check_fails_on_doctored_vector(tmp_path, capsys):
    shutil.copy(vectors.CASES_DIR / "short_qpsk_zf.hex", tmp_path)
    path = tmp_path / "short_qpsk_zf.hex"
    text = path.read_text().splitlines(keepends=True)
    text[40] = ("0" if text[40][0] != "0" else "1") + text[40][1:]
    path.write_text("".join(text))
    assert gen_cases.main(["--check", "--reference", str(tmp_path), "short_qpsk_zf"]) == 1
    assert "short_qpsk_zf.hex differs from the generated file from line 41" in capsys.readouterr().out


def test_vector_check_fails_on_unknown_vector(tmp_path):
    shutil.copy(vectors.CASES_DIR / "short_qpsk_zf.hex", tmp_path)
    shutil.copy(vectors.CASES_DIR / "short_qpsk_zf.hex", tmp_path / "stray.hex")
    assert gen_cases.main(["--check", "--reference", str(tmp_path), "short_qpsk_zf"]) == 1


# FIGURE COLLECTION FROM THE WORKLOAD LOGS

LOG = """note 0.0 ns [workload] seed 1, core period 9.259 ns, control period 26.042 ns
note 381.0 ns [workload] case mmse_active1: 2 slots, ctrl 3 active 0100 qam16 0100 noise 20, 44 symbols
note 485.1 ns [workload] 8 lanes: FACTOR_CYCLES must read 27713 and SLOT_CYCLES 30491
BENCH FAIL 291165.9 ns [workload] pair 0: SLOT_CYCLES 30426, specified 30491
note 291165.9 ns [workload] pair 0 (mmse_active1 slot 0) ended: SAT_COUNT 0 SLOT_CYCLES 30426 FACTOR_CYCLES 27713 own 30428
FIGURE lanes 8
summary [workload]: 1 slots and 44 words checked, 1 errors
BENCH FAIL: 1 errors
"""


def test_workload_log_is_read(tmp_path):
    path = tmp_path / "run.log"
    path.write_text(LOG)
    assert cycle_figures.read_log(path) == (8, "mmse_active1", 0x0100, 27713, 30426)


@pytest.mark.parametrize("change", [
    ("SLOT_CYCLES 30426, specified", "symbol 3: 0000, expected"),
    ("summary [workload]", "summary of"),
    ("FIGURE lanes 8\n", ""),
    ("1 slots and 44", "0 slots and 0"),
])
def test_workload_log_with_another_failure_is_refused(tmp_path, change):
    path = tmp_path / "run.log"
    path.write_text(LOG.replace(*change))
    with pytest.raises(cycle_figures.LogError):
        cycle_figures.read_log(path)
