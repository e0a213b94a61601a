# Reference model self-tests

import math
import os
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tsp_model as m  # noqa: E402

ONES = (1 << 96) - 1


def constant_burst(model, row, samples, instants=64):
    model.accept(1, m.register_write(m.REG_BURST_LENGTH, instants))
    model.accept(1, m.burst_start(row))
    rows = []
    for _ in range(instants):
        for beat in m.instant_beats(samples):
            rows += model.accept(0, beat)[0]
    return rows


def zero_baselines(model, row):
    for w in range(m.ROW_WORDS):
        model.accept(1, m.memory_write(m.BASELINE, 8 * row + w, 0))


def half_up(fraction):
    return math.floor(fraction + Fraction(1, 2))


class Tables(unittest.TestCase):

    def test_reciprocal(self):
        self.assertEqual(m.RECIPROCAL, 33825)

    def test_nco_table(self):
        # 31 cos(22.5 deg) = 28.64, 31 sin(22.5 deg) = 11.86, 31 cos(45 deg) = 21.92
        self.assertEqual((m.NCO_COS[0], m.NCO_SIN[0]), (31, 0))
        self.assertEqual((m.NCO_COS[4], m.NCO_SIN[4]), (29, 12))
        self.assertEqual((m.NCO_COS[8], m.NCO_SIN[8]), (22, 22))
        self.assertEqual((m.NCO_COS[16], m.NCO_SIN[16]), (0, 31))
        self.assertEqual((m.NCO_COS[32], m.NCO_SIN[32]), (-31, 0))
        self.assertEqual((m.NCO_COS[48], m.NCO_SIN[48]), (0, -31))
        self.assertEqual((m.NCO_COS[36], m.NCO_SIN[36]), (-29, -12))

    def test_quarter_table(self):
        # 511 sin(pi/512) = 3.135, 511 sin(pi/4) = 361.33
        self.assertEqual(len(m.QUARTER), 257)
        self.assertEqual(m.QUARTER[0], 0)
        self.assertEqual(m.QUARTER[1], 3)
        self.assertEqual(m.QUARTER[128], 361)
        self.assertEqual(m.QUARTER[255], 511)
        self.assertEqual(m.QUARTER[256], 511)

    def test_coefficients(self):
        self.assertEqual(m.coefficients(0), (511, 0))
        self.assertEqual(m.coefficients(256), (0, 511))
        self.assertEqual(m.coefficients(512), (-511, 0))
        self.assertEqual(m.coefficients(768), (0, -511))
        self.assertEqual(m.coefficients(128), (361, 361))
        self.assertEqual(m.coefficients(1), (511, 3))
        self.assertEqual(m.coefficients(1023), (511, -3))

    def test_nco_phase(self):
        self.assertEqual(m.nco_index(0xFC00, 0, 5), 63)
        self.assertEqual(m.nco_index(0xFC00, 0x0400, 1), 0)
        self.assertEqual(m.nco_index(0x1234, 0x8001, 2), 0x1236 >> 10)


class Rounding(unittest.TestCase):

    def test_add_half_then_shift(self):
        self.assertEqual(m.rnd(61440, 13), 8)
        self.assertEqual(m.rnd(-61440, 13), -7)
        self.assertEqual(m.rnd(4095, 13), 0)
        self.assertEqual(m.rnd(4096, 13), 1)
        self.assertEqual(m.rnd(-4096, 13), 0)
        self.assertEqual(m.rnd(-4097, 13), -1)
        self.assertEqual(m.rnd(3, 1), 2)
        self.assertEqual(m.rnd(-3, 1), -1)
        self.assertEqual(m.rnd(-1, 1), 0)

    def test_saturation(self):
        self.assertEqual(m.saturate16(32767), 32767)
        self.assertEqual(m.saturate16(32768), 32767)
        self.assertEqual(m.saturate16(-32768), -32768)
        self.assertEqual(m.saturate16(-32769), -32768)

    def test_differences(self):
        samples = [3 * k - 40 for k in range(32)]
        values = m.differences(samples)
        self.assertEqual(len(values), 33)
        self.assertEqual(values[0], -40)
        self.assertEqual(values[1:32], [3] * 31)
        self.assertEqual(values[32], 53)


