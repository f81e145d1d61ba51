from dataclasses import dataclass
from typing import NamedTuple

# SIZES
QUERIES = 32
KEYS = 64
DIMS = 64
TILES = QUERIES // 2
COLUMNS = 16
SUB_ROWS = KEYS // COLUMNS
PAIR_SUB_ROWS = 2 * SUB_ROWS
BINS = 8
BIN_CAPACITY = 4
MAX_PASSES = BINS // 2
LANE_BITS = 24
BEAT_BITS = 768

# RANGES
MARGIN_MAX = (1 << 13) - 1
SHIFT_MAX = (1 << 5) - 1
PREDICT_MIN = -3584
PREDICT_MAX = 4096
SCORE_LIMIT = 1 << 20
SUM_LIMIT = 1 << 23
WEIGHT_SUM_MAX = 16320

TABLE = tuple(round(255 * 2 ** (-i / 16)) for i in range(16))


class ResultBeat(NamedTuple):
    data: int
    last: bool
    final: bool


def check_signed(value, bits):
    assert isinstance(value, int), value
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), value


def check_unsigned(value, bits):
    assert isinstance(value, int), value
    assert 0 <= value < (1 << bits), value


def check_operands(rows, count):
    assert len(rows) == count
    for row in rows:
        assert len(row) == DIMS
        for value in row:
            check_signed(value, 8)


# PREDICT

def hi(x):
    check_signed(x, 8)
    nibble = x >> 4
    assert -8 <= nibble <= 7
    return nibble


def predicted_scores(Q, K):
    check_operands(Q, QUERIES)
    check_operands(K, KEYS)
    q_nibbles = [[hi(x) for x in row] for row in Q]
    k_nibbles = [[hi(x) for x in row] for row in K]
    P = []
    for q_row in q_nibbles:
        scores = []
        for k_row in k_nibbles:
            score = sum(a * b for a, b in zip(q_row, k_row))
            assert PREDICT_MIN <= score <= PREDICT_MAX, score
            check_signed(score, 14)
            scores.append(score)
        P.append(scores)
    return P


def row_maxima(P):
    return [max(row) for row in P]


def marks(P, M, margin):
    """Mask of marked keys per query, bit k for key k."""
    check_unsigned(margin, 13)
    masks = []
    for q, row in enumerate(P):
        mask = 0
        for k, score in enumerate(row):
            if score >= M[q] - margin:
                mask |= 1 << k
        assert mask >> row.index(M[q]) & 1
        masks.append(mask)
    return masks


# SUB-ROWS AND PACKING

def sub_rows(masks, tile):
    """The pair's eight 16-bit sub-rows, index n = 4r + s."""
    assert 0 <= tile < TILES
    subs = []
    for n in range(PAIR_SUB_ROWS):
        r, s = divmod(n, SUB_ROWS)
        subs.append(masks[2 * tile + r] >> (COLUMNS * s) & 0xFFFF)
    return subs


def pack(subs):
    """First-fit bin of every sub-row; empty sub-rows get bin 0 and take no room."""
    assert len(subs) == PAIR_SUB_ROWS
    members = [0] * BINS
    columns = [0] * BINS
    bins = []
    for sub in subs:
        check_unsigned(sub, COLUMNS)
        if sub == 0:
            bins.append(0)
            continue
        chosen = None
        for b in range(BINS):
            if members[b] < BIN_CAPACITY and columns[b] & sub == 0:
                chosen = b
                break
        assert chosen is not None, "eight bins always suffice"
        members[chosen] += 1
        columns[chosen] |= sub
        bins.append(chosen)
    return bins


def tile_passes(bins):
    passes = max(bins) // 2 + 1
    assert 1 <= passes <= MAX_PASSES
    return passes


def block_passes(bins_per_tile):
    return max(tile_passes(bins) for bins in bins_per_tile)


def assignment(bins):
    """The 24-bit assignment a, bin of sub-row n at a[3n+2:3n]."""
    a = 0
    for n, b in enumerate(bins):
        assert 0 <= b < BINS
        a |= b << (3 * n)
    check_unsigned(a, 24)
    return a


def tile_mask(masks, tile):
    """The 128-bit mask m = {mask[2t+1], mask[2t]}."""
    m = masks[2 * tile] | masks[2 * tile + 1] << KEYS
    check_unsigned(m, 128)
    return m


def mask_beats(masks):
    """The three mask beats at the west end, tile t at bits 48t+47:48t."""
    beats = []
    for i in range(3):
        data = 0
        for tile in range(TILES):
            data |= (tile_mask(masks, tile) >> (48 * i) & ((1 << 48) - 1)) << (48 * tile)
        beats.append(data)
    return beats


def config_beats(bins_per_tile):
    """Q lanes of config beats 0 and 1, pair t at bits 16t+15:16t."""
    beats = [0, 0]
    for tile, bins in enumerate(bins_per_tile):
        a = assignment(bins)
        beats[0] |= (a & 0xFFFF) << (16 * tile)
        beats[1] |= (a >> 16) << (16 * tile)
    return beats


def pe_sub_row(subs, bins, p, r, j):
    """Sub-row n that PE (r, j) serves in pass p, or None when it is idle."""
    assert 0 <= p < MAX_PASSES and r in (0, 1) and 0 <= j < COLUMNS
    served = None
    for n in range(PAIR_SUB_ROWS):
        if bins[n] == 2 * p + r and subs[n] >> j & 1:
            assert served is None, "two marked keys on one column of a bin"
            served = n
    return served


