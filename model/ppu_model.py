"""Bit-exact reference model of the Calvia-PPU split predictor."""

from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple

ALL_ONES = 0xFFFF_FFFF
CTU_SIZE = 128
BLOCK_SIZE = 8
BEATS_PER_CTU = 2048
BLOCK_COUNT = 256
NODE_COUNT = 85
CLASS_COUNT = 8
INPUT_COUNT = 12
HIDDEN_COUNT = 16
OUTPUT_COUNT = 6
OUTSTANDING_LIMIT = 4
SAMPLE_MAX = 1023

MASK_NS = 1 << 0
MASK_QT = 1 << 1
MASK_BH = 1 << 2
MASK_BV = 1 << 3
MASK_TH = 1 << 4
MASK_TV = 1 << 5
OPTION_NAMES = ("NS", "QT", "BH", "BV", "TH", "TV")

ISSUE_NEVER = 0
ISSUE_MUST = 1
ISSUE_MAY = 2

REGISTER_QP_THRESHOLD = 0x004
REGISTER_ALLOWED = 0x008
REGISTER_SHIFT = 0x010
REGISTER_WEIGHT = 0x400
REGISTER_READBACK = 0x800
WEIGHT_SET_WORDS = 32
WEIGHT_WORDS_READ = 22


# Arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def rshr(value, shift):
    # Python's >> floors, so negative sums round half up as well
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return (value + rounding) >> shift


def saturate(value):
    return min(127, max(-128, value))


def saturating_add(first, second):
    return min(ALL_ONES, first + second)


# Blocks and nodes

def block_position(index):
    x = y = 0
    for bit in range(4):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
    return x, y


def block_index(x, y):
    index = 0
    for bit in range(4):
        index |= ((x >> bit) & 1) << (2 * bit)
        index |= ((y >> bit) & 1) << (2 * bit + 1)
    return index


