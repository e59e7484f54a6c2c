# ============================================================================
# rls.py : bit-exact model of the block RLS engine
# ============================================================================
"""Bit-exact model of the Maribor-HDC block RLS engine.

All values are plain signed Python ints with the formats of the engine's
specification. The engine keeps Q = lambda^n P as three NB/2 x NB/2 partitions
(Q11, Q12, Q22) of 28-bit mantissas with one exponent each, the product
lambda^n as a 28-bit mantissa, the block coefficient correction dw and the
10-bit shadow coefficients.

Use:
    state = init_state()
    rows = [(phi, d), ...]            # 128 rows, phi NB x 14-bit, d 16-bit
    shadow = process_block(state, rows, lam)

NB follows the data path's taps (4 x TAPS). init_state(nb) builds the state
for another basis count, and every other function takes NB from the state.

process_row(), regularise(), end_block(), coef_write() and init_command()
give the single steps. Every function updates `state` in place.
reset_state(), write_coefs() and applied_coefs() serve the testbench's
vector generator.
"""

from .datapath import basis_count

# ---- Sizes and formats ------------------------------------------------------

NB = basis_count()
ROW_STRIDE = 8          # entry (i, j) of a partition is at macro address 8 i + j
MANT_W = 28
ACC_W = 64
EXP_W = 10
EXP_MIN = -(1 << (EXP_W - 1))
EXP_MAX = (1 << (EXP_W - 1)) - 1
PHI_W = 14
ERROR_W = 16
COEF_W = 10
COEF_FRAC = 17
LAMBDA_W = 16
BLOCK_ROWS = 128

PHI_SHIFT = 14          # phi enters a multiplier as phi * 2^14
X_SHIFT = 24            # preload operand c enters the accumulator as c * 2^24
NORM_POINT = 36         # mantissa is taken from accumulator bits 63..36
THETA_SHIFT = 27        # dw LSB in units of d per phi code
ERROR_TERM_SHIFT = 17   # phi * 2^14 * dw * 2^-41 against d * 2^24

Q_START = 1 << 25
E_START = -40
L_START = 1 << 26
L_HALF = 1 << 26
L_TERM_OPERAND = 1 << 26
L_TERM_EXP = -53
EPSILON = 128
UNITY_LAMBDA = 1 << LAMBDA_W
EXP_HOLD = -24          # forgetting is held while a partition exponent reaches it

RECIP_ONE = 1 << 20     # preload giving 2^44 in the accumulator
RECIP_SHIFT = 8

PARTITIONS = ("11", "12", "22")


# ---- Arithmetic -------------------------------------------------------------

