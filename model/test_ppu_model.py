#!/usr/bin/env python3
"""Self-checks of the reference model against hand-worked figures."""

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ppu_model as model
from ppu_model import ALL_ONES, MASK_NS, MASK_QT, MASK_BH, MASK_BV, MASK_TH, MASK_TV


def flat_picture(value=0):
    return [[value] * model.CTU_SIZE for _ in range(model.CTU_SIZE)]


def fill(picture, x, y, width, height, value):
    for row in range(y, y + height):
        for column in range(x, x + width):
            picture[row][column] = value


def cost_rows(ns_costs, default=10):
    """Cost table with the given NS costs and every other option at default."""
    rows = [[default] * 6 for _ in range(model.NODE_COUNT)]
    for index, cost in ns_costs.items():
        rows[index][0] = cost
    return rows


class Arithmetic(unittest.TestCase):
    def test_rounding_half_up(self):
        self.assertEqual(model.rshr(-3, 1), -1)
        self.assertEqual(model.rshr(-5, 1), -2)
        self.assertEqual(model.rshr(5, 1), 3)
        self.assertEqual(model.rshr(-1, 1), 0)
        self.assertEqual(model.rshr(-6, 2), -1)
        self.assertEqual(model.rshr(6, 2), 2)
        self.assertEqual(model.rshr(7, 0), 7)
        self.assertEqual(model.rshr(-7, 0), -7)

    def test_saturation(self):
        self.assertEqual(model.saturate(128), 127)
        self.assertEqual(model.saturate(-129), -128)
        self.assertEqual(model.saturate(-128), -128)
        self.assertEqual(model.saturating_add(0xC000_0000, 0x4000_0000), ALL_ONES)
        self.assertEqual(model.saturating_add(ALL_ONES, 0), ALL_ONES)

    def test_normalization(self):
        largest = (1 << 34) - 1
        self.assertEqual(model.normalize(255, 1), 127)
        self.assertEqual(model.normalize(252, 1), 126)
        self.assertEqual(model.normalize(251, 1), 126)
        self.assertEqual(model.normalize(250, 1), 125)
        self.assertEqual(model.normalize(75, 0), 75)
        self.assertEqual(model.normalize(largest, 34), 1)
        self.assertEqual(model.normalize(largest, 35), 0)
        self.assertEqual(model.normalize(largest, 63), 0)

    def test_accumulator_bounds(self):
        weights = model.WeightSet([[-128] * 16 for _ in range(12)], [[-128] * 6 for _ in range(16)],
                                  [-32768] * 16, [-32768] * 6, 0, 0)
        layer1 = weights.bias1[0] + sum(weights.layer1[i][0] * 127 for i in range(12))
        layer2 = weights.bias2[0] + sum(weights.layer2[j][0] * 127 for j in range(16))
        self.assertEqual(layer1, -227_840)
        self.assertEqual(layer2, -292_864)
        self.assertLess(abs(layer2), 1 << 23)


class Geometry(unittest.TestCase):
    def test_block_order(self):
        self.assertEqual(model.block_position(1), (1, 0))
        self.assertEqual(model.block_position(2), (0, 1))
        self.assertEqual(model.block_position(4), (2, 0))
        self.assertEqual(model.block_position(255), (15, 15))
        for index in range(256):
            self.assertEqual(model.block_index(*model.block_position(index)), index)

    def test_node_numbering(self):
        nodes = model.NODES
        self.assertEqual(len(nodes), 85)
        self.assertEqual(nodes[0].children, [1, 22, 43, 64])
        self.assertEqual(nodes[22].children, [23, 28, 33, 38])
        self.assertEqual(nodes[23].children, [24, 25, 26, 27])
        self.assertEqual((nodes[22].x, nodes[22].y), (64, 0))
        self.assertEqual((nodes[43].x, nodes[43].y), (0, 64))
        self.assertEqual((nodes[84].x, nodes[84].y, nodes[84].size), (112, 112, 16))
        self.assertEqual(nodes[64].first_block, 192)
        self.assertEqual([nodes[n].qt_bit for n in (0, 1, 2, 7, 22, 43, 49, 64, 80)],
                         [0, 1, 2, 3, 6, 11, 13, 16, 20])
        self.assertEqual(sorted(n.qt_bit for n in nodes if n.qt_bit is not None), list(range(21)))

    def test_beats(self):
        picture = flat_picture()
        picture[8][3] = 1023
        picture[1][0] = 5
        beats = model.beats_from_picture(picture)
        self.assertEqual(len(beats), 2048)
        self.assertEqual(beats[1], 5)
        self.assertEqual(beats[2 * 8], 1023 << 30)


