"""Writes the cases of the top-level testbench from the reference model.

Usage: python3 model/gen_top_cases.py [OUTPUT_FOLDER]   (default tests/cases)
The format is described in tests/cases/README.rst.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmp_model as model

GROUPS = 8
RANDOM_BLOCKS = 4
BOUNDARY_BLOCKS = 5
CASE_BLOCKS = RANDOM_BLOCKS + BOUNDARY_BLOCKS
ALT_GAINS = (40, 9, 200, 23)
ALT_SCALE = 5
SCALE_GROUP = 5
WRITTEN_SCALE = 11
SEED = 2024
BOUNDARY_AXIS = (-128, -127, -97, -96, -95, -65, -64, -63, -33, -32, -31, -1, 0, 1,
                 31, 32, 33, 63, 64, 65, 95, 96, 97, 126, 127)


def symbol(source):
    pick = source.random()
    level_i = source.choice(model.LEVELS)
    level_q = source.choice(model.LEVELS)
    if pick < 0.15:
        return level_i, level_q
    if pick < 0.65:
        spread = source.choice((4, 12, 30))
        return (max(-128, min(127, level_i + source.randint(-spread, spread))),
                max(-128, min(127, level_q + source.randint(-spread, spread))))
    if pick < 0.9:
        return source.randint(-128, 127), source.randint(-128, 127)

    # points midway between levels and at the rails give distance ties
    return source.choice((-128, -64, 0, 64, 127)), source.choice((-128, -64, 0, 64, 127))


def block_cycles(source):
    cycles = []
    for _ in range(model.BLOCK_CYCLES):
        data = 0
        for lane in range(4):
            i, q = symbol(source)
            data |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * lane)
        cycles.append(data)
    return cycles


def boundary_blocks(source):
    """Symbols on the levels, the midpoints between them and the ends of the
    range, each also one step off; over the five blocks every lane gets every
    pair."""
    pairs = [(i, q) for i in BOUNDARY_AXIS for q in BOUNDARY_AXIS]
    source.shuffle(pairs)
    cycles = []
    for index in range(BOUNDARY_BLOCKS * model.BLOCK_CYCLES):
        data = 0
        for lane in range(4):
            i, q = pairs[(index + 160 * lane) % len(pairs)]
            data |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * lane)
        cycles.append(data)
    return [cycles[b * model.BLOCK_CYCLES:(b + 1) * model.BLOCK_CYCLES] for b in range(BOUNDARY_BLOCKS)]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    source = random.Random(SEED)
    header = "// made by model/gen_top_cases.py, seed %d\n" % SEED

    blocks = [[block_cycles(source) for _ in range(RANDOM_BLOCKS)] for _ in range(GROUPS)]
    for group in range(GROUPS):
        blocks[group].extend(boundary_blocks(source))

    symbols = []
    expected = []
    expected_alt = []
    expected_scale = []
    for group in range(GROUPS):
        for cycles in blocks[group]:
            symbols.extend(cycles)
            output = model.block_output(cycles, model.RESET_GAINS, model.RESET_SCALE)
            expected.extend(output)
            alt = model.block_output(cycles, ALT_GAINS, ALT_SCALE)
            changed = sum(1 for a, b in zip(output, alt) if a != b)
            assert changed > model.BLOCK_CYCLES // 2, "alternate configuration too close"
            expected_alt.extend(alt)
            if group == SCALE_GROUP:
                scaled = model.block_output(cycles, model.RESET_GAINS, WRITTEN_SCALE)
                changed = sum(1 for a, b in zip(output, scaled) if a != b)
                assert changed > model.BLOCK_CYCLES // 2, "written scale too close to the reset scale"
                expected_scale.extend(scaled)

    with open(os.path.join(folder, "top_symbols.hex"), "w") as out:
        out.write(header)
        out.writelines("%016x\n" % word for word in symbols)
    with open(os.path.join(folder, "top_expected.hex"), "w") as out:
        out.write(header)
        out.writelines("%056x\n" % word for word in expected)
    with open(os.path.join(folder, "top_expected_alt.hex"), "w") as out:
        out.write(header)
        out.writelines("%056x\n" % word for word in expected_alt)
    with open(os.path.join(folder, "top_alt_config.hex"), "w") as out:
        out.write(header)
        out.writelines("%02x\n" % value for value in ALT_GAINS + (ALT_SCALE,))
    with open(os.path.join(folder, "top_expected_scale.hex"), "w") as out:
        out.write(header)
        out.writelines("%056x\n" % word for word in expected_scale)
    with open(os.path.join(folder, "top_scale_config.hex"), "w") as out:
        out.write(header)
        out.write("%02x\n%02x\n" % (SCALE_GROUP, WRITTEN_SCALE))
    print("top cases: %d groups, %d random and %d boundary blocks each, two configurations,"
          " and a written scale on group %d" % (GROUPS, RANDOM_BLOCKS, BOUNDARY_BLOCKS, SCALE_GROUP))


if __name__ == "__main__":
    main()
