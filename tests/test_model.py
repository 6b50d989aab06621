import dataclasses

import numpy as np
import pytest

from model import detector, gen_cases, schedule_first, vectors


# HELPERS

def gram_matrix(slot, config):
    size = detector.ROWS
    matrix = np.zeros((size, size), complex)
    for i in range(size):
        for j in range(max(0, i - 31), i + 1):
            matrix[i, j] = complex(*detector.gram_element(slot.r0, slot.r1, config, i, j))
            matrix[j, i] = np.conj(matrix[i, j])
    return matrix


def float_ldl(matrix):
    size = matrix.shape[0]
    lower = np.eye(size, dtype=complex)
    diag = np.zeros(size)
    for j in range(size):
        first = max(0, j - 31)
        diag[j] = (matrix[j, j] - np.sum(np.abs(lower[j, first:j]) ** 2 * diag[first:j])).real
        for i in range(j + 1, min(j + 32, size)):
            lower[i, j] = (matrix[i, j] - np.sum(lower[i, first:j] * diag[first:j]
                                                 * np.conj(lower[j, first:j]))) / diag[j]
    return lower, diag


def spec_named(name, **changes):
    spec = next(spec for spec in gen_cases.CASES if spec.name == name)
    return dataclasses.replace(spec, **changes)


# ARITHMETIC PRIMITIVES

def test_rounding_ties_away_from_zero():
    assert detector.rnd(3, 1) == 2
    assert detector.rnd(-3, 1) == -2
    assert detector.rnd(5, 2) == 1
    assert detector.rnd(6, 2) == 2
    assert detector.rnd(-6, 2) == -2
    assert detector.rnd(-5, 2) == -1


def test_saturation_flags():
    assert detector.sat(32767, 16) == (32767, 0)
    assert detector.sat(32768, 16) == (32767, 1)
    assert detector.sat(-32769, 16) == (-32768, 1)


def test_reciprocal_within_one_lsb():
    dm = np.arange(1 << 17, 1 << 18)
    exact = (1 << 35) / dm
    result = np.array([detector.reciprocal(int(value)) for value in dm])
    ideal = np.clip(np.rint(exact), 1 << 17, (1 << 18) - 1)
    assert np.max(np.abs(result - ideal)) <= 1


def test_symbol_word_round_trip():
    word = detector.pack_symbol(-2048, 2047, -3, 1, 11)
    assert detector.unpack_symbol(word) == {"soft_i": -2048, "soft_q": 2047,
                                            "hard_i": -3, "hard_q": 1, "code": 11}


# FACTORIZATION AGAINST FLOATING POINT

@pytest.mark.parametrize("name", ["short_qpsk_zf", "mmse_mixed", "zf_ill_sat"])
def test_factorization_matches_float_ldl(name):
    case = vectors.load_case(name)
    slot = case.slots[0]
    result = detector.run_slot(slot.r0, slot.r1, slot.fields, case.config, keep_trace=True)
    matrix = gram_matrix(slot, case.config)
    lower, diag = float_ldl(matrix)
    condition = np.linalg.cond(matrix)

    # 2 LSB of local rounding plus kappa(A)/8 LSB of propagated error
    tolerance_lsb = 2 + condition / 8
    columns = result.trace["columns"]
    pivots = np.array([entry["dm"] * 2.0 ** (entry["s"] - 17) for entry in columns])
    assert np.max(np.abs(pivots / diag - 1)) <= 2.0 ** -12 * (1 + condition / 8)
    worst = 0.0
    for i, j, *_, l_re, l_im, _ in result.trace["elements"]:
        lsb = 2.0 ** (columns[j]["e"] - 29)
        worst = max(worst, abs(complex(l_re, l_im) * lsb - lower[i, j]) / lsb)
    assert worst <= tolerance_lsb

    y = np.array([complex(*value) for value in slot.fields[0]])
    z = np.linalg.solve(lower, y)
    z_fixed = np.array([complex(entry[4], entry[5]) for entry in result.trace["z"]
                        if entry[0] == 0])
    assert np.max(np.abs(z - z_fixed)) <= 2 + condition / 8