class RowArithmetic(unittest.TestCase):

    def test_single_channel_row(self):
        # x0 = 100 for 64 instants at cos 31: I0 = 198400, I1 = -198400
        # FI0 = (198400 + 4096) >> 13 = 24, FI1 = -24, p0 = (24 * 511 + 256) >> 9 = 24
        model = m.TspModel()
        zero_baselines(model, 7)
        samples = [100] + [0] * 31
        rows = constant_burst(model, 7, samples)
        self.assertEqual(len(rows), 1)
        row = rows[0]
        self.assertEqual(row.frame_i[:3], [24, -24, 0])
        self.assertEqual(row.frame_q, [0] * 33)
        self.assertEqual(row.projections[:2], [24, -24])
        self.assertEqual(row.error, 0)
        self.assertEqual(row.words, [24] + [0] * 7)
        self.assertEqual(row.tags, [(7 << 6) | w for w in range(8)])
        self.assertEqual(model.memories[m.FRAME_I][63], 24 | (0xFFE8 << 16))
        self.assertEqual(model.memories[m.FRAME_I][71], 0)
        self.assertEqual(model.memories[m.IMAGE][56], 24)

    def test_closing_error_spread(self):
        # x31 = 100 only, code 512 on value 32: p31 = 24, p32 = -24, e = 48
        model = m.TspModel()
        zero_baselines(model, 3)
        model.accept(1, m.register_write(m.REG_PHASE_CODE + 32, 512))
        samples = [0] * 31 + [100]
        row = constant_burst(model, 3, samples)[0]
        self.assertEqual(row.projections[31:], [24, -24])
        self.assertEqual(row.error, 48)
        for k in range(32):
            correction = half_up(Fraction(k * 48 * 33825, 2**20))
            expected = (24 if k == 31 else 0) - correction
            self.assertEqual(row.out[k], expected, f"channel {k}")
        self.assertEqual(row.out[1], -2)
        self.assertEqual(row.out[16], -25)
        self.assertEqual(row.out[31], -24)

    def test_baseline_average_and_saturation(self):
        model = m.TspModel()
        model.accept(1, m.register_write(m.REG_CONTROL, 1))
        baseline = [-32768, 32767, 0, -5]
        model.accept(1, m.memory_write(m.BASELINE, 8 * 9, m.pack16(baseline)))
        for w in range(1, 8):
            model.accept(1, m.memory_write(m.BASELINE, 8 * 9 + w, 0))
        samples = [100] + [0] * 31
        first = constant_burst(model, 9, samples)[0]
        self.assertFalse(first.averaged)
        # 24 + 32768 saturates, 0 - 32767 does not, -24 - 0, 0 + 5
        self.assertEqual(first.out[:4], [32767, -32767, 0, 5])
        self.assertEqual(first.out[4:], [0] * 28)
        self.assertEqual(first.tags[0] & 8, 0)
        self.assertEqual(m.unpack16(model.memories[m.IMAGE][72]), [32767, -32767, 0, 5])

        model.accept(1, m.memory_write(m.IMAGE, 72, m.pack16([-1, -4, 3, -6])))
        second = constant_burst(model, 9, samples)[0]
        self.assertTrue(second.averaged)
        self.assertEqual(second.tags[2], (9 << 6) | 8 | 2)
        # (32792 - 1 + 1) >> 1, (-32767 - 4 + 1) >> 1, (0 + 3 + 1) >> 1, (5 - 6 + 1) >> 1
        self.assertEqual(second.out[:4], [16396, -16385, 2, 0])


