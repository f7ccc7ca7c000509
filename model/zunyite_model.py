#!/usr/bin/env python3
"""Zunyite-IMD reference model."""

import argparse
import random
import sys
from collections import namedtuple

COLUMNS = 768
BEATS_PER_MB = 64

LAMBDA = (
    1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 6, 6, 7, 8, 9,
    10, 11, 13, 14, 16, 18, 20, 23, 25, 29, 32, 36, 40, 45, 51, 57, 64, 72, 81, 91,
)

# Classes a, b, c by QP mod 6
QUANT_MF = (
    (13107, 5243, 8066),
    (11916, 4660, 7490),
    (10082, 4194, 6554),
    (9362, 3647, 5825),
    (8192, 3355, 5243),
    (7282, 2893, 4559),
)
DEQUANT_V = (
    (10, 16, 13),
    (11, 18, 14),
    (13, 20, 16),
    (14, 23, 18),
    (16, 25, 20),
    (18, 29, 23),
)

TRANSFORM = ((1, 1, 1, 1), (2, 1, -1, -2), (1, -1, -1, 1), (1, -2, 2, -1))

# Block position (bx, by) by luma4x4BlkIdx
BLOCK_POSITION = tuple(
    (2 * ((index >> 2) & 1) + (index & 1), 2 * (index >> 3) + ((index >> 1) & 1))
    for index in range(16)
)
BLOCK_AT = {position: index for index, position in enumerate(BLOCK_POSITION)}
NO_TOPRIGHT = (3, 7, 11, 13, 15)
TOPRIGHT_FROM_TOP = (0, 1, 4)

MODE_NEEDS = {
    0: ("top",),
    1: ("left",),
    2: (),
    3: ("top",),
    4: ("top", "left", "corner"),
    5: ("top", "left", "corner"),
    6: ("top", "left", "corner"),
    7: ("top",),
    8: ("left",),
}

Descriptor = namedtuple(
    "Descriptor",
    "context mb_x mb_y qp avail_left avail_top avail_topright avail_topleft single first",
)
ContextConfig = namedtuple("ContextConfig", "base width enable")
Edges = namedtuple("Edges", "top left corner")
Neighbors = namedtuple("Neighbors", "top corner left top_modes left_modes")
BlockResult = namedtuple(
    "BlockResult", "index mode mpm flag rem coded levels recon peak_level peak_dequant peak_inverse"
)
Pair = namedtuple("Pair", "a b first_beat last_beat")
CoefBeat = namedtuple("CoefBeat", "context block row mode coded data")
ReconBeat = namedtuple("ReconBeat", "context block row data")


class ModelError(Exception):
    pass


# Descriptor and context fields

def decode_descriptor(word):
    return Descriptor(
        context=word & 0xF,
        mb_x=(word >> 4) & 0xFF,
        mb_y=(word >> 12) & 0xFF,
        qp=(word >> 20) & 0x3F,
        avail_left=bool((word >> 26) & 1),
        avail_top=bool((word >> 27) & 1),
        avail_topright=bool((word >> 28) & 1),
        avail_topleft=bool((word >> 29) & 1),
        single=bool((word >> 30) & 1),
        first=bool((word >> 31) & 1),
    )


def encode_descriptor(desc):
    flags = (desc.avail_left, desc.avail_top, desc.avail_topright, desc.avail_topleft,
             desc.single, desc.first)
    word = desc.context | desc.mb_x << 4 | desc.mb_y << 12 | desc.qp << 20
    for bit, flag in enumerate(flags):
        word |= int(flag) << (26 + bit)
    return word


def decode_context(word):
    return ContextConfig(base=word & 0x3FF, width=(word >> 16) & 0xFF, enable=bool(word >> 31))


def encode_context(base, width, enable=True):
    return base | width << 16 | int(enable) << 31


def descriptor_error(desc, copy):
    if copy is None or not copy.enable:
        return "context disabled"
    if copy.width == 0:
        return "width 0"
    if desc.mb_x >= copy.width:
        return "mb_x not below the width"
    if copy.base + copy.width > COLUMNS:
        return "columns beyond 768"
    if desc.qp > 51:
        return "qp above 51"
    if desc.mb_x == 0 and (desc.avail_left or desc.avail_topleft):
        return "left or top-left at column 0"
    if desc.avail_topright and desc.mb_x == copy.width - 1:
        return "top-right at the last column"
    return None


# The east streams tell the macroblocks of a pair apart by context alone, so one context never
# pairs with itself, whatever the columns and claims.
def depends_on(candidate, a):
    return candidate.context == a.context


# Pixel packing

