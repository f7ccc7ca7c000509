#!/usr/bin/env python3
"""Write stimulus and expected results for the block path unit test."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import zunyite_model as model  # noqa: E402

MB_LINES = 25
SOURCE_STYLES = ("random", "flat", "smooth", "extreme", "near", "diagonal", "high_row")
HIGH_ROW = (1, -2, 2, -1)


def source_pixels(rng, style, neighbors):
    if style == "flat":
        level = rng.choice((0, 255, rng.randrange(256)))
        return [[level] * 16 for _ in range(16)]
    if style == "smooth":
        base, dx, dy = rng.randrange(256), rng.randrange(-8, 9), rng.randrange(-8, 9)
        return [[min(255, max(0, base + dx * x + dy * y + rng.randrange(-2, 3))) for x in range(16)]
                for y in range(16)]
    if style == "extreme":
        return [[255 * ((x + y + rng.randrange(2)) & 1) for x in range(16)] for y in range(16)]
    if style == "diagonal":
        # Continues the neighbors down and to the right, so the corner decides block 0
        def edge(x, y):
            if x > y:
                return neighbors.top[x - y - 1]
            if x < y:
                return neighbors.left[y - x - 1]
            return neighbors.corner
        return [[min(255, max(0, edge(x, y) + rng.randrange(-1, 2))) for x in range(16)] for y in range(16)]
    if style == "high_row":
        # Flat neighbors leave the residual of block 0 in the last coefficient row alone
        base, scale = neighbors.corner, [rng.randrange(1, 4) for _ in range(16)]
        return [[base + scale[x] * HIGH_ROW[y % 4] for x in range(16)] for y in range(16)]
    if style == "near":
        # Close to the neighbors, so the directional modes compete closely
        return [[min(255, max(0, (neighbors.top[x] + neighbors.left[y]) // 2 + rng.randrange(-3, 4)))
                 for x in range(16)] for y in range(16)]
    return [[rng.randrange(256) for _ in range(16)] for _ in range(16)]


def make_macroblock(rng, context):
    qp = rng.choice((0, 51, 12, 28, rng.randrange(52), rng.randrange(52)))
    style = rng.choice(SOURCE_STYLES)
    flags = [style == "diagonal" or rng.random() < 0.7 for _ in range(4)]
    desc = model.Descriptor(context=context, mb_x=0, mb_y=0, qp=qp,
                            avail_left=flags[0], avail_top=flags[1], avail_topright=flags[2],
                            avail_topleft=flags[3], single=False, first=False)
    neighbors = model.Neighbors(
        top=[rng.randrange(256) for _ in range(20)],
        corner=rng.randrange(256),
        left=[rng.randrange(256) for _ in range(16)],
        top_modes=[rng.randrange(9) for _ in range(4)],
        left_modes=[rng.randrange(9) for _ in range(4)],
    )
    if style == "high_row":
        qp = rng.randrange(16)
        level = rng.randrange(8, 248)
        neighbors = neighbors._replace(top=[level] * 20, corner=level, left=[level] * 16)
    pixels = source_pixels(rng, style, neighbors)
    mb = model.Macroblock(desc, model.ContextConfig(base=0, width=1, enable=True), 0)
    mb.words = [model.pack_bytes(pixels[beat // 4][4 * (beat % 4):4 * (beat % 4) + 4]) for beat in range(64)]
    return mb, neighbors, pixels


def macroblock_lines(mb, neighbors, pixels):
    desc = mb.desc
    avail = int(desc.avail_left) | int(desc.avail_top) << 1 | int(desc.avail_topright) << 2 \
        | int(desc.avail_topleft) << 3
    top, left, modes = neighbors.top, neighbors.left, neighbors.left_modes
    lines = [
        desc.context | desc.qp << 4 | avail << 10,
        model.pack_bytes(top[0:8]),
        model.pack_bytes(top[8:16]),
        model.pack_bytes(top[16:20]),
        model.pack_bytes(left[0:8]),
        model.pack_bytes(left[8:16]),
        neighbors.corner | modes[0] << 8 | modes[1] << 12,
        modes[2] | modes[3] << 4,
        sum(mode << (4 * k) for k, mode in enumerate(neighbors.top_modes)),
    ]
    for index in range(16):
        bx, by = model.BLOCK_POSITION[index]
        block = [pixels[4 * by + y][4 * bx + x] for y in range(4) for x in range(4)]
        lines.append(model.pack_bytes(block))
    assert len(lines) == MB_LINES
    return lines


def block_lines(mb_index, context, block):
    levels = [sum((block.levels[row][j] & 0xFFFF) << (16 * j) for j in range(4)) for row in range(4)]
    recon = [model.pack_bytes(block.recon[row]) for row in range(4)]
    bottom = recon[3]
    right = model.pack_bytes([block.recon[y][3] for y in range(4)])
    fields = (context | block.index << 4 | (block.flag << 3 | block.rem) << 8 | block.coded << 12
              | block.mode << 16 | mb_index << 20 | bottom << 32 | right << 64)
    return [levels[0] | levels[1] << 64, levels[2] | levels[3] << 64,
            recon[0] | recon[1] << 32 | recon[2] << 64 | recon[3] << 96, fields]


def write_hex(path, lines, digits):
    with open(path, "w") as stream:
        for line in lines:
            stream.write("%0*x\n" % (digits, line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    pair_lines, mb_lines, expect_lines = [], [], []
    blocks = 0
    for pair in range(args.pairs):
        has_b = pair % 5 != 3
        gap = 0 if pair % 3 else rng.choice((0, 1, 7, 40))
        pair_lines.append(gap << 1 | int(has_b))
        encoded = []
        for mb_index in range(2):
            mb, neighbors, pixels = make_macroblock(rng, rng.randrange(16))
            mb_lines += macroblock_lines(mb, neighbors, pixels)
            encoded.append((mb.desc.context, model.encode_macroblock(mb, neighbors)))
        for slot in range(32):
            mb_index = slot % 2
            if mb_index and not has_b:
                continue
            context, result = encoded[mb_index]
            expect_lines += block_lines(mb_index, context, result.blocks[slot // 2])
            blocks += 1

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "pairs.hex"), pair_lines, 8)
    write_hex(os.path.join(args.out, "macroblocks.hex"), mb_lines, 32)
    write_hex(os.path.join(args.out, "expected.hex"), expect_lines, 32)
    print("block path vectors: %d pairs, %d blocks, seed %d" % (args.pairs, blocks, args.seed))


if __name__ == "__main__":
    main()
