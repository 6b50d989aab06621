import dataclasses

ROWS = 352
CODES = 16
BAND = 32
DIAG_INACTIVE = 16384


# ROUNDING AND SATURATION

def rnd(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat(value, width):
    """Return (clamped value, 1 if clamped else 0) for a signed width-bit range."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, 1
    if value < low:
        return low, 1
    return value, 0


def sat_complex(re, im, width):
    re, flag_re = sat(re, width)
    im, flag_im = sat(im, width)
    return re, im, flag_re | flag_im


@dataclasses.dataclass
class Config:
    enable: int = 1
    mmse: int = 0
    active: int = 0xFFFF
    qam16: int = 0
    noise: int = 0

    @property
    def ctrl(self):
        return (self.enable & 1) | ((self.mmse & 1) << 1)

    @classmethod
    def from_registers(cls, ctrl, active, qam16, noise):
        return cls(enable=ctrl & 1, mmse=(ctrl >> 1) & 1, active=active & 0xFFFF,
                   qam16=qam16 & 0xFFFF, noise=noise & 0xFFFF)

    def is_active(self, code):
        return (self.active >> code) & 1

    def is_qam16(self, code):
        return (self.qam16 >> code) & 1

    def symbols_per_slot(self):
        return 2 * (ROWS // CODES) * bin(self.active & 0xFFFF).count("1")


# GRAM EXPANDER

def gram_element(r0, r1, config, i, j):
    """A[i][j] for 0 <= i - j <= 31 as (I, Q); r0 and r1 are 16x16 lists of (I, Q)."""
    p, a = i >> 4, i & 15
    q, b = j >> 4, j & 15
    if not (config.is_active(a) and config.is_active(b)):
        return (DIAG_INACTIVE, 0) if i == j else (0, 0)
    if i == j:
        diag = r0[a][a][0] + (config.noise if config.mmse else 0)
        return sat(diag, 18)[0], 0
    if p == q:
        return r0[a][b]
    if p == q + 1:
        return r1[a][b]
    return 0, 0


def gram_amax(r0, config):
    amax = max(gram_element(r0, None, config, code, code)[0] for code in range(CODES))
    return max(amax, 1)


# PIVOT NORMALIZATION, RECIPROCAL, EXPONENT

def recip_seed(index):
    divisor = 513 + 2 * index
    return ((1 << 28) + divisor) // (2 * divisor)


RECIP_TABLE = [recip_seed(index) for index in range(256)]


def normalize_pivot(pivot):
    """Return (dm, s, nonpos) for the full-precision pivot D (units 2^-30)."""
    if pivot <= 0:
        return 1 << 17, -16, 1
    n = pivot.bit_length()
    s = n - 31
    if s < -16:
        return 1 << 17, -16, 0
    dm = rnd(pivot, n - 18) if n > 18 else pivot << (18 - n)
    if dm == 1 << 18:
        dm = 1 << 17
        s += 1
    if s > 17:
        dm, s = (1 << 18) - 1, 17
    return dm, s, 0


def reciprocal(dm):
    y0 = RECIP_TABLE[(dm >> 9) & 0xFF]
    err = (1 << 35) - dm * y0
    y1 = y0 + rnd(y0 * err, 35)
    return clamp(y1, 1 << 17, (1 << 18) - 1)


def column_exponent(amax, rm, s):
    b = (amax * rm).bit_length()
    return clamp((b + 11 - s) >> 1, 0, 31)


def derived_shifts(s, e):
    v = 2 * e + s
    sh_el = clamp(v - 28, 0, 31)
    sh_z = clamp(e - 6, 0, 31)
    pre = clamp(19 + s + e - 20, 1, 63)
    return sh_el, sh_z, pre


# SLICER

SYMBOL_ONE = 1 << 24


def slice_axis(value, qam16):
    if not qam16:
        return -1 if value < 0 else 1
    if value >= 2 * SYMBOL_ONE:
        return 3
    if value >= 0:
        return 1
    if value >= -2 * SYMBOL_ONE:
        return -1
    return -3


def pack_symbol(soft_i, soft_q, hard_i, hard_q, code):
    return (((soft_i & 0xFFF) << 20) | ((soft_q & 0xFFF) << 8)
            | (((hard_i + 3) // 2) << 6) | (((hard_q + 3) // 2) << 4) | (code & 15))


def unpack_symbol(word):
    def signed12(value):
        return value - 4096 if value & 0x800 else value
    return {
        "soft_i": signed12((word >> 20) & 0xFFF),
        "soft_q": signed12((word >> 8) & 0xFFF),
        "hard_i": 2 * ((word >> 6) & 3) - 3,
        "hard_q": 2 * ((word >> 4) & 3) - 3,
        "code": word & 15,
    }


def status_word(sat_count, nonpos):
    return ((sat_count & 0xFFFF) << 16) | ((1 if sat_count else 0) << 1) | (nonpos & 1)


# ONE TIMESLOT

@dataclasses.dataclass
class SlotResult:
    words: list
    status: int
    sat_count: int
    nonpos: int
    trace: dict = None


def run_slot(r0, r1, fields, config, keep_trace=False):
    """Detect one timeslot.

    r0, r1: 16x16 lists of (I, Q) integers; fields: two lists of 352 (I, Q)
    matched-filter values. Returns a SlotResult with the symbol words in
    output order and the status word.
    """
    n_rows = ROWS
    amax = gram_amax(r0, config)

    # factor band by row and offset (offset o holds L[i][i-o])
    lm_i = [[0] * BAND for _ in range(n_rows)]
    lm_q = [[0] * BAND for _ in range(n_rows)]
    dm = [0] * n_rows
    s_exp = [0] * n_rows
    rm = [0] * n_rows
    e_exp = [0] * n_rows
    sh_el = [0] * n_rows
    sh_z = [0] * n_rows
    z_i = [[0] * n_rows for _ in range(2)]
    z_q = [[0] * n_rows for _ in range(2)]
    sat_count = 0
    nonpos_any = 0

    trace = None
    if keep_trace:
        trace = {"amax": amax, "columns": [], "elements": [], "pivots": [], "z": [], "back": []}

    for j in range(n_rows):
        first = max(0, j - 31)

        # pivot vector and pivot from row j
        w_i = {}
        w_q = {}
        pivot = gram_element(r0, r1, config, j, j)[0] << 30
        row_i = lm_i[j]
        row_q = lm_q[j]
        for k in range(first, j):
            a = row_i[j - k]
            b = row_q[j - k]
            wi = sat(rnd(a * dm[k], 17), 18)[0]
            wq = sat(rnd(-b * dm[k], 17), 18)[0]
            w_i[k] = wi
            w_q[k] = wq
            pivot -= (a * wi - b * wq) << sh_el[k]
        dm_j, s_j, nonpos = normalize_pivot(pivot)
        nonpos_any |= nonpos
        rm_j = reciprocal(dm_j)
        e_j = column_exponent(amax, rm_j, s_j)
        sh_el_j, sh_z_j, pre_j = derived_shifts(s_j, e_j)
        dm[j], s_exp[j], rm[j], e_exp[j] = dm_j, s_j, rm_j, e_j
        sh_el[j], sh_z[j] = sh_el_j, sh_z_j
        if keep_trace:
            trace["columns"].append({"j": j, "D": pivot, "dm": dm_j, "s": s_j, "rm": rm_j,
                                     "e": e_j, "sh_el": sh_el_j, "sh_z": sh_z_j,
                                     "pre": pre_j, "nonpos": nonpos})
            trace["pivots"].append([(k, w_i[k], w_q[k]) for k in range(first, j)])

        # forward substitution, both fields
        for f in range(2):
            y_re, y_im = fields[f][j]
            acc_re = y_re << 23
            acc_im = y_im << 23
            zf_i = z_i[f]
            zf_q = z_q[f]
            for k in range(first, j):
                a = row_i[j - k]
                b = row_q[j - k]
                c = zf_i[k]
                d = zf_q[k]
                sh = sh_z[k]
                acc_re -= (a * c - b * d) << sh
                acc_im -= (a * d + b * c) << sh
            zr, zq, flag = sat_complex(rnd(acc_re, 23), rnd(acc_im, 23), 16)
            sat_count += flag
            zf_i[j] = zr
            zf_q[j] = zq
            if keep_trace:
                trace["z"].append((f, j, y_re, y_im, zr, zq, flag))

        # element jobs of column j
        for i in range(j + 1, min(j + 32, n_rows)):
            a_re, a_im = gram_element(r0, r1, config, i, j)
            acc_re = 0
            acc_im = 0
            row_i = lm_i[i]
            row_q = lm_q[i]
            for k in range(max(0, i - 31), j):
                a = row_i[i - k]
                b = row_q[i - k]
                c = w_i[k]
                d = w_q[k]
                sh = sh_el[k]
                acc_re += (a * c - b * d) << sh
                acc_im += (a * d + b * c) << sh
            val_re = (a_re << 30) - acc_re
            val_im = (a_im << 30) - acc_im
            t_re = sat(rnd(val_re, pre_j), 20)[0]
            t_im = sat(rnd(val_im, pre_j), 20)[0]
            l_re, l_im, flag = sat_complex(rnd(t_re * rm_j, 20), rnd(t_im * rm_j, 20), 16)
            sat_count += flag
            row_i[i - j] = l_re
            row_q[i - j] = l_im
            if keep_trace:
                trace["elements"].append((i, j, val_re, val_im, t_re, t_im, l_re, l_im, flag))

    # back substitution with decision feedback
    x_i = [[0] * n_rows for _ in range(2)]
    x_q = [[0] * n_rows for _ in range(2)]
    words = []
    for i in range(n_rows - 1, -1, -1):
        code = i & 15
        qam16 = config.is_qam16(code)
        emit = config.is_active(code)
        s_i = s_exp[i]
        rm_i = rm[i]
        fb_shift = e_exp[i] - 5
        assert fb_shift >= 1
        last = min(i + 31, n_rows - 1)
        for f in range(2):
            prod_re = rm_i * z_i[f][i]
            prod_im = rm_i * z_q[f][i]
            if 6 - s_i >= 0:
                rz_re = prod_re << (6 - s_i)
                rz_im = prod_im << (6 - s_i)
            else:
                rz_re = rnd(prod_re, s_i - 6)
                rz_im = rnd(prod_im, s_i - 6)
            sum_re = 0
            sum_im = 0
            xf_i = x_i[f]
            xf_q = x_q[f]
            for k in range(i + 2, last + 1):
                # conj(L[k][i]) * x_k
                a = lm_i[k][k - i]
                b = lm_q[k][k - i]
                c = xf_i[k]
                d = xf_q[k]
                sum_re += a * c + b * d
                sum_im += a * d - b * c
            near_re = 0
            near_im = 0
            if i < n_rows - 1:
                a = lm_i[i + 1][1]
                b = lm_q[i + 1][1]
                c = xf_i[i + 1]
                d = xf_q[i + 1]
                near_re = a * c + b * d
                near_im = a * d - b * c
            sf_re = rz_re - ((sum_re + near_re) << fb_shift)
            sf_im = rz_im - ((sum_im + near_im) << fb_shift)
            hard_re = slice_axis(sf_re, qam16)
            hard_im = slice_axis(sf_im, qam16)
            xf_i[i] = hard_re
            xf_q[i] = hard_im
            soft_re, soft_im, flag = sat_complex(rnd(sf_re, 16), rnd(sf_im, 16), 12)
            if emit:
                sat_count += flag
                words.append(pack_symbol(soft_re, soft_im, hard_re, hard_im, code))
            if keep_trace:
                trace["back"].append((f, i, rz_re, rz_im, sum_re + near_re, sum_im + near_im,
                                      sf_re, sf_im, hard_re, hard_im, soft_re, soft_im,
                                      flag if emit else 0, emit))

    sat_count = min(sat_count, 0xFFFF)
    return SlotResult(words=words, status=status_word(sat_count, nonpos_any),
                      sat_count=sat_count, nonpos=nonpos_any, trace=trace)