def unpack_bytes(word, count):
    return [(word >> (8 * i)) & 0xFF for i in range(count)]


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= value << (8 * i)
    return word


class Macroblock:
    def __init__(self, desc, copy, descriptor_beat):
        self.desc = desc
        self.column = copy.base + desc.mb_x if copy else None
        self.descriptor_beat = descriptor_beat
        self.words = []
        self.error = None
        self.role = None
        self.first_beat = None

    def pixels(self):
        rows = [[0] * 16 for _ in range(16)]
        for beat, word in enumerate(self.words):
            y, x0 = beat // 4, 4 * (beat % 4)
            rows[y][x0:x0 + 4] = unpack_bytes(word, 4)
        return rows


# Ingest: framing, descriptor checks and pair formation

class Ingest:
    def __init__(self, config, copies):
        self.config = config
        self.copies = copies
        self.state = "descriptor"
        self.current = None
        self.pending = None
        self.pairs = []
        self.framing_errors = 0
        self.config_errors = 0
        self.dropped = []

    def feed(self, index, last, data):
        if self.state == "descriptor":
            self.take_descriptor(index, last, data)
        elif self.state == "pixels":
            self.take_pixel(index, last, data)
        elif last:
            self.state = "descriptor"

    def take_descriptor(self, index, last, data):
        desc = decode_descriptor(data)

        # Load the working copy before any check
        if desc.first:
            self.copies[desc.context] = decode_context(self.config[desc.context])

        if last:
            self.framing_errors += 1
            self.dropped.append((index, "last on the descriptor"))
            return

        copy = self.copies[desc.context]
        mb = Macroblock(desc, copy, index)
        mb.error = descriptor_error(desc, copy)
        self.place(mb, index)
        self.current = mb
        self.state = "pixels"

    def place(self, mb, index):
        # A candidate of A's context closes A's window before its own checks, so one that is
        # dropped later leaves no A waiting, and the next macroblock opens the next pair.
        if self.pending is not None and depends_on(mb.desc, self.pending.desc):
            self.pairs.append(Pair(self.pending, None, self.pending.first_beat, index))
            self.pending = None
            mb.role, mb.first_beat = "A", index + 1
        elif mb.error is not None:
            return
        elif self.pending is None:
            mb.role, mb.first_beat = "A", index
        else:
            mb.role = "B"

    def take_pixel(self, index, last, data):
        mb = self.current
        mb.words.append(data)
        count = len(mb.words)
        if count < BEATS_PER_MB:
            if last:
                self.framing_errors += 1
                self.dropped.append((mb.descriptor_beat, "last on pixel beat %d" % (count - 1)))
                self.state = "descriptor"
            return

        if not last:
            self.framing_errors += 1
            self.dropped.append((mb.descriptor_beat, "no last on pixel beat 63"))
            self.state = "discard"
            return

        self.state = "descriptor"
        if mb.error is not None:
            self.config_errors += 1
            self.dropped.append((mb.descriptor_beat, mb.error))
            return
        self.finish(mb, index)

    def finish(self, mb, index):
        if mb.role == "B":
            self.pairs.append(Pair(self.pending, mb, self.pending.first_beat, index))
            self.pending = None
        elif mb.desc.single:
            self.pairs.append(Pair(mb, None, mb.first_beat, index))
        else:
            self.pending = mb


# Neighbor memories in the hardware layout

def bank_place(word):
    return 2 * ((word >> 9) & 3) + ((word >> 8) & 1), word & 0xFF


class NeighborStore:
    def __init__(self, fill_seed=None):
        source = random.Random(fill_seed)

        def fill(bits):
            return source.getrandbits(bits) if fill_seed is not None else 0

        self.banks = [[fill(64) for _ in range(256)] for _ in range(6)]
        self.modes = [fill(48) for _ in range(256)]
        self.contexts = [fill(64) for _ in range(64)]

    def read_bank(self, word):
        # Column 768 does not exist. Its read (top-right of column 767) is never used,
        # since a top-right claim at the last column is a descriptor error.
        if word >= 2 * COLUMNS:
            return 0
        bank, row = bank_place(word)
        return self.banks[bank][row]

    def write_bank(self, word, value):
        bank, row = bank_place(word)
        self.banks[bank][row] = value

    def read_modes(self, column):
        shift = 16 * ((column >> 8) & 3)
        return (self.modes[column & 0xFF] >> shift) & 0xFFFF

    def write_modes(self, column, value, mask):
        shift = 16 * ((column >> 8) & 3)
        word = self.modes[column & 0xFF]
        word &= ~(mask << shift)
        word |= (value & mask) << shift
        self.modes[column & 0xFF] = word

    def read_context(self, word):
        return self.contexts[word]

    def write_context(self, word, value):
        self.contexts[word] = value