class ClipFlag(unittest.TestCase):

    TOP, BOTTOM, OVER, UNDER = 32767, -32768, 32768, -32769

    def clip_row(self, targets, averaged):
        # Samples of the target's sign put y_k on the side from which the baseline reaches it
        samples = [1000 if target > 0 else -1000 for target in targets]
        preview = m.compute_row(5, [samples] * 64, 0, 0, [0] * 33, [0] * 8, None, False)
        if averaged:
            previous = [32767 if target > 0 else -32768 for target in targets]
            sums = [2 * target - k % 2 for k, target in enumerate(targets)]
        else:
            previous = [0] * 32
            sums = targets
        baseline = [y + p - s for y, p, s in zip(preview.y, previous, sums)]
        self.assertTrue(all(-32768 <= b <= 32767 for b in baseline), "target out of reach")
        baseline_words = [m.pack16(baseline[4 * w:4 * w + 4]) for w in range(8)]
        image_words = [m.pack16(previous[4 * w:4 * w + 4]) for w in range(8)]
        row = m.compute_row(5, [samples] * 64, 0, 0, [0] * 33, baseline_words,
                            image_words if averaged else None, averaged)
        self.assertEqual(row.out, [m.saturate16(target) for target in targets])
        return row

    def check_flags(self, words, flags):
        targets = [value for word in words for value in word]
        for averaged in (False, True):
            row = self.clip_row(targets, averaged)
            self.assertEqual([(tag >> 4) & 1 for tag in row.tags], flags, f"averaged {averaged}")
            self.assertEqual([tag & ~0x10 for tag in row.tags],
                             [(5 << 6) | (int(averaged) << 3) | w for w in range(8)])

    def test_limits_are_not_clipped(self):
        top, bottom = self.TOP, self.BOTTOM
        words = [[top] * 4, [bottom] * 4, [top, bottom, top, bottom], [bottom, top, bottom, top]]
        self.check_flags(words * 2, [0] * 8)

    def test_one_clipped_channel_sets_the_flag(self):
        top, bottom, over, under = self.TOP, self.BOTTOM, self.OVER, self.UNDER
        words = []
        for position in range(4):
            word = [top, bottom, top, bottom]
            word[position] = over
            words.append(word)
        for position in range(4):
            word = [bottom, top, bottom, top]
            word[position] = under
            words.append(word)
        self.check_flags(words, [1] * 8)

    def test_flag_follows_each_word(self):
        top, bottom, over, under = self.TOP, self.BOTTOM, self.OVER, self.UNDER
        words = [[over, top, top, top], [top] * 4, [bottom, under, bottom, bottom],
                 [bottom] * 4, [top, bottom, top, bottom], [over, under, top, bottom],
                 [bottom, top, bottom, top], [top, top, bottom, under]]
        self.check_flags(words, [1, 0, 1, 0, 0, 1, 0, 1])


