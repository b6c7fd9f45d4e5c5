#!/usr/bin/env python3
# ====================================================================
# fme_model.py  Bit-exact and cycle reference model of fme
# ====================================================================

import sys
from collections import namedtuple

# ====================================================================
# Constants
# ====================================================================

LATENCY          = 21
OFFSET_LIMIT     = 8
VECTOR_LIMIT     = 16383
COST_MALFORMED   = 0x7FFFFF
MALFORMED_CYCLES = 3
WINDOW_SIZE      = 24
WINDOW_ORIGIN    = 4
BLOCK_SIZE       = 16
WINDOW_BEATS     = 96
SOURCE_BEATS     = 64
STEP_SIZES       = (4, 2, 1)

PASS_LENGTH = {
    ("window", False): 184,
    ("window", True):  128,
    ("hrow",   False): 156,
    ("hrow",   True):  128,
}

# Neighbors in tie order, and the order in which a batch is issued
DIRECTIONS  = ("up", "left", "right", "down")
ISSUE_ORDER = ("up", "down", "left", "right")
TIE_RANK    = {"center": 0, "up": 1, "left": 2, "right": 3, "down": 4}

# ====================================================================
# Kernels
# ====================================================================

# Even sixteenth-sample phases 0, 2, ..., 14 of the 8-tap regular,
# smooth and sharp sets of Subpel_Filters, AV1 Bitstream and Decoding
# Process Specification, section 7.11.3.4. Filter code 3 is reserved.
SUBPEL_FILTERS = (
    (   # regular
        (0,  0,   0, 128,   0,   0,  0,  0),
        (0,  2, -10, 122,  18,  -4,  0,  0),
        (0,  2, -14, 110,  38, -10,  2,  0),
        (0,  2, -16,  94,  58, -12,  2,  0),
        (0,  2, -14,  76,  76, -14,  2,  0),
        (0,  2, -12,  58,  94, -16,  2,  0),
        (0,  2, -10,  38, 110, -14,  2,  0),
        (0,  0,  -4,  18, 122, -10,  2,  0),
    ),
    (   # smooth
        (0,  0,   0, 128,   0,   0,  0,  0),
        (0,  0,  26,  62,  36,   4,  0,  0),
        (0,  0,  20,  60,  42,   6,  0,  0),
        (0,  0,  16,  56,  46,  10,  0,  0),
        (0, -2,  14,  52,  52,  14, -2,  0),
        (0,  0,  10,  46,  56,  16,  0,  0),
        (0,  0,   6,  42,  60,  20,  0,  0),
        (0,  0,   4,  36,  62,  26,  0,  0),
    ),
    (   # sharp
        ( 0,  0,   0, 128,   0,   0,  0,  0),
        (-2,  6, -12, 124,  16,  -6,  4, -2),
        (-4, 10, -22, 116,  38, -14,  6, -2),
        (-4, 10, -24, 100,  60, -20,  8, -2),
        (-4, 12, -24,  80,  80, -24, 12, -4),
        (-2,  8, -20,  60, 100, -24, 10, -4),
        (-2,  6, -14,  38, 116, -22, 10, -4),
        (-2,  4,  -6,  16, 124, -12,  6, -2),
    ),
)

FILTER_NAMES = ("regular", "smooth", "sharp", "reserved")


def kernel(code, d):
    """Taps for component d of -8..8; d = 8 is phase 0 one tap later."""
    if d == 8:
        return (0, 0, 0, 0, 128, 0, 0, 0)
    return SUBPEL_FILTERS[code][d & 7]


def integer_part(d):
    return 0 if d == 8 else d >> 3


def phase(d):
    return 0 if d == 8 else 2 * (d & 7)