def load_neighbors(store, mb):
    column, context = mb.column, mb.desc.context

    # Read the top row, top-right, mode field and context words
    top = (unpack_bytes(store.read_bank(2 * column), 8)
           + unpack_bytes(store.read_bank(2 * column + 1), 8)
           + unpack_bytes(store.read_bank(2 * column + 2), 4))
    field = store.read_modes(column)
    words = [store.read_context(4 * context + k) for k in range(4)]

    return Neighbors(
        top=top,
        corner=words[2] & 0xFF,
        left=unpack_bytes(words[0], 8) + unpack_bytes(words[1], 8),
        top_modes=[(field >> (4 * k)) & 0xF for k in range(4)],
        left_modes=[(words[2] >> 8) & 0xF, (words[2] >> 12) & 0xF, words[3] & 0xF, (words[3] >> 4) & 0xF],
    )


def store_group(store, mb, neighbors, encoded, group):
    column, base = mb.column, 4 * mb.desc.context
    modes, recon = encoded.modes, encoded.recon
    right = [recon[y][15] for y in range(16)]

    if group == 7:
        store.write_context(base, pack_bytes(right[0:8]))
        store.write_context(base + 2, neighbors.top[15] | modes[5] << 8 | modes[7] << 12)
    elif group == 11:
        store.write_bank(2 * column, pack_bytes(recon[15][0:8]))
        store.write_modes(column, modes[10] | modes[11] << 4, 0x00FF)
    else:
        store.write_bank(2 * column + 1, pack_bytes(recon[15][8:16]))
        store.write_modes(column, (modes[14] | modes[15] << 4) << 8, 0xFF00)
        store.write_context(base + 1, pack_bytes(right[8:16]))
        store.write_context(base + 3, modes[13] | modes[15] << 4)


# Prediction

def block_edges(index, desc, neighbors, recon):
    bx, by = BLOCK_POSITION[index]
    x0, y0 = 4 * bx, 4 * by

    if bx > 0:
        left = [recon[y0 + r][x0 - 1] for r in range(4)]
    elif desc.avail_left:
        left = neighbors.left[y0:y0 + 4]
    else:
        left = None

    if by > 0:
        top = [recon[y0 - 1][x0 + i] for i in range(4)]
    elif desc.avail_top:
        top = neighbors.top[x0:x0 + 4]
    else:
        top = None

    # Extend the top with E-H, or with four copies of D
    if top is not None:
        if index in NO_TOPRIGHT or (index == 5 and not desc.avail_topright):
            top = top + [top[3]] * 4
        elif index in TOPRIGHT_FROM_TOP or index == 5:
            top = top + neighbors.top[x0 + 4:x0 + 8]
        else:
            top = top + [recon[y0 - 1][x0 + 4 + i] for i in range(4)]

    if bx > 0 and by > 0:
        corner = recon[y0 - 1][x0 - 1]
    elif bx == 0 and by > 0:
        corner = neighbors.left[y0 - 1] if desc.avail_left else None
    elif by == 0 and bx > 0:
        corner = neighbors.top[x0 - 1] if desc.avail_top else None
    else:
        corner = neighbors.corner if desc.avail_topleft else None

    return Edges(top=top, left=left, corner=corner)


def mode_available(mode, edges):
    return all(getattr(edges, name) is not None for name in MODE_NEEDS[mode])