class RowClipped(unittest.TestCase):

    # Cycles count from the row's last beat, so word w is on the east port in
    # cycle 45 + w at 8 lanes and 46 + w at 4 lanes
    SET = m.ROW_CLIPPED

    def send_row(self, model, clipped_words, row=5):
        """A row whose words in clipped_words have one channel past a limit, and
        whose other channels lie on the limits."""
        targets = []
        for w in range(m.ROW_WORDS):
            word = [32767, -32768, 32767, -32768]
            if w in clipped_words:
                word[w % 4] = 32768 if word[w % 4] > 0 else -32769
            targets += word
        samples = [1000 if target > 0 else -1000 for target in targets]
        preview = m.compute_row(row, [samples] * 64, 0, 0, [0] * 33, [0] * 8, None, False)
        baseline = [y - target for y, target in zip(preview.y, targets)]
        self.assertTrue(all(-32768 <= b <= 32767 for b in baseline), "target out of reach")
        for w in range(m.ROW_WORDS):
            word = m.pack16(baseline[4 * w:4 * w + 4])
            model.accept(1, m.memory_write(m.BASELINE, 8 * row + w, word))
        result = constant_burst(model, row, samples)[0]
        flags = [w for w, tag in enumerate(result.tags) if tag & 0x10]
        self.assertEqual(flags, sorted(clipped_words))
        return result

    def read(self, model, cycle=None):
        model.accept(1, m.register_read(m.REG_STATUS, 0x10), cycle)
        return model.readbacks[-1].data

    def write(self, model, value, cycle=None):
        model.accept(1, m.register_write(m.REG_STATUS, value), cycle)

    def test_set_in_the_cycle_of_the_clipped_word(self):
        for lanes, latency in ((8, 45), (4, 46)):
            model = m.TspModel(lanes)
            self.send_row(model, {3})
            self.assertEqual(self.read(model, latency + 2), 0, f"{lanes} lanes")
            self.assertEqual(self.read(model, latency + 3), self.SET, f"{lanes} lanes")
            model.settle()
            self.assertEqual(self.read(model), self.SET)

    def test_clean_row_leaves_it_clear(self):
        model = m.TspModel()
        self.send_row(model, set())
        self.assertEqual(self.read(model, 45 + 8), 0)
        model.settle()
        self.assertEqual(self.read(model), 0)

    def test_every_clipped_word_sets_it(self):
        model = m.TspModel()
        self.send_row(model, {0, 7})
        self.assertEqual(self.read(model, 45), self.SET)
        self.write(model, self.SET, 46)
        self.assertEqual(self.read(model, 51), 0)
        self.assertEqual(self.read(model, 52), self.SET)

    def test_write_one_clears_and_zero_keeps(self):
        model = m.TspModel()
        self.send_row(model, {6})
        model.settle()
        for value in (0, 0xFFFFFFDF, m.BURST_OPEN):
            self.write(model, value)
            self.assertEqual(self.read(model), self.SET, f"write {value:#x}")
        self.write(model, self.SET)
        self.assertEqual(self.read(model), 0)
        self.write(model, 0)
        self.assertEqual(self.read(model), 0)
        self.send_row(model, {6})
        model.settle()
        self.write(model, 0xFFFFFFFF)
        self.assertEqual(self.read(model), 0)

    def test_write_clears_the_words_up_to_its_cycle(self):
        # The word on the port in the write's own cycle is cleared with the older ones
        model = m.TspModel()
        self.send_row(model, {2, 5})
        self.write(model, self.SET, 45 + 2)
        self.assertEqual(self.read(model, 45 + 3), 0)

    def test_set_and_clear_at_the_same_edge(self):
        # The write accepted in cycle e - 1 takes effect at the edge that ends
        # cycle e, where the clipped word in cycle e sets the bit
        for lanes, latency in ((8, 45), (4, 46)):
            model = m.TspModel(lanes)
            self.send_row(model, {2, 5})
            self.write(model, self.SET, latency + 4)
            self.assertEqual(self.read(model, latency + 5), self.SET, f"{lanes} lanes")
            model.settle()
            self.assertEqual(self.read(model), self.SET)

    def test_reset_clears_it(self):
        model = m.TspModel()
        self.send_row(model, {1})
        model.settle()
        self.assertEqual(self.read(model), self.SET)
        model.reset(quiet=True)
        self.assertEqual(self.read(model), 0)

    def test_reset_in_a_clipping_row(self):
        # The words after the reset are never sent
        model = m.TspModel()
        self.send_row(model, set(range(8)))
        self.assertEqual(self.read(model, 47), self.SET)
        model.reset()
        self.assertEqual(self.read(model), 0)
        model.settle()
        self.assertEqual(self.read(model), 0)

    def test_with_the_other_sticky_bits(self):
        model = m.TspModel()
        model.accept(1, m.register_write(m.REG_BURST_LENGTH, 63))
        model.accept(1, m.burst_start(60))
        model.accept(1, m.raw_packet(9))
        self.send_row(model, {4})
        model.settle()
        every = m.LENGTH_REJECTED | m.ROW_REJECTED | m.BAD_PACKET | self.SET
        self.assertEqual(self.read(model), every)
        model.accept(1, m.burst_start(5))
        self.assertEqual(self.read(model), every | m.BURST_OPEN)
        self.write(model, self.SET | m.BURST_OPEN)
        self.assertEqual(self.read(model), every & ~self.SET | m.BURST_OPEN)
        self.write(model, 0xF)
        self.assertEqual(self.read(model), m.BURST_OPEN)

    def test_next_row_passes_the_last_rows_words(self):
        model = m.TspModel()
        self.send_row(model, {7})
        self.send_row(model, set())
        self.assertEqual(self.read(model, 10), self.SET)

    def test_access_while_words_are_due_needs_its_cycle(self):
        model = m.TspModel()
        self.send_row(model, {0})
        with self.assertRaises(m.UnknownTiming):
            self.read(model)
        with self.assertRaises(m.UnknownTiming):
            self.write(model, self.SET)
        self.assertEqual(model.read_register(m.REG_ID), m.ID_VALUE)


