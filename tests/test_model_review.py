# ============================================================================
# test_model_review.py : model runs of the RLS review cases
# ============================================================================
import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import datapath, observe, rls  # noqa: E402

# ---- Block sizes ------------------------------------------------------------

SIZES = {"maribor_hdc": 3, "maribor_hdc16": 4}


@pytest.fixture(params=list(SIZES.values()), ids=list(SIZES))
def taps(request):
    return request.param


# ---- Bounds -----------------------------------------------------------------

LAMBDA_099 = 0xFD71
LAMBDA_MIN = 0x8000
LAMBDA_RESET = 0xFF7C

# An unexcited direction keeps lambda^128 of its information over the rows of
# a block and gains epsilon^2 in its regularisation update, so P never
# exceeds this figure.
FORGET = (LAMBDA_099 / 65536) ** -128
P_BOUND = (FORGET - 1) / rls.EPSILON ** 2

# In normal operation the forgetting hold never acts.
EXP_NORMAL = -30

# At the smallest lambda the hold keeps every exponent in this range.
EXP_LOW = -46
EXP_HIGH = -24

# Optimum of one coefficient beyond the largest 10-bit code
LARGEST_CODE = (1 << (rls.COEF_W - 1)) - 1
OPTIMUM = 1.2 * LARGEST_CODE
SATURATED_INDEX = 3
W_TOLERANCE = 1.0
SETTLED_BLOCK = 10


# ---- Helpers ----------------------------------------------------------------

def largest_p(state):
    return max(abs(value) for row in rls.p_matrix(state) for value in row)


def smallest_p_diagonal(state):
    p = rls.p_matrix(state)
    return min(p[i][i] for i in range(len(p)))


def pilot_rows(state, taps):
    # constant input plus a pilot at fs/4, one period of 64 samples
    samples = [round(700 + 900 * math.cos(math.pi * n / 2 + 0.3))
               for n in range(2 * observe.BLOCK_PAIRS)]
    block = observe.periodic_block(samples[0::2], samples[1::2],
                                   state["shadow"], taps=taps)
    return [(list(phi), d) for phi, d in block.rows]


def half_excited_rows(generator, taps):
    half = datapath.basis_count(taps) // 2
    rows = []
    for _ in range(rls.BLOCK_ROWS):
        phi = [int(generator.gauss(0, 2000)) for _ in range(half)]
        phi += [0] * half
        d = int(sum(value * 0.1 for value in phi) + generator.gauss(0, 2))
        rows.append((phi, rls.sat(d, rls.ERROR_W)))
    return rows


def constant_input_rows(taps):
    samples = [700] * observe.BLOCK_PAIRS
    block = observe.periodic_block(samples, samples,
                                   [0] * datapath.basis_count(taps), taps=taps)
    return [(list(phi), d) for phi, d in block.rows]


def fixed_rows(taps):
    phi = [1234, -77, 0, 5, 4000, 1, -1, 2, 3, 900, -900, 17, 0, 0, 8191, -3]
    return [(phi[:datapath.basis_count(taps)], 100)] * rls.BLOCK_ROWS


# ---- R13 unexcited directions at lambda = 0.99 -------------------------------

def run_pilot(taps, blocks, regularisation=True):
    state = rls.init_state(datapath.basis_count(taps))
    largest = 0.0
    smallest_diagonal = math.inf
    highest_exp = rls.EXP_MIN
    for _ in range(blocks):
        rls.process_block(state, pilot_rows(state, taps), LAMBDA_099,
                          regularisation=regularisation)
        largest = max(largest, largest_p(state))
        smallest_diagonal = min(smallest_diagonal, smallest_p_diagonal(state))
        highest_exp = max(highest_exp, *state["exp"].values())
    return largest, smallest_diagonal, highest_exp


def run_half_excited(taps, blocks, regularisation=True):
    generator = random.Random(5)
    state = rls.init_state(datapath.basis_count(taps))
    largest = 0.0
    smallest_diagonal = math.inf
    highest_exp = rls.EXP_MIN
    for _ in range(blocks):
        rls.process_block(state, half_excited_rows(generator, taps), LAMBDA_099,
                          regularisation=regularisation)
        largest = max(largest, largest_p(state))
        smallest_diagonal = min(smallest_diagonal, smallest_p_diagonal(state))
        highest_exp = max(highest_exp, *state["exp"].values())
    return largest, smallest_diagonal, highest_exp


def test_pilot_keeps_p_bounded(taps):
    largest, smallest_diagonal, highest_exp = run_pilot(taps, 16)
    assert largest <= P_BOUND
    assert smallest_diagonal > 0
    assert highest_exp <= EXP_NORMAL


def test_pilot_without_regularisation_breaks_bound(taps):
    largest, _, highest_exp = run_pilot(taps, 16, regularisation=False)
    assert largest > P_BOUND
    assert highest_exp > EXP_NORMAL


def test_half_excited_keeps_p_bounded(taps):
    largest, smallest_diagonal, highest_exp = run_half_excited(taps, 16)
    assert largest <= P_BOUND
    assert smallest_diagonal > 0
    assert highest_exp <= EXP_NORMAL


def test_half_excited_without_regularisation_breaks_bound(taps):
    largest, _, highest_exp = run_half_excited(taps, 16, regularisation=False)
    assert largest > P_BOUND
    assert highest_exp > EXP_NORMAL