def predict(mode, edges):
    top, left, corner = edges.top, edges.left, edges.corner

    def p(x, y):
        if y == -1:
            return corner if x == -1 else top[x]
        return left[y]

    def filt3(a, b, c):
        return (a + 2 * b + c + 2) >> 2

    def filt2(a, b):
        return (a + b + 1) >> 1

    def sample(x, y):
        if mode == 0:
            return p(x, -1)
        if mode == 1:
            return p(-1, y)
        if mode == 3:
            if x == 3 and y == 3:
                return (p(6, -1) + 3 * p(7, -1) + 2) >> 2
            return filt3(p(x + y, -1), p(x + y + 1, -1), p(x + y + 2, -1))
        if mode == 4:
            if x > y:
                return filt3(p(x - y - 2, -1), p(x - y - 1, -1), p(x - y, -1))
            if x < y:
                return filt3(p(-1, y - x - 2), p(-1, y - x - 1), p(-1, y - x))
            return filt3(p(0, -1), p(-1, -1), p(-1, 0))
        if mode == 5:
            z = 2 * x - y
            if z >= 0 and z % 2 == 0:
                return filt2(p(x - (y >> 1) - 1, -1), p(x - (y >> 1), -1))
            if z > 0:
                return filt3(p(x - (y >> 1) - 2, -1), p(x - (y >> 1) - 1, -1), p(x - (y >> 1), -1))
            if z == -1:
                return filt3(p(-1, 0), p(-1, -1), p(0, -1))
            return filt3(p(-1, y - 1), p(-1, y - 2), p(-1, y - 3))
        if mode == 6:
            z = 2 * y - x
            if z >= 0 and z % 2 == 0:
                return filt2(p(-1, y - (x >> 1) - 1), p(-1, y - (x >> 1)))
            if z > 0:
                return filt3(p(-1, y - (x >> 1) - 2), p(-1, y - (x >> 1) - 1), p(-1, y - (x >> 1)))
            if z == -1:
                return filt3(p(-1, 0), p(-1, -1), p(0, -1))
            return filt3(p(x - 1, -1), p(x - 2, -1), p(x - 3, -1))
        if mode == 7:
            k = x + (y >> 1)
            if y % 2 == 0:
                return filt2(p(k, -1), p(k + 1, -1))
            return filt3(p(k, -1), p(k + 1, -1), p(k + 2, -1))
        z = x + 2 * y
        k = y + (x >> 1)
        if z > 5:
            return p(-1, 3)
        if z == 5:
            return (p(-1, 2) + 3 * p(-1, 3) + 2) >> 2
        if z % 2 == 0:
            return filt2(p(-1, k), p(-1, k + 1))
        return filt3(p(-1, k), p(-1, k + 1), p(-1, k + 2))

    if not mode_available(mode, edges):
        return None
    if mode == 2:
        return [[dc_value(edges)] * 4 for _ in range(4)]
    return [[sample(x, y) for x in range(4)] for y in range(4)]


def dc_value(edges):
    if edges.top is not None and edges.left is not None:
        return (sum(edges.top[0:4]) + sum(edges.left) + 4) >> 3
    if edges.top is not None:
        return (sum(edges.top[0:4]) + 2) >> 2
    if edges.left is not None:
        return (sum(edges.left) + 2) >> 2
    return 128


# Cost and mode decision

def lambda_of(qp):
    return LAMBDA[max(0, qp - 12)]


def sad(source, prediction):
    return sum(abs(s - p) for row_s, row_p in zip(source, prediction) for s, p in zip(row_s, row_p))


def choose_mode(source, edges, qp, mpm):
    best = None
    for mode in range(9):
        prediction = predict(mode, edges)
        if prediction is None:
            continue
        cost = sad(source, prediction) + lambda_of(qp) * (1 if mode == mpm else 4)
        if best is None or cost < best[0]:
            best = (cost, mode, prediction)
    return best[1], best[2]


def mode_code(mode, mpm):
    if mode == mpm:
        return 1, 0
    rem = mode if mode < mpm else mode - 1
    return 0, rem & 7


# Transform and quantization

def position_class(i, j):
    if i % 2 == 0 and j % 2 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    return 2


def forward_transform(residual):
    columns = [[sum(TRANSFORM[i][y] * residual[y][x] for y in range(4)) for x in range(4)] for i in range(4)]
    return [[sum(columns[i][x] * TRANSFORM[j][x] for x in range(4)) for j in range(4)] for i in range(4)]


def quantize(coefficients, qp):
    qbits = 15 + qp // 6
    rounding = (1 << qbits) // 3
    levels = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            w = coefficients[i][j]
            magnitude = (abs(w) * QUANT_MF[qp % 6][position_class(i, j)] + rounding) >> qbits
            levels[i][j] = -magnitude if w < 0 else magnitude
    return levels