class QueueStall(unittest.TestCase):

    SET = m.QUEUE_STALL

    def read(self, model):
        model.accept(1, m.register_read(m.REG_STATUS, 0x20, ONES))
        return model.readbacks[-1].data

    def write(self, model, value):
        model.accept(1, m.register_write(m.REG_STATUS, value, ONES))

    def test_bit_position(self):
        self.assertEqual(self.SET, 0x40)
        self.assertTrue(m.STATUS_CLEARED & self.SET)
        self.assertFalse(self.SET & (m.ROW_CLIPPED | m.BURST_OPEN | 0xF))

    def test_clear_after_reset(self):
        model = m.TspModel()
        self.assertEqual(self.read(model), 0)

    def test_set_by_a_stall_and_kept(self):
        model = m.TspModel()
        self.assertEqual(self.read(model), 0)
        model.queue_stall()
        self.assertEqual(self.read(model), self.SET)
        self.assertEqual(self.read(model), self.SET)
        model.queue_stall()
        self.assertEqual(self.read(model), self.SET)

    def test_read_before_the_stall_keeps_the_old_value(self):
        model = m.TspModel()
        for _ in range(4):
            model.accept(1, m.register_read(m.REG_STATUS, 0x21))
        model.queue_stall()
        model.accept(1, m.register_read(m.REG_STATUS, 0x22))
        self.assertEqual([r.data for r in model.readbacks], [0, 0, 0, 0, self.SET])

    def test_write_one_clears_and_zero_keeps(self):
        model = m.TspModel()
        model.queue_stall()
        for value in (0, 0xFFFFFFBF, m.ROW_CLIPPED, m.BURST_OPEN):
            self.write(model, value)
            self.assertEqual(self.read(model), self.SET, f"write {value:#x}")
        self.write(model, self.SET)
        self.assertEqual(self.read(model), 0)
        self.write(model, 0)
        self.assertEqual(self.read(model), 0)
        model.queue_stall()
        self.write(model, 0xFFFFFFFF)
        self.assertEqual(self.read(model), 0)

    def test_other_writes_keep_it(self):
        model = m.TspModel()
        model.queue_stall()
        for address in (m.REG_ID, m.REG_CONTROL, m.REG_NCO_START, m.REG_DROPPED_BEATS):
            model.accept(1, m.register_write(address, 0xFFFFFFFF & ~1))
        model.accept(1, m.memory_write(m.BASELINE, 500, self.SET))
        self.assertEqual(self.read(model), self.SET)

    def test_stall_after_a_clear_sets_it_again(self):
        model = m.TspModel()
        model.queue_stall()
        self.write(model, self.SET)
        self.assertEqual(self.read(model), 0)
        model.queue_stall()
        self.assertEqual(self.read(model), self.SET)

    def test_reset_clears_it(self):
        for quiet in (True, False):
            model = m.TspModel()
            model.queue_stall()
            model.reset(quiet=quiet)
            self.assertEqual(self.read(model), 0)

    def test_with_the_other_sticky_bits(self):
        model = m.TspModel()
        model.accept(1, m.register_write(m.REG_BURST_LENGTH, 63))
        model.accept(1, m.burst_start(60))
        model.accept(1, m.raw_packet(9))
        model.queue_stall()
        every = m.LENGTH_REJECTED | m.ROW_REJECTED | m.BAD_PACKET | self.SET
        self.assertEqual(self.read(model), every)
        model.accept(1, m.burst_start(5))
        self.assertEqual(self.read(model), every | m.BURST_OPEN)
        self.write(model, 0xF)
        self.assertEqual(self.read(model), self.SET | m.BURST_OPEN)
        self.write(model, self.SET)
        self.assertEqual(self.read(model), m.BURST_OPEN)