def rnd(value, shift):
    """Round half up by `shift` bits; a negative shift is a left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    """Clamp to the range of a `width`-bit two's-complement number."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def wrap(value, width):
    """Keep the low `width` bits as a two's-complement number."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp_exp(value):
    """Exponents are stored in EXP_W bits and saturate."""
    return min(max(value, EXP_MIN), EXP_MAX)


def redundant_sign_bits(value, width):
    """Bits after the sign bit that equal it, before the first that differs."""
    if value < 0:
        value = ~value
    return width - 1 - value.bit_length()


def shift_term(a, b, shift, negate=False):
    """One product as it enters the accumulator.

    A product with a zero operand adds nothing. A negative shift means the
    product is too large for the accumulator's scale and it saturates to
    +-2^62. Otherwise the product is shifted right arithmetically (floor) by
    the shift, at most 63 places.
    """
    if a == 0 or b == 0:
        return 0
    product = a * b
    if shift < 0:
        term = (1 << 62) if product > 0 else -(1 << 62)
    else:
        term = product >> min(shift, 63)
    return -term if negate else term


def preload(c):
    """Accumulator start value of a 28-bit preload operand."""
    return c << X_SHIFT


def extract(acc, point):
    """Fixed-point result: round at `point` and saturate to 28 bits."""
    return sat(rnd(acc, point), MANT_W)


def normalise(acc, acc_exp):
    """Float result (mantissa, exponent) of an accumulator of weight 2^acc_exp.

    A non-zero mantissa has exactly one redundant sign bit after rounding
    unless rounding carried into bit 27, where it saturates.
    """
    count = redundant_sign_bits(acc, ACC_W)
    mantissa = sat(rnd(acc << count, NORM_POINT), MANT_W)
    return mantissa, clamp_exp(acc_exp + NORM_POINT - count)


def seed(index):
    """Reciprocal seed table: round(2^17 / (129 + 2 * index)), 64 entries."""
    divisor = 129 + 2 * index
    return ((1 << 18) + divisor) // (2 * divisor)


SEED_TABLE = [seed(i) for i in range(64)]


def reciprocal(x_mant, x_exp):
    """1/x for a normalised x, as (mantissa, exponent); 0 when x <= 0."""
    y0 = SEED_TABLE[(x_mant >> 20) & 63] << 16

    acc = preload(RECIP_ONE) + shift_term(x_mant, y0, RECIP_SHIFT, negate=True)
    error = wrap(acc >> 12, MANT_W)

    acc = preload(y0) + shift_term(y0, error, RECIP_SHIFT)
    y1 = wrap(acc >> X_SHIFT, MANT_W)

    acc = shift_term(error, error, RECIP_SHIFT)
    error2 = wrap(acc >> X_SHIFT, MANT_W)

    acc = preload(y1) + shift_term(y1, error2, RECIP_SHIFT)
    y2 = wrap(acc >> X_SHIFT, MANT_W)

    mantissa = y2 if x_mant > 0 else 0
    return mantissa, clamp_exp(-x_exp - 52)


# ---- State ------------------------------------------------------------------

def new_q():
    return {p: [0] * 64 for p in PARTITIONS}


def half(state):
    """Size of one partition, NB / 2."""
    return len(state["dw"]) // 2


def start_q(state):
    """Q to its start value: Q_START on the diagonals of Q11 and Q22."""
    q = new_q()
    for i in range(half(state)):
        q["11"][(ROW_STRIDE + 1) * i] = Q_START
        q["22"][(ROW_STRIDE + 1) * i] = Q_START
    state["q"] = q
    state["exp"] = {p: E_START for p in PARTITIONS}
    state["norm"] = {p: 0 for p in PARTITIONS}
    state["l"] = L_START


def init_state(nb=NB):
    """State after reset: Q and lambda^n at their start, w = 0."""
    state = {
        "dw": [0] * nb,
        "shadow": [0] * nb,
    }
    start_q(state)
    return state


def reset_state(nb=NB):
    """Alias of init_state(), the state after reset."""
    return init_state(nb)


def init_command(state):
    """INIT: Q and lambda^n to their start values; w is kept."""
    start_q(state)


def coef_write(state, index, code_value):
    """COEF[index] write: w_index becomes the code with zero fraction.

    A write to an index at or above NB names no coefficient and is dropped.
    """
    if index >= len(state["dw"]):
        return
    value = wrap(code_value, COEF_W)
    state["dw"][index] = (value - state["shadow"][index]) << COEF_FRAC
    send_shadow(state)


def write_coefs(state, codes):
    """COEF writes of a whole set, index 0 first."""
    for index, code_value in enumerate(codes):
        coef_write(state, index, code_value)


def applied_coefs(state):
    """The 10-bit coefficients in the shadow register."""
    return list(state["shadow"])


def weights(state):
    """w in units of 2^-17 coefficient codes."""
    return [sat((c << COEF_FRAC) + dw, MANT_W)
            for c, dw in zip(state["shadow"], state["dw"])]


def send_shadow(state):
    """Round and saturate w into the shadow; dw keeps the remainder."""
    for i in range(len(state["dw"])):
        w = sat((state["shadow"][i] << COEF_FRAC) + state["dw"][i], MANT_W)
        c = sat(rnd(w, COEF_FRAC), COEF_W)
        state["shadow"][i] = c
        state["dw"][i] = w - (c << COEF_FRAC)
    return list(state["shadow"])


# ---- Row update -------------------------------------------------------------

def write_exponents(state):
    """Exponents at which this row writes the three partitions."""
    exp = state["exp"]
    norm = state["norm"]
    w11 = clamp_exp(exp["11"] - norm["11"])
    w22 = clamp_exp(exp["22"] - norm["22"])
    w12 = max(clamp_exp(exp["12"] - norm["12"]), (w11 + w22 + 1) >> 1)
    return {"11": w11, "12": w12, "22": w22}


def entry(q, part, i, j):
    return q[part][ROW_STRIDE * i + j]


def matrix_vector(state, phi):
    """v = Q phi, each entry normalised; returns (mantissas, exponents)."""
    q = state["q"]
    exp = state["exp"]
    size = half(state)
    target_a = max(exp["11"], exp["12"]) - PHI_SHIFT
    target_b = max(exp["12"], exp["22"]) - PHI_SHIFT
    v_mant = [0] * (2 * size)
    v_exp = [0] * (2 * size)

    for i in range(size):
        acc = 0
        for j in range(size):
            shift = target_a - (exp["11"] - PHI_SHIFT)
            acc += shift_term(entry(q, "11", i, j), phi[j] << PHI_SHIFT, shift)
        for j in range(size):
            shift = target_a - (exp["12"] - PHI_SHIFT)
            acc += shift_term(entry(q, "12", i, j), phi[size + j] << PHI_SHIFT,
                              shift)
        v_mant[i], v_exp[i] = normalise(acc, target_a)

    for j in range(size):
        acc = 0
        for i in range(size):
            shift = target_b - (exp["12"] - PHI_SHIFT)
            acc += shift_term(entry(q, "12", i, j), phi[i] << PHI_SHIFT, shift)
        for jj in range(size):
            shift = target_b - (exp["22"] - PHI_SHIFT)
            acc += shift_term(entry(q, "22", j, jj), phi[size + jj] << PHI_SHIFT,
                              shift)
        v_mant[size + j], v_exp[size + j] = normalise(acc, target_b)

    return v_mant, v_exp


def denominator(state, phi, v_mant, v_exp, l_next):
    """x = lambda^n + phi^T v as a normalised float."""
    exp = state["exp"]
    target = max(max(exp.values()) + 3, L_TERM_EXP)
    acc = shift_term(l_next, L_TERM_OPERAND, target - L_TERM_EXP)
    for i in range(len(phi)):
        shift = target - (v_exp[i] - PHI_SHIFT)
        acc += shift_term(v_mant[i], phi[i] << PHI_SHIFT, shift)
    return normalise(acc, target)


def prior_error(state, phi, d):
    """e = d - phi^T dw, normalised, in units of d codes."""
    acc = preload(d)
    for i in range(len(phi)):
        acc += shift_term(state["dw"][i], phi[i] << PHI_SHIFT,
                          ERROR_TERM_SHIFT, negate=True)
    return normalise(acc, -X_SHIFT)


def upper_triangle(size):
    """Distinct entries (i, j), i <= j, of a symmetric partition, row by row."""
    return [(i, j) for i in range(size) for j in range(i, size)]


def symmetric_pair(i, j, size):
    """(a, b) of the product k_a v_b for entry (i, j), i <= j, of Q11 or Q22.

    The MAC lanes sweep wrapped diagonals, so an entry whose indices are at
    most size / 2 apart takes k of the larger index and the others k of the
    smaller one.
    """
    if j - i <= size // 2:
        return j, i
    return i, j


def cross_pair(i, j, size):
    """(a, b) of the product k_a v_b for entry (i, j) of Q12."""
    if 1 <= (i - j) % size <= size // 2:
        return i, size + j
    return size + j, i


def update_partitions(state, k_mant, k_exp, v_mant, v_exp):
    """Q <- Q - k v^T into fresh partitions; tracks the normalising shifts.

    Each distinct entry takes one product k_a v_b, chosen by symmetric_pair()
    and cross_pair(). Entries of Q11 and Q22 are written to both halves, so
    the partitions stay exactly symmetric.
    """
    q = state["q"]
    exp = state["exp"]
    size = half(state)
    write_exp = write_exponents(state)
    fresh = new_q()
    smallest = {p: MANT_W - 1 for p in PARTITIONS}

    def one(part, i, j, a, b):
        old = entry(q, part, i, j)
        shift = exp[part] - X_SHIFT - k_exp[a] - v_exp[b]
        acc = preload(old) + shift_term(k_mant[a], v_mant[b], shift,
                                        negate=True)
        left = min(max(NORM_POINT - X_SHIFT - (write_exp[part] - exp[part]), 0), 63)
        value = extract(acc, NORM_POINT - left)
        smallest[part] = min(smallest[part],
                             redundant_sign_bits(value, MANT_W))
        return value

    for part, base in (("11", 0), ("22", size)):
        for i, j in upper_triangle(size):
            a, b = symmetric_pair(i, j, size)
            value = one(part, i, j, base + a, base + b)
            fresh[part][ROW_STRIDE * i + j] = value
            fresh[part][ROW_STRIDE * j + i] = value

    for i in range(size):
        for j in range(size):
            a, b = cross_pair(i, j, size)
            fresh["12"][ROW_STRIDE * i + j] = one("12", i, j, a, b)

    state["q"] = fresh
    state["exp"] = write_exp
    state["norm"] = {p: smallest[p] - 1 for p in PARTITIONS}


def update_row(state, phi, d, lam, regularising=False, forgetting_hold=True,
               restart=True):
    """One rank-one update. Returns a dict of the row's intermediate values.

    forgetting_hold=False removes the forgetting hold, and restart=False the
    restart after a denominator that is not positive, to show in tests what
    each prevents.
    """
    hold = forgetting_hold and max(state["exp"].values()) >= EXP_HOLD
    factor = UNITY_LAMBDA if regularising or hold else lam
    l_next = extract(shift_term(state["l"], factor, 0), LAMBDA_W)

    v_mant, v_exp = matrix_vector(state, phi)
    x_mant, x_exp = denominator(state, phi, v_mant, v_exp, l_next)
    r_mant, r_exp = reciprocal(x_mant, x_exp)

    nb = len(phi)
    k_mant = [0] * nb
    k_exp = [0] * nb
    for i in range(nb):
        k_mant[i], k_exp[i] = normalise(shift_term(r_mant, v_mant[i], 0),
                                        r_exp + v_exp[i])

    if not regularising:
        e_mant, e_exp = prior_error(state, phi, d)
        for i in range(nb):
            shift = -(THETA_SHIFT + X_SHIFT) - k_exp[i] - e_exp
            acc = preload(state["dw"][i]) + shift_term(k_mant[i], e_mant, shift)
            state["dw"][i] = extract(acc, X_SHIFT)
    else:
        e_mant, e_exp = 0, 0

    update_partitions(state, k_mant, k_exp, v_mant, v_exp)

    shift_up = 1 if l_next < L_HALF else 0
    state["l"] = l_next << shift_up
    state["exp"] = {p: clamp_exp(e + shift_up) for p, e in state["exp"].items()}

    # Q has lost positive definiteness, so the row ends with INIT's start values
    if restart and x_mant <= 0:
        start_q(state)

    return {"v": list(zip(v_mant, v_exp)), "x": (x_mant, x_exp),
            "l_next": l_next,
            "r": (r_mant, r_exp), "k": list(zip(k_mant, k_exp)),
            "e": (e_mant, e_exp), "l": state["l"]}


def process_row(state, phi, d, lam, forgetting_hold=True):
    """One capture row: phi (NB signed 14-bit), d (signed 16-bit), lam Q0.16."""
    return update_row(state, phi, d, lam, forgetting_hold=forgetting_hold)


def regularise(state):
    """The NB updates with phi = EPSILON * e_i, without forgetting or dw."""
    nb = len(state["dw"])
    for i in range(nb):
        phi = [0] * nb
        phi[i] = EPSILON
        update_row(state, phi, 0, UNITY_LAMBDA, regularising=True)


def end_block(state):
    """w = w_applied + dw, rounded and saturated into the shadow."""
    return send_shadow(state)


def process_block(state, rows, lam, regularisation=True, dw_from_applied=True):
    """A block of rows, the regularisation and the coefficient update.

    rows holds (phi, d) pairs, lam is the LAMBDA register value (Q0.16,
    raised to 0x8000 when below). Returns the new 10-bit shadow coefficients.

    Two switches remove a fix of the specification, to show in tests what it
    prevents. regularisation=False leaves out the NB regularisation updates.
    dw_from_applied=False starts the rows from dw = 0 and adds their
    correction to w at the end of the block, so a coefficient whose optimum
    lies beyond the 10-bit range winds up.
    """
    lam = max(lam, 1 << (LAMBDA_W - 1))
    carried = state["dw"]
    if not dw_from_applied:
        state["dw"] = [0] * len(carried)

    for phi, d in rows:
        process_row(state, phi, d, lam)
    if regularisation:
        regularise(state)

    if not dw_from_applied:
        state["dw"] = [a + b for a, b in zip(carried, state["dw"])]
    return end_block(state)


# ---- Views ------------------------------------------------------------------

def q_value(state, part, i, j):
    """Q entry as a float."""
    return entry(state["q"], part, i, j) * 2.0 ** state["exp"][part]


def p_matrix(state):
    """P = Q / lambda^n as an NB x NB list of floats."""
    scale = state["l"] * 2.0 ** -27
    size = half(state)
    p = [[0.0] * (2 * size) for _ in range(2 * size)]
    for i in range(size):
        for j in range(size):
            p[i][j] = q_value(state, "11", i, j) / scale
            p[size + i][size + j] = q_value(state, "22", i, j) / scale
            p[i][size + j] = q_value(state, "12", i, j) / scale
            p[size + j][i] = p[i][size + j]
    return p


def unpack_row(words, nb=NB):
    """Four 64-bit capture words to (phi, d); basis fields past NB are unused."""
    phi = []
    d = 0
    for j, word in enumerate(words):
        for n in range(4):
            phi.append(wrap(word >> (14 * n), PHI_W))
        d |= ((word >> 56) & 0xF) << (4 * j)
    return phi[:nb], wrap(d, ERROR_W)


def pack_row(phi, d):
    """(phi, d) to four 64-bit capture words; basis fields past NB are zero."""
    words = []
    for j in range(4):
        word = 0
        for n in range(4):
            if 4 * j + n < len(phi):
                word |= (phi[4 * j + n] & 0x3FFF) << (14 * n)
        word |= ((d >> (4 * j)) & 0xF) << 56
        words.append(word)
    return words