class Features(unittest.TestCase):
    def test_block_record(self):
        checker = [[1023 * ((r + c) & 1) for c in range(8)] for r in range(8)]
        self.assertEqual(model.block_record(checker), (32 * 1023, 32 * 1023 * 1023, 56 * 1023, 56 * 1023, 0, 0))
        ramp = [[10 * c for c in range(8)] for r in range(8)]
        self.assertEqual(model.block_record(ramp), (2240, 8 * 14000, 560, 0, 490, 490))

    def test_sixteen_example(self):
        picture = flat_picture()
        fill(picture, 0, 0, 16, 8, 100)
        fill(picture, 0, 8, 16, 8, 300)
        prediction = model.predict_ctu(model.beats_from_picture(picture), 30, bias_configuration())
        statistics = prediction.statistics[3]
        errors = prediction.errors[3]
        self.assertEqual(statistics.sum, 51_200)
        self.assertEqual(statistics.ssq, 12_800_000)
        self.assertEqual(errors.sse, 2_560_000)
        self.assertEqual(errors.bh, 0)
        self.assertEqual(errors.th, 0)
        self.assertEqual(errors.bv, 2_560_000)
        self.assertEqual(errors.tv, 2_560_000)

    def test_ternary_parts(self):
        # 32x32 node with a bright middle band of rows 8 to 23
        picture = flat_picture()
        fill(picture, 0, 8, 32, 16, 200)
        records = [model.block_record(model.block_samples(model.beats_from_picture(picture), k)) for k in range(256)]
        errors = model.split_errors(records, model.NODES[2])
        self.assertEqual(errors.sse, 1024 * 100 * 100)
        self.assertEqual(errors.th, 0)
        self.assertEqual(errors.bh, 2 * 512 * 100 * 100)
        self.assertEqual(errors.tv, errors.sse)

    def test_extremes_fit(self):
        bright = model.predict_ctu(model.beats_from_picture(flat_picture(1023)), 63, bias_configuration())
        root = bright.statistics[0]
        self.assertEqual(root.sum, 16_760_832)
        self.assertEqual(root.ssq, 17_146_331_136)
        self.assertLess(root.ssq, 1 << 34)
        self.assertEqual(bright.errors[0].sse, 0)
        checker = [[1023 * ((r + c) & 1) for c in range(128)] for r in range(128)]
        busy = model.predict_ctu(model.beats_from_picture(checker), -12, bias_configuration())
        self.assertEqual(busy.statistics[0].gh, 256 * 56 * 1023)
        self.assertLess(busy.statistics[0].gh, 1 << 24)
        word = busy.s1_words()[1]
        self.assertEqual(word & 0xFF_FFFF, 256 * 56 * 1023)
        self.assertEqual(word >> 72, 0)

    def test_packing(self):
        record = model.Statistics(0xFFFF, (1 << 26) - 1, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF)
        self.assertEqual(model.pack_block_record(record), (1 << 106) - 1)
        errors = model.SplitErrors(*([(1 << 34) - 1] * 5))
        first, second = model.pack_split_errors(errors)
        self.assertEqual(first, (1 << 102) - 1)
        self.assertEqual(second, (1 << 68) - 1)
        self.assertEqual(model.pack_inputs([1] + [0] * 10 + [127]), 1 | 127 << 88)


