"""Write lane-word and floor vectors from the model for the bench reference check."""

import argparse
import math
import pathlib
import random
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import homer_ame_model as model

SPECIAL = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
           0x3F800000, 0xBF800000, 0x0DA24260, 0x358637BD, 0x3A83126F, 0x7F7FFFFF]


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def realistic(generator):
    """Thevenin word, state and parameters of an arcing pole."""
    voltage = bits(generator.choice([-1, 1]) * 10 ** generator.uniform(0, 5))
    resistance = bits(10 ** generator.uniform(-1, 2))
    g = bits(10 ** generator.uniform(-30, 2))
    i_th = bits(generator.uniform(1.0, 10.0))
    a = bits(math.exp(-2.0 / generator.uniform(1.0, 100.0)))
    p_inv = bits(1.0 / 10 ** generator.uniform(2, 5))
    u_inv = bits(1.0 / 10 ** generator.uniform(2, 4))
    return voltage, resistance, g, model.pack_params(i_th, a, p_inv, u_inv)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = []
    for index in range(arguments.count):
        if index % 4 == 3:
            voltage = generator.choice(SPECIAL + [generator.getrandbits(32)])
            resistance = generator.choice(SPECIAL + [generator.getrandbits(32)])
            g = generator.choice(SPECIAL + [generator.getrandbits(32)])
            params = generator.getrandbits(128)
        else:
            voltage, resistance, g, params = realistic(generator)
        g_min = 0x0DA24260 if generator.random() < 0.8 else generator.getrandbits(32)
        contacts_open = 0 if generator.random() < 0.1 else 1
        current, arc_voltage, g_next, mayr = model.lane_word(voltage, resistance, g, params, g_min, contacts_open)
        lines.append(f"1_{voltage:08x}_{resistance:08x}_{g:08x}_{params:032x}_{g_min:08x}_{contacts_open:x}"
                     f"_{current:08x}_{arc_voltage:08x}_{g_next:08x}_{int(mayr):x}\n")
    (out / "lane_word.hex").write_text("".join(lines))

    floor_lines = []
    for index in range(1000):
        g = generator.choice(SPECIAL) if index % 3 == 0 else generator.getrandbits(32)
        g_min = generator.choice(SPECIAL) if index % 5 == 0 else generator.getrandbits(32)
        floor_lines.append(f"1_{g:08x}_{g_min:08x}_{model.max_floor(g, g_min):08x}\n")
    (out / "max_floor.hex").write_text("".join(floor_lines))


if __name__ == "__main__":
    main()