def pe_query_key(tile, n, j):
    return 2 * tile + n // SUB_ROWS, COLUMNS * (n % SUB_ROWS) + j


# EXACT SCORE AND WEIGHT

def exact_score(q_row, k_row):
    score = sum(a * b for a, b in zip(q_row, k_row))
    assert -SCORE_LIMIT <= score <= SCORE_LIMIT, score
    check_signed(score, 24)
    return score


def weight(score, row_max, shift):
    check_unsigned(shift, 5)
    x = max(256 * row_max - score, 0)
    u = x >> shift
    if u >= 256:
        return 0
    w = TABLE[u % 16] >> (u // 16)
    check_unsigned(w, 8)
    return w


# BLOCK

@dataclass
class Block:
    margin: int
    shift: int
    P: list
    M: list
    masks: list
    subs: list
    bins: list
    tile_passes: list
    passes: int
    scores: dict
    weights: dict
    O: list
    W: list
    beats: list

    @property
    def assignments(self):
        return [assignment(bins) for bins in self.bins]

    @property
    def tile_masks(self):
        return [tile_mask(self.masks, tile) for tile in range(TILES)]


def pass_sums(V, subs_per_tile, bins_per_tile, weights, passes):
    """O[p][q][d] and W[p][q], accumulated PE by PE as the array does."""
    O = [[[0] * DIMS for _ in range(QUERIES)] for _ in range(passes)]
    W = [[0] * QUERIES for _ in range(passes)]
    served = set()
    for p in range(passes):
        for tile in range(TILES):
            subs = subs_per_tile[tile]
            bins = bins_per_tile[tile]
            for r in (0, 1):
                for j in range(COLUMNS):
                    n = pe_sub_row(subs, bins, p, r, j)
                    if n is None:
                        continue
                    q, k = pe_query_key(tile, n, j)
                    assert (q, k) not in served
                    served.add((q, k))
                    w = weights[(q, k)]
                    W[p][q] += w
                    for d in range(DIMS):
                        O[p][q][d] += w * V[k][d]
    assert served == set(weights), "every marked key is served exactly once"
    for p in range(passes):
        for q in range(QUERIES):
            assert 0 <= W[p][q] <= WEIGHT_SUM_MAX
            check_unsigned(W[p][q], 16)
            for d in range(DIMS):
                assert -SUM_LIMIT < O[p][q][d] < SUM_LIMIT
    return O, W


def result_beats(O, W):
    """Every result beat of the block, 64 sum beats and a weight-sum beat per pass."""
    passes = len(O)
    lane_mask = (1 << LANE_BITS) - 1
    beats = []
    for p in range(passes):
        for d in range(DIMS):
            data = 0
            for q in range(QUERIES):
                data |= (O[p][q][d] & lane_mask) << (LANE_BITS * q)
            beats.append(ResultBeat(data, False, False))
        data = 0
        for q in range(QUERIES):
            data |= W[p][q] << (LANE_BITS * q)
        beats.append(ResultBeat(data, True, p == passes - 1))
    for beat in beats:
        check_unsigned(beat.data, BEAT_BITS)
    return beats


def run_block(Q, K, V, margin, shift):
    check_unsigned(margin, 13)
    check_unsigned(shift, 5)
    check_operands(V, KEYS)

    P = predicted_scores(Q, K)
    M = row_maxima(P)
    masks = marks(P, M, margin)

    subs = [sub_rows(masks, tile) for tile in range(TILES)]
    bins = [pack(tile_subs) for tile_subs in subs]
    per_tile = [tile_passes(tile_bins) for tile_bins in bins]
    passes = max(per_tile)

    scores = {}
    weights = {}
    for q in range(QUERIES):
        for k in range(KEYS):
            if masks[q] >> k & 1:
                scores[(q, k)] = exact_score(Q[q], K[k])
                weights[(q, k)] = weight(scores[(q, k)], M[q], shift)

    O, W = pass_sums(V, subs, bins, weights, passes)
    beats = result_beats(O, W)
    assert len(beats) == passes * (DIMS + 1)

    return Block(margin, shift, P, M, masks, subs, bins, per_tile, passes,
                 scores, weights, O, W, beats)


# OPERAND BEATS

def operand_beats(Q, K):
    """Predict and exact beats d = 0..63, Q at bits 8q+7:8q and K above bit 256."""
    beats = []
    for d in range(DIMS):
        data = 0
        for q in range(QUERIES):
            data |= (Q[q][d] & 0xFF) << (8 * q)
        for k in range(KEYS):
            data |= (K[k][d] & 0xFF) << (256 + 8 * k)
        beats.append(data)
    return beats


def value_beats(V):
    """Value beats d = 0..63 with the Q lanes zero."""
    return operand_beats([[0] * DIMS for _ in range(QUERIES)], V)


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def split_operand_beats(beats):
    """Inverse of operand_beats: the Q and K (or V) columns of 64 beats."""
    assert len(beats) == DIMS
    Q = [[signed_byte(beats[d] >> (8 * q) & 0xFF) for d in range(DIMS)] for q in range(QUERIES)]
    K = [[signed_byte(beats[d] >> (256 + 8 * k) & 0xFF) for d in range(DIMS)] for k in range(KEYS)]
    return Q, K