class Network(unittest.TestCase):
    def test_weight_words(self):
        rng = random.Random(5)
        weights = model.WeightSet(
            [[rng.randint(-128, 127) for _ in range(16)] for _ in range(12)],
            [[rng.randint(-128, 127) for _ in range(6)] for _ in range(16)],
            [rng.randint(-32768, 32767) for _ in range(16)],
            [rng.randint(-32768, 32767) for _ in range(6)],
            rng.randint(0, 31), rng.randint(0, 31))
        self.assertEqual(model.WeightSet.from_words(weights.to_words()), weights)
        words = model.WeightSet([[0] * 16] * 12, [[0] * 6] * 16, [0] * 15 + [-1], [0] * 5 + [-2], 3, 17).to_words()
        self.assertEqual(words[19], 0xFFFF << 112)
        self.assertEqual(words[20], 0xFFFE << 80)
        self.assertEqual(words[21], 3 | 17 << 8)

    def test_two_layers(self):
        # h0 = rshr(3 * x0 - 1, 1), o1 = rshr(h0 - 6, 2)
        layer1 = [[0] * 16 for _ in range(12)]
        layer1[0][0] = 3
        layer2 = [[0] * 6 for _ in range(16)]
        layer2[0][1] = 1
        weights = model.WeightSet(layer1, layer2, [-1] + [0] * 15, [0, -6, 0, 0, 0, 0], 1, 2)
        inputs = [9] + [0] * 11
        hidden = model.hidden_layer(weights, inputs)
        self.assertEqual(hidden[0], 13)
        self.assertEqual(model.output_layer(weights, hidden), [0, 2, 0, 0, 0, 0])
        inputs = [1] + [0] * 11
        self.assertEqual(model.hidden_layer(weights, inputs)[0], 1)
        self.assertEqual(model.output_layer(weights, model.hidden_layer(weights, inputs))[1], -1)
        inputs = [127] + [0] * 11
        self.assertEqual(model.hidden_layer(weights, inputs)[0], 127)

    def test_masks(self):
        self.assertEqual(model.network_mask([1, 0, -1, 127, 0, 2]), MASK_NS | MASK_BV | MASK_TV)
        self.assertEqual(model.final_mask(0b000111, 0b001110), MASK_QT | MASK_BH)
        self.assertEqual(model.final_mask(MASK_NS | MASK_TH | MASK_TV, 0b001110), 0b001110)
        self.assertEqual(model.final_mask(0, 0b001110), 0b001110)
        self.assertEqual(model.final_mask(0x3F, 0), MASK_NS)
        self.assertEqual(model.final_mask(0, 0), MASK_NS)

    def test_classes(self):
        threshold = model.to_unsigned(-3, 7)
        self.assertEqual(model.qp_band(-3, threshold), 1)
        self.assertEqual(model.qp_band(-4, threshold), 0)
        self.assertEqual(model.qp_band(63, threshold), 1)
        self.assertEqual(model.qp_band(-12, threshold), 0)
        self.assertEqual(model.qp_band(0, 0), 1)
        self.assertEqual(model.node_class(3, 1), 7)

    def test_configuration(self):
        configuration = model.Configuration()
        configuration.write(0x004, 0x7D)
        configuration.write(0x008 + 5, 0xFF)
        configuration.write(0x010 + 4 * 2 + 1, 0x3F2A_0B01)
        self.assertEqual(configuration.qp_threshold, 0x7D)
        self.assertEqual(configuration.allowed[5], 0x3F)
        self.assertEqual(configuration.shifts(2)[4:8], [1, 11, 42, 63])
        with self.assertRaises(ValueError):
            configuration.weight_set(3)
        for quarter in range(4):
            configuration.write(0x400 + 4 * 100 + quarter, 0x1111_1111 * (quarter + 1))
        self.assertEqual(configuration.weight_word(100), 0x4444_4444_3333_3333_2222_2222_1111_1111)


