"""Bit-exact reference model of the Pingyao-DMP partition.

Follows the specification (Function) and the interface specification
(Symbol input, Candidate output, Partition registers).
"""

K_DEFAULT = 8
BLOCK_RECORDS = 512
BLOCK_CYCLES = 128
LEVELS = (-96, -32, 32, 96)
GRAY = (0, 1, 3, 2)
RESET_GAINS = (16, 16, 16, 16)
RESET_SCALE = 6


def signed8(value):
    """Two's complement value of an 8-bit field."""
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def point_label(i_index, q_index):
    return (GRAY[i_index] << 2) | GRAY[q_index]


def front_end(i, q, gain):
    """32-bit record of one symbol (I and Q signed, gain unsigned Q4.4)."""
    points = []
    for i_index, level_i in enumerate(LEVELS):
        for q_index, level_q in enumerate(LEVELS):
            distance = (i - level_i) ** 2 + (q - level_q) ** 2
            points.append((distance, point_label(i_index, q_index)))
    points.sort()
    best = points[:4]
    record = 0
    for k, (_, label) in enumerate(best):
        record |= label << (4 * k)
    for k in range(1, 4):
        relative = best[k][0] - best[0][0]
        metric = min(31, (relative * gain) >> 12)
        record |= metric << (16 + 5 * (k - 1))
    return record


def record_fields(record):
    """Labels and metrics (metric 0 first) of a record."""
    labels = [(record >> (4 * k)) & 0xF for k in range(4)]
    metrics = [0] + [(record >> (16 + 5 * (k - 1))) & 0x1F for k in range(1, 4)]
    return labels, metrics


def merge(record_a, record_b, k=K_DEFAULT):
    """K best (element, metric) pairs of a code symbol, in metric order."""
    labels_a, metrics_a = record_fields(record_a)
    labels_b, metrics_b = record_fields(record_b)
    candidates = []
    for i in range(4):
        for j in range(4):
            element = (labels_a[i] << 4) | labels_b[j]
            candidates.append((metrics_a[i] + metrics_b[j], 4 * i + j, element))
    candidates.sort()
    return [(element, metric) for metric, _, element in candidates[:k]]


def normalize(metric, scale):
    return min(63, (metric * scale) >> 3)


def pack(element0_list, element1_list, k=K_DEFAULT):
    """dec_data of one cycle from two lists of (element, normalized metric)."""
    data = 0
    for e, candidates in enumerate((element0_list, element1_list)):
        assert len(candidates) == k
        for index, (element, metric) in enumerate(candidates):
            field = ((element & 0xFF) << 6) | (metric & 0x3F)
            data |= field << (14 * k * e + 14 * index)
    return data


def lane_symbols(data64):
    """(I, Q) of the four lanes of one input cycle."""
    symbols = []
    for lane in range(4):
        word = (data64 >> (16 * lane)) & 0xFFFF
        symbols.append((signed8(word >> 8), signed8(word)))
    return symbols


def block_output(cycles, gains, scale, k=K_DEFAULT):
    """The 128 dec_data words of a block from its 128 input data words."""
    records = []
    for data in cycles:
        for lane, (i, q) in enumerate(lane_symbols(data)):
            records.append(front_end(i, q, gains[lane]))
    output = []
    for m in range(BLOCK_CYCLES):
        lists = []
        for code in (2 * m, 2 * m + 1):
            merged = merge(records[code], records[256 + code], k)
            lists.append([(element, normalize(metric, scale)) for element, metric in merged])
        output.append(pack(lists[0], lists[1], k))
    return output


class Partition:
    """Input side and buffer rules of one partition.

    Feed every cycle that the partition accepts (cfg_ready high) to cycle(),
    with the configuration that the core holds at that edge. cycle() returns
    the 128 dec_data words of a block when that cycle completes it.
    """

    def __init__(self, k=K_DEFAULT):
        self.k = k
        self.filling = False
        self.count = 0
        self.cycles = []
        self.gains = RESET_GAINS
        self.scale = RESET_SCALE
        self.short_blocks = 0
        self.dropped_records = 0
        self.blocks_completed = 0

    def cycle(self, valid, block_start, data, gains=RESET_GAINS, scale=RESET_SCALE):
        if not valid:
            return None
        if block_start:
            if self.filling:
                self.short_blocks = min(0xFFFF, self.short_blocks + 1)
            self.filling = True
            self.count = 0
            self.cycles = []
            self.gains = tuple(gains)
            self.scale = scale
        if not self.filling:
            self.dropped_records = min(0xFFFF, self.dropped_records + 4)
            return None
        self.cycles.append(data)
        self.count += 4
        if self.count < BLOCK_RECORDS:
            return None
        self.filling = False
        self.blocks_completed = (self.blocks_completed + 1) & 0xFFFF
        return block_output(self.cycles, self.gains, self.scale, self.k)

    def counters(self):
        return self.short_blocks, self.dropped_records, self.blocks_completed