def dequantize(levels, qp):
    return [[(levels[i][j] * DEQUANT_V[qp % 6][position_class(i, j)]) << (qp // 6) for j in range(4)]
            for i in range(4)]


def inverse_butterfly(d):
    e0 = d[0] + d[2]
    e1 = d[0] - d[2]
    e2 = (d[1] >> 1) - d[3]
    e3 = d[1] + (d[3] >> 1)
    return [e0 + e3, e1 + e2, e1 - e2, e0 - e3]


def inverse_transform(coefficients):
    rows = [inverse_butterfly(row) for row in coefficients]
    columns = [inverse_butterfly([rows[i][j] for i in range(4)]) for j in range(4)]
    peak = max(abs(v) for line in rows + columns for v in line)
    residual = [[(columns[j][i] + 32) >> 6 for j in range(4)] for i in range(4)]
    return residual, peak


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError("%s %d does not fit %d bits signed" % (what, value, bits))


def encode_block(index, source, edges, qp, mpm):
    mode, prediction = choose_mode(source, edges, qp, mpm)
    flag, rem = mode_code(mode, mpm)

    # Forward path
    residual = [[source[y][x] - prediction[y][x] for x in range(4)] for y in range(4)]
    levels = quantize(forward_transform(residual), qp)

    # Inverse path
    dequantized = dequantize(levels, qp)
    inverse, peak_inverse = inverse_transform(dequantized)
    recon = [[min(255, max(0, prediction[y][x] + inverse[y][x])) for x in range(4)] for y in range(4)]

    peak_level = max(abs(v) for row in levels for v in row)
    peak_dequant = max(abs(v) for row in dequantized for v in row)
    check_width(peak_level, 16, "level")
    check_width(peak_dequant, 16, "dequantized coefficient")
    check_width(peak_inverse, 20, "inverse transform value")

    coded = int(any(v != 0 for row in levels for v in row))
    return BlockResult(index, mode, mpm, flag, rem, coded, levels, recon, peak_level, peak_dequant, peak_inverse)


# Macroblock

class EncodedMacroblock:
    def __init__(self):
        self.blocks = []
        self.modes = [None] * 16
        self.recon = [[0] * 16 for _ in range(16)]


def most_probable_mode(index, desc, neighbors, modes):
    bx, by = BLOCK_POSITION[index]
    if bx > 0:
        left = modes[BLOCK_AT[(bx - 1, by)]]
    else:
        left = neighbors.left_modes[by] if desc.avail_left else None
    if by > 0:
        top = modes[BLOCK_AT[(bx, by - 1)]]
    else:
        top = neighbors.top_modes[bx] if desc.avail_top else None
    if left is None or top is None:
        return 2
    return min(left, top)


def encode_macroblock(mb, neighbors):
    desc = mb.desc
    pixels = mb.pixels()
    encoded = EncodedMacroblock()
    for index in range(16):
        bx, by = BLOCK_POSITION[index]
        x0, y0 = 4 * bx, 4 * by
        source = [row[x0:x0 + 4] for row in pixels[y0:y0 + 4]]
        edges = block_edges(index, desc, neighbors, encoded.recon)
        mpm = most_probable_mode(index, desc, neighbors, encoded.modes)
        block = encode_block(index, source, edges, desc.qp, mpm)
        encoded.blocks.append(block)
        encoded.modes[index] = block.mode
        for r in range(4):
            encoded.recon[y0 + r][x0:x0 + 4] = block.recon[r]
    return encoded


# Pairs and output beats

def run_pair(store, pair):
    members = [mb for mb in (pair.a, pair.b) if mb is not None]

    # Load both macroblocks before any write-back. In the slot schedule every read of a
    # word in a pair comes before the pair's writes to it, and the previous pair's writes have landed.
    loaded = [load_neighbors(store, mb) for mb in members]
    encoded = [encode_macroblock(mb, neighbors) for mb, neighbors in zip(members, loaded)]

    # Write back by block group in cycle order, A before B
    for group in (7, 11, 15):
        for mb, neighbors, result in zip(members, loaded, encoded):
            store_group(store, mb, neighbors, result, group)

    return list(zip(members, encoded))


def pair_beats(runs):
    coef, recon = [], []
    by_slot = {0: runs[0], 1: runs[1] if len(runs) > 1 else None}
    for slot in range(32):
        member = by_slot[slot % 2]
        if member is None:
            continue
        mb, encoded = member
        block = encoded.blocks[slot // 2]
        context = mb.desc.context
        mode_field = block.flag << 3 | block.rem
        for row in range(4):
            data = 0
            for j in range(4):
                data |= (block.levels[row][j] & 0xFFFF) << (16 * j)
            coef.append(CoefBeat(context, block.index, row, mode_field, block.coded, data))
        for row in range(4):
            recon.append(ReconBeat(context, block.index, row, pack_bytes(block.recon[row])))
    return coef, recon


class Result:
    def __init__(self):
        self.coef = []
        self.recon = []
        self.pairs = []
        self.status = (0, 0, 0)
        self.dropped = []
        self.waiting = None
        self.blocks = []


def run(config, beats, fill_seed=None, copies=None):
    """Run the block on CONTEXT register values and (last, data) beats."""
    copies = list(copies) if copies is not None else [None] * 16
    ingest = Ingest(config, copies)
    for index, (last, data) in enumerate(beats):
        ingest.feed(index, last, data)

    store = NeighborStore(fill_seed)
    result = Result()
    macroblocks = 0
    for pair in ingest.pairs:
        runs = run_pair(store, pair)
        coef, recon = pair_beats(runs)
        result.coef += coef
        result.recon += recon
        result.pairs.append((pair.first_beat, len(coef), len(recon), [mb for mb, _ in runs], pair.last_beat))
        for _, encoded in runs:
            result.blocks += encoded.blocks
        macroblocks += len(runs)

    result.status = (macroblocks, ingest.framing_errors, ingest.config_errors)
    result.dropped = ingest.dropped
    result.waiting = ingest.pending if ingest.pending is not None else (
        ingest.current if ingest.state != "descriptor" else None)
    return result


# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print("ok    %s" % name)
        else:
            self.failed += 1
            print("FAIL  %s %s" % (name, detail))


def flat(value):
    return [[value] * 4 for _ in range(4)]


def selftest_tables(test):
    test.check("lambda table has 40 entries, 1 up to QP 12, 91 at QP 51",
               len(LAMBDA) == 40 and lambda_of(0) == lambda_of(12) == 1 and lambda_of(51) == 91)

    # Check MF x V x norm against 2^17
    products = [QUANT_MF[r][k] * DEQUANT_V[r][k] * (1.0, 25 / 16, 5 / 4)[k] for r in range(6) for k in range(3)]
    worst = max(abs(p / 2 ** 17 - 1) for p in products)
    test.check("MF x V x norm within 0.1 percent of 2^17", worst < 0.001, "worst %.4f" % worst)

    positions = [BLOCK_POSITION[i] for i in (0, 1, 4, 5, 2, 10, 13, 15)]
    test.check("decoding order positions",
               positions == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (0, 3), (3, 2), (3, 3)], str(positions))


def selftest_prediction(test):
    none = Edges(None, None, None)
    test.check("DC with no neighbors is 128", predict(2, none) == flat(128))
    test.check("only DC without neighbors", [m for m in range(9) if predict(m, none)] == [2])

    top = [10, 20, 30, 40, 40, 40, 40, 40]
    left = [1, 2, 3, 4]
    test.check("DC of the top alone", predict(2, Edges(top, None, None)) == flat(25))
    test.check("DC of the left alone", predict(2, Edges(None, left, None)) == flat(3))
    test.check("DC of both", predict(2, Edges(top, left, None)) == flat(14))

    # Compare hand-worked directional samples
    ramp = [0, 10, 20, 30, 40, 50, 60, 70]
    pred3 = predict(3, Edges(ramp, None, None))
    test.check("diagonal down left samples", (pred3[0][0], pred3[3][3], pred3[1][2]) == (10, 68, 40),
               str(pred3))

    edges = Edges([10, 20, 30, 40, 40, 40, 40, 40], [50, 60, 70, 80], 0)
    pred4 = predict(4, edges)
    test.check("diagonal down right samples",
               (pred4[0][0], pred4[0][1], pred4[1][0], pred4[0][3], pred4[3][0]) == (15, 10, 40, 30, 70),
               str(pred4))

    pred8 = predict(8, Edges(None, [10, 20, 30, 40], None))
    expected8 = [[15, 20, 25, 30], [25, 30, 35, 38], [35, 38, 40, 40], [40, 40, 40, 40]]
    test.check("horizontal up block", pred8 == expected8, str(pred8))

    pred5 = predict(5, edges)
    test.check("vertical right samples", (pred5[0][0], pred5[1][0], pred5[2][0], pred5[3][0]) == (5, 15, 40, 60),
               str(pred5))

    pred6 = predict(6, edges)
    test.check("horizontal down samples",
               (pred6[0][0], pred6[0][1], pred6[0][2], pred6[0][3], pred6[1][0], pred6[1][1])
               == (25, 15, 10, 20, 55, 40), str(pred6))

    pred7 = predict(7, Edges([10, 20, 30, 40, 50, 60, 70, 80], None, None))
    test.check("vertical left samples", (pred7[0][0], pred7[1][0], pred7[2][0], pred7[3][3]) == (15, 20, 25, 60),
               str(pred7))

    # Let every mode win on its own prediction
    rng = random.Random(5)
    wins = []
    for mode in range(9):
        edges = Edges([rng.randrange(256) for _ in range(8)], [rng.randrange(256) for _ in range(4)],
                      rng.randrange(256))
        source = predict(mode, edges)
        wins.append(choose_mode(source, edges, 0, 2)[0])
    test.check("each mode wins on its own prediction", wins == list(range(9)), str(wins))


def selftest_decision(test):
    edges = Edges([100] * 8, None, None)
    test.check("equal costs go to the lower mode", choose_mode(flat(100), edges, 30, 8)[0] == 0)
    edges = Edges([100] * 8, [100] * 4, 100)
    test.check("most probable mode wins a tie", choose_mode(flat(100), edges, 30, 1)[0] == 1)
    test.check("mode coding", [mode_code(m, 3) for m in (3, 1, 5, 8)] == [(1, 0), (0, 1), (0, 4), (0, 7)])


def selftest_transform(test):
    ramp = [[1, 2, 3, 4] for _ in range(4)]
    w = forward_transform(ramp)
    test.check("forward transform of a horizontal ramp", w == [[40, -28, 0, -4]] + [[0] * 4] * 3, str(w))

    delta = [[1, 0, 0, 0]] + [[0] * 4] * 3
    w = forward_transform(delta)
    test.check("forward transform of a delta",
               w == [[1, 2, 1, 1], [2, 4, 2, 2], [1, 2, 1, 1], [1, 2, 1, 1]], str(w))

    z = quantize(forward_transform(ramp), 0)
    test.check("quantizer at QP 0", z == [[16, -7, 0, -1]] + [[0] * 4] * 3, str(z))
    z = quantize([[2, 0, 4, 0], [0] * 4, [1, 0, 3, 0], [0] * 4], 0)
    test.check("intra rounding of one third", (z[0][0], z[0][2], z[2][0], z[2][2]) == (1, 1, 0, 1), str(z))
    z = quantize([[1000, 0, 0, 0]] + [[0] * 4] * 3, 28)
    test.check("quantizer at QP 28", z[0][0] == 15, str(z))

    d = dequantize([[16, -7, 0, -1]] + [[0] * 4] * 3, 0)
    test.check("dequantizer at QP 0", d[0] == [160, -91, 0, -13], str(d))
    r, _ = inverse_transform(d)
    test.check("inverse transform returns the ramp", r == ramp, str(r))

    # Quantize residual 255 against a prediction of 0
    z = quantize(forward_transform(flat(255)), 0)
    test.check("largest level at QP 0 is 1632", z[0][0] == 1632, str(z[0][0]))

    # Bound the dequantized values over every QP and class
    widest = 0
    for qp in range(52):
        for cls, peak in enumerate((16 * 255, 36 * 255, 24 * 255)):
            qbits = 15 + qp // 6
            level = (peak * QUANT_MF[qp % 6][cls] + (1 << qbits) // 3) >> qbits
            widest = max(widest, (level * DEQUANT_V[qp % 6][cls]) << (qp // 6))
    test.check("dequantized values fit 16 bits signed", widest < 32768, str(widest))

    rng = random.Random(7)
    error = 0
    for _ in range(2000):
        x = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
        r, _ = inverse_transform(dequantize(quantize(forward_transform(x), 0), 0))
        error = max(error, max(abs(r[i][j] - x[i][j]) for i in range(4) for j in range(4)))
    test.check("QP 0 round trip within 1 of the residual", error <= 1, "worst %d" % error)


def selftest_macroblock(test):
    desc = Descriptor(0, 0, 0, 20, False, False, False, False, True, True)
    mb = Macroblock(desc, ContextConfig(0, 1, True), 0)
    mb.words = [0x80808080] * BEATS_PER_MB
    encoded = encode_macroblock(mb, Neighbors([0] * 20, 0, [0] * 16, [0] * 4, [0] * 4))
    test.check("flat macroblock gives zero levels",
               all(b.coded == 0 for b in encoded.blocks) and encoded.recon == [[128] * 16] * 16)

    # Load the top row and modes of the column above
    store = NeighborStore()
    store.write_bank(2 * 300, pack_bytes(range(8)))
    store.write_bank(2 * 300 + 1, pack_bytes(range(8, 16)))
    store.write_bank(2 * 301, pack_bytes(range(16, 24)))
    store.write_modes(300, 0x8421, 0xFFFF)
    mb.column = 300
    neighbors = load_neighbors(store, mb)
    test.check("top row and modes from the column above",
               neighbors.top == list(range(20)) and neighbors.top_modes == [1, 2, 4, 8])

    places = [bank_place(w) for w in (0, 255, 256, 512, 1535)]
    test.check("bank map", places == [(0, 0), (0, 255), (1, 0), (2, 0), (5, 255)], str(places))


def selftest_ingest(test):
    config = [encode_context(10 * c, 4) for c in range(16)]

    def descriptor(context, mb_x, **flags):
        fields = dict(context=context, mb_x=mb_x, mb_y=0, qp=26, avail_left=False, avail_top=False,
                      avail_topright=False, avail_topleft=False, single=False, first=True)
        fields.update(flags)
        return encode_descriptor(Descriptor(**fields))

    def macroblock(word, last_at=63):
        return [(0, word)] + [(int(i == last_at), 0x10203040) for i in range(last_at + 1)]

    a = decode_descriptor(descriptor(1, 1))
    cases = [
        (dict(avail_left=True, mb_x=2), True),
        (dict(avail_top=True, mb_x=3), True),
        (dict(mb_x=0, first=False), True),
        (dict(avail_left=True, mb_x=2, context=2), False),
        (dict(context=0), False),
    ]
    verdicts = [depends_on(a._replace(**change), a) == expected for change, expected in cases]
    test.check("dependency rule", all(verdicts), str(verdicts))

    # Let (44, 0) meet (0, 1) of its own context, which claims no neighbor inside it
    wide = [encode_context(100, 45)] + [0] * 4 + [encode_context(300, 1)] + [0] * 10
    beats = (macroblock(descriptor(0, 44))
             + macroblock(descriptor(0, 0, mb_y=1, first=False, avail_top=True, avail_topright=True))
             + macroblock(descriptor(5, 0))
             + macroblock(descriptor(0, 1, mb_y=1, first=False, single=True)))
    result = run(wide, beats)
    members = [[mb.desc.context for mb in pair[3]] for pair in result.pairs]
    closes = [pair[4] for pair in result.pairs]
    test.check("one context never pairs with itself",
               members == [[0], [0, 5], [0]] and closes == [65, 194, 259] and result.pairs[1][0] == 66,
               "%s closing at %s" % (members, closes))

    beats = (macroblock(descriptor(0, 0))
             + [(1, descriptor(1, 0))]
             + macroblock(descriptor(1, 0), last_at=10)
             + macroblock(descriptor(2, 0, qp=52))
             + macroblock(descriptor(3, 0)))
    result = run(config, beats)
    test.check("framing and descriptor errors, dropped candidate",
               result.status == (2, 2, 1) and len(result.pairs) == 1 and result.pairs[0][1] == 128,
               str(result.status))

    # Close A's pair by dependent candidates that are dropped later, then drop one of another context
    beats = (macroblock(descriptor(0, 0))
             + macroblock(descriptor(0, 1, qp=52))
             + macroblock(descriptor(1, 0))
             + macroblock(descriptor(1, 1, first=False), last_at=5)
             + macroblock(descriptor(2, 0))
             + macroblock(descriptor(3, 4))
             + macroblock(descriptor(3, 0, single=True)))
    result = run(config, beats)
    members = [[mb.desc.context for mb in pair[3]] for pair in result.pairs]
    starts = [pair[0] for pair in result.pairs]
    closes = [pair[4] for pair in result.pairs]
    test.check("dropped dependent candidate closes the pair",
               result.status == (4, 1, 2) and members == [[0], [1], [2, 3]]
               and starts == [0, 130, 202] and closes == [65, 195, 396],
               "status %s, %s from %s to %s" % (result.status, members, starts, closes))


def selftest():
    test = SelfTest()
    for part in (selftest_tables, selftest_prediction, selftest_decision, selftest_transform,
                 selftest_macroblock, selftest_ingest):
        part(test)
    print("%d passed, %d failed" % (test.passed, test.failed))
    return test.failed == 0


# Trace of a vector case

def read_hex(path, digits):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> (4 * digits - 4) == 0xF:
                return values
            values.append(value & ((1 << (4 * digits - 4)) - 1))
    raise ModelError("%s has no end line" % path)


def trace(prefix):
    config = read_hex(prefix + ".cfg.hex", 9)
    beats = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(prefix + ".in.hex", 10)]
    result = run(config, beats)

    for beat, reason in result.dropped:
        print("dropped macroblock at beat %d: %s" % (beat, reason))
    blocks = iter(result.blocks)
    for number, (first, _, _, members, last) in enumerate(result.pairs):
        names = ["c%d (%d, %d)" % (mb.desc.context, mb.desc.mb_x, mb.desc.mb_y) for mb in members]
        print("pair %d from beat %d to %d: %s" % (number, first, last, " + ".join(names)))
        for name in names:
            for _ in range(16):
                block = next(blocks)
                print("  %s block %2d: mode %d, mpm %d, coded %d, widest level %d"
                      % (name, block.index, block.mode, block.mpm, block.coded, block.peak_level))
    print("MB_COUNT %d, FRAMING_ERRORS %d, CONFIG_ERRORS %d" % result.status)


def main():
    parser = argparse.ArgumentParser(description="Zunyite-IMD reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model against known H.264 facts")
    parser.add_argument("--trace", metavar="PREFIX", help="print the pairs and block decisions of a case, "
                        "for example tests/cases/errors")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if args.trace:
        trace(args.trace)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