@dataclass
class Node:
    index: int
    size: int
    size_class: int
    x: int
    y: int
    parent: int | None
    qt_bit: int | None
    children: list = field(default_factory=list)

    @property
    def first_block(self):
        return block_index(self.x // BLOCK_SIZE, self.y // BLOCK_SIZE)

    @property
    def block_count(self):
        return (self.size // BLOCK_SIZE) ** 2


def build_nodes():
    nodes = []

    def visit(x, y, size, parent, path):
        node = Node(len(nodes), size, {128: 0, 64: 1, 32: 2, 16: 3}[size], x, y, parent, None)
        if size == 128:
            node.qt_bit = 0
        elif size == 64:
            node.qt_bit = 1 + 5 * path[0]
        elif size == 32:
            node.qt_bit = 2 + 5 * path[0] + path[1]
        nodes.append(node)
        if size > 16:
            half = size // 2
            corners = ((x, y), (x + half, y), (x, y + half), (x + half, y + half))
            for position, (child_x, child_y) in enumerate(corners):
                node.children.append(len(nodes))
                visit(child_x, child_y, half, node.index, path + (position,))

    visit(0, 0, CTU_SIZE, None, ())
    return nodes


NODES = build_nodes()


def next_after_subtree(index):
    """First node in pre-order after the subtree of this node, or None."""
    node = NODES[index]
    while node.parent is not None:
        siblings = NODES[node.parent].children
        position = siblings.index(node.index)
        if position < 3:
            return siblings[position + 1]
        node = NODES[node.parent]
    return None


def is_ancestor(ancestor, index):
    while index is not None:
        if index == ancestor:
            return True
        index = NODES[index].parent
    return False


# Samples and beats

def beats_from_picture(picture):
    """picture[row][column] of 128x128 samples to the 2,048 beats of a CTU."""
    beats = []
    for block in range(BLOCK_COUNT):
        block_x, block_y = block_position(block)
        for row in range(BLOCK_SIZE):
            line = picture[block_y * BLOCK_SIZE + row]
            beat = 0
            for column in range(BLOCK_SIZE):
                sample = line[block_x * BLOCK_SIZE + column]
                if not 0 <= sample <= SAMPLE_MAX:
                    raise ValueError(f"sample {sample} out of range")
                beat |= sample << (10 * column)
            beats.append(beat)
    return beats


def block_samples(beats, block):
    rows = []
    for row in range(BLOCK_SIZE):
        beat = beats[block * BLOCK_SIZE + row]
        rows.append([(beat >> (10 * column)) & SAMPLE_MAX for column in range(BLOCK_SIZE)])
    return rows


# Block records and node statistics

class Statistics(NamedTuple):
    sum: int
    ssq: int
    gh: int
    gv: int
    g45: int
    g135: int

    def __add__(self, other):
        return Statistics(*(mine + theirs for mine, theirs in zip(self, other)))


ZERO_STATISTICS = Statistics(0, 0, 0, 0, 0, 0)


def block_record(samples):
    total = sum(sum(row) for row in samples)
    squares = sum(value * value for row in samples for value in row)
    horizontal = sum(abs(samples[r][c] - samples[r][c + 1]) for r in range(8) for c in range(7))
    vertical = sum(abs(samples[r][c] - samples[r + 1][c]) for r in range(7) for c in range(8))
    diagonal45 = sum(abs(samples[r][c + 1] - samples[r + 1][c]) for r in range(7) for c in range(7))
    diagonal135 = sum(abs(samples[r][c] - samples[r + 1][c + 1]) for r in range(7) for c in range(7))
    return Statistics(total, squares, horizontal, vertical, diagonal45, diagonal135)


def pack_block_record(record):
    return (record.sum
            | record.ssq << 16
            | record.gh << 42
            | record.gv << 58
            | record.g45 << 74
            | record.g135 << 90)


def region_statistics(records, x, y, width, height):
    """Sum of the block records inside a rectangle given in samples."""
    total = ZERO_STATISTICS
    for block_y in range(y // BLOCK_SIZE, (y + height) // BLOCK_SIZE):
        for block_x in range(x // BLOCK_SIZE, (x + width) // BLOCK_SIZE):
            total = total + records[block_index(block_x, block_y)]
    return total


def node_statistics(records, node):
    return sum(records[node.first_block:node.first_block + node.block_count], ZERO_STATISTICS)


def pack_node_statistics(statistics):
    first = statistics.sum | statistics.ssq << 24
    second = statistics.gh | statistics.gv << 24 | statistics.g45 << 48 | statistics.g135 << 72
    return first, second


# Squared error and split errors

class SplitErrors(NamedTuple):
    sse: int
    bh: int
    bv: int
    th: int
    tv: int


def squared_error(total, squares, log2_count):
    return squares - ((total * total) >> log2_count)


def region_error(records, x, y, width, height):
    statistics = region_statistics(records, x, y, width, height)
    return squared_error(statistics.sum, statistics.ssq, (width * height).bit_length() - 1)


def split_errors(records, node):
    x, y, size = node.x, node.y, node.size
    half = size // 2
    quarter = size // 4
    sse = region_error(records, x, y, size, size)
    bh = region_error(records, x, y, size, half) + region_error(records, x, y + half, size, half)
    bv = region_error(records, x, y, half, size) + region_error(records, x + half, y, half, size)

    # ternary quarters of a 16x16 node lie inside blocks
    if size == 16:
        return SplitErrors(sse, bh, bv, bh, bv)

    th = (region_error(records, x, y, size, quarter)
          + region_error(records, x, y + quarter, size, half)
          + region_error(records, x, y + 3 * quarter, size, quarter))
    tv = (region_error(records, x, y, quarter, size)
          + region_error(records, x + quarter, y, half, size)
          + region_error(records, x + 3 * quarter, y, quarter, size))
    return SplitErrors(sse, bh, bv, th, tv)


def pack_split_errors(errors):
    first = errors.sse | errors.bh << 34 | errors.bv << 68
    second = errors.th | errors.tv << 34
    return first, second


# Normalization

def raw_inputs(statistics, errors, qp):
    return [
        errors.sse,
        errors.bh,
        errors.bv,
        errors.th,
        errors.tv,
        statistics.gh,
        statistics.gv,
        statistics.g45,
        statistics.g135,
        statistics.sum,
        max(0, qp + 12),
        abs(statistics.gh - statistics.gv),
    ]


def normalize(value, shift):
    return min(127, rshr(value, shift))


def pack_inputs(inputs):
    return sum(value << (8 * position) for position, value in enumerate(inputs))


# Weight sets

@dataclass
class WeightSet:
    layer1: list        # layer1[i][j] is w1[i][j]
    layer2: list        # layer2[j][k] is w2[j][k]
    bias1: list
    bias2: list
    shift1: int
    shift2: int

    def to_words(self):
        words = []
        for row in self.layer1:
            words.append(sum(to_unsigned(weight, 8) << (8 * j) for j, weight in enumerate(row)))
        for k in range(OUTPUT_COUNT):
            words.append(sum(to_unsigned(self.layer2[j][k], 8) << (8 * j) for j in range(HIDDEN_COUNT)))
        words.append(sum(to_unsigned(bias, 16) << (16 * j) for j, bias in enumerate(self.bias1[:8])))
        words.append(sum(to_unsigned(bias, 16) << (16 * j) for j, bias in enumerate(self.bias1[8:])))
        words.append(sum(to_unsigned(bias, 16) << (16 * k) for k, bias in enumerate(self.bias2)))
        words.append(to_unsigned(self.shift1, 5) | to_unsigned(self.shift2, 5) << 8)
        return words

    @classmethod
    def from_words(cls, words):
        layer1 = [[to_signed(words[i] >> (8 * j), 8) for j in range(HIDDEN_COUNT)] for i in range(INPUT_COUNT)]
        layer2 = [[to_signed(words[12 + k] >> (8 * j), 8) for k in range(OUTPUT_COUNT)] for j in range(HIDDEN_COUNT)]
        bias1 = [to_signed(words[18 + j // 8] >> (16 * (j % 8)), 16) for j in range(HIDDEN_COUNT)]
        bias2 = [to_signed(words[20] >> (16 * k), 16) for k in range(OUTPUT_COUNT)]
        return cls(layer1, layer2, bias1, bias2, words[21] & 0x1F, (words[21] >> 8) & 0x1F)


# Decision network

def hidden_layer(weights, inputs):
    hidden = []
    for j in range(HIDDEN_COUNT):
        accumulator = weights.bias1[j] + sum(weights.layer1[i][j] * inputs[i] for i in range(INPUT_COUNT))
        hidden.append(max(0, saturate(rshr(accumulator, weights.shift1))))
    return hidden


def output_layer(weights, hidden):
    outputs = []
    for k in range(OUTPUT_COUNT):
        accumulator = weights.bias2[k] + sum(weights.layer2[j][k] * hidden[j] for j in range(HIDDEN_COUNT))
        outputs.append(saturate(rshr(accumulator, weights.shift2)))
    return outputs


def network_mask(outputs):
    return sum(1 << k for k, value in enumerate(outputs) if value > 0)


def final_mask(network, allowed):
    mask = network & allowed
    if mask:
        return mask
    return allowed if allowed else MASK_NS


# Configuration registers and weight SRAM

class Configuration:
    def __init__(self):
        self.qp_threshold = 0
        self.allowed = [0x3F] * CLASS_COUNT
        self.shift_words = [[0] * 3 for _ in range(CLASS_COUNT)]
        self.weight_quarters = [[None] * 4 for _ in range(256)]

    def write(self, address, data):
        if address == REGISTER_QP_THRESHOLD:
            self.qp_threshold = data & 0x7F
        elif REGISTER_ALLOWED <= address < REGISTER_ALLOWED + CLASS_COUNT:
            self.allowed[address - REGISTER_ALLOWED] = data & 0x3F
        elif REGISTER_SHIFT <= address < REGISTER_SHIFT + 4 * CLASS_COUNT:
            node_class, k = divmod(address - REGISTER_SHIFT, 4)
            if k < 3:
                self.shift_words[node_class][k] = data & 0x3F3F3F3F
        elif REGISTER_WEIGHT <= address < REGISTER_READBACK:
            word, quarter = divmod(address - REGISTER_WEIGHT, 4)
            self.weight_quarters[word][quarter] = data & ALL_ONES

    def weight_word(self, word):
        quarters = self.weight_quarters[word]
        if None in quarters:
            raise ValueError(f"weight word {word} read before it was written")
        return sum(value << (32 * quarter) for quarter, value in enumerate(quarters))

    def weight_set(self, node_class):
        base = WEIGHT_SET_WORDS * node_class
        return WeightSet.from_words([self.weight_word(base + i) for i in range(WEIGHT_WORDS_READ)])

    def shifts(self, node_class):
        return [(self.shift_words[node_class][i // 4] >> (8 * (i % 4))) & 0x3F for i in range(INPUT_COUNT)]


def qp_band(qp, qp_threshold):
    return 1 if qp >= to_signed(qp_threshold, 7) else 0


def node_class(size_class, band):
    return 2 * size_class + band


# One CTU through ingest, aggregate, normalize and decide

@dataclass
class CtuPrediction:
    records: list
    statistics: list
    errors: list
    inputs: list
    classes: list
    outputs: list
    network_masks: list
    masks: list

    def s0_words(self):
        return [pack_block_record(record) for record in self.records]

    def s1_words(self):
        return [word for statistics in self.statistics for word in pack_node_statistics(statistics)]

    def s2_words(self):
        words = []
        for errors, inputs in zip(self.errors, self.inputs):
            words.extend(pack_split_errors(errors))
            words.append(pack_inputs(inputs))
        return words


def aggregate_ctu(beats, qp, configuration):
    """Block records, node statistics, errors, classes and INT8 inputs of a CTU."""
    if len(beats) != BEATS_PER_CTU:
        raise ValueError("a CTU is 2,048 beats")
    if not -64 <= qp <= 63:
        raise ValueError(f"QP {qp} does not fit seven bits")

    records = [block_record(block_samples(beats, block)) for block in range(BLOCK_COUNT)]
    statistics = [node_statistics(records, node) for node in NODES]
    errors = [split_errors(records, node) for node in NODES]

    band = qp_band(qp, configuration.qp_threshold)
    classes = [node_class(node.size_class, band) for node in NODES]
    inputs = []
    for node in NODES:
        raw = raw_inputs(statistics[node.index], errors[node.index], qp)
        shifts = configuration.shifts(classes[node.index])
        inputs.append([normalize(value, shift) for value, shift in zip(raw, shifts)])
    return CtuPrediction(records, statistics, errors, inputs, classes, [], [], [])


def predict_ctu(beats, qp, configuration):
    prediction = aggregate_ctu(beats, qp, configuration)
    weight_sets = {}
    for index in range(NODE_COUNT):
        node_class_index = prediction.classes[index]
        if node_class_index not in weight_sets:
            weight_sets[node_class_index] = configuration.weight_set(node_class_index)
        weights = weight_sets[node_class_index]
        outputs = output_layer(weights, hidden_layer(weights, prediction.inputs[index]))
        network = network_mask(outputs)
        prediction.outputs.append(outputs)
        prediction.network_masks.append(network)
        prediction.masks.append(final_mask(network, configuration.allowed[node_class_index]))
    return prediction


# RDO engine and budget rules

def descends(index, mask):
    return bool(mask & MASK_QT) and NODES[index].size > 16


def returned_cost(costs, mask, descending):
    """Best cost over the issued options; a descending node leaves out QT."""
    options = mask & ~MASK_QT if descending else mask
    values = [costs[k] for k in range(OUTPUT_COUNT) if options >> k & 1]
    return min(values) if values else ALL_ONES


def issue_budget(parent_bound, parent_partial):
    """dec_data of an issue; parent_bound is None for the root or while the parent's cost is out."""
    if parent_bound is None or parent_bound == ALL_ONES:
        return ALL_ONES
    return parent_bound - parent_partial


def mask_walk_order(masks):
    """Pre-order of every node the masks reach, with no pruning."""
    order = []

    def visit(index):
        order.append(index)
        if descends(index, masks[index]):
            for child in NODES[index].children:
                visit(child)

    visit(0)
    return order


# Node walker outcome

@dataclass
class WalkOutcome:
    final_costs: list       # None for a node with no final cost
    issue_status: list      # ISSUE_NEVER, ISSUE_MUST or ISSUE_MAY
    qt_choices: int
    root_cost: int
    issue_order: list       # issues with one cost outstanding at a time
    pruned: list            # pruned nodes in the order they were pruned
    prune_points: list      # node whose cost caused each prune


def walk_ctu(masks, cost_table):
    final_costs = [None] * NODE_COUNT
    issue_order = []
    pruned = []
    prune_points = []
    qt_choices = 0

    def visit(index):
        nonlocal qt_choices
        issue_order.append(index)
        descending = descends(index, masks[index])
        cost = returned_cost(cost_table[index], masks[index], descending)
        if not descending:
            final_costs[index] = cost
            return cost

        bound = cost
        partial = 0
        for child in NODES[index].children:
            partial = saturating_add(partial, visit(child))
            if bound != ALL_ONES and partial >= bound:
                pruned.append(index)
                prune_points.append(issue_order[-1])
                final_costs[index] = bound
                return bound

        qt_choices |= 1 << NODES[index].qt_bit
        final_costs[index] = partial
        return partial

    root_cost = visit(0)

    # speculative issues after a pruning cost
    issue_status = [ISSUE_NEVER] * NODE_COUNT
    for index in issue_order:
        issue_status[index] = ISSUE_MUST
    order = mask_walk_order(masks)
    position = {index: place for place, index in enumerate(order)}
    for point in prune_points:
        start = position[point] + 1
        for index in order[start:start + OUTSTANDING_LIMIT - 1]:
            if issue_status[index] == ISSUE_NEVER:
                issue_status[index] = ISSUE_MAY

    return WalkOutcome(final_costs, issue_status, qt_choices, root_cost, issue_order, pruned, prune_points)


# Walker with issues running ahead of costs

class Issue(NamedTuple):
    node: int
    mask: int
    budget: int


@dataclass
class RunAheadResult:
    issues: list
    dropped: list
    final_costs: list
    qt_choices: int
    root_cost: int


def walk_run_ahead(masks, cost_table, prefer_issue):
    """Walk with up to four issues outstanding.

    prefer_issue(outstanding) decides, when both are possible, whether the
    next step loads an issue (True) or takes the oldest cost (False).
    """
    bounds = [None] * NODE_COUNT
    partials = [0] * NODE_COUNT
    finished_children = [0] * NODE_COUNT
    final_costs = [None] * NODE_COUNT
    pruned = set()
    issues, dropped = [], []
    outstanding = deque()
    next_node = 0
    qt_choices = 0
    root_cost = None

    def in_pruned_subtree(index):
        return any(is_ancestor(node, index) for node in pruned)

    def finish(index, value):
        nonlocal next_node, qt_choices, root_cost
        final_costs[index] = value
        parent = NODES[index].parent
        if parent is None:
            root_cost = value
            next_node = None
            return
        partials[parent] = saturating_add(partials[parent], value)
        finished_children[parent] += 1
        if bounds[parent] != ALL_ONES and partials[parent] >= bounds[parent]:
            pruned.add(parent)
            if next_node is not None and is_ancestor(parent, next_node):
                next_node = next_after_subtree(parent)
            finish(parent, bounds[parent])
        elif finished_children[parent] == 4:
            qt_choices |= 1 << NODES[parent].qt_bit
            finish(parent, partials[parent])

    while next_node is not None or outstanding:
        can_issue = next_node is not None and len(outstanding) < OUTSTANDING_LIMIT
        if can_issue and (not outstanding or prefer_issue(len(outstanding))):
            index = next_node
            parent = NODES[index].parent
            if parent is None:
                budget = ALL_ONES
            else:
                budget = issue_budget(bounds[parent], partials[parent])
            issues.append(Issue(index, masks[index], budget))
            outstanding.append(index)
            if descends(index, masks[index]):
                next_node = NODES[index].children[0]
            else:
                next_node = next_after_subtree(index)
            continue

        index = outstanding.popleft()
        descending = descends(index, masks[index])
        cost = returned_cost(cost_table[index], masks[index], descending)
        if root_cost is not None or in_pruned_subtree(index):
            dropped.append(index)
        elif descending:
            bounds[index] = cost
        else:
            finish(index, cost)

    return RunAheadResult(issues, dropped, final_costs, qt_choices, root_cost)