def test_lm_and_pivot_bounds_hold_on_regular_cases():
    case = vectors.load_case("mmse_qam16_all")
    slot = case.slots[0]
    result = detector.run_slot(slot.r0, slot.r1, slot.fields, case.config, keep_trace=True)
    assert result.sat_count == 0 and result.nonpos == 0
    assert max(max(abs(e[6]), abs(e[7])) for e in result.trace["elements"]) < 1 << 15
    assert all(entry["e"] - 5 >= 1 for entry in result.trace["columns"])


# DECISIONS

@pytest.mark.parametrize("name", ["zf_qpsk_all", "mmse_qam16_all", "mmse_mixed"])
def test_decisions_at_high_snr_equal_the_symbols_sent(name):
    case, ser = gen_cases.generate(spec_named(name, slots=1, snr_db=35.0))
    assert ser == 0.0
    assert case.slots[0].status == 0


def test_saturation_and_nonpos_cases_flag_status():
    saturating = vectors.load_case("zf_ill_sat")
    assert all(slot.status >> 16 > 0 and slot.status & 2 for slot in saturating.slots)
    nonpos = vectors.load_case("zf_nonpos")
    assert all(slot.status & 1 for slot in nonpos.slots)


# COMMITTED CASES

@pytest.mark.parametrize("spec", gen_cases.CASES, ids=lambda spec: spec.name)
def test_committed_case_equals_regeneration(spec, tmp_path):
    gen_cases.main(["--out", str(tmp_path), spec.name])
    fresh = (tmp_path / f"{spec.name}.hex").read_bytes()
    committed = (vectors.CASES_DIR / f"{spec.name}.hex").read_bytes()
    assert fresh == committed


def test_committed_case_matches_model():
    assert vectors.check_case(vectors.load_case("short_qpsk_zf")) == []


# THE COMPARISON CATCHES A BAD VECTOR

def test_flipped_bit_in_expected_symbol_is_detected():
    case = vectors.load_case("short_qpsk_zf")
    slot = case.slots[0]
    slot.words = list(slot.words)
    slot.words[17] ^= 1 << 9
    problems = vectors.check_case(case)
    assert len(problems) == 1 and problems[0].startswith("slot 0: symbol 17:")


def test_flipped_bit_in_input_is_detected():
    case = vectors.load_case("short_qpsk_zf")
    slot = case.slots[0]
    re, im = slot.fields[1][200]
    slot.fields[1][200] = (re ^ (1 << 10), im)
    assert vectors.check_case(case) != []


def test_flipped_bit_in_status_is_detected():
    case = vectors.load_case("zf_ill_sat")
    case.slots = case.slots[:1]
    case.slots[0].status ^= 1 << 16
    assert any("status" in text for text in vectors.check_case(case))


# SCHEDULE

@pytest.mark.parametrize("lanes", [4, 8, 12])
def test_schedule_assertions_hold(lanes):
    counts = schedule_first.run(lanes)
    assert counts.max_queue <= schedule_first.QUEUE_DEPTH
    assert counts.writes == sum(min(31, 351 - j) for j in range(352)) + 352
    if lanes == 8:
        assert counts.total <= schedule_first.CYCLE_LIMIT


@pytest.mark.parametrize("lanes", [4, 8, 12])
def test_proposed_map_has_no_read_conflict(lanes):
    counts = schedule_first.run(lanes, block=6, forward=True)
    assert "two reads of one factor bank in a cycle" not in counts.violations
    assert counts.goal() <= schedule_first.CYCLE_LIMIT


def test_plain_interleave_is_caught():
    counts = schedule_first.run(8, block=1 << 30)
    assert counts.violation_counts["two reads of one factor bank in a cycle"] > 1000