# ---- R13 constant input at the smallest lambda ------------------------------

def exponent_range(rows, blocks, forgetting_hold=True):
    state = rls.init_state(len(rows[0][0]))
    low = rls.EXP_MAX
    high = rls.EXP_MIN
    for _ in range(blocks):
        for phi, d in rows:
            rls.process_row(state, phi, d, LAMBDA_MIN,
                            forgetting_hold=forgetting_hold)
            low = min(low, *state["exp"].values())
            high = max(high, *state["exp"].values())
        rls.regularise(state)
        rls.end_block(state)
    return low, high


def test_constant_input_keeps_exponents(taps):
    low, high = exponent_range(constant_input_rows(taps), 40)
    assert EXP_LOW <= low
    assert high <= EXP_HIGH


def test_fixed_row_keeps_exponents(taps):
    low, high = exponent_range(fixed_rows(taps), 40)
    assert EXP_LOW <= low
    assert high <= EXP_HIGH


def test_constant_input_without_hold_overflows(taps):
    _, high = exponent_range(constant_input_rows(taps), 40, forgetting_hold=False)
    assert high > EXP_HIGH


# ---- R14 coefficient beyond the largest code -------------------------------

def run_saturated(taps, blocks, dw_from_applied=True):
    nb = datapath.basis_count(taps)
    generator = random.Random(7)
    optimum = [generator.uniform(-300, 300) for _ in range(nb)]
    optimum[SATURATED_INDEX] = OPTIMUM
    state = rls.init_state(nb)
    history = []
    for _ in range(blocks):
        applied = rls.applied_coefs(state)
        rows = []
        for _ in range(rls.BLOCK_ROWS):
            phi = [int(generator.gauss(0, 1500)) for _ in range(nb)]
            d = sum(value * (target - code) / 1024
                    for value, target, code in zip(phi, optimum, applied))
            d += generator.gauss(0, 2)
            rows.append((phi, rls.sat(round(d), rls.ERROR_W)))
        rls.process_block(state, rows, LAMBDA_RESET,
                          dw_from_applied=dw_from_applied)
        weights = [value / (1 << rls.COEF_FRAC) for value in rls.weights(state)]
        errors = [abs(w - target) for w, target in zip(weights, optimum)]
        history.append((rls.applied_coefs(state)[SATURATED_INDEX], errors))
    return history


def test_saturated_coefficient_settles(taps):
    history = run_saturated(taps, 40)
    for code, _ in history:
        assert code == LARGEST_CODE
    for _, errors in history[SETTLED_BLOCK:]:
        assert max(errors) <= W_TOLERANCE


def test_saturated_coefficient_winds_up_without_correction(taps):
    history = run_saturated(taps, 40, dw_from_applied=False)
    assert max(errors[SATURATED_INDEX] for _, errors in history) > W_TOLERANCE


# ---- Adaptation after Q has lost positive definiteness ----------------------

sys.path.insert(0, str(ROOT / "tests"))
import gen_cases  # noqa: E402

# Zero coefficients leave the cubic term's 2 f1 - f2 product at fs/4,
# 0.75 x 800^2 x 900 x 0.08 / 2048^2 = 8.24 codes. One code of the largest
# coefficient moves that bin by about 0.05 codes.
CUBIC_PRODUCT = 8.24
RESIDUAL_FLOOR = 1.0


def fs4_residual(taps, sample0, sample1, coefs):
    """Amplitude of the fs/4 bin of the corrected output over one period."""
    pairs = observe.BLOCK_PAIRS
    stream = datapath.corrected_stream(sample0 * 2, sample1 * 2, [True] * (2 * pairs), coefs,
                                       taps=taps)[pairs:]
    real = sum((-1) ** t * cor0 for t, (cor0, _, _) in enumerate(stream))
    imag = -sum((-1) ** t * cor1 for t, (_, cor1, _) in enumerate(stream))
    return math.hypot(real, imag) / pairs


def block_rows(taps, sample0, sample1, state):
    block = observe.periodic_block(sample0, sample1, state["shadow"], taps=taps)
    return [(list(phi), d) for phi, d in block.rows]


def run_restart(taps, blocks):
    """Two random blocks at the smallest lambda, then zero coefficients and
    blocks of the cubic tones at the reset LAMBDA. Returns the applied set and
    the residual before each tone block and after the last."""
    nb = datapath.basis_count(taps)
    random0, random1 = gen_cases.random_stream(gen_cases.RESTART_SEED)
    cubic0, cubic1 = gen_cases.cubic_stream()
    state = rls.init_state(nb)
    for _ in range(2):
        rls.process_block(state, block_rows(taps, random0, random1, state), LAMBDA_MIN)
    rls.write_coefs(state, [0] * nb)
    history = [(rls.applied_coefs(state), fs4_residual(taps, cubic0, cubic1, state["shadow"]))]
    for _ in range(blocks):
        applied = rls.process_block(state, block_rows(taps, cubic0, cubic1, state), LAMBDA_RESET)
        history.append((applied, fs4_residual(taps, cubic0, cubic1, applied)))
    return history


def test_adaptation_resumes_after_lost_definiteness(taps):
    history = run_restart(taps, 2)
    assert abs(history[0][1] - CUBIC_PRODUCT) < 0.1
    assert history[1][0] != history[0][0]
    assert history[-1][1] < RESIDUAL_FLOOR
