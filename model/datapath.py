# ============================================================================
# datapath.py : bit-exact model of the basis generator and filter
# ============================================================================
"""Bit-exact model of the Maribor-HDC basis generator and filter.

Samples, powers, basis values, coefficients and corrected samples are plain
signed Python ints. Port codes (12-bit samples, 13-bit corrected samples,
10-bit coefficients) are converted with signed() and code().

A stream is a sequence of pairs, one per dp_clk cycle: lane 0 carries sample
2t and lane 1 sample 2t+1. An invalid pair is a pair of zero samples. The
model starts from the state after reset, with every earlier pair invalid.
"""

# ---- Sizes and formats ------------------------------------------------------

# Taps per order of maribor_hdc. maribor_hdc16 has four, and every function
# that depends on the size takes `taps`.
TAPS         = 3
ORDERS       = (2, 3, 4, 5)
LANES        = 2

SAMPLE_W     = 12
COR_W        = 13
POWER_W      = 16
BASIS_W      = 14
BASIS_F_W    = 10
COEF_W       = 10

LATENCY      = 12
BASIS_EDGE   = 6

# A pair captured at edge e meets the coefficient replicas held before edge
# e + COEF_EDGE and the CORR_EN value present before edge e + CORR_EN_EDGE.
# The replicas take a loaded set one edge after the coefficient registers.
COEF_EDGE    = 7
CORR_EN_EDGE = 11


# ---- Arithmetic -------------------------------------------------------------

def rnd(value, shift):
    """Round half up by an arithmetic right shift of `shift` bits."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    """Clamp to the range of a `width`-bit two's-complement number."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def signed(code_value, width):
    """Two's-complement code of `width` bits to a signed int."""
    code_value &= (1 << width) - 1
    if code_value >> (width - 1):
        return code_value - (1 << width)
    return code_value


def code(value, width):
    """Signed int to its `width`-bit two's-complement code."""
    return value & ((1 << width) - 1)


# ---- One sample -------------------------------------------------------------

def powers(x):
    """Powers (p2, p3, p4, p5) of sample x, each Q1.15 in 16 bits."""
    p2 = sat(rnd(x * x, 7), POWER_W)
    p3 = sat(rnd(p2 * x, 11), POWER_W)
    p4 = sat(rnd(p2 * p2, 15), POWER_W)
    p5 = sat(rnd(p4 * x, 11), POWER_W)
    return p2, p3, p4, p5


def round_basis(power):
    """(b14, b10) of one power: Q1.13 in 14 bits and Q1.9 in 10 bits."""
    return sat(rnd(power, 2), BASIS_W), sat(rnd(power, 6), BASIS_F_W)


def sample_basis(x):
    """(b14, b10) lists over the orders 2 to 5 of sample x."""
    rounded = [round_basis(power) for power in powers(x)]
    return [pair[0] for pair in rounded], [pair[1] for pair in rounded]


def basis_count(taps=TAPS):
    """NB, the number of basis functions."""
    return len(ORDERS) * taps


def basis_index(order, tap, taps=TAPS):
    """Basis index of x(n - tap) ** order."""
    return (order - 2) * taps + tap


# ---- Basis stream -----------------------------------------------------------

class BasisPair:
    """Basis output of one pair, as it leaves the generator.

    b14[lane][i] and b10[lane][i] for basis index i, valid as captured at the
    input register, hist the AND of valid over the pair and the pairs its
    taps reach back to.
    """

    def __init__(self, b14, b10, valid, hist):
        self.b14 = b14
        self.b10 = b10
        self.valid = valid
        self.hist = hist


def input_pairs(sample0, sample1, valid):
    """Samples after the input register: signed ints, zero when invalid.

    sample0 and sample1 hold signed ints or 12-bit codes, valid holds bools.
    """
    lanes = []
    for first, second, flag in zip(sample0, sample1, valid):
        if flag:
            lanes.append((signed(first, SAMPLE_W), signed(second, SAMPLE_W)))
        else:
            lanes.append((0, 0))
    return lanes


