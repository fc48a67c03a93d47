import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mtb_model as model
from mtb_model import Config, Triangle, evaluate, make_config

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SETS = ("workload", "random", "oversize", "corners", "msaa", "config")

results = {"passed": 0, "failed": 0}


def check(name, actual, expected):
    if actual == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s: got %r, expected %r" % (name, actual, expected))


# binary32 bits of pixel coordinates given in 1/256 pixel, for the identity viewport
def pixels(*values):
    return [model.float_bits(Fraction(value, 256)) for value in values]


def flat(x0, y0, x1, y1, x2, y2, w=(0x3F800000,) * 3, flags=0, seq=0):
    xs = pixels(x0, x1, x2)
    ys = pixels(y0, y1, y2)
    return Triangle([xs[0], ys[0], w[0], xs[1], ys[1], w[1], xs[2], ys[2], w[2]], seq, flags)


def stamp_word(seq, column, row, shape, offsets):
    # packed from the interface table, independently of the model's encoder
    word = seq | (column & 0x7FFF) << 16 | (row & 0x7FFF) << 31 | shape << 46
    for position, offset in zip((50, 63, 76, 89, 102, 115), offsets):
        word |= (offset & 0x1FFF) << position
    return word


# arithmetic, typed in

def test_arithmetic():
    check("recip 3", model.fp_reciprocal(0x40400000), 0x3EAAAAAB)
    check("recip 2", model.fp_reciprocal(0x40000000), 0x3F000000)
    check("recip -inf", model.fp_reciprocal(0xFF800000), 0x80000000)
    check("recip nan payload", model.fp_reciprocal(0xFFC12345), 0x7FC00000)
    check("recip 2^126", model.fp_reciprocal(0x7E800000), 0x00800000)
    check("recip above 2^126 flushes", model.fp_reciprocal(0x7E800001), 0x00000000)
    check("recip denormal", model.fp_reciprocal(0x00000003), 0x7F800000)

    check("mul denormal flushed", model.fp_multiply(0x00000001, 0x7F000000), 0x00000000)
    check("mul negative denormal", model.fp_multiply(0x80000001, 0x3F800000), 0x80000000)
    check("mul zero times inf", model.fp_multiply(0x80000000, 0x7F800000), 0x7FC00000)
    check("mul rounds up to 2^-126", model.fp_multiply(0x00800001, 0x3F7FFFFE), 0x00800000)
    check("mul below 2^-126 flushes", model.fp_multiply(0x00800000, 0x3F7FFFFE), 0x00000000)
    check("mul rounds up to 2^128", model.fp_multiply(0x7F000001, 0x3FFFFFFE), 0x7F800000)
    check("mul largest finite", model.fp_multiply(0x7F000000, 0x3FFFFFFF), 0x7F7FFFFF)
    check("mul tie up to even", model.fp_multiply(0x3F800001, 0x3FC00000), 0x3FC00002)
    check("mul tie down to even", model.fp_multiply(0x3F800003, 0x3FC00000), 0x3FC00004)

    check("fma single rounding", model.fp_fma(0x3F800001, 0x3F7FFFFF, 0xBF800000), 0x337FFFFE)
    check("fma cancel to +0", model.fp_fma(0x3F800000, 0x3F800000, 0xBF800000), 0x00000000)
    check("fma -0 plus -0", model.fp_fma(0x80000000, 0x3F800000, 0x80000000), 0x80000000)
    check("fma -0 plus +0", model.fp_fma(0x80000000, 0x3F800000, 0x00000000), 0x00000000)
    check("fma inf minus inf", model.fp_fma(0x7F800000, 0x3F800000, 0xFF800000), 0x7FC00000)
    check("fma inf plus finite", model.fp_fma(0x7F800000, 0xBF800000, 0x3F800000), 0xFF800000)
    check("fma zero times inf", model.fp_fma(0x00000000, 0x7F800000, 0x3F800000), 0x7FC00000)
    check("fma tie at 16384", model.fp_fma(0x3A800000, 0x3F800000, 0x46800000), 0x46800000)
    check("fma tie up at 16384", model.fp_fma(0x3B400000, 0x3F800000, 0x46800000), 0x46800002)

    check("snap tie to 0", model.fp_snap(0x3B000000), (True, 0))
    check("snap tie to 2", model.fp_snap(0x3BC00000), (True, 2))
    check("snap tie to -2", model.fp_snap(0xBBC00000), (True, -2))
    check("snap -0", model.fp_snap(0x80000000), (True, 0))
    check("snap largest", model.fp_snap(0x46FFFFFE), (True, (1 << 23) - 1))
    check("snap tie past largest", model.fp_snap(0x46FFFFFF), (False, 1 << 23))
    check("snap smallest", model.fp_snap(0xC7000000), (True, -(1 << 23)))
    check("snap tie to smallest", model.fp_snap(0xC6FFFFFF), (True, -(1 << 23)))
    check("snap past smallest", model.fp_snap(0xC7000001)[0], False)
    check("snap inf", model.fp_snap(0x7F800000)[0], False)
    check("snap nan", model.fp_snap(0x7FC00000)[0], False)