# ====================================================================
# Arithmetic
# ====================================================================


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def clip(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rate_index(a):
    if a < 8:
        return a
    m = a.bit_length() - 1
    return min(31, 2 * m + ((a >> (m - 1)) & 1) + 2)

# ====================================================================
# Field layouts
# ====================================================================

# Bits 127:126 are ignored by the unit and carried only so that a case
# file can set them
Descriptor = namedtuple(
    "Descriptor",
    "mv_col mv_row p0_col p0_row p1_col p1_row filt_x filt_y lam use_def tag "
    "quarter_only spare",
    defaults=(0, 0))


def decode_descriptor(word):
    return Descriptor(
        mv_col=to_signed(word, 16),
        mv_row=to_signed(word >> 16, 16),
        p0_col=to_signed(word >> 32, 16),
        p0_row=to_signed(word >> 48, 16),
        p1_col=to_signed(word >> 64, 16),
        p1_row=to_signed(word >> 80, 16),
        filt_x=(word >> 96) & 3,
        filt_y=(word >> 98) & 3,
        lam=(word >> 100) & 0xFFFF,
        use_def=(word >> 116) & 1,
        tag=(word >> 117) & 0xFF,
        quarter_only=(word >> 125) & 1,
        spare=(word >> 126) & 3)


def encode_descriptor(desc):
    word = desc.mv_col & 0xFFFF
    word |= (desc.mv_row & 0xFFFF) << 16
    word |= (desc.p0_col & 0xFFFF) << 32
    word |= (desc.p0_row & 0xFFFF) << 48
    word |= (desc.p1_col & 0xFFFF) << 64
    word |= (desc.p1_row & 0xFFFF) << 80
    word |= (desc.filt_x & 3) << 96
    word |= (desc.filt_y & 3) << 98
    word |= (desc.lam & 0xFFFF) << 100
    word |= (desc.use_def & 1) << 116
    word |= (desc.tag & 0xFF) << 117
    word |= (desc.quarter_only & 1) << 125
    word |= (desc.spare & 3) << 126
    return word


def encode_result(mv_col, mv_row, cost, tag, error):
    return ((mv_col & 0xFFFF)
            | (mv_row & 0xFFFF) << 16
            | (cost & 0x7FFFFF) << 32
            | (tag & 0xFF) << 55
            | (error & 1) << 63)


def decode_result(word):
    return {
        "mv_col": to_signed(word, 16),
        "mv_row": to_signed(word >> 16, 16),
        "cost":   (word >> 32) & 0x7FFFFF,
        "tag":    (word >> 55) & 0xFF,
        "error":  (word >> 63) & 1,
    }


def encode_figures(period, pass_sum, batches, empty, candidates):
    return (period & 0xFFFF
            | (pass_sum & 0xFFFF) << 16
            | (batches & 0xFF) << 32
            | (empty & 0xFF) << 40
            | (candidates & 0xFF) << 48)


def decode_figures(word):
    return {
        "period":     word & 0xFFFF,
        "pass_sum":   (word >> 16) & 0xFFFF,
        "batches":    (word >> 32) & 0xFF,
        "empty":      (word >> 40) & 0xFF,
        "candidates": (word >> 48) & 0xFF,
    }

# Window rows and columns are stored by index, index = coordinate + 4.


def window_to_beats(window):
    beats = []
    for n in range(WINDOW_BEATS):
        row = window[n // 4]
        first = 6 * (n % 4)
        word = 0
        for j in range(6):
            word |= (row[first + j] & 0x3FF) << (10 * j)
        beats.append(word)
    return beats


def beats_to_window(beats):
    window = [[0] * WINDOW_SIZE for _ in range(WINDOW_SIZE)]
    for n, word in enumerate(beats):
        for j in range(6):
            window[n // 4][6 * (n % 4) + j] = (word >> (10 * j)) & 0x3FF
    return window


def source_to_beats(source):
    beats = []
    for n in range(SOURCE_BEATS):
        row = source[n // 4]
        first = 4 * (n % 4)
        word = 0
        for j in range(4):
            word |= (row[first + j] & 0x3FF) << (10 * j)
        beats.append(word)
    return beats


def beats_to_source(beats):
    source = [[0] * BLOCK_SIZE for _ in range(BLOCK_SIZE)]
    for n, word in enumerate(beats):
        for j in range(4):
            source[n // 4][4 * (n % 4) + j] = (word >> (10 * j)) & 0x3FF
    return source

# ====================================================================
# Prediction
# ====================================================================


def horizontal_rows(window, filt_x, dx):
    """h(y, c) for every window row y, keyed by row index y + 4."""
    taps = kernel(filt_x, dx)
    first = integer_part(dx) - 3 + WINDOW_ORIGIN
    rows = []
    for row in window:
        out = []
        for c in range(BLOCK_SIZE):
            acc = 0
            for t in range(8):
                if taps[t]:
                    acc += taps[t] * row[first + c + t]
            out.append(round2(acc, 3))
        rows.append(out)
    return rows


def vertical(hrows, filt_y, dy):
    taps = kernel(filt_y, dy)
    first = integer_part(dy) - 3 + WINDOW_ORIGIN
    used = [t for t in range(8) if taps[t]]
    prediction = []
    for r in range(BLOCK_SIZE):
        out = []
        for c in range(BLOCK_SIZE):
            acc = 0
            for t in used:
                acc += taps[t] * hrows[first + r + t][c]
            out.append(clip(round2(acc, 11), 0, 1023))
        prediction.append(out)
    return prediction


def predict(window, filt_x, filt_y, dx, dy):
    return vertical(horizontal_rows(window, filt_x, dx), filt_y, dy)

# ====================================================================
# Cost
# ====================================================================


def hadamard_abs_sum(block):
    """Sum of absolute coefficients of the unnormalised 4x4 Hadamard."""
    rows = []
    for a, b, c, d in block:
        s0, s1, d0, d1 = a + b, c + d, a - b, c - d
        rows.append((s0 + s1, s0 - s1, d0 + d1, d0 - d1))
    total = 0
    for j in range(4):
        a, b, c, d = (rows[i][j] for i in range(4))
        s0, s1, d0, d1 = a + b, c + d, a - b, c - d
        total += abs(s0 + s1) + abs(s0 - s1) + abs(d0 + d1) + abs(d0 - d1)
    return total


def satd(source, prediction):
    total = 0
    for bi in range(0, BLOCK_SIZE, 4):
        for bj in range(0, BLOCK_SIZE, 4):
            block = [[source[bi + i][bj + j] - prediction[bi + i][bj + j]
                      for j in range(4)] for i in range(4)]
            total += hadamard_abs_sum(block)
    return total


def rate(v_col, v_row, predictors, rate_row, rate_col):
    best = None
    for p_col, p_row in predictors:
        bits = (rate_row[rate_index(abs(v_row - p_row))]
                + rate_col[rate_index(abs(v_col - p_col))])
        best = bits if best is None else min(best, bits)
    return best


def rate_term(lam, bits):
    return (lam * bits) >> 8


class CostFunction:
    """Cost of each offset of one block, with the horizontal rows cached."""

    def __init__(self, desc, window, source, rate_row, rate_col,
                 lambda_default):
        self.desc = desc
        self.window = window
        self.source = source
        self.rate_row = rate_row
        self.rate_col = rate_col
        self.lam = lambda_default if desc.use_def else desc.lam
        self.predictors = ((desc.p0_col, desc.p0_row),
                           (desc.p1_col, desc.p1_row))
        self.hcache = {}
        self.detail = {}

    def __call__(self, dx, dy):
        if (dx, dy) not in self.detail:
            if dx not in self.hcache:
                self.hcache[dx] = horizontal_rows(
                    self.window, self.desc.filt_x, dx)
            prediction = vertical(self.hcache[dx], self.desc.filt_y, dy)
            distortion = satd(self.source, prediction)
            bits = rate(self.desc.mv_col + dx, self.desc.mv_row + dy,
                        self.predictors, self.rate_row, self.rate_col)
            term = rate_term(self.lam, bits)
            self.detail[(dx, dy)] = (distortion + term, distortion, bits, term)
        return self.detail[(dx, dy)][0]

# ====================================================================
# Cycle model
# ====================================================================

Candidate = namedtuple(
    "Candidate",
    "dx dy kind short length memory row_first col_first start")


def rows_needed(dy):
    """Window row indices (row + 4) read by a candidate, first and last."""
    if phase(dy) == 0:
        first = integer_part(dy) + (1 if dy == 8 else 0) + WINDOW_ORIGIN
        return first, first + BLOCK_SIZE - 1
    first = integer_part(dy) - 3 + WINDOW_ORIGIN
    return first, first + BLOCK_SIZE + 6


class HRowMemories:
    """Tags of H0 and H1 and the write-target choice for window passes."""

    def __init__(self):
        self.tags = [None, None]
        self.last_written = None

    def serving(self, dx, dy):
        first, last = rows_needed(dy)
        for memory in (0, 1):
            tag = self.tags[memory]
            if tag and tag[0] == dx and tag[1] <= first and last <= tag[2]:
                return memory
        return None

    def issue(self, dx, dy, center):
        short = phase(dy) == 0
        first, last = rows_needed(dy)
        memory = self.serving(dx, dy)
        if memory is not None:
            return "hrow", short, memory, first
        # When both memories serve the center, H0 counts as the center's
        # pass, as in the lookup, and the window pass writes H1.
        held = self.serving(*center)
        if held is not None:
            memory = 1 - held
        elif self.last_written is not None:
            memory = 1 - self.last_written
        else:
            memory = 0
        self.tags[memory] = (dx, first, last)
        self.last_written = memory
        return "window", short, memory, first


Search = namedtuple(
    "Search",
    "best candidates moves batches empty pass_sum period")


def search(mv_col, mv_row, choose, quarter_only=False):
    """Diamond search with the cycle model of the block schedule.

    choose(center, batch) returns the winning offset, where batch is a
    list of (direction, offset) in issue order. Every cost and decision
    of the block comes through it, so the schedule follows from the
    winners alone. A quarter_only search stops after step size 2.
    """
    memories = HRowMemories()
    costed = set()
    candidates = []
    cycle = 2

    def in_range(dx, dy):
        return (abs(dx) <= OFFSET_LIMIT and abs(dy) <= OFFSET_LIMIT
                and abs(mv_col + dx) <= VECTOR_LIMIT
                and abs(mv_row + dy) <= VECTOR_LIMIT)

    def issue_batch(batch, center):
        nonlocal cycle
        for _, (dx, dy) in batch:
            kind, short, memory, row_first = memories.issue(dx, dy, center)
            length = PASS_LENGTH[(kind, short)]
            candidates.append(Candidate(
                dx, dy, kind, short, length, memory, row_first,
                integer_part(dx) + 1, cycle))
            costed.add((dx, dy))
            cycle += length
        last_issue = cycle - 1
        return last_issue - 7 + LATENCY + 2

    # center pass
    center = (0, 0)
    form = issue_batch([("center", center)], center)
    batches, empty = 1, 0
    moves = []

    # batches by precision
    steps = STEP_SIZES[:2] if quarter_only else STEP_SIZES
    for step in steps:
        count = 0
        while True:
            offsets = {"up": (0, -step), "left": (-step, 0),
                       "right": (step, 0), "down": (0, step)}
            batch = []
            for direction in ISSUE_ORDER:
                dx = center[0] + offsets[direction][0]
                dy = center[1] + offsets[direction][1]
                if in_range(dx, dy) and (dx, dy) not in costed:
                    batch.append((direction, (dx, dy)))
            # an empty batch costs one cycle
            if not batch:
                empty += 1
                form += 1
                break
            cycle = form + 4
            form = issue_batch(batch, center)
            batches += 1
            winner = choose(center, batch)
            if winner == center:
                break
            center = winner
            count += 1
            if count == 3:
                break
        moves.append(count)

    # result loads at the end of the last form cycle, next block two later
    pass_sum = sum(c.length for c in candidates)
    period = form + 2
    assert period == pass_sum + batches * (LATENCY - 2) + empty
    return Search(center, candidates, tuple(moves), batches, empty,
                  pass_sum, period)


def cost_chooser(cost):
    """Winner by cost, ties to the center, then up, left, right, down."""
    def choose(center, batch):
        best, best_key = center, (cost(*center), TIE_RANK["center"])
        for direction, offset in batch:
            key = (cost(*offset), TIE_RANK[direction])
            if key < best_key:
                best, best_key = offset, key
        return best
    return choose

# ====================================================================
# Block
# ====================================================================

Block = namedtuple(
    "Block",
    "result period pass_sum batches empty candidates moves malformed costs")


def malformed_reasons(desc, win_error=False, src_error=False):
    """STATUS sticky bits that the block sets; empty when well formed."""
    reasons = []
    if win_error:
        reasons.append("win_err")
    if src_error:
        reasons.append("src_err")
    bad_filter = desc.filt_x == 3 or desc.filt_y == 3
    bad_fraction = bool(desc.mv_col & 7 or desc.mv_row & 7)
    bad_range = any(abs(value) > VECTOR_LIMIT for value in desc[:6])
    if bad_filter or bad_fraction or bad_range:
        reasons.append("desc_err")
    return tuple(reasons)


def run_block(desc, window, source, rate_row, rate_col, lambda_default,
              win_error=False, src_error=False):
    """Search one block as the unit does; window [24][24], source [16][16]."""
    reasons = malformed_reasons(desc, win_error, src_error)
    if reasons:
        word = encode_result(desc.mv_col, desc.mv_row, COST_MALFORMED,
                             desc.tag, 1)
        return Block(word, MALFORMED_CYCLES, 0, 0, 0, [], (0, 0, 0),
                     reasons, {})

    cost = CostFunction(desc, window, source, rate_row, rate_col,
                        lambda_default)
    found = search(desc.mv_col, desc.mv_row, cost_chooser(cost),
                   desc.quarter_only)
    dx, dy = found.best
    word = encode_result(desc.mv_col + dx, desc.mv_row + dy, cost(dx, dy),
                         desc.tag, 0)
    return Block(word, found.period, found.pass_sum, found.batches,
                 found.empty, found.candidates, found.moves, (),
                 dict(cost.detail))


def figures_word(block):
    return encode_figures(block.period, block.pass_sum, block.batches,
                          block.empty, len(block.candidates))

# ====================================================================
# Self-check
# ====================================================================


def self_check():
    # kernel table
    for code in range(3):
        for taps in SUBPEL_FILTERS[code]:
            assert sum(taps) == 128, taps
            assert all(t % 2 == 0 for t in taps), taps
    for code in range(3):
        for index in range(1, 8):
            mirror = SUBPEL_FILTERS[code][8 - index][::-1]
            assert SUBPEL_FILTERS[code][index] == mirror, (code, index)
    assert kernel(0, 8)[4] == 128 and kernel(2, -8)[3] == 128

    # rate index
    expected = {0: 0, 7: 7, 8: 8, 12: 9, 16: 10, 24: 11, 2 ** 17: 31}
    for a, index in expected.items():
        assert rate_index(a) == index, (a, rate_index(a), index)

    # phase 0 reproduces the window
    window = [[(37 * y + 101 * x + 7 * x * y) % 1024 for x in range(24)]
              for y in range(24)]
    for code_x in range(3):
        for code_y in range(3):
            for dx, dy, shift_x, shift_y in ((0, 0, 0, 0), (8, 0, 1, 0),
                                            (0, -8, 0, -1), (-8, 8, -1, 1)):
                prediction = predict(window, code_x, code_y, dx, dy)
                for r in range(16):
                    for c in range(16):
                        sample = window[r + 4 + shift_y][c + 4 + shift_x]
                        assert prediction[r][c] == sample, (dx, dy, r, c)
    assert round2(128 * round2(128 * 1023, 3), 11) == 1023

    # against positions in sixteenths, as the AV1 process forms them
    for code_x, code_y, dx, dy in ((0, 2, 3, -5), (2, 1, -1, 7),
                                   (1, 0, 8, -3), (2, 2, -7, 8)):
        prediction = predict(window, code_x, code_y, dx, dy)
        for r in range(0, 16, 5):
            for c in range(0, 16, 3):
                row_pos, col_pos = 16 * r + 2 * dy, 16 * c + 2 * dx
                taps_x = SUBPEL_FILTERS[code_x][(col_pos & 15) // 2]
                taps_y = SUBPEL_FILTERS[code_y][(row_pos & 15) // 2]
                acc = 0
                for i in range(8):
                    if not taps_y[i]:
                        continue
                    y = (row_pos >> 4) - 3 + i + 4
                    h = sum(taps_x[t] * window[y][(col_pos >> 4) - 3 + t + 4]
                            for t in range(8) if taps_x[t])
                    acc += taps_y[i] * round2(h, 3)
                expected = clip(round2(acc, 11), 0, 1023)
                assert prediction[r][c] == expected, (dx, dy, r, c)

    # flat window against an equal flat source
    flat = [[517] * 24 for _ in range(24)]
    source = [[517] * 16 for _ in range(16)]
    for dx, dy in ((0, 0), (3, -5), (-8, 7), (8, 8)):
        assert satd(source, predict(flat, 2, 1, dx, dy)) == 0

    # a single residual sample spreads to all 16 coefficients
    zero = [[0] * 16 for _ in range(16)]
    spike = [[0] * 16 for _ in range(16)]
    spike[5][9] = -3
    assert satd(spike, zero) == 48

    # malformed blocks
    good = Descriptor(64, -32, 64, -32, 0, 0, 0, 1, 10, 0, 5)
    for desc, flags, reasons in (
            (good._replace(filt_y=3), (False, False), ("desc_err",)),
            (good._replace(mv_row=-28), (False, False), ("desc_err",)),
            (good._replace(p1_col=-16384), (False, False), ("desc_err",)),
            (good, (True, False), ("win_err",)),
            (good._replace(filt_x=3), (False, True), ("src_err", "desc_err"))):
        block = run_block(desc, window, source, [0] * 32, [0] * 32, 0, *flags)
        assert block.malformed == reasons and block.period == 3
        assert decode_result(block.result) == {
            "mv_col": desc.mv_col, "mv_row": desc.mv_row,
            "cost": COST_MALFORMED, "tag": 5, "error": 1}

    # shortest search: the center wins every batch
    plain = search(0, 0, lambda center, batch: center)
    assert plain.moves == (0, 0, 0) and plain.batches == 4
    assert len(plain.candidates) == 13
    assert plain.pass_sum == 128 + 3 * (184 + 184 + 128 + 128)
    assert plain.period == 2000 + 4 * (LATENCY - 2)

    # quarter_only and the ignored bits through the descriptor word
    marked = good._replace(quarter_only=1, spare=2)
    word = encode_descriptor(marked)
    assert word >> 125 == 0b101 and decode_descriptor(word) == marked
    assert decode_descriptor(word & ~(1 << 125)) == marked._replace(
        quarter_only=0)

    # a malformed block ignores quarter_only
    for desc in (good._replace(filt_x=3), good._replace(mv_col=65)):
        for flags in ((False, False), (True, False)):
            words = {run_block(desc._replace(quarter_only=bit), window,
                               source, [0] * 32, [0] * 32, 0, *flags).result
                     for bit in (0, 1)}
            assert len(words) == 1

    # shortest quarter_only search: three batches, no eighth sample
    plain = search(0, 0, lambda center, batch: center, quarter_only=True)
    assert plain.moves == (0, 0) and plain.batches == 3
    assert len(plain.candidates) == 9
    assert plain.pass_sum == 128 + 2 * (184 + 184 + 128 + 128)
    assert plain.period == 1376 + 3 * (LATENCY - 2)

    # quarter_only is the full search cut before its eighth-sample batches
    rates = ([2 * i for i in range(32)], [3 * i for i in range(32)])
    for filt_x, filt_y, dx, dy in ((1, 2, 3, -5), (0, 0, -7, 7),
                                   (2, 1, 5, 1), (2, 2, -1, -8)):
        target = predict(window, filt_x, filt_y, dx, dy)
        desc = Descriptor(-16376, 800, -16370, 790, -16383, 812,
                          filt_x, filt_y, 24, 0, 9)
        full = run_block(desc, window, target, *rates, 0)
        cut = run_block(desc._replace(quarter_only=1), window, target,
                        *rates, 0)
        count = len(cut.candidates)
        assert full.candidates[:count] == cut.candidates
        assert cut.moves == full.moves[:2]
        assert all(c.dx % 2 == 0 and c.dy % 2 == 0 for c in cut.candidates)
        assert all(c.dx % 2 or c.dy % 2 for c in full.candidates[count:])
        best = decode_result(cut.result)
        assert best["mv_col"] % 2 == 0 and best["mv_row"] % 2 == 0
        assert best["cost"] == min(cut.costs[k][0] for k in cut.costs)
        assert cut.period == cut.pass_sum + cut.batches * (LATENCY - 2) \
            + cut.empty
    return True


if __name__ == "__main__":
    self_check()
    print("fme_model self-check passed")
    sys.exit(0)
