#!/usr/bin/env python3
"""Zunyite-IMD test vectors."""

import argparse
import os
import random
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zunyite_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPO, "tests", "cases")
SUFFIXES = ("cfg", "in", "coef", "recon", "pairs", "status")


# Pixel content

def clip(value):
    return min(255, max(0, value))


def random_walk(rng, length, step):
    values = [rng.randrange(40, 216)]
    for _ in range(length - 1):
        values.append(clip(values[-1] + rng.choice((-1, 1)) * rng.randrange(step // 2, step + 1)))
    return values


DIRECTION = {
    0: lambda x, y: x,
    1: lambda x, y: y,
    3: lambda x, y: x + y,
    4: lambda x, y: x - y,
    5: lambda x, y: 2 * x - y,
    6: lambda x, y: 2 * y - x,
    7: lambda x, y: 2 * x + y,
    8: lambda x, y: x + 2 * y,
}


def pattern(rng, kind):
    """Return a pixel function of the coordinates within one macroblock."""
    if kind == "noise":
        return lambda x, y: rng.randrange(256)
    if kind == "flat":
        level = rng.randrange(256)
        return lambda x, y: level
    if kind.startswith("gradient"):
        slope = {"gradient_h": (1, 0), "gradient_v": (0, 1), "gradient_d": (1, 1), "gradient_a": (1, -1)}[kind]
        scale = rng.choice((-6, -3, -2, 2, 3, 6))
        offset = rng.randrange(256)
        return lambda x, y: clip(offset + scale * (slope[0] * x + slope[1] * y))
    if kind == "edge":
        low, high = rng.randrange(0, 100), rng.randrange(156, 256)
        a, b = rng.choice(((1, 0), (0, 1), (1, 1), (1, -1), (2, 1), (1, 2)))
        cut = rng.randrange(-8, 24)
        return lambda x, y: high if a * x + b * y > cut else low
    if kind.startswith("direction"):
        direction = DIRECTION[int(kind[-1])]
        profile = random_walk(rng, 64, rng.choice((12, 24, 40)))
        return lambda x, y: profile[direction(x, y) + 16]
    if kind == "checker":
        period, phase = rng.choice((1, 2, 4)), rng.randrange(2)
        return lambda x, y: 255 * ((x // period + y // period + phase) & 1)
    if kind == "stripes":
        vertical, phase = rng.randrange(2), rng.randrange(2)
        return lambda x, y: 255 * (((x if vertical else y) + phase) & 1)
    if kind == "binary":
        return lambda x, y: 255 * rng.randrange(2)
    if kind == "block_checker":
        phase = rng.randrange(2)
        return lambda x, y: 255 * ((x // 4 + y // 4 + phase) & 1)
    if kind in ("black", "white"):
        level = 255 if kind == "white" else 0
        return lambda x, y: level
    raise ValueError(kind)


def paint(rng, width, height, kinds):
    """Return a frame of 16 x 16 macroblocks with one pattern kind per macroblock."""
    image = [[0] * (16 * width) for _ in range(16 * height)]
    for y in range(height):
        for x in range(width):
            pixel = pattern(rng, kinds(x, y))
            for row in range(16 * y, 16 * y + 16):
                for column in range(16 * x, 16 * x + 16):
                    image[row][column] = pixel(column % 16, row % 16)
    return image


def macroblock_words(image, x, y):
    words = []
    for beat in range(64):
        row, column = 16 * y + beat // 4, 16 * x + 4 * (beat % 4)
        words.append(model.pack_bytes(image[row][column:column + 4]))
    return words


# Beat streams

class Stream:
    def __init__(self):
        self.beats = []

    def good(self, desc, words):
        self.beats.append((0, model.encode_descriptor(desc)))
        self.beats += [(int(i == 63), word) for i, word in enumerate(words)]

    def last_on_descriptor(self, desc):
        self.beats.append((1, model.encode_descriptor(desc)))

    def early_last(self, desc, words, beat):
        self.beats.append((0, model.encode_descriptor(desc)))
        self.beats += [(int(i == beat), word) for i, word in enumerate(words[:beat + 1])]

    def missing_last(self, desc, words, extra):
        self.beats.append((0, model.encode_descriptor(desc)))
        self.beats += [(0, word) for word in words]
        self.beats += [(int(i == extra - 1), 0x5A5A5A5A ^ i) for i in range(extra)]


def descriptor(context, x, y, qp, width, top_row=0, first=False, single=False, **override):
    """Descriptor with every neighbor inside the frame or slice claimed."""
    has_top = y > top_row
    fields = dict(
        context=context, mb_x=x, mb_y=y, qp=qp,
        avail_left=x > 0,
        avail_top=has_top,
        avail_topright=has_top and x < width - 1,
        avail_topleft=has_top and x > 0,
        single=single, first=first,
    )
    fields.update(override)
    return model.Descriptor(**fields)


def noise_words(rng):
    return [rng.getrandbits(32) for _ in range(64)]


MIXED_KINDS = ("noise", "flat", "gradient_h", "gradient_v", "gradient_d", "gradient_a", "edge",
               "direction0", "direction1", "direction3", "direction4", "direction5", "direction6",
               "direction7", "direction8")


# Cases

def case_workload(rng):
    config = [0] * 16

    # Place frames across the bank boundaries at columns 128, 256 and 512 and on column 767
    bases = (0, 48, 126, 174, 222, 254, 302, 350, 398, 446, 510, 558, 606, 654, 702, 765)
    images, qps = [], []
    for context, base in enumerate(bases):
        config[context] = model.encode_context(base, 3)
        images.append(paint(rng, 3, 2, lambda x, y: rng.choice(MIXED_KINDS)))
        qps.append((51 * context + 7) // 15)

    # Send the contexts round robin, one position at a time
    stream = Stream()
    for y in range(2):
        for x in range(3):
            for context in range(16):
                final = (x, y, context) == (2, 1, 15)
                desc = descriptor(context, x, y, qps[context], 3, first=(x, y) == (0, 0), single=final)
                stream.good(desc, macroblock_words(images[context], x, y))
    return config, stream.beats


def case_one_context(rng):
    context = 6
    config = [0] * 16
    config[context] = model.encode_context(380, 3)

    stream = Stream()
    for width, height in ((1, 3), (2, 2), (3, 2)):
        image = paint(rng, width, height, lambda x, y: rng.choice(MIXED_KINDS))
        for y in range(height):
            for x in range(width):
                desc = descriptor(context, x, y, rng.randrange(8, 45), width, first=(x, y) == (0, 0),
                                  single=(x, y) == (width - 1, height - 1))
                stream.good(desc, macroblock_words(image, x, y))
    return config, stream.beats


def case_slices(rng):
    config = [0] * 16
    config[0] = model.encode_context(40, 4)
    config[1] = model.encode_context(700, 4)
    image = paint(rng, 4, 4, lambda x, y: rng.choice(MIXED_KINDS))

    # Interleave slice 0 (rows 0-1) and slice 1 (rows 2-3)
    stream = Stream()
    for index in range(8):
        for context, top_row, qp in ((0, 0, 26), (1, 2, 32)):
            x, y = index % 4, top_row + index // 4
            desc = descriptor(context, x, y, qp, 4, top_row=top_row, first=index == 0, single=index == 7)
            stream.good(desc, macroblock_words(image, x, y))
    return config, stream.beats


def case_b_then_a(rng):
    config = [0] * 16
    config[0] = model.encode_context(150, 4)
    config[1] = model.encode_context(600, 4)

    # Send c0, c1, c1, c0, c0, c1, ... so that each A follows its left neighbor as B,
    # then frames 1 wide in the same order so that each A lies below the previous B
    stream = Stream()
    for width, height in ((4, 2), (1, 4)):
        images = [paint(rng, width, height, lambda x, y: rng.choice(MIXED_KINDS)) for _ in range(2)]
        sent = [0, 0]
        for position in range(2 * width * height):
            context = (position + 1) // 2 % 2
            x, y = sent[context] % width, sent[context] // width
            sent[context] += 1
            desc = descriptor(context, x, y, (20, 34)[context], width, first=(x, y) == (0, 0))
            stream.good(desc, macroblock_words(images[context], x, y))
    return config, stream.beats


def case_errors(rng):
    config = [0] * 16
    config[0] = model.encode_context(100, 4)
    config[1] = model.encode_context(200, 4)
    config[2] = model.encode_context(300, 2, enable=False)
    config[3] = model.encode_context(400, 0)
    config[4] = model.encode_context(760, 9)
    config[5] = model.encode_context(500, 2)
    images = [paint(rng, 4, 2, lambda x, y: rng.choice(MIXED_KINDS)) for _ in range(2)]
    image5 = paint(rng, 2, 3, lambda x, y: rng.choice(MIXED_KINDS))
    stream = Stream()

    def good(context, x, y, **flags):
        desc = descriptor(context, x, y, 28, 4, first=(x, y) == (0, 0), **flags)
        stream.good(desc, macroblock_words(images[context], x, y))

    def bad(context, x, y, qp=28, **flags):
        desc = descriptor(context, x, y, qp, 4, **flags)
        stream.good(desc, noise_words(rng))

    # Break the framing of a would-be A, a B candidate and another A
    good(0, 0, 0)
    good(1, 0, 0)
    stream.last_on_descriptor(descriptor(0, 1, 0, 28, 4))
    good(0, 1, 0)
    stream.early_last(descriptor(1, 1, 0, 28, 4), noise_words(rng), 20)
    good(1, 1, 0)
    stream.missing_last(descriptor(0, 2, 0, 28, 4), noise_words(rng), 3)
    good(0, 2, 0)

    # Offer bad B candidates while c0 (2, 0) waits
    bad(2, 0, 0, first=True)
    bad(3, 0, 0, first=True)
    bad(4, 0, 0, first=True)
    bad(1, 4, 0)
    bad(1, 2, 0, qp=52)
    good(1, 2, 0)

    # Send bad descriptors with no A waiting
    bad(1, 0, 1, avail_left=True)
    bad(1, 0, 1, avail_topleft=True)
    bad(1, 3, 0, avail_topright=True)
    good(0, 3, 0)
    good(1, 3, 0)

    # Follow a dropped candidate with a dependent one that closes the pair and is dropped too
    good(0, 0, 1)
    bad(1, 4, 1)
    bad(0, 5, 1)
    good(0, 1, 1)
    good(1, 0, 1)
    good(0, 2, 1)
    good(1, 1, 1)
    good(0, 3, 1)
    good(1, 2, 1)
    good(1, 3, 1, single=True)

    # Chain dependencies by left, top-right and top-left alone in context 5, and let a dependent
    # candidate with a bad QP, an early pix_in_last or a missing one close each waiting A. A
    # descriptor carrying pix_in_last is no candidate and leaves the window open.
    for x, y, flags in ((0, 0, {}), (1, 0, {}), (0, 1, {}),
                        (1, 2, dict(avail_left=False, avail_top=False, avail_topleft=True, single=True))):
        desc = descriptor(5, x, y, 24, 2, first=(x, y) == (0, 0), **flags)
        stream.good(desc, macroblock_words(image5, x, y))
        if (x, y) == (0, 0):
            stream.good(descriptor(5, 1, 0, 52, 2), noise_words(rng))
        elif (x, y) == (1, 0):
            stream.last_on_descriptor(descriptor(5, 0, 1, 24, 2))
            stream.early_last(descriptor(5, 0, 1, 24, 2), noise_words(rng), 40)
        elif (x, y) == (0, 1):
            stream.missing_last(descriptor(5, 1, 1, 24, 2), noise_words(rng), 2)
    return config, stream.beats


def case_dependent(rng):
    config = [0] * 16
    bases = (0, 47, 95, 127, 191, 255, 300, 383, 447, 511, 560, 600, 640, 700, 720, 766)
    for context, base in enumerate(bases):
        config[context] = model.encode_context(base, 2)

    # Close A's window by each kind of dependent candidate, in every context
    stream = Stream()
    for context in range(16):
        qp = rng.randrange(52)
        images = [paint(rng, 2, 2, lambda x, y: rng.choice(MIXED_KINDS)) for _ in range(2)]

        def good(x, y, image=0, **flags):
            desc = descriptor(context, x, y, qp, 2, first=(x, y) == (0, 0), **flags)
            stream.good(desc, macroblock_words(images[image], x, y))

        # Left, a candidate beyond the width, top-right, left, then a new frame claiming the top-right
        good(0, 0)
        good(1, 0)
        stream.good(descriptor(context, 2, 0, qp, 2), noise_words(rng))
        good(0, 1)
        good(1, 1)
        good(0, 0, image=1, single=True, avail_topright=True)
    return config, stream.beats


def case_qp_sweep(rng):
    config = [0] * 16
    for context, base in enumerate((60, 260, 460, 660)):
        config[context] = model.encode_context(base, 7)

    # Place solid macroblocks against the opposite level for the largest levels
    layouts = (
        (("black",) * 7, ("black", "white", "binary", "white", "checker", "white", "block_checker")),
        (("white",) * 7, ("white", "black", "checker", "black", "stripes", "black", "binary")),
        (("checker",) * 7, ("binary", "stripes", "block_checker", "checker", "binary", "stripes", "checker")),
        (("binary",) * 7, ("noise", "checker", "binary", "block_checker", "stripes", "noise", "checker")),
    )
    images = [paint(rng, 7, 2, lambda x, y, rows=rows: rows[y][x]) for rows in layouts]

    # Give the low QPs to macroblocks with left and top neighbors
    order = [(context, x, y) for y in range(2) for x in range(7) for context in range(4)]
    inner = [key for key in order if key[1] > 0 and key[2] > 0]
    outer = [key for key in order if key not in inner]
    qps = dict(zip(inner + outer, list(range(52)) + [rng.randrange(52) for _ in range(4)]))

    stream = Stream()
    for context, x, y in order:
        desc = descriptor(context, x, y, qps[(context, x, y)], 7, first=(x, y) == (0, 0))
        stream.good(desc, macroblock_words(images[context], x, y))
    return config, stream.beats


def case_wide_frame(rng):
    context, width = 9, 45
    config = [0] * 16
    config[context] = model.encode_context(100, width)
    image = paint(rng, width, 2, lambda x, y: rng.choice(MIXED_KINDS))
    tail = paint(rng, 3, 2, lambda x, y: rng.choice(MIXED_KINDS))
    stream = Stream()

    # Send row 0, whose end (44, 0) meets (0, 1) with the top and top-right claimed
    for y, columns in ((0, range(width)), (1, range(3))):
        for x in columns:
            desc = descriptor(context, x, y, rng.randrange(10, 40), width, first=(x, y) == (0, 0),
                              avail_topleft=y > 0 and x > 0)
            stream.good(desc, macroblock_words(image, x, y))

    # End the frame at (43, 29) and (44, 29), with single on the last one only
    for x, y in ((42, 28), (43, 28), (44, 28), (42, 29), (43, 29), (44, 29)):
        claims = dict(avail_left=x > 42) if y == 28 else dict(avail_left=x > 42, avail_topleft=x > 42)
        desc = descriptor(context, x, y, rng.randrange(10, 40), width, top_row=28, single=(x, y) == (44, 29),
                          **claims)
        stream.good(desc, macroblock_words(tail, x - 42, y - 28))
    return config, stream.beats


def case_slice_start(rng):
    config = [0] * 16
    config[0] = model.encode_context(0, 5)
    config[1] = model.encode_context(120, 5)
    rows = {0: (0, 1), 1: (34, 35)}
    images = {context: paint(rng, 5, 2, lambda x, y: rng.choice(MIXED_KINDS)) for context in rows}

    # Open slice 1 at row 34 with first and no neighbors, right after slice 0's first macroblock
    stream = Stream()
    order = [0] + [1, 1, 0] * 3 + [0, 1, 0, 0, 1, 1, 0, 0, 1, 0]
    for frame in range(2):
        sent = {0: 0, 1: 0}
        for context in order:
            x, row = sent[context] % 5, sent[context] // 5
            sent[context] += 1
            y = rows[context][row]
            desc = descriptor(context, x, y, (24, 33)[context], 5, top_row=rows[context][0],
                              first=(x, row) == (0, 0), single=sent[context] == 10)
            stream.good(desc, macroblock_words(images[context], x, row))
    return config, stream.beats


CASES = (
    ("workload", 11, case_workload),
    ("one_context", 12, case_one_context),
    ("slices", 13, case_slices),
    ("b_then_a", 14, case_b_then_a),
    ("errors", 15, case_errors),
    ("qp_sweep", 16, case_qp_sweep),
    ("dependent", 17, case_dependent),
    ("wide_frame", 18, case_wide_frame),
    ("slice_start", 19, case_slice_start),
)


# Vector files

def hex_lines(values, digits):
    lines = ["%0*X" % (digits, (1 << (4 * digits - 4)) | value) for value in values]
    lines.append("F" + "0" * (digits - 1))
    return lines


def vector_files(config, beats, result):
    coef = [beat.context << 88 | beat.block << 84 | beat.row << 80 | beat.mode << 76 | beat.coded << 72 | beat.data
            for beat in result.coef]
    recon = [beat.context << 40 | beat.block << 36 | beat.row << 32 | beat.data for beat in result.recon]
    pairs = [last << 48 | first << 32 | coef_count << 16 | recon_count
             for first, coef_count, recon_count, _, last in result.pairs]
    return {
        "cfg": hex_lines(config, 9),
        "in": hex_lines([last << 32 | data for last, data in beats], 10),
        "coef": hex_lines(coef, 24),
        "recon": hex_lines(recon, 12),
        "pairs": hex_lines(pairs, 17),
        "status": hex_lines(result.status, 9),
    }


def independent(config, beats, result):
    """Check that the outputs do not depend on earlier memory contents or working copies."""
    rng = random.Random(99)
    copies = [model.ContextConfig(rng.randrange(700), rng.randrange(1, 60), True) for _ in range(16)]
    other = model.run(config, beats, fill_seed=12345, copies=copies)
    return (other.coef == result.coef and other.recon == result.recon
            and [p[:3] + p[4:] for p in other.pairs] == [p[:3] + p[4:] for p in result.pairs] and other.status == result.status)


def summary(name, beats, result):
    blocks = result.blocks
    modes = Counter(block.mode for block in blocks)
    coded = Counter(block.coded for block in blocks)
    flags = Counter(block.flag for block in blocks)
    alone = sum(1 for pair in result.pairs if len(pair[3]) == 1)
    lines = [
        "case %s: %d beats, %d macroblocks, %d pairs (%d alone), %d coefficient and %d reconstructed beats"
        % (name, len(beats), result.status[0], len(result.pairs), alone, len(result.coef), len(result.recon)),
        "  status MB_COUNT %d, FRAMING_ERRORS %d, CONFIG_ERRORS %d" % result.status,
        "  modes %s" % " ".join("%d:%d" % (mode, modes[mode]) for mode in range(9)),
        "  coded 0:%d 1:%d, most probable mode taken %d of %d" % (coded[0], coded[1], flags[1], len(blocks)),
        "  widest level %d, dequantized %d, inverse transform %d" % (
            max(b.peak_level for b in blocks), max(b.peak_dequant for b in blocks),
            max(b.peak_inverse for b in blocks)),
    ]
    return "\n".join(lines), modes, coded


def build(name, seed, make):
    config, beats = make(random.Random(seed))
    result = model.run(config, beats)
    text, modes, coded = summary(name, beats, result)
    print(text)

    problems = []
    if result.waiting is not None:
        problems.append("a macroblock is left waiting at the end")
    if not independent(config, beats, result):
        problems.append("outputs depend on memory contents from before the case")
    if name == "workload" and (len(modes) < 9 or len(coded) < 2):
        problems.append("not every mode or coded value occurs")
    if name == "workload" and any(len(pair[3]) < 2 for pair in result.pairs):
        problems.append("a pair is not full")
    if name == "qp_sweep":
        used = {mb.desc.qp for pair in result.pairs for mb in pair[3]}
        if used != set(range(52)):
            problems.append("QPs missing: %s" % sorted(set(range(52)) - used))
    if max(pair[4] for pair in result.pairs) >= 1 << 16:
        problems.append("beat index beyond 16 bits")
    return vector_files(config, beats, result), problems


def write_case(folder, name, files):
    for suffix in SUFFIXES:
        path = os.path.join(folder, "%s.%s.hex" % (name, suffix))
        with open(path, "w") as stream:
            stream.write("// Generated by model/cases.py (case %s); do not edit\n" % name)
            stream.write("\n".join(files[suffix]) + "\n")


def generate(folder):
    failed = False
    for name, seed, make in CASES:
        files, problems = build(name, seed, make)
        for problem in problems:
            print("  ERROR %s" % problem)
        failed |= bool(problems)
        write_case(folder, name, files)
    return not failed


def compare(generated, committed):
    differences = []
    for name, _, _ in CASES:
        for suffix in SUFFIXES:
            filename = "%s.%s.hex" % (name, suffix)
            new_path = os.path.join(generated, filename)
            old_path = os.path.join(committed, filename)
            if not os.path.exists(old_path):
                differences.append("%s is missing" % filename)
                continue
            with open(new_path) as new, open(old_path) as old:
                if new.read() != old.read():
                    differences.append("%s differs" % filename)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the Zunyite-IMD test vectors")
    parser.add_argument("--check", action="store_true", help="fail if tests/cases differs from a fresh run")
    args = parser.parse_args()

    if not args.check:
        os.makedirs(CASES_DIR, exist_ok=True)
        ok = generate(CASES_DIR)
        print("vectors written to %s" % os.path.relpath(CASES_DIR, REPO))
        return 0 if ok else 1

    with tempfile.TemporaryDirectory() as folder:
        ok = generate(folder)
        differences = compare(folder, CASES_DIR)
    for difference in differences:
        print("MISMATCH %s" % difference)
    checked = len(CASES) * len(SUFFIXES)
    print("%d passed, %d failed" % (checked - len(differences), len(differences)))
    return 0 if ok and not differences else 1


if __name__ == "__main__":
    sys.exit(main())
