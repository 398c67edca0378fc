"""Write the fp unit check vectors for $readmemh, one file per unit."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import homer_ame_model as model

# The testbench arrays hold this many lines per unit.
DEPTH = 8192

SPECIAL = [
    0x00000000, 0x80000000,  # zeros
    0x00000001, 0x807FFFFF,  # subnormals
    0x00800000, 0x80800000,  # smallest normal
    0x00800001, 0x00FFFFFF, 0x01000000,
    0x7F7FFFFF, 0xFF7FFFFF,  # largest normal
    0x7F000000, 0x7E800000, 0x7F7FFFFE,
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0xFF800001,  # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x3FC00000, 0x40000000, 0xC0400000, 0x3F000000,
    0x1F800000, 0x5F800000,
]


def random_normal(generator, exponent_low=1, exponent_high=254):
    sign = generator.getrandbits(1)
    exponent = generator.randint(exponent_low, exponent_high)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def near(generator, value):
    """A value a few units in the last place from value, sign kept."""
    magnitude = value & 0x7FFFFFFF
    magnitude = max(0x00800000, min(0x7F7FFFFF, magnitude + generator.randint(-4, 4)))
    return (value & 0x80000000) | magnitude


def add_operands(generator, count):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]
    while len(pairs) < count:
        kind = generator.randrange(6)
        a = random_normal(generator)
        if kind == 0:
            b = generator.getrandbits(32)
            a = generator.getrandbits(32)
        elif kind == 1:
            # cancellation
            b = near(generator, a) ^ 0x80000000
        elif kind == 2:
            # exponent differences around the window
            shift = generator.randint(0, 30)
            exponent = (a >> 23) & 0xFF
            exponent_b = max(1, min(254, exponent - shift))
            b = (generator.getrandbits(1) << 31) | (exponent_b << 23) | generator.getrandbits(23)
        elif kind == 3:
            # results at the flush boundary
            a = random_normal(generator, 1, 3)
            b = random_normal(generator, 1, 3)
        elif kind == 4:
            # overflow
            a = random_normal(generator, 252, 254) & 0x7FFFFFFF
            b = random_normal(generator, 250, 254) & 0x7FFFFFFF
            if generator.getrandbits(1):
                a |= 0x80000000
                b |= 0x80000000
        else:
            # round-to-even ties: b's bits fall exactly at the guard
            exponent = (a >> 23) & 0xFF
            exponent_b = max(1, exponent - 24)
            b = (a & 0x80000000) | (exponent_b << 23)
        pairs.append((a, b))
    return pairs[:count]


def mul_operands(generator, count):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]
    while len(pairs) < count:
        kind = generator.randrange(5)
        if kind == 0:
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
        elif kind == 1:
            a = random_normal(generator, 64, 190)
            b = random_normal(generator, 64, 190)
        elif kind == 2:
            # products at the flush boundary, biased exponent sum near 127 + 1
            a = random_normal(generator, 1, 126)
            exponent_b = max(1, min(254, 128 - ((a >> 23) & 0xFF) + generator.randint(-2, 1)))
            b = (generator.getrandbits(1) << 31) | (exponent_b << 23) | generator.getrandbits(23)
        elif kind == 3:
            # products just below 2^-126 that round up to it
            a = 0x3F800000 | (0x7FFFFF - generator.randint(0, 2))
            b = 0x00800000 | generator.randint(0, 2)
            if generator.getrandbits(1):
                a, b = b, a
        else:
            # overflow
            a = random_normal(generator, 127, 254)
            exponent_b = max(1, min(254, 254 + 127 - ((a >> 23) & 0xFF) + generator.randint(-2, 1)))
            b = (generator.getrandbits(1) << 31) | (exponent_b << 23) | generator.getrandbits(23)
        pairs.append((a, b))
    return pairs[:count]


def unary_operands(generator, count):
    operands = list(SPECIAL)
    for exponent in (1, 2, 126, 127, 128, 252, 253, 254):
        for fraction in (0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000, 0x10000, 0xFFFF, 0x20000, 0x1FFFF):
            operands.append((exponent << 23) | fraction)
            operands.append(0x80000000 | (exponent << 23) | fraction)
    while len(operands) < count:
        kind = generator.randrange(3)
        if kind == 0:
            operands.append(generator.getrandbits(32))
        elif kind == 1:
            operands.append(random_normal(generator))
        else:
            # seed table boundaries
            exponent = generator.randint(1, 254)
            fraction = (generator.getrandbits(7) << 16) + generator.randint(-2, 2)
            operands.append((exponent << 23) | (fraction & 0x7FFFFF))
    return operands[:count]


def compare_operands(generator, count):
    pairs = [(a, b) for a in SPECIAL for b in SPECIAL]
    while len(pairs) < count:
        a = generator.getrandbits(32)
        kind = generator.randrange(3)
        if kind == 0:
            b = generator.getrandbits(32)
        elif kind == 1:
            b = a ^ (1 << generator.randrange(32))
        else:
            b = a ^ 0x80000000
        pairs.append((a, b))
    return pairs[:count]


def write(path, lines):
    if len(lines) > DEPTH:
        sys.exit(f"{path}: {len(lines)} vectors, more than {DEPTH}")
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    parser.add_argument("--count", type=int, default=4000, help="vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    generator = random.Random(arguments.seed)
    count = arguments.count

    # {valid, a, b, expected} and {valid, x, expected}
    write(out / "fp_add.hex", [f"1_{a:08x}_{b:08x}_{model.fp_add(a, b):08x}\n" for a, b in add_operands(generator, count)])
    write(out / "fp_mul.hex", [f"1_{a:08x}_{b:08x}_{model.fp_mul(a, b):08x}\n" for a, b in mul_operands(generator, count)])
    write(out / "fp_recip.hex", [f"1_{x:08x}_{model.recip(x):08x}\n" for x in unary_operands(generator, count)])
    write(out / "fp_sqrt.hex", [f"1_{x:08x}_{model.sqrt(x):08x}\n" for x in unary_operands(generator, count)])
    write(out / "fp_compare.hex", [f"1_{a:08x}_{b:08x}_{int(model.lt(a, b)):08x}\n" for a, b in compare_operands(generator, count)])


if __name__ == "__main__":
    main()
