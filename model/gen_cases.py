"""Writes the testbench cases of tests/cases from the reference model.

Usage: python3 model/gen_cases.py [OUTPUT_FOLDER]   (default tests/cases)
The 1.2 GHz partition set goes to OUTPUT_FOLDER/grade_1200. The format is
described in tests/cases/README.rst.
"""

import os
import random
import sys

import dmp_model as model

# a ring write or reset counts for block starts at least this many core
# cycles later, and no block start may fall inside that window. At 1.2 GHz
# the write window is stretched to 132 cycles, so that a block start comes
# more than 110 ns after the write, the testbench's settle window
WRITE_SETTLE = 120
RING_RESET_SETTLE = 200
GRADE_SETTLE = {"": (WRITE_SETTLE, RING_RESET_SETTLE), "grade_1200": (132, 200)}

FLAG_VALID = 0x01
FLAG_START = 0x02
FLAG_WRITE = 0x04
FLAG_RING_RESET = 0x08
FLAG_END = 0x80

GAIN_ADDRESS = (0x00, 0x01, 0x02, 0x03)
SCALE_ADDRESS = 0x04


def pack_config(gains, scale):
    value = scale & 0xF
    for lane in (3, 2, 1, 0):
        value = (value << 8) | (gains[lane] & 0xFF)
    return value


class SymbolSource:
    """Random symbols near, between and beyond the constellation points."""

    def __init__(self, seed, noiseless=False):
        self.random = random.Random(seed)
        self.noiseless = noiseless

    def symbol(self):
        pick = self.random.random()
        level_i = self.random.choice(model.LEVELS)
        level_q = self.random.choice(model.LEVELS)
        if self.noiseless or pick < 0.15:
            return level_i, level_q
        if pick < 0.6:
            spread = self.random.choice((3, 8, 20))
            return (self.clip(level_i + self.random.randint(-spread, spread)),
                    self.clip(level_q + self.random.randint(-spread, spread)))
        if pick < 0.9:
            return self.random.randint(-128, 127), self.random.randint(-128, 127)
        return self.random.choice((-128, 127)), self.random.choice((-128, -100, 0, 100, 127))

    @staticmethod
    def clip(value):
        return max(-128, min(127, value))

    def cycle(self):
        data = 0
        for lane in range(4):
            i, q = self.symbol()
            data |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * lane)
        return data


class BoundarySource:
    """Symbols on the levels, the midpoints between them and the ends of the
    range, each also one step off; over 640 cycles every lane gets every pair."""

    AXIS = (-128, -127, -97, -96, -95, -65, -64, -63, -33, -32, -31, -1, 0, 1,
            31, 32, 33, 63, 64, 65, 95, 96, 97, 126, 127)

    def __init__(self, seed):
        self.pairs = [(i, q) for i in self.AXIS for q in self.AXIS]
        random.Random(seed).shuffle(self.pairs)
        self.index = 0

    def cycle(self):
        data = 0
        for lane in range(4):
            i, q = self.pairs[(self.index + 160 * lane) % len(self.pairs)]
            data |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * lane)
        self.index += 1
        return data