class Walker(unittest.TestCase):
    def test_returned_cost(self):
        costs = [500, 7, 300, 200, 100, ALL_ONES]
        self.assertEqual(model.returned_cost(costs, MASK_NS | MASK_QT, True), 500)
        self.assertEqual(model.returned_cost(costs, MASK_NS | MASK_QT, False), 7)
        self.assertEqual(model.returned_cost(costs, MASK_QT, True), ALL_ONES)
        self.assertEqual(model.returned_cost(costs, MASK_TV, False), ALL_ONES)
        self.assertEqual(model.returned_cost(costs, MASK_BH | MASK_BV | MASK_TH, False), 100)

    def test_budget_rule(self):
        self.assertEqual(model.issue_budget(None, 0), ALL_ONES)
        self.assertEqual(model.issue_budget(ALL_ONES, 300), ALL_ONES)
        self.assertEqual(model.issue_budget(1000, 300), 700)
        self.assertEqual(model.issue_budget(0, 0), 0)

    def test_worked_example(self):
        masks = [MASK_NS] * 85
        masks[0] = MASK_QT
        masks[1] = masks[2] = MASK_NS | MASK_QT
        costs = cost_rows({1: 1000, 2: 300, 3: 100, 4: 100, 5: 50, 6: 900, 7: 200})
        outcome = model.walk_ctu(masks, costs)
        self.assertEqual(outcome.final_costs[2], 300)
        self.assertEqual(outcome.pruned[0], 2)
        self.assertEqual(outcome.prune_points[0], 6)
        self.assertEqual(outcome.final_costs[1], 300 + 200 + 10 + 10)
        self.assertEqual(outcome.qt_choices, 1 << 0 | 1 << 1)

        serial = model.walk_run_ahead(masks, costs, lambda outstanding: False)
        budgets = {issue.node: issue.budget for issue in serial.issues}
        self.assertEqual(budgets[3], 300)
        self.assertEqual(budgets[6], 50)
        self.assertEqual(budgets[7], 700)
        self.assertEqual(budgets[12], 500)
        self.assertEqual(budgets[1], ALL_ONES)

    def test_all_ones_bound_never_prunes(self):
        masks = [MASK_NS] * 85
        masks[0] = MASK_NS | MASK_QT
        masks[43] = MASK_QT
        masks[64] = MASK_NS | MASK_QT
        costs = cost_rows({0: 5000, 44: 0x6000_0000, 49: 0x6000_0000, 54: 0x6000_0000, 59: 0x6000_0000})
        outcome = model.walk_ctu(masks, costs)
        self.assertEqual(outcome.final_costs[43], ALL_ONES)
        self.assertTrue(outcome.qt_choices >> model.NODES[43].qt_bit & 1)
        self.assertEqual(outcome.pruned, [0])
        self.assertEqual(outcome.root_cost, 5000)
        self.assertEqual(outcome.qt_choices, 1 << 11)
        self.assertEqual([outcome.issue_status[n] for n in (59, 64, 65, 70, 75)],
                         [model.ISSUE_MUST, model.ISSUE_MAY, model.ISSUE_MAY, model.ISSUE_MAY, model.ISSUE_NEVER])

        # a QT-only root takes the saturated sum as its final cost
        masks[0] = MASK_QT
        outcome = model.walk_ctu(masks, costs)
        self.assertEqual(outcome.root_cost, ALL_ONES)
        self.assertNotIn(0, outcome.pruned)
        self.assertTrue(outcome.qt_choices & 1)

    def test_qt_only_sixteen(self):
        masks = [MASK_NS] * 85
        masks[0] = masks[1] = MASK_QT
        masks[2] = MASK_QT
        masks[3] = MASK_QT
        costs = cost_rows({})
        costs[3] = [5, 70, 5, 5, 5, 5]
        outcome = model.walk_ctu(masks, costs)
        self.assertEqual(outcome.final_costs[3], 70)
        self.assertEqual(outcome.final_costs[2], 100)

    def test_one_cost_finishes_four_levels(self):
        masks = [MASK_NS] * 85
        masks[0] = masks[1] = masks[2] = MASK_NS | MASK_QT
        costs = cost_rows({0: 10, 1: 20, 2: 30, 3: 5, 4: 40})
        outcome = model.walk_ctu(masks, costs)
        self.assertEqual(outcome.issue_order, [0, 1, 2, 3, 4])
        self.assertEqual(outcome.pruned, [2, 1, 0])
        self.assertEqual(outcome.root_cost, 10)
        self.assertEqual(outcome.qt_choices, 0)
        self.assertEqual([n for n in range(85) if outcome.issue_status[n] == model.ISSUE_MAY], [5, 6, 7])

    def test_zero_bound_issues_one_child(self):
        masks = [MASK_NS] * 85
        masks[0] = MASK_QT
        masks[1] = MASK_NS | MASK_QT
        costs = cost_rows({1: 0})
        outcome = model.walk_ctu(masks, costs)
        self.assertEqual(outcome.pruned, [1])
        self.assertEqual(outcome.final_costs[1], 0)
        self.assertEqual(outcome.issue_status[7], model.ISSUE_MAY)

    def test_run_ahead_agrees(self):
        rng = random.Random(11)
        choices = (MASK_NS, MASK_QT, MASK_NS | MASK_QT, MASK_BH | MASK_QT, MASK_TV, 0x3F)
        for trial in range(300):
            masks = [rng.choice(choices) for _ in range(85)]
            costs = [[rng.choice((rng.randint(0, 3000), rng.randint(0, 0xFFFF_FFFF), ALL_ONES))
                      if rng.random() < 0.1 else rng.randint(0, 3000) for _ in range(6)] for _ in range(85)]
            outcome = model.walk_ctu(masks, costs)
            must = {n for n in range(85) if outcome.issue_status[n] == model.ISSUE_MUST}
            may = {n for n in range(85) if outcome.issue_status[n] == model.ISSUE_MAY}

            serial = model.walk_run_ahead(masks, costs, lambda outstanding: False)
            self.assertEqual([issue.node for issue in serial.issues], outcome.issue_order)
            greedy = model.walk_run_ahead(masks, costs, lambda outstanding: True)
            self.assertEqual({issue.node for issue in greedy.issues}, must | may)

            for run in range(3):
                result = model.walk_run_ahead(masks, costs, lambda outstanding: rng.random() < 0.6)
                issued = [issue.node for issue in result.issues]
                self.assertEqual(len(issued), len(set(issued)))
                self.assertTrue(must <= set(issued) <= must | may)
                self.assertEqual(result.root_cost, outcome.root_cost)
                self.assertEqual(result.qt_choices, outcome.qt_choices)
                for index in must:
                    self.assertEqual(result.final_costs[index], outcome.final_costs[index])


def bias_configuration():
    """Every class on zero weights and a positive NS bias."""
    configuration = model.Configuration()
    words = model.WeightSet([[0] * 16 for _ in range(12)], [[0] * 6 for _ in range(16)],
                            [0] * 16, [5, 0, 0, 0, 0, 0], 0, 0).to_words()
    for node_class in range(8):
        for offset, word in enumerate(words):
            for quarter in range(4):
                address = 0x400 + 4 * (32 * node_class + offset) + quarter
                configuration.write(address, word >> (32 * quarter) & ALL_ONES)
    return configuration


if __name__ == "__main__":
    unittest.main()