# outcomes, worked by hand

def test_outcomes():
    identity = Config()
    check("reset scissor", identity.scissor, (-32768, 32767, -32768, 32767))
    check("reset region", identity.sample_region, (128, 128, 128, 128))

    # tightened by one pixel on each side: x 712..1330 gives pixels 3..4, y 897..1407 gives row 4
    outcome = evaluate(flat(712, 897, 1330, 1000, 1024, 1407, seq=5), identity)
    check("tighten kind", (outcome.kind, outcome.pixel_box, outcome.layout, outcome.mask),
          (model.STAMPS, (3, 4, 4, 4), "2x2", 0b0011))
    check("tighten stamps", outcome.stamp_words,
          [stamp_word(5, 1, 2, 0b0010, [200, -127, 818, -24, 512, 383]),
           stamp_word(5, 2, 2, 0b0001, [-312, -127, 306, -24, 0, 383])])

    # 4x1 sliver over pixels 0 to 7 of row 10
    outcome = evaluate(flat(128, 2688, 1920, 2688, 1024, 2752, seq=9), identity)
    check("sliver layout", (outcome.layout, outcome.mask), ("4x1", 0b1111))
    check("sliver stamps", outcome.stamp_words,
          [stamp_word(9, c, 5, 0b0011, [128 - 512 * c, 128, 1920 - 512 * c, 128, 1024 - 512 * c, 192])
           for c in range(4)])

    # 1x4 with three live stamps: rows 3 to 6 of column 6
    outcome = evaluate(flat(1600, 778, 1700, 1700, 1650, 1000), identity)
    check("1x4 three", (outcome.layout, outcome.mask, [stamp.shape for stamp in outcome.stamps]),
          ("1x4", 0b0111, [0b0100, 0b0101, 0b0001]))

    # too large: 2 by 3 stamps
    outcome = evaluate(flat(128, 128, 900, 128, 500, 1400), identity)
    check("too large", (outcome.kind, outcome.reason), (model.OVERSIZE, "too large"))

    # culled by tightening alone
    outcome = evaluate(flat(140, 100, 200, 150, 180, 240), identity)
    check("culled", (outcome.kind, outcome.pixel_box[:2], outcome.stamps), (model.CULLED, (1, 0), []))

    # equality does not tighten: a point exactly at the pixel centre
    outcome = evaluate(flat(640, 384, 640, 384, 640, 384), identity)
    check("centre point", (outcome.kind, outcome.pixel_box), (model.STAMPS, (2, 2, 1, 1)))
    outcome = evaluate(flat(641, 384, 641, 384, 641, 384), identity)
    check("point off centre", outcome.kind, model.CULLED)

    # drops come first
    minus_zero = (0x3F800000, 0x80000000, 0x3F800000)
    check("drop -0", evaluate(flat(0, 0, 300, 0, 0, 300, w=minus_zero), identity).kind, model.DROPPED)
    check("drop -0 forced", evaluate(flat(0, 0, 300, 0, 0, 300, w=minus_zero, flags=1), identity).kind,
          model.DROPPED)
    check("drop +denormal", evaluate(flat(0, 0, 300, 0, 0, 300, w=(1, 0x3F800000, 0x3F800000)), identity).kind,
          model.DROPPED)
    check("drop -inf", evaluate(flat(0, 0, 300, 0, 0, 300, w=(0xFF800000,) * 3), identity).kind, model.DROPPED)
    negative_nan = evaluate(flat(0, 0, 300, 0, 0, 300, w=(0xFFC00000, 0x3F800000, 0x3F800000)), identity)
    check("-nan not dropped", (negative_nan.kind, negative_nan.reason), (model.OVERSIZE, "not representable"))
    forced = evaluate(flat(0, 0, 300, 0, 0, 300, flags=0x8001), identity)
    check("forced", (forced.kind, forced.reason), (model.OVERSIZE, "forced"))
    check("flags other bits", evaluate(flat(128, 128, 300, 128, 128, 300, flags=0x8000), identity).kind,
          model.STAMPS)
    infinite_w = evaluate(flat(300, 300, 400, 300, 300, 400, w=(0x7F800000, 0x3F800000, 0x3F800000)), identity)
    check("w = +inf projects to the offset", infinite_w.snapped[:2], [(True, 0), (True, 0)])

    # offsets of exactly 4095 and 4096 against a scissor of columns 0 to 3
    scissor = make_config(scissor=(0, 3, -32768, 32767))
    outcome = evaluate(flat(128, 128, 4095, 200, 300, 160), scissor)
    check("offset 4095", outcome.stamp_words,
          [stamp_word(0, 0, 0, 0b0011, [128, 128, 4095, 200, 300, 160]),
           stamp_word(0, 1, 0, 0b0011, [-384, 128, 3583, 200, -212, 160])])
    outcome = evaluate(flat(128, 128, 4096, 200, 300, 160), scissor)
    check("offset 4096", (outcome.kind, outcome.reason), (model.OVERSIZE, "offsets"))
    outcome = evaluate(flat(128, 128, -4096, 200, 300, 160), scissor)
    check("offset -4096", (outcome.kind, [stamp.offsets[2] for stamp in outcome.stamps]), (model.STAMPS, [-4096]))
    outcome = evaluate(flat(128, 128, -4097, 200, 300, 160), scissor)
    check("offset -4097", (outcome.kind, outcome.reason), (model.OVERSIZE, "offsets"))

    # clamped edges never tighten, and a box outside the scissor is empty
    outcome = evaluate(flat(-600, 128, 200, 150, -50, 200), scissor)
    check("clamped left", outcome.pixel_box[:2], (0, 0))
    check("outside scissor", evaluate(flat(1100, 128, 1300, 150, 1200, 200), scissor).kind, model.CULLED)

    # viewport arithmetic: x = 3, w = 2, scale 4, offset 100 gives X = 106
    viewport = make_config(scale_x=4, offset_x=100, scale_y=-2, offset_y=50)
    two = model.float_bits(2)
    triangle = Triangle([model.float_bits(3), model.float_bits(8), two] * 3)
    check("viewport", evaluate(triangle, viewport).snapped[:2], [(True, 106 * 256), (True, 42 * 256)])

    # 4x msaa region against fractions 32 and 224
    msaa = make_config(samples=4)
    check("4x at limits", evaluate(flat(224, 300, 256 + 32, 300, 250, 400), msaa).pixel_box[:2], (0, 1))
    check("4x past limits", evaluate(flat(225, 300, 256 + 31, 300, 250, 400), msaa).pixel_box[:2], (1, 0))