class Case:
    """One partition case: input cycles, ring events and the expected output."""

    def __init__(self, name, seed, gains=model.RESET_GAINS, scale=model.RESET_SCALE,
                 noiseless=False, settle=(WRITE_SETTLE, RING_RESET_SETTLE)):
        self.name = name
        self.seed = seed
        self.write_settle, self.ring_reset_settle = settle
        self.source = SymbolSource(seed, noiseless)
        self.initial = (tuple(gains), scale)
        self.lines = []
        self.events = []

    def idle(self, cycles):
        for _ in range(cycles):
            self.lines.append([0, 0, 0])

    def valid(self, cycles, start=False):
        for index in range(cycles):
            flags = FLAG_VALID | (FLAG_START if start and index == 0 else 0)
            self.lines.append([flags, 0, self.source.cycle()])

    def block(self, cycles=model.BLOCK_CYCLES, gaps=()):
        """A block start and cycles valid cycles, with idle cycles after the listed ones."""
        for index in range(cycles):
            self.valid(1, start=(index == 0))
            if index in gaps:
                self.idle(gaps[index] if isinstance(gaps, dict) else 1)

    def write(self, address, value):
        """A ring write that the testbench issues with the last line."""
        self.lines[-1][0] |= FLAG_WRITE
        self.lines[-1][1] = (address << 16) | value
        self.events.append((len(self.lines) - 1, self.write_settle, ("write", address, value)))

    def ring_reset(self):
        """A ring reset that the testbench begins with the last line."""
        self.lines[-1][0] |= FLAG_RING_RESET
        self.events.append((len(self.lines) - 1, self.ring_reset_settle, ("reset",)))

    def config_at(self, line):
        """Configuration in force at a block start on this line."""
        gains, scale = list(self.initial[0]), self.initial[1]
        for event_line, settle, event in self.events:
            if line <= event_line:
                continue
            if line <= event_line + settle:
                raise ValueError("%s: block start on line %d within %d lines of a ring event"
                                 % (self.name, line, settle))
            if event[0] == "reset":
                gains, scale = list(model.RESET_GAINS), model.RESET_SCALE
            elif event[1] == SCALE_ADDRESS:
                scale = event[2] & 0xF
            else:
                gains[event[1]] = event[2] & 0xFF
        return tuple(gains), scale

    def run(self):
        """Expected output lines, per-block configurations and counters per line."""
        partition = model.Partition()
        expected = []
        configs = []
        config = self.initial
        for line, (flags, _, data) in enumerate(self.lines):
            if flags & FLAG_START:
                config = self.config_at(line)
            block = partition.cycle(flags & FLAG_VALID, flags & FLAG_START, data, *config)
            self.lines[line].append(partition.counters())
            if block is None:
                continue
            configs.append(config)
            for m, word in enumerate(block):
                expected.append((line, 1 if m == 0 else 0, word))
        return expected, configs

    def write_files(self, folder):
        expected, configs = self.run()
        header = "// made by model/gen_cases.py, case %s, seed %d\n" % (self.name, self.seed)
        with open(os.path.join(folder, self.name + ".stim"), "w") as stim:
            stim.write(header)
            for flags, ring, data, counters in self.lines:
                short, dropped, completed = counters
                stim.write("%04x%04x%04x%06x%02x%016x\n"
                           % (short, dropped, completed, ring, flags, data))
            stim.write("%04x%04x%04x%06x%02x%016x\n" % (0, 0, 0, 0, FLAG_END, 0))
        with open(os.path.join(folder, self.name + ".exp"), "w") as exp:
            exp.write(header)
            for line, start, word in expected:
                exp.write("%04x%02x%056x\n" % (line, start, word))
            exp.write("%04x%02x%056x\n" % (0, FLAG_END, 0))
        with open(os.path.join(folder, self.name + ".cfg"), "w") as cfg:
            cfg.write(header)
            cfg.write("%09x\n" % pack_config(*self.initial))
            for gains, scale in configs:
                cfg.write("%09x\n" % pack_config(gains, scale))
        return len(self.lines), len(expected) // model.BLOCK_CYCLES