class Framing(unittest.TestCase):

    def test_beats_outside_a_burst(self):
        model = m.TspModel()
        for _ in range(5):
            model.accept(0, 0x123)
        model.accept(1, m.register_read(m.REG_DROPPED_BEATS, 1))
        model.accept(1, m.register_write(m.REG_DROPPED_BEATS, 0))
        model.accept(1, m.register_read(m.REG_DROPPED_BEATS, 2))
        self.assertEqual([r.data for r in model.readbacks], [5, 0])

    def test_dropped_beats_saturate(self):
        model = m.TspModel()
        for _ in range(65537):
            model.accept(0, 0)
        self.assertEqual(model.read_register(m.REG_DROPPED_BEATS), 65535)

    def test_abandon_and_reject(self):
        model = m.TspModel()
        zero_baselines(model, 4)
        model.accept(1, m.burst_start(4))
        model.accept(0, 0x777)
        model.accept(1, m.burst_start(60))
        self.assertEqual(model.read_register(m.REG_STATUS), m.ROW_REJECTED | m.BURST_OPEN)
        model.accept(1, m.burst_start(4))
        self.assertEqual(model.read_register(m.REG_STATUS),
                         m.ROW_REJECTED | m.BURST_ABANDONED | m.BURST_OPEN)
        rows = []
        for _ in range(256):
            for beat in m.instant_beats([0] * 32):
                rows += model.accept(0, beat)[0]
        for _ in range(3):
            model.accept(0, 0)
        self.assertEqual(len(rows), 1)
        self.assertEqual(model.dropped_beats, 3)
        model.accept(1, m.register_write(m.REG_STATUS, m.BURST_ABANDONED | m.BURST_OPEN))
        self.assertEqual(model.read_register(m.REG_STATUS), m.ROW_REJECTED)

    def test_burst_length_limits(self):
        model = m.TspModel()
        results = []
        for value in (63, 64, 1024, 1025):
            model.accept(1, m.register_write(m.REG_BURST_LENGTH, value))
            results.append((model.burst_length, model.status & m.LENGTH_REJECTED))
        self.assertEqual(results, [(256, 1), (64, 1), (1024, 1), (1024, 1)])
        model.accept(1, m.register_write(m.REG_STATUS, 0xFFFFFFFF))
        model.accept(1, m.register_write(m.REG_BURST_LENGTH, 64))
        self.assertEqual((model.burst_length, model.status), (64, 0))

    def test_registers(self):
        model = m.TspModel(lanes=4)
        model.accept(1, m.register_write(m.REG_ID, 5, ONES))
        model.accept(1, m.register_write(m.REG_CONTROL, 0xFFFFFFFE, ONES))
        model.accept(1, m.register_write(m.REG_NCO_STEP, 0xABCD1234, ONES))
        model.accept(1, m.register_write(m.REG_PHASE_CODE + 32, 0xFFFF, ONES))
        self.assertEqual(model.status, 0)
        model.accept(1, m.register_write(0x61, 1))
        self.assertEqual(model.status, m.BAD_PACKET)
        model.accept(1, m.register_write(m.REG_STATUS, m.BAD_PACKET))
        for address, tag in ((0, 1), (1, 2), (2, 3), (5, 4), (0x60, 5), (0x3F, 6)):
            model.accept(1, m.register_read(address, tag, ONES))
        data = [(r.tag, r.data, r.lanes) for r in model.readbacks]
        self.assertEqual(data, [(1, m.ID_VALUE, False), (2, 4, True), (3, 0, False),
                                (4, 0x1234, False), (5, 0x3FF, False), (6, 0, False)])
        self.assertEqual(model.status, m.BAD_PACKET)
        for opcode in (0, 6, 15):
            model.accept(1, m.register_write(m.REG_STATUS, 0xF))
            model.accept(1, m.raw_packet(opcode))
            self.assertEqual(model.status, m.BAD_PACKET)

    def test_revision_field(self):
        # The revision comes from the revision file alone; ID writes are ignored
        model = m.TspModel()
        self.assertEqual(m.REVISION, m.read_revision(m.REVISION_FILE))
        self.assertEqual(m.ID_PART, 0x54535000)
        self.assertEqual(model.read_register(m.REG_ID), 0x54535000 | m.REVISION)
        for value in (0x54535013, 0x54535014, 0x000000FF, 0xFFFFFFFF, 0):
            model.accept(1, m.register_write(m.REG_ID, value, ONES))
            self.assertEqual(model.read_register(m.REG_ID), 0x54535000 | m.REVISION)
        self.assertEqual(model.status, 0)

    def test_id_read_is_marked(self):
        model = m.TspModel()
        model.accept(1, m.register_read(m.REG_ID, 7, ONES))
        model.accept(1, m.register_read(0x80, 8, ONES))
        model.accept(1, m.register_read(m.REG_LANES, 9, ONES))
        model.accept(1, m.register_read(m.REG_STATUS, 10, ONES))
        self.assertEqual([(r.tag, r.lanes, r.ident) for r in model.readbacks],
                         [(7, False, True), (8, False, False), (9, True, False), (10, False, False)])

    def test_revision_file(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "revision.hex")
            for text, value in (("16\n", 0x16), ("// comment\n  a5 // after\n", 0xA5)):
                with open(path, "w") as stream:
                    stream.write(text)
                self.assertEqual(m.read_revision(path), value)
            for text in ("", "// only a comment\n", "16 17\n", "016\n", "6\n", "zz\n", "16\n17\n", "+6\n",
                         "0x16\n", "1_6\n", "@0 16\n", "/* 17 */ 16\n"):
                with open(path, "w") as stream:
                    stream.write(text)
                with self.assertRaises(m.RevisionFileError, msg=repr(text)):
                    m.read_revision(path)

    def test_unused_packet_bits_are_ignored(self):
        packet = m.memory_read(m.IMAGE, 0x1FF, 0xABC, ONES)
        self.assertEqual((packet >> 92, (packet >> 90) & 3, (packet >> 80) & 0x1FF),
                         (5, 3, 0x1FF))
        self.assertEqual(packet & ((1 << 68) - 1), (1 << 68) - 1)
        self.assertEqual(m.burst_start(55, ONES) & 0x3F, 55)


