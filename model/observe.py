# ============================================================================
# observe.py : bit-exact model of observation and capture
# ============================================================================
"""Bit-exact model of the Maribor-HDC observation unit and capture buffer.

Streams are indexed by pair, one pair per dp_clk cycle, in the order in which
the pairs leave the basis generator. For pair p:

- b14[p] is a pair of lists (lane 0, lane 1), each with NB basis values,
- hist[p] is its history bit,
- cor[p] is (cor0, cor1), its corrected samples as signed ints.

A block opens at pair `start`, the first pair of window 0. Window w covers
pairs start + 32w to start + 32w + 31. The alignment of the error stream in
the RTL (six cycles behind the basis) is not modelled, because both sums of a
window run over the same pairs.

A row is (basis, error): a list of NB 14-bit values and one 16-bit value,
all signed ints. The macro words of a row are four 64-bit codes, word j for
capture macro j. NB follows from the lists given, and streams() and
periodic_block() take the data path's taps.
"""

from dataclasses import dataclass, field

from . import datapath
from .datapath import BASIS_EDGE, rnd, sat, signed

# ---- Sizes and formats ------------------------------------------------------

NB = datapath.basis_count()
BASIS_W = 14
ERROR_W = 16
WINDOW_PAIRS = 32
BLOCK_WINDOWS = 64
BLOCK_ROWS = 2 * BLOCK_WINDOWS
BLOCK_PAIRS = WINDOW_PAIRS * BLOCK_WINDOWS
CAP_RAMS = 4
CAP_WORD_W = 64
BASIS_SHIFT = 5
ERROR_SHIFT = 2


# ---- Window boundaries at the ports ------------------------------------------

def window_edge(reset_edge, window):
    """West-port edge that captures the first pair of a window.

    reset_edge is the first dp_clk edge that samples dp_rst_n high. The
    synchronized reset ends one edge later, and the window counter is zero in
    the next cycle. Window numbers count from there, and window 64k opens a
    block.
    """
    return reset_edge + 1 - BASIS_EDGE + WINDOW_PAIRS * window


# ---- One window -------------------------------------------------------------

def mixer_signs(t):
    """(I sign, Q sign) of the pair at cycle t of a window."""
    sign = 1 if t % 2 == 0 else -1
    return sign, -sign


def window_rows(b14, cor):
    """(I row, Q row) of one window.

    b14 and cor hold the window's 32 pairs. The I row takes lane 0 with sign
    (-1)^t, the Q row lane 1 with sign -(-1)^t.
    """
    if len(b14) != WINDOW_PAIRS or len(cor) != WINDOW_PAIRS:
        raise ValueError("a window holds exactly 32 pairs")
    nb = len(b14[0][0])
    basis_sum = [[0] * nb, [0] * nb]
    error_sum = [0, 0]
    for t in range(WINDOW_PAIRS):
        signs = mixer_signs(t)
        for lane in range(2):
            for i in range(nb):
                basis_sum[lane][i] += signs[lane] * b14[t][lane][i]
            error_sum[lane] += signs[lane] * cor[t][lane]
    rows = []
    for lane in range(2):
        basis = [sat(rnd(s, BASIS_SHIFT), BASIS_W) for s in basis_sum[lane]]
        error = sat(rnd(error_sum[lane], ERROR_SHIFT), ERROR_W)
        rows.append((basis, error))
    return rows[0], rows[1]


# ---- Row packing ------------------------------------------------------------

def pack_row(row):
    """Four 64-bit macro words of a row.

    Word j: [13:0] b[4j], [27:14] b[4j+1], [41:28] b[4j+2], [55:42] b[4j+3],
    [59:56] error bits 4j+3 to 4j, [63:60] zero. Fields of indices at and
    above NB are zero.
    """
    basis, error = row
    error_code = error & ((1 << ERROR_W) - 1)
    words = []
    for j in range(CAP_RAMS):
        word = 0
        for k in range(4):
            if 4 * j + k < len(basis):
                word |= (basis[4 * j + k] & ((1 << BASIS_W) - 1)) << (BASIS_W * k)
        word |= ((error_code >> (4 * j)) & 0xF) << (4 * BASIS_W)
        words.append(word)
    return words


def unpack_row(words, nb=NB):
    """Row of four 64-bit macro words (bits [63:60] are ignored)."""
    basis = []
    error_code = 0
    for j, word in enumerate(words):
        for k in range(4):
            if 4 * j + k < nb:
                basis.append(signed(word >> (BASIS_W * k), BASIS_W))
        error_code |= ((word >> (4 * BASIS_W)) & 0xF) << (4 * j)
    return basis, signed(error_code, ERROR_W)


def row_code(row):
    """The 256-bit row as the RTL's row_data and rd_data show it."""
    value = 0
    for j, word in enumerate(pack_row(row)):
        value |= word << (CAP_WORD_W * j)
    return value


# ---- One block --------------------------------------------------------------

@dataclass
class Block:
    """Rows of one block in write order, and how the block was filled.

    kept and discarded list window numbers counted from the block's start.
    end is the pair after the last window that was used.
    """
    rows: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    discarded: list = field(default_factory=list)
    end: int = 0

    @property
    def words(self):
        """128 lists of four 64-bit macro words, by row address."""
        return [pack_row(row) for row in self.rows]


def block_rows(b14, hist, cor, start):
    """Block that opens at pair `start`.

    A window with any history bit low is discarded and the block goes on
    with the next window until 128 rows are written. Raises ValueError when
    the streams end first.
    """
    block = Block()
    window = 0
    while len(block.rows) < BLOCK_ROWS:
        first = start + WINDOW_PAIRS * window
        last = first + WINDOW_PAIRS
        if last > min(len(b14), len(hist), len(cor)):
            raise ValueError("the streams end before the block is full")
        if all(hist[first:last]):
            row_i, row_q = window_rows(b14[first:last], cor[first:last])
            block.rows.extend([row_i, row_q])
            block.kept.append(window)
        else:
            block.discarded.append(window)
        window += 1
    block.end = start + WINDOW_PAIRS * window
    return block


def streams(sample0, sample1, valid, coefs, corr_en=True,
            taps=datapath.TAPS):
    """(b14, hist, cor) of a sample stream, from the data path model."""
    basis = datapath.basis_stream(sample0, sample1, valid, taps)
    corrected = datapath.corrected_stream(sample0, sample1, valid, coefs,
                                          corr_en, taps)
    b14 = [pair.b14 for pair in basis]
    hist = [pair.hist for pair in basis]
    cor = [(c0, c1) for c0, c1, _ in corrected]
    return b14, hist, cor


def periodic_block(sample0, sample1, coefs, corr_en=True, offset=0,
                   taps=datapath.TAPS):
    """Block captured from a stimulus that repeats every 2048 pairs.

    sample0 and sample1 hold one period (2048 pairs, all valid, signed ints
    or 12-bit codes). Pair `offset` of the period is the first pair of the
    block. Every block captured from such a stimulus is the same, because
    captures open only at block boundaries and no window is discarded.
    """
    if len(sample0) != BLOCK_PAIRS or len(sample1) != BLOCK_PAIRS:
        raise ValueError("one period holds exactly 2048 pairs")

    # three periods, so the taps of the first pairs see the period before
    periods = 3
    first = list(sample0) * periods
    second = list(sample1) * periods
    b14, hist, cor = streams(first, second, [True] * len(first), coefs,
                             corr_en, taps)
    return block_rows(b14, hist, cor, BLOCK_PAIRS + offset % BLOCK_PAIRS)