def partition_cases(settle=(WRITE_SETTLE, RING_RESET_SETTLE)):
    write_settle, ring_reset_settle = settle
    cases = []

    workload = Case("workload", 1, gains=(16, 23, 61, 255), scale=8, settle=settle)
    workload.idle(3)
    for _ in range(6):
        workload.block()
    workload.idle(4)
    cases.append(workload)

    # each short block follows a full one, so it fills while that one drains
    short = Case("short_blocks", 2, gains=(16, 40, 9, 130), scale=6, settle=settle)
    for records in (4, 64, 260, 508):
        short.block()
        short.block(cycles=records // 4)
    short.block()
    short.idle(4)
    cases.append(short)

    long_missing = Case("long_missing", 3, gains=(20, 16, 90, 33), scale=9, settle=settle)
    long_missing.valid(5)
    long_missing.idle(2)
    long_missing.block(gaps={10: 3, 100: 1})
    long_missing.valid(3)
    long_missing.idle(6)
    long_missing.block()
    long_missing.valid(128)
    long_missing.idle(5)
    long_missing.block()
    long_missing.valid(1)
    long_missing.idle(4)
    cases.append(long_missing)

    # block 1 follows block 0 without a gap on new gains (unless the write's
    # settle is longer than a block), block 2 follows block 1 in the same way
    # on a new scale, block 3 comes after a long gap,
    # and block 4 gets a new scale and gain while it fills, which only
    # block 5 may use
    change = Case("config_change", 4, gains=(16, 16, 16, 16), scale=8, settle=settle)
    change.block(cycles=1)
    change.write(GAIN_ADDRESS[1], 0x45)
    change.valid(127)
    change.idle(max(0, write_settle + 1 - model.BLOCK_CYCLES))
    change.block(cycles=1)
    change.write(SCALE_ADDRESS, 0x3)
    change.valid(127)
    change.idle(max(0, write_settle + 1 - model.BLOCK_CYCLES))
    change.block(cycles=1)
    change.write(GAIN_ADDRESS[3], 0xC8)
    change.valid(127)
    change.idle(700)
    change.block()
    change.block(cycles=1)
    change.write(SCALE_ADDRESS, 0xC)
    change.valid(39)
    change.idle(300)
    change.write(GAIN_ADDRESS[0], 0x07)
    change.valid(88)
    change.idle(write_settle + 1)
    change.block()
    change.idle(4)
    cases.append(change)

    ring_reset = Case("ring_reset", 5, gains=(40, 50, 60, 70), scale=5, settle=settle)
    # the reset comes while block 0 drains and block 1 fills
    ring_reset.block()
    ring_reset.block(cycles=1)
    ring_reset.ring_reset()
    ring_reset.valid(127)
    ring_reset.idle(ring_reset_settle - 127)
    ring_reset.block()
    ring_reset.idle(4)
    cases.append(ring_reset)

    noiseless = Case("noiseless_gains", 6, gains=(0, 1, 2, 255), scale=8, noiseless=True, settle=settle)
    gain_sets = ((3, 7, 15, 16), (17, 31, 64, 100), (128, 160, 200, 254))
    noiseless.block()
    for gains in gain_sets:
        for lane, gain in enumerate(gains):
            noiseless.idle(write_settle + 1)
            noiseless.write(GAIN_ADDRESS[lane], gain)
        noiseless.idle(write_settle + 1)
        noiseless.block()
    noiseless.idle(4)
    cases.append(noiseless)

    one = Case("one_block", 7, settle=settle)
    one.block()
    one.idle(4)
    cases.append(one)

    one_gain = Case("one_block_gain", 9, gains=(0x33, 16, 16, 16), settle=settle)
    one_gain.block()
    one_gain.idle(4)
    cases.append(one_gain)

    # a scale write while block 1 fills and a ring reset while block 3
    # fills: blocks 2 and 3 use the written scale, block 4 the reset scale
    scale_reset = Case("scale_reset", 12, settle=settle)
    scale_reset.block()
    scale_reset.block(cycles=1)
    scale_reset.write(SCALE_ADDRESS, 0xB)
    scale_reset.valid(127)
    scale_reset.idle(max(0, write_settle + 1 - model.BLOCK_CYCLES))
    scale_reset.block()
    scale_reset.block(cycles=1)
    scale_reset.ring_reset()
    scale_reset.valid(127)
    scale_reset.idle(ring_reset_settle - 127)
    scale_reset.block()
    scale_reset.idle(4)
    cases.append(scale_reset)

    # odd gains, so that the lowest gain bit shows in the metrics
    boundaries = Case("boundaries", 10, gains=(0x0B, 0x25, 0x43, 0x1D), scale=8, settle=settle)
    boundaries.source = BoundarySource(10)
    for _ in range(5):
        boundaries.block()
    boundaries.idle(4)
    cases.append(boundaries)
    return cases


def write_race_case(folder):
    """One block and its output at the three configurations that a race of
    two writes can leave in the core: before both, after the first, after
    both. The first write sets gain3 and the second gain0."""
    seed = 11
    before = ((0x10, 0x10, 0x10, 0x10), 8)
    first = ((0x10, 0x10, 0x10, 0x2B), 8)
    both = ((0x35, 0x10, 0x10, 0x2B), 8)
    case = Case("write_race", seed, *before)
    case.block()
    case.idle(4)
    expected, _ = case.run()
    cycles = [data for flags, _, data, _ in case.lines if flags & FLAG_VALID]
    header = "// made by model/gen_cases.py, case write_race, seed %d\n" % seed
    with open(os.path.join(folder, "write_race.stim"), "w") as stim:
        stim.write(header)
        for flags, ring, data, counters in case.lines:
            short, dropped, completed = counters
            stim.write("%04x%04x%04x%06x%02x%016x\n" % (short, dropped, completed, ring, flags, data))
        stim.write("%04x%04x%04x%06x%02x%016x\n" % (0, 0, 0, 0, FLAG_END, 0))
    last_line = expected[0][0]
    with open(os.path.join(folder, "write_race.exp"), "w") as exp:
        exp.write(header)
        for gains, scale in (before, first, both):
            for m, word in enumerate(model.block_output(cycles, gains, scale)):
                exp.write("%04x%02x%056x\n" % (last_line, 1 if m == 0 else 0, word))
        exp.write("%04x%02x%056x\n" % (0, FLAG_END, 0))
    with open(os.path.join(folder, "write_race.cfg"), "w") as cfg:
        cfg.write(header)
        for gains, scale in (before, before, first, both):
            cfg.write("%09x\n" % pack_config(gains, scale))
    return len(case.lines), 3


def check_noiseless_labels(case):
    """Every noiseless symbol's record names its own point first."""
    for flags, _, data, _ in case.lines:
        if not flags & FLAG_VALID:
            continue
        for i, q in model.lane_symbols(data):
            label = model.point_label(model.LEVELS.index(i), model.LEVELS.index(q))
            for gain in range(256):
                assert model.front_end(i, q, gain) & 0xF == label


class TopCase:
    """Eight groups, each with its own symbols, skewed at the top pins."""

    def __init__(self, name, seed, skews, blocks, gains=model.RESET_GAINS, scale=model.RESET_SCALE):
        self.name = name
        self.seed = seed
        self.skews = skews
        self.blocks = blocks
        self.config = (tuple(gains), scale)

    def write_files(self, folder):
        lead = 4
        length = lead + self.blocks * model.BLOCK_CYCLES + max(self.skews) + 4
        groups = []
        outputs = []
        for group in range(8):
            source = SymbolSource(self.seed * 100 + group)
            stream = [(0, 0)] * lead
            for _ in range(self.blocks):
                for index in range(model.BLOCK_CYCLES):
                    stream.append((FLAG_VALID | (FLAG_START if index == 0 else 0), source.cycle()))
            partition = model.Partition()
            words = []
            # the locking block is not forwarded
            for flags, data in stream[lead + model.BLOCK_CYCLES:]:
                block = partition.cycle(flags & FLAG_VALID, flags & FLAG_START, data, *self.config)
                if block is not None:
                    words.extend(block)
            outputs.append(words)
            skewed = [(0, 0)] * self.skews[group] + stream
            skewed += [(0, 0)] * (length - len(skewed))
            groups.append(skewed)
        header = "// made by model/gen_cases.py, case %s, seed %d\n" % (self.name, self.seed)
        with open(os.path.join(folder, self.name + ".stim"), "w") as stim:
            stim.write(header)
            for line in range(length):
                text = "00"
                for group in reversed(range(8)):
                    flags, data = groups[group][line]
                    text += "%01x%016x" % (flags, data)
                stim.write(text + "\n")
            stim.write("%02x" % FLAG_END + "0" * 136 + "\n")
        with open(os.path.join(folder, self.name + ".exp"), "w") as exp:
            exp.write(header)
            for m in range(len(outputs[0])):
                word = 0
                for group in range(8):
                    word |= outputs[group][m] << (224 * group)
                exp.write("%02x%0448x\n" % (1 if m % model.BLOCK_CYCLES == 0 else 0, word))
            exp.write("%02x" % FLAG_END + "0" * 448 + "\n")
        with open(os.path.join(folder, self.name + ".cfg"), "w") as cfg:
            cfg.write(header)
            cfg.write("%09x\n" % pack_config(*self.config))
        with open(os.path.join(folder, self.name + ".skew"), "w") as skew:
            skew.write(header)
            for value in self.skews:
                skew.write("%01x\n" % value)
        return length, self.blocks - 1


def partition_set(folder, settle):
    os.makedirs(folder, exist_ok=True)
    for case in partition_cases(settle):
        lines, blocks = case.write_files(folder)
        if case.name == "noiseless_gains":
            check_noiseless_labels(case)
        print("%-16s %5d lines %2d blocks" % (case.name, lines, blocks))
    lines, blocks = write_race_case(folder)
    print("%-16s %5d lines %2d blocks" % ("write_race", lines, blocks))


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for grade, settle in GRADE_SETTLE.items():
        print("%s: write settle %d, ring reset settle %d cycles" % ((grade or "1.03125 GHz",) + settle))
        partition_set(os.path.join(folder, grade), settle)
    top = TopCase("top_workload", 8, skews=(0, 3, 7, 1, 5, 2, 6, 4), blocks=4,
                  gains=(16, 23, 61, 200), scale=8)
    lines, blocks = top.write_files(folder)
    print("%-16s %5d lines %2d blocks" % (top.name, lines, blocks))


if __name__ == "__main__":
    main()