class WhenRegistersTakeEffect(unittest.TestCase):

    def run_rows(self, writes_in_burst):
        model = m.TspModel()
        zero_baselines(model, 1)
        samples = [(37 * k) % 200 - 100 for k in range(32)]
        model.accept(1, m.register_write(m.REG_BURST_LENGTH, 64))
        model.accept(1, m.burst_start(1))
        rows = []
        for instant in range(64):
            for b, beat in enumerate(m.instant_beats(samples)):
                if instant == 63 and b == 2:
                    for packet in writes_in_burst:
                        model.accept(1, packet)
                rows += model.accept(0, beat)[0]
        return model, rows[0]

    def test_nco_registers_reach_the_next_burst(self):
        samples = [(37 * k) % 200 - 100 for k in range(32)]
        writes = [m.register_write(m.REG_NCO_START, 0x4000),
                  m.register_write(m.REG_NCO_STEP, 0x0400)]
        _, row = self.run_rows(writes)
        zero = [0] * 8
        expected = m.compute_row(1, [samples] * 64, 0, 0, [0] * 33, zero, None, False)
        self.assertEqual(row.words, expected.words)

    def test_phase_code_in_last_instant_reaches_the_row(self):
        samples = [(37 * k) % 200 - 100 for k in range(32)]
        writes = [m.register_write(m.REG_PHASE_CODE + 5, 300)]
        model, row = self.run_rows(writes)
        codes = [0] * 33
        codes[5] = 300
        expected = m.compute_row(1, [samples] * 64, 0, 0, codes, [0] * 8, None, False)
        self.assertEqual(row.words, expected.words)
        self.assertNotEqual(row.words, m.compute_row(1, [samples] * 64, 0, 0, [0] * 33,
                                                     [0] * 8, None, False).words)