# properties

def neighbours_bracket(name, bits, exact):
    value = model.float_value(bits)
    lower = model.float_value(bits - 1)
    upper = model.float_value(bits + 1)
    if abs(exact - value) > abs(exact - lower) or abs(exact - value) > abs(exact - upper):
        check(name, hex(bits), "nearest to %s" % exact)
        return
    tie = abs(exact - value) in (abs(exact - lower), abs(exact - upper))
    check(name + " even", bool(tie and bits & 1), False)


def random_normal(rng, low=-20, high=20):
    return (rng.getrandbits(1) << 31) | ((rng.randint(low, high) + 127) << 23) | rng.getrandbits(23)


def test_properties():
    rng = random.Random(77)
    for _ in range(2000):
        w = random_normal(rng, -120, 120) & 0x7FFFFFFF
        neighbours_bracket("reciprocal", model.fp_reciprocal(w), 1 / model.float_value(w))
    for _ in range(2000):
        a, b = random_normal(rng), random_normal(rng)
        neighbours_bracket("multiply", model.fp_multiply(a, b), model.float_value(a) * model.float_value(b))

    fused = 0
    for _ in range(4000):
        a, b = random_normal(rng, -4, 4), random_normal(rng, -4, 4)
        c = random_normal(rng, -2, 6)
        result = model.fp_fma(a, b, c)
        exact = model.float_value(a) * model.float_value(b) + model.float_value(c)
        if exact == 0:
            check("fma zero", result, 0)
            continue
        if result & 0x7FFFFFFF == 0:
            check("fma tiny exact is below 2^-126", abs(exact) < Fraction(2) ** -126, True)
            continue
        neighbours_bracket("fma", result, exact)
        if result != model.fp_fma(model.fp_multiply(a, b), 0x3F800000, c):
            fused += 1
    check("fma differs from multiply then add somewhere", fused > 0, True)

    # exact ties of the multiply go to the even neighbour
    for _ in range(500):
        a = 0x3F800000 | (rng.getrandbits(22) << 1) | 1
        result = model.fp_multiply(a, 0x3FC00000)
        neighbours_bracket("multiply tie", result, model.float_value(a) * Fraction(3, 2))


