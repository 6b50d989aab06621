import argparse
import dataclasses
import pathlib
import sys
import tempfile

import numpy as np

from model import detector, vectors

SF = 16
BLOCKS = 22
CHANNEL_MAX = 16
TAP_SCALE = 128             # integer taps: unit tap amplitude = 128
SCALE_SHIFT = 24
FULL_SCALE = 30000          # largest |y| or diagonal after scaling


@dataclasses.dataclass
class CaseSpec:
    name: str
    seed: int
    slots: int
    mmse: int = 0
    active: int = 0xFFFF
    qam16: int = 0
    snr_db: float = 12.0
    channel: str = "multipath"          # multipath, null or flat
    diag_gain: float = 1.0              # below 1 corrupts the Gram diagonal
    target_diag: int = 3000
    note: str = ""


CASES = [
    CaseSpec("short_qpsk_zf", seed=101, slots=1, snr_db=10.0,
             note="one slot for quick runs"),
    CaseSpec("zf_qpsk_all", seed=102, slots=3, snr_db=12.0),
    CaseSpec("mmse_qam16_all", seed=103, slots=3, mmse=1, qam16=0xFFFF, snr_db=22.0,
             target_diag=2000),
    CaseSpec("mmse_mixed", seed=104, slots=3, mmse=1, qam16=0xA5C3, snr_db=18.0,
             target_diag=2000),
    CaseSpec("zf_active9", seed=105, slots=3, active=0x5B2F, qam16=0x0F00, snr_db=16.0),
    CaseSpec("mmse_active1", seed=106, slots=2, mmse=1, active=0x0100, qam16=0x0100,
             snr_db=16.0),
    CaseSpec("zf_ill_sat", seed=107, slots=2, snr_db=5.0, channel="null", target_diag=6000,
             note="channel with spectral nulls at low SNR, expected to saturate"),
    CaseSpec("zf_nonpos", seed=108, slots=2, snr_db=12.0, diag_gain=0.25,
             note="Gram diagonal scaled down, expected non-positive pivot"),
    CaseSpec("sustained_mixed", seed=109, slots=8, mmse=1, qam16=0x3C3C, snr_db=18.0,
             target_diag=2000, note="sustained workload"),
    CaseSpec("inactive_all", seed=110, slots=1, active=0x0000, snr_db=12.0,
             note="no active code, no symbol words"),
]


# CODES AND CHANNEL

def spreading_codes(rng):
    hadamard = np.array([[1]])
    while hadamard.shape[0] < SF:
        hadamard = np.block([[hadamard, hadamard], [hadamard, -hadamard]])
    scramble = rng.choice([-1, 1], size=SF)
    rotation = np.array([1, 1j, -1, -1j])[np.arange(SF) % 4]
    chips = hadamard * scramble[None, :] * rotation[None, :]
    return np.rint(chips.real).astype(np.int64), np.rint(chips.imag).astype(np.int64)


def channel_taps(rng, kind):
    if kind == "null":
        taps = np.zeros(CHANNEL_MAX, complex)
        phase = np.exp(2j * np.pi * rng.random())
        taps[0] = phase
        taps[1] = phase
        taps[3] = -phase
        taps[4] = -phase
        length = 5
    elif kind == "flat":
        taps = np.zeros(CHANNEL_MAX, complex)
        taps[0] = np.exp(2j * np.pi * rng.random())
        length = 1
    else:
        length = int(rng.integers(4, CHANNEL_MAX + 1))
        decay = rng.uniform(0.1, 0.5)
        profile = np.exp(-decay * np.arange(length))
        taps = np.zeros(CHANNEL_MAX, complex)
        taps[:length] = np.sqrt(profile / 2) * (rng.standard_normal(length)
                                                + 1j * rng.standard_normal(length))
    taps /= np.sqrt(np.sum(np.abs(taps) ** 2))
    return (np.rint(taps.real * TAP_SCALE).astype(np.int64),
            np.rint(taps.imag * TAP_SCALE).astype(np.int64), length)


def code_responses(code_re, code_im, tap_re, tap_im):
    """Integer responses b_c = code_c * h, each of length SF + CHANNEL_MAX - 1."""
    n_resp = SF + CHANNEL_MAX - 1
    resp_re = np.zeros((SF, n_resp), np.int64)
    resp_im = np.zeros((SF, n_resp), np.int64)
    for c in range(SF):
        resp_re[c] = np.convolve(code_re[c], tap_re) - np.convolve(code_im[c], tap_im)
        resp_im[c] = np.convolve(code_re[c], tap_im) + np.convolve(code_im[c], tap_re)
    return resp_re, resp_im