class MemoryOrder(unittest.TestCase):

    def test_accesses_against_a_row(self):
        model = m.TspModel()
        zero_baselines(model, 2)
        model.accept(1, m.memory_write(m.FRAME_I, 18, 0x1111))
        model.accept(1, m.memory_read(m.FRAME_I, 18, 0x10))
        model.accept(1, m.register_write(m.REG_BURST_LENGTH, 64))
        model.accept(1, m.burst_start(2))
        samples = [100] + [0] * 31
        for instant in range(64):
            for b, beat in enumerate(m.instant_beats(samples)):
                if instant == 63 and b == 3:
                    model.accept(1, m.memory_write(m.BASELINE, 16, m.pack16([4, 0, 0, 0])))
                model.accept(0, beat)
        model.accept(1, m.memory_read(m.FRAME_I, 18, 0x11))
        model.accept(1, m.memory_read(m.IMAGE, 16, 0x12))
        data = [r.data for r in model.readbacks]
        self.assertEqual(data[0], 0x1111)
        self.assertEqual(data[1], 24 | (0xFFE8 << 16))
        self.assertEqual(m.unpack16(data[2]), [20, 0, 0, 0])

    def test_image_valid_flags_and_reset(self):
        model = m.TspModel()
        model.accept(1, m.register_write(m.REG_CONTROL, 1))
        zero_baselines(model, 0)
        samples = [10] * 32
        self.assertFalse(constant_burst(model, 0, samples)[0].averaged)
        self.assertTrue(constant_burst(model, 0, samples)[0].averaged)
        model.reset(quiet=True)
        model.accept(1, m.register_write(m.REG_CONTROL, 1))
        row = constant_burst(model, 0, samples)[0]
        self.assertFalse(row.averaged)
        self.assertEqual(row.tags[0] & 8, 0)

    def test_unknown_memory_after_reset(self):
        model = m.TspModel()
        model.accept(1, m.memory_write(m.IMAGE, 5, 1))
        model.accept(1, m.memory_write(m.IMAGE, 6, 2))
        model.accept(1, m.memory_read(m.IMAGE, 6, 0))
        model.accept(1, m.memory_write(m.IMAGE, 7, 3))
        model.settle()
        model.reset(quiet=True)
        self.assertEqual(model.read_memory(m.IMAGE, 5), 1)
        with self.assertRaises(m.UnknownMemory):
            model.read_memory(m.IMAGE, 7)
        model.accept(1, m.memory_write(m.IMAGE, 8, 4))
        model.reset(quiet=False)
        self.assertEqual(model.read_memory(m.IMAGE, 6), 2)
        with self.assertRaises(m.UnknownMemory):
            model.read_memory(m.IMAGE, 8)

    def test_rewrite_of_the_same_value_after_reset(self):
        model = m.TspModel()
        for address, word in ((3, 0x55), (4, 0x66), (5, 0x77)):
            model.accept(1, m.memory_write(m.BASELINE, address, word))
        model.accept(1, m.memory_read(m.BASELINE, 5, 0))
        model.settle()
        model.accept(1, m.memory_write(m.BASELINE, 3, 0x55))
        model.accept(1, m.memory_write(m.BASELINE, 4, 0x67))
        model.accept(1, m.memory_write(m.BASELINE, 5, 0x78))
        model.accept(1, m.memory_write(m.BASELINE, 5, 0x77))
        model.reset(quiet=False)
        self.assertEqual(model.read_memory(m.BASELINE, 3), 0x55)
        for address in (4, 5):
            with self.assertRaises(m.UnknownMemory):
                model.read_memory(m.BASELINE, address)

        # A settled and confirmed change is no longer in doubt
        model.accept(1, m.memory_write(m.BASELINE, 6, 0x88))
        model.accept(1, m.memory_read(m.BASELINE, 6, 0))
        model.settle()
        model.accept(1, m.memory_write(m.BASELINE, 6, 0x88))
        model.reset(quiet=False)
        self.assertEqual(model.read_memory(m.BASELINE, 6), 0x88)


if __name__ == "__main__":
    unittest.main(verbosity=2)