# formats and the written sets

def test_formats():
    rng = random.Random(78)
    for _ in range(200):
        word = rng.getrandbits(320)
        check("triangle round trip", model.encode_triangle(model.decode_triangle(word)), word)
        config_word = rng.getrandbits(224)
        check("config round trip", model.encode_config(model.decode_config(config_word)), config_word)
        stamp = rng.getrandbits(128)
        check("stamp round trip", model.encode_stamp(model.decode_stamp(stamp)), stamp)
    check("layout 2x2", model.choose_layout(2, 2), "2x2")
    check("layout 4x1", model.choose_layout(4, 1), "4x1")
    check("layout 1x4", model.choose_layout(1, 3), "1x4")
    check("layout none", model.choose_layout(2, 3), "")


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    check(path + " header", lines[0], "// generated by model/gen_cases.py; do not edit")
    return lines[1:]


def test_sets():
    for name in SETS:
        directory = os.path.join(CASES_DIRECTORY, name)
        if not os.path.isdir(directory):
            check(name + " present", False, True)
            continue
        meta = read_hex(os.path.join(directory, "meta.hex"))
        triangles = read_hex(os.path.join(directory, "triangles.hex"))
        configs = read_hex(os.path.join(directory, "configs.hex"))
        expect = read_hex(os.path.join(directory, "expect.hex"))
        count, config_count = int(meta[0], 16), int(meta[1], 16)
        check(name + " sizes", (len(triangles), len(configs), len(expect)),
              (count, config_count, count * config_count))
        check(name + " widths", {len(line) for line in triangles} | {len(line) + 24 for line in configs} |
              {len(line) - 50 for line in expect}, {80})
        check(name + " seq", all((int(line, 16) >> 288) & 0xFFFF == index & 0xFFFF
                                 for index, line in enumerate(triangles)), True)
        mismatches = 0
        for c, config_line in enumerate(configs):
            config = model.decode_config(int(config_line, 16))
            for t, triangle_line in enumerate(triangles):
                word = model.expect_word(evaluate(int(triangle_line, 16), config))
                mismatches += word != int(expect[c * count + t], 16)
        check(name + " expect matches the model", mismatches, 0)


# counted totals

def test_totals():
    identity = Config()
    minus_zero = (0x3F800000, 0x80000000, 0x3F800000)
    negative_nan = (0xFFC00000, 0x3F800000, 0x3F800000)
    typed = [
        flat(0, 0, 300, 0, 0, 300, w=minus_zero, flags=1),
        flat(0, 0, 300, 0, 0, 300, flags=1),
        flat(0, 0, 300, 0, 0, 300, w=negative_nan),
        flat(128, 128, 900, 128, 500, 1400),
        flat(140, 100, 200, 150, 180, 240),
        flat(140, 100, 200, 150, 180, 240, flags=1),
        flat(641, 384, 641, 384, 641, 384),
        flat(640, 384, 640, 384, 640, 384),
    ]
    totals = model.outcome_totals([evaluate(triangle, identity) for triangle in typed])
    check("totals of drop, cull and oversize", totals, (1, 2, 4))
    check("totals of nothing", model.outcome_totals([]), (0, 0, 0))

    # meta.hex totals against the outcomes of expect.hex, three lines a configuration
    for name in SETS + ("tiles",):
        directory = os.path.join(CASES_DIRECTORY, name)
        if not os.path.isdir(directory):
            check(name + " present", False, True)
            continue
        meta = read_hex(os.path.join(directory, "meta.hex"))
        expect = read_hex(os.path.join(directory, "expect.hex"))
        count, config_count = int(meta[0], 16), int(meta[1], 16)
        outcomes = [int(line, 16) >> 516 for line in expect]
        tallied = []
        for first in range(0, count * config_count, count):
            tallied += [outcomes[first:first + count].count(kind) for kind in (1, 0, 2)]
        check(name + " meta.hex totals", [int(line, 16) for line in meta[2:]], tallied)


def main():
    test_arithmetic()
    test_outcomes()
    test_properties()
    test_formats()
    test_totals()
    if "--quick" not in sys.argv:
        test_sets()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