def gram_blocks(resp_re, resp_im):
    """Exact integer R0[a][b] = b_a^H b_b and R1[a][b] = b_a^H (b_b shifted by one symbol)."""
    n_resp = resp_re.shape[1]
    shifted_re = np.zeros_like(resp_re)
    shifted_im = np.zeros_like(resp_im)
    shifted_re[:, :n_resp - SF] = resp_re[:, SF:]
    shifted_im[:, :n_resp - SF] = resp_im[:, SF:]
    blocks = []
    for other_re, other_im in ((resp_re, resp_im), (shifted_re, shifted_im)):
        block_re = resp_re @ other_re.T + resp_im @ other_im.T
        block_im = resp_re @ other_im.T - resp_im @ other_re.T
        blocks.append((block_re, block_im))
    return blocks


# ONE SLOT, EXACT INTEGERS

def draw_symbols(rng, spec):
    symbols = np.zeros((2, 2, detector.ROWS), np.int64)
    for row in range(detector.ROWS):
        code = row % SF
        if not (spec.active >> code) & 1:
            continue
        levels = [-3, -1, 1, 3] if (spec.qam16 >> code) & 1 else [-1, 1]
        symbols[:, :, row] = rng.choice(levels, size=(2, 2))
    return symbols


def exact_slot(rng, spec, codes):
    tap_re, tap_im, length = channel_taps(rng, spec.channel)
    resp_re, resp_im = code_responses(*codes, tap_re, tap_im)
    blocks = gram_blocks(resp_re, resp_im)
    symbols = draw_symbols(rng, spec)

    active_codes = [c for c in range(SF) if (spec.active >> c) & 1] or list(range(SF))
    mean_power = np.mean([2.0 if not (spec.qam16 >> c) & 1 else 10.0 for c in active_codes])
    symbol_energy = SF * TAP_SCALE ** 2 * mean_power
    noise_sigma = np.sqrt(symbol_energy / (2 * 10 ** (spec.snr_db / 10)))

    n_chips = BLOCKS * SF + resp_re.shape[1] - SF
    fields = []
    for f in range(2):
        rx_re = np.rint(noise_sigma * rng.standard_normal(n_chips)).astype(np.int64)
        rx_im = np.rint(noise_sigma * rng.standard_normal(n_chips)).astype(np.int64)
        for row in range(detector.ROWS):
            x_re, x_im = symbols[f, 0, row], symbols[f, 1, row]
            if x_re == 0 and x_im == 0:
                continue
            start = (row // SF) * SF
            c = row % SF
            span = slice(start, start + resp_re.shape[1])
            rx_re[span] += resp_re[c] * x_re - resp_im[c] * x_im
            rx_im[span] += resp_re[c] * x_im + resp_im[c] * x_re
        y_re = np.zeros(detector.ROWS, np.int64)
        y_im = np.zeros(detector.ROWS, np.int64)
        for row in range(detector.ROWS):
            start = (row // SF) * SF
            c = row % SF
            span = slice(start, start + resp_re.shape[1])
            y_re[row] = resp_re[c] @ rx_re[span] + resp_im[c] @ rx_im[span]
            y_im[row] = resp_re[c] @ rx_im[span] - resp_im[c] @ rx_re[span]
        fields.append((y_re, y_im))
    # regularizer for decisions at +-1 and +-3: chip noise variance over the mean symbol energy
    noise_var = 2 * noise_sigma ** 2 / mean_power
    return {"blocks": blocks, "fields": fields, "symbols": symbols,
            "noise_var": noise_var, "length": length}


def scaled(value, multiplier):
    return detector.rnd(int(value) * multiplier, SCALE_SHIFT)


def build_slot(exact, multiplier, spec):
    (r0_re, r0_im), (r1_re, r1_im) = exact["blocks"]
    r0 = [[(scaled(r0_re[a, b], multiplier), scaled(r0_im[a, b], multiplier))
           for b in range(SF)] for a in range(SF)]
    r1 = [[(scaled(r1_re[a, b], multiplier), scaled(r1_im[a, b], multiplier))
           for b in range(SF)] for a in range(SF)]
    if spec.diag_gain != 1.0:
        for a in range(SF):
            r0[a][a] = (int(round(r0[a][a][0] * spec.diag_gain)), 0)
    fields = []
    for y_re, y_im in exact["fields"]:
        fields.append([(scaled(y_re[row], multiplier), scaled(y_im[row], multiplier))
                       for row in range(detector.ROWS)])
    return r0, r1, fields


def pick_multiplier(exacts, spec):
    largest = 1
    for exact in exacts:
        r0_re = exact["blocks"][0][0]
        largest = max(largest, int(np.max(np.abs(np.diag(r0_re)))) * FULL_SCALE
                      // max(spec.target_diag, 1))
        for y_re, y_im in exact["fields"]:
            largest = max(largest, int(np.max(np.abs(y_re))), int(np.max(np.abs(y_im))))
    return max(1, (FULL_SCALE << SCALE_SHIFT) // largest)


# CASE

def generate(spec):
    rng = np.random.default_rng(spec.seed)
    codes = spreading_codes(rng)
    exacts = [exact_slot(rng, spec, codes) for _ in range(spec.slots)]
    multiplier = pick_multiplier(exacts, spec)
    noise = detector.rnd(int(round(exacts[0]["noise_var"] * 1024)) * multiplier,
                         SCALE_SHIFT + 10)
    config = detector.Config(enable=1, mmse=spec.mmse, active=spec.active,
                             qam16=spec.qam16, noise=min(noise, 0xFFFF))
    slots = []
    errors = 0
    symbols_sent = 0
    for exact in exacts:
        r0, r1, fields = build_slot(exact, multiplier, spec)
        result = detector.run_slot(r0, r1, fields, config)
        slots.append(vectors.Slot(r0=r0, r1=r1, fields=fields, words=result.words,
                                  status=result.status))
        sent = [(exact["symbols"][f, 0, row], exact["symbols"][f, 1, row])
                for row in range(detector.ROWS - 1, -1, -1) for f in range(2)
                if config.is_active(row % SF)]
        for word, (x_re, x_im) in zip(result.words, sent):
            fields_of = detector.unpack_symbol(word)
            errors += (fields_of["hard_i"], fields_of["hard_q"]) != (x_re, x_im)
        symbols_sent += len(sent)
    comments = [f"generated by model/gen_cases.py, case {spec.name}, seed {spec.seed}"]
    if spec.note:
        comments.append(spec.note)
    case = vectors.CaseFile(config=config, slots=slots, comments=comments)
    ser = errors / symbols_sent if symbols_sent else 0.0
    return case, ser


def check(wanted, reference, scratch):
    """Regenerate into scratch and compare byte for byte with the reference folder."""
    problems = []
    for spec in wanted:
        case, _ = generate(spec)
        fresh = scratch / f"{spec.name}.hex"
        fresh.write_text(vectors.format_case(case))
        committed = reference / f"{spec.name}.hex"
        if not committed.exists():
            problems.append(f"{spec.name}: no {committed}")
        elif committed.read_bytes() != fresh.read_bytes():
            old, new = committed.read_bytes(), fresh.read_bytes()
            line = old[:next((i for i, (a, b) in enumerate(zip(old, new)) if a != b),
                             min(len(old), len(new)))].count(b"\n") + 1
            problems.append(f"{spec.name}: {committed} differs from the generated file "
                            f"from line {line}")
        else:
            print(f"{spec.name:18s} equal ({len(fresh.read_bytes())} bytes)")
    known = {f"{spec.name}.hex" for spec in CASES}
    for path in sorted(reference.glob("*.hex")):
        if path.name not in known:
            problems.append(f"{path.name}: in {reference} but made by no case")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate tests/cases/*.hex")
    parser.add_argument("names", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", default=str(vectors.CASES_DIR))
    parser.add_argument("--check", action="store_true",
                        help="generate into a scratch folder and compare with the committed files")
    parser.add_argument("--reference", default=str(vectors.CASES_DIR),
                        help="folder that --check compares with (default tests/cases)")
    args = parser.parse_args(argv)
    wanted = [spec for spec in CASES if not args.names or spec.name in args.names]
    unknown = set(args.names) - {spec.name for spec in CASES}
    if unknown:
        print(f"unknown case {', '.join(sorted(unknown))}")
        return 1
    if args.check:
        with tempfile.TemporaryDirectory(prefix="cases_") as scratch:
            problems = check(wanted, pathlib.Path(args.reference), pathlib.Path(scratch))
        for text in problems:
            print(f"DIFFERENT: {text}")
        print(f"{len(wanted)} cases generated, {len(problems)} differences")
        return 1 if problems else 0
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for spec in wanted:
        case, ser = generate(spec)
        (out / f"{spec.name}.hex").write_text(vectors.format_case(case))
        statuses = " ".join(f"{slot.status:08x}" for slot in case.slots)
        print(f"{spec.name:18s} slots {spec.slots} noise {case.config.noise:5d} "
              f"SER {ser:.4f} status {statuses}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