def basis_stream(sample0, sample1, valid, taps=TAPS):
    """BasisPair of every pair of a stream."""
    pairs = input_pairs(sample0, sample1, valid)
    flags = [bool(flag) for flag in valid]
    history_pairs = 2 if taps > 3 else 1
    nb = basis_count(taps)

    # per-sample basis values, in sample order
    samples = []
    for pair in pairs:
        samples.extend(pair)
    rounded = [sample_basis(x) for x in samples]
    zero = ([0] * len(ORDERS), [0] * len(ORDERS))

    stream = []
    for t in range(len(pairs)):
        b14 = [[0] * nb for _ in range(LANES)]
        b10 = [[0] * nb for _ in range(LANES)]
        for lane in range(LANES):
            for tap in range(taps):
                n = 2 * t + lane - tap
                values = rounded[n] if n >= 0 else zero
                for k, order in enumerate(ORDERS):
                    i = basis_index(order, tap, taps)
                    b14[lane][i] = values[0][k]
                    b10[lane][i] = values[1][k]
        hist = all(flags[t - back] if t - back >= 0 else False
                   for back in range(history_pairs + 1))
        stream.append(BasisPair(b14, b10, flags[t], hist))
    return stream


# ---- Filter -----------------------------------------------------------------

def filter_sum(coefs, b10_lane):
    """Exact sum of coefficient times 10-bit basis value over one lane."""
    return sum(c * b for c, b in zip(coefs, b10_lane))


def correct(x, total, corr_en=True):
    """Corrected sample (13 bits) of sample x and filter sum `total`."""
    if not corr_en:
        return x
    return sat(x - rnd(total, 9), COR_W)


def coef_values(coefs):
    """Coefficients as signed ints, from signed ints or 10-bit codes."""
    return [signed(c, COEF_W) for c in coefs]


def pack_coefs(coefs):
    """160-bit coefficient word: coefficient i at bits 10i+9 to 10i."""
    word = 0
    for i, c in enumerate(coefs):
        word |= code(c, COEF_W) << (COEF_W * i)
    return word


def unpack_coefs(word, nb=basis_count()):
    """Signed coefficients of a packed coefficient word."""
    return [signed(word >> (COEF_W * i), COEF_W) for i in range(nb)]


def _per_pair(setting, count):
    if isinstance(setting, (list, tuple)) and len(setting) == count \
            and isinstance(setting[0], (list, tuple)):
        return list(setting)
    return [setting] * count


def corrected_stream(sample0, sample1, valid, coefs, corr_en=True,
                     taps=TAPS):
    """(cor0, cor1, valid) of every pair, as signed ints.

    coefs is one set of NB coefficients (signed ints or 10-bit codes) for
    the whole stream, or a list with the set that each pair meets at the
    multipliers. corr_en is a bool or a list with one bool per pair, the
    value that each pair meets at the subtraction.
    """
    pairs = input_pairs(sample0, sample1, valid)
    stream = basis_stream(sample0, sample1, valid, taps)
    coef_sets = _per_pair(coefs, len(pairs))
    if isinstance(corr_en, (list, tuple)):
        enables = list(corr_en)
    else:
        enables = [corr_en] * len(pairs)

    out = []
    for pair, basis, coef_set, enable in zip(pairs, stream, coef_sets,
                                             enables):
        if not basis.valid:
            out.append((0, 0, False))
            continue
        values = coef_values(coef_set)
        cor = [correct(pair[lane], filter_sum(values, basis.b10[lane]),
                       enable) for lane in range(LANES)]
        out.append((cor[0], cor[1], True))
    return out


def port_outputs(sample0, sample1, valid, coefs, corr_en=True, taps=TAPS):
    """(cor_sample0, cor_sample1, cor_valid) codes after every dp_clk edge.

    Entry m is what the east ports show after edge m, where the pair of
    entry n is captured at the west ports on edge n. The first LATENCY
    entries are the state after reset.
    """
    out = [(0, 0, 0)] * LATENCY
    for cor0, cor1, flag in corrected_stream(sample0, sample1, valid, coefs,
                                             corr_en, taps):
        out.append((code(cor0, COR_W), code(cor1, COR_W), int(flag)))
    return out[:len(valid)]
