import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import numpy as np  # noqa: E402

from channel import (Channel, apply_gain, baseband, code2, code4, k2_from_histogram, mix,  # noqa: E402
                     nco_phases)
from tables import COSINE, HB_COEFFICIENTS, SINE, quarter_table  # noqa: E402
from top import TopModel, header_word, instant_bits  # noqa: E402


def pair(x0, x1):
    return (x0 & 0x3FF) | ((x1 & 0x3FF) << 10)


class Arithmetic(unittest.TestCase):

    def test_quarter_table_ends(self):
        table = quarter_table()
        self.assertEqual(table[0], 1)
        self.assertEqual(table[1], 2)
        self.assertEqual(table[255], 255)

    def test_sine_quadrants(self):
        table = quarter_table()
        self.assertEqual(SINE[5], table[5])
        self.assertEqual(SINE[256 + 5], table[250])
        self.assertEqual(SINE[512 + 5], -table[5])
        self.assertEqual(SINE[768 + 5], -table[250])
        self.assertEqual(COSINE[0], 255)
        self.assertEqual(COSINE[256], -1)
        self.assertEqual(COSINE[512], -255)

    def test_phase_pairs(self):
        phase0, phase1 = nco_phases([0x01000000] * 4)
        self.assertEqual(list(phase0 >> np.uint64(22)), [0, 8, 16, 24])
        self.assertEqual(list(phase1 >> np.uint64(22)), [4, 12, 20, 28])

    def test_phase_wraps(self):
        phase0, _ = nco_phases([0xC0000000] * 3)
        self.assertEqual(list(phase0), [0, 0x80000000, 0])

    def test_mixer_rounds_down(self):
        m_i, m_q = mix(np.array([100, -100]), np.array([0, 0], dtype=np.uint64))
        self.assertEqual(list(m_i), [398, -399])
        self.assertEqual(list(m_q), [-2, 1])

    def test_halfband_impulse(self):
        count = 80
        adc = [0] * count
        adc[40] = pair(0, 256)
        hb_i, hb_q = baseband(adc, [0] * count, 9)
        self.assertEqual(hb_i[48], 322)
        self.assertEqual(hb_i[49], 322)
        self.assertEqual(hb_i[48 - 8], (HB_COEFFICIENTS[9][8] * 1020) >> 14)
        self.assertEqual(hb_i[49 + 8], (HB_COEFFICIENTS[9][8] * 1020) >> 14)
        self.assertEqual(hb_i[39], 0)
        self.assertEqual(hb_i[58], 0)
        self.assertEqual(hb_q[48], -2)

    def test_halfband_centre(self):
        adc = [0] * 80
        adc[40] = pair(256, 0)
        hb_i, _ = baseband(adc, [0] * 80, 9)
        self.assertEqual(hb_i[48], 510)
        self.assertEqual(int(np.count_nonzero(hb_i)), 1)

    def test_halfband_dc_gain(self):
        hb_i, hb_q = baseband([pair(100, 100)] * 60, [0] * 60, 9)
        self.assertEqual(hb_i[40], 398)
        self.assertEqual(hb_q[40], -3)

    def test_halfband_dc_does_not_saturate(self):
        hb_i, _ = baseband([pair(511, 511)] * 60, [0] * 60, 11)
        self.assertEqual(hb_i[40], (2036 * 16390) >> 14)

    def test_halfband_saturates(self):
        for sign, expected in ((1, 2047), (-1, -2048)):
            adc = [0] * 80
            x0 = 511 if sign > 0 else -512
            adc[50] = pair(x0, 0)
            for j, c in enumerate(HB_COEFFICIENTS[11], start=1):
                x1 = 511 if c * sign > 0 else -512
                for p in (49 + j, 50 - j):
                    adc[p] = pair(adc[p] & 0x3FF, x1)
            hb_i, _ = baseband(adc, [0] * 80, 11)
            self.assertEqual(hb_i[60], expected)

    def test_gain_and_codes(self):
        self.assertEqual(apply_gain(322, 16), 80)
        self.assertEqual(code4(80), 2)
        self.assertEqual(code2(80, 3), 0)
        self.assertEqual(apply_gain(322, 64), 322)
        self.assertEqual(code4(322), 7)
        self.assertEqual(code2(322, 3), 1)
        self.assertEqual(apply_gain(-2, 16), -1)
        self.assertEqual(code4(-1), 0xF)
        self.assertEqual(code2(-1, 3), 2)
        self.assertEqual(apply_gain(2047, 1023), 511)
        self.assertEqual(apply_gain(-2048, 1023), -511)
        self.assertEqual(code4(-511), 8)
        self.assertEqual(code2(-96, 3), 3)

    def test_k2_choice(self):
        histogram = [0] * 16
        histogram[2] = 8192
        self.assertEqual(k2_from_histogram(histogram, 2731), 3)
        histogram = [0] * 16
        histogram[15] = 3000
        self.assertEqual(k2_from_histogram(histogram, 2731), 15)
        self.assertEqual(k2_from_histogram([8192] + [0] * 15, 2731), 1)


class ChannelTiming(unittest.TestCase):

    def run_channel(self, taps, adc, enable, writes=()):
        channel = Channel(taps, adc, list(writes))
        return channel, [channel.step(t, enable[t]) for t in range(len(adc))]

    def test_first_valid_output(self):
        for taps in (7, 9, 11):
            count = 100
            enable = [0] * 10 + [1] * (count - 10)
            _, out = self.run_channel(taps, [pair(100, 100)] * count, enable)
            first = next(t for t, value in enumerate(out) if value is not None)
            self.assertEqual(first, 10 + 2 * taps - 1 + 12)

    def test_enable_fall(self):
        count = 120
        enable = [0] * 5 + [1] * 80 + [0] * (count - 85)
        _, out = self.run_channel(9, [pair(100, 100)] * count, enable)
        valid = [t for t, value in enumerate(out) if value is not None]
        self.assertEqual(valid[0], 5 + 17 + 12)
        self.assertEqual(valid[-1], 85)

    def test_one_cycle_gap_restarts(self):
        count = 200
        enable = [0] * 5 + [1] * 80 + [0] + [1] * (count - 86)
        _, out = self.run_channel(9, [pair(100, 100)] * count, enable)
        valid = [t for t, value in enumerate(out) if value is not None]
        self.assertIn(85, valid)
        self.assertNotIn(86, valid)
        self.assertEqual(min(t for t in valid if t > 85), 86 + 17 + 12)

    def test_agc_step_and_apply(self):
        count = 2 * 4096 + 200
        _, out = self.run_channel(9, [pair(100, 100)] * count, [1] * count)
        first = 17 + 12
        index = [out[first + m] for m in range(2 * 4096 + 40)]
        self.assertEqual(index[0], (3, 0xF, 1, 2))
        self.assertEqual(index[4096 + 15], (3, 0xF, 1, 2))
        self.assertEqual(index[4096 + 16], (3, 0xF, 0, 2))
        self.assertEqual(apply_gain(398, 17), 105)

    def test_gain_write_gated(self):
        count = 80
        enable = [0] * 30 + [1] * 50
        writes = [(10, 2, 64), (40, 2, 1000), (12, 4, 0x00050100)]
        channel, out = self.run_channel(9, [pair(100, 100)] * count, enable, writes)
        self.assertEqual(channel.gain, 64)
        self.assertEqual(channel.k2, 5)
        self.assertEqual(channel.limit_t2, 0x100)
        self.assertEqual(out[30 + 17 + 12], (7, 0xF, 1, 2))

    def test_nco_write_timing(self):
        count = 60
        adc = [pair(100, 100)] * count
        channel = Channel(9, adc, [(20, 0, 0x40000000)])
        for t in range(count):
            channel.step(t, 0)
        self.assertEqual(channel.read(30, 0), {0x40000000})
        self.assertEqual(channel.read(18, 0), {0})
        self.assertEqual(channel.read(19, 0), {0, 0x40000000})

    def test_info(self):
        self.assertEqual(Channel(11, [0], []).read(0, 6), {0x0C0B})
        self.assertEqual(Channel(9, [0], []).read(0, 1), {0x81})
        self.assertEqual(Channel(9, [0], []).read(0, 4), {0x00030AAB})


class Packing(unittest.TestCase):

    def test_header(self):
        self.assertEqual(header_word(28, 0xFF, 1), 0x01FF00000000001C)
        self.assertEqual(header_word((1 << 48) + 5, 0x11, 257), 0x0111000000000005)

    def test_instant_bits(self):
        codes = [(0x1, 0x2, 0x3, 0x0), (0x4, 0x5, 0x1, 0x2), (0x6, 0x7, 0x2, 0x1), (0x8, 0x9, 0x3, 0x3)]
        self.assertEqual(instant_bits(((0, 4), (1, 4), (2, 4), (3, 4)), codes), 0x98765421)
        self.assertEqual(instant_bits(((0, 4), (2, 2)), codes), 0x621)
        self.assertEqual(instant_bits(((1, 2), (3, 2)), codes), 0xF9)


def run_top(cycles, operations, ready=None, value=pair(100, 100), taps=9):
    adc = [[value] * cycles for _ in range(4)]
    ready = [1] * cycles if ready is None else ready
    return TopModel(taps, adc, ready, operations).run()


class Records(unittest.TestCase):

    def test_full_rate(self):
        model = run_top(3000, [("top_write", 10, 0x08, 0xFF), ("top_write", 20, 0x04, 1)])
        headers = [word for (cycle, word, last) in model.delivered[::64]]
        self.assertEqual(headers[0], header_word(28, 0xFF, 0))
        self.assertEqual(headers[1], header_word(28 + 126, 0xFF, 1))
        self.assertEqual(model.delivered[0][0], 28 + 125 + 16 + 5)
        self.assertTrue(all(last == (i % 64 == 63) for i, (_, _, last) in enumerate(model.delivered)))
        words = [word for (_, word, _) in model.delivered[1:64]]
        self.assertEqual(words[0], 0xF3F3F3F3F3F3F3F3)

    def test_mixed_widths(self):
        model = run_top(2000, [("top_write", 10, 0x08, 0x13), ("top_write", 10, 0x04, 1)])
        header = model.delivered[0][1]
        self.assertEqual((header >> 48) & 0xFF, 0x13)
        word = model.delivered[1][1]
        band0 = 0x3 | (0xF << 4)
        band2 = 0x1 | (0x2 << 2)
        instant = band0 | (band2 << 8)
        self.assertEqual(word, sum(instant << (12 * j) for j in range(5)))
        self.assertEqual(word >> 60, 0)

    def test_no_band_then_enable(self):
        operations = [("top_write", 10, 0x04, 1), ("top_write", 500, 0x08, 0x01)]
        model = run_top(3000, operations)
        header = model.delivered[0][1]
        self.assertEqual(header & ((1 << 48) - 1), 501 + 17)
        self.assertEqual(header >> 56, 0)

    def test_join_at_boundary(self):
        operations = [("top_write", 10, 0x08, 0x01), ("top_write", 10, 0x04, 1),
                      ("top_write", 300, 0x08, 0x05)]
        model = run_top(4000, operations)
        modes = [(word >> 48) & 0xFF for (_, word, _) in model.delivered[::64]]
        first = 28
        record = 63 * 16
        self.assertEqual(modes[0], 0x01)
        valid_from = 301 + 17
        boundary = first + record
        self.assertLess(valid_from, boundary)
        self.assertEqual(modes[1], 0x05)

    def test_disable_mid_record_keeps_band(self):
        operations = [("top_write", 10, 0x08, 0x03), ("top_write", 10, 0x04, 1),
                      ("top_write", 300, 0x08, 0x00)]
        model = run_top(3000, operations)
        self.assertEqual(len(model.delivered), 64)
        enable = [row[0] for row in model.trace["band_enable"]]
        last_cycle = 28 + 63 * 8 - 1 + 13
        self.assertEqual(enable[last_cycle + 1], 1)
        self.assertEqual(enable[last_cycle + 2], 0)

    def test_drop_holds_enable_one_cycle(self):
        operations = [("top_write", 10, 0x08, 0x03), ("top_write", 10, 0x04, 1),
                      ("top_write", 100, 0x08, 0x00), ("top_write", 200, 0x04, 0)]
        model = run_top(400, operations)
        enable = [row[0] for row in model.trace["band_enable"]]
        self.assertEqual(enable[199:203], [1, 1, 1, 0])

    def test_return_around_boundary(self):
        # taps 9: a band is valid at the packer 31 cycles after the write that sets it takes effect
        for alone, first_modes, without in ((False, 0x37, 0x07), (True, 0x30, 0x00)):
            record = 63 * (8 if alone else 3)
            boundary = 41 + record
            for offset in range(-4, 5):
                with self.subTest(alone=alone, offset=offset):
                    operations = [("top_write", 10, 0x08, first_modes), ("top_write", 10, 0x04, 1),
                                  ("top_write", 100, 0x08, without),
                                  ("top_write", boundary + offset, 0x08, first_modes)]
                    model = run_top(boundary + 700, operations)
                    opened = [(word & ((1 << 48) - 1), (word >> 48) & 0xFF)
                              for (_, word, _) in model.delivered[::64]]
                    joined = [instant + 13 for instant, modes in opened[1:] if modes & 0x10]
                    if offset <= 0:
                        expected = boundary
                    elif alone:
                        expected = boundary + offset + 31
                    else:
                        expected = boundary + 63 * 5
                    self.assertEqual(joined[0], expected)
                    self.assertEqual(opened[1][1], first_modes if offset <= 0 or alone else without)

    def test_overflow_and_drop(self):
        cycles = 66 * 126 + 600
        ready = [0] * cycles
        model = run_top(cycles, [("top_write", 10, 0x08, 0xFF), ("top_write", 10, 0x04, 1)], ready=ready)
        status = model.trace["status"][-1]
        self.assertEqual((status >> 16) & 0x7F, 64)
        self.assertEqual((status >> 8) & 0x7F, 63)
        self.assertGreaterEqual(model.trace["drop_count"][-1], 1)
        drops = model.trace["drop_count"][-1]
        self.assertEqual(status >> 24, (64 + drops) & 0xFF)

    def test_pause_drains(self):
        cycles = 8000
        ready = [1] * cycles
        for c in range(2000, 3260):
            ready[c] = 0
        model = run_top(cycles, [("top_write", 10, 0x08, 0xFF), ("top_write", 10, 0x04, 1)], ready=ready)
        used = [(s >> 16) & 0x7F for s in model.trace["status"]]
        self.assertGreaterEqual(max(used[2000:3260]), 10)
        self.assertLessEqual(used[3260 + 1500], 2)

    def test_pull_dma(self):
        cycles = 4000
        model = TopModel(9, [[pair(100, 100)] * cycles for _ in range(4)], [0] * cycles,
                         [("top_write", 10, 0x08, 0xFF), ("top_write", 10, 0x04, 1)])
        for cycle in range(cycles):
            model.ready[cycle] = model.trace["rec_valid"][-1] if cycle else 0
            model.step(cycle)
        self.assertGreater(len(model.delivered), 64 * 20)

    def test_rec_enable_clear_drops_open_record(self):
        operations = [("top_write", 10, 0x08, 0xFF), ("top_write", 10, 0x04, 1),
                      ("top_write", 250, 0x04, 0)]
        model = run_top(1500, operations)
        self.assertEqual(len(model.delivered), 64)
        self.assertEqual(model.trace["drop_count"][-1], 1)
        self.assertEqual(model.trace["status"][-1] & 1, 1)
        self.assertEqual(model.trace["status"][-1] >> 24, 2)

    def test_flush(self):
        cycles = 2000
        ready = [0] * cycles
        for c in range(1000, cycles):
            ready[c] = 1
        operations = [("top_write", 10, 0x08, 0xFF), ("top_write", 10, 0x04, 1),
                      ("top_write", 600, 0x04, 0), ("top_write", 700, 0x0C, 1)]
        model = run_top(cycles, operations, ready=ready)
        self.assertEqual(len(model.delivered), 64)
        self.assertEqual(model.delivered[0][1] >> 56, 0)
        status = model.trace["status"]
        self.assertEqual((status[699] >> 8) & 0x7F, 3)
        self.assertEqual((status[700] >> 1) & 1, 1)
        self.assertEqual((status[700] >> 8) & 0x7F, 0)
        self.assertEqual(status[-1] & 3, 1)

    def test_read_latency_one_pulse(self):
        cycles = 1200
        ready = [0] * cycles
        pulses = list(range(700, 1100, 20))
        for c in pulses:
            ready[c] = 1
        operations = [("top_write", 10, 0x08, 0xFF), ("top_write", 10, 0x04, 1),
                      ("top_write", 200, 0x04, 0)]
        model = run_top(cycles, operations, ready=ready)
        valid = model.trace["rec_valid"]
        accepted = [c for (c, _, _) in model.delivered]
        self.assertEqual(accepted, pulses)
        self.assertTrue(all(valid[c] and valid[c + 1] for c in pulses))
        self.assertEqual(valid.index(1), 28 + 125 + 16 + 5)

    def test_window_idle_only(self):
        operations = [("window_write", 50, 5, 1, 0xDEADBEEF, 0xF), ("window_read", 60, 5, 1),
                      ("window_write", 70, 5, 0, 0x11223344, 0x5), ("window_read", 80, 5, 0),
                      ("top_write", 100, 0x04, 1), ("window_read", 110, 5, 1)]
        model = run_top(200, operations)
        self.assertEqual(model.window_results[(60, 5, 1)], (True, 0xDEADBEEF))
        self.assertEqual(model.window_results[(80, 5, 0)], (True, None))
        self.assertEqual(model.window_results[(110, 5, 1)], (False, None))


if __name__ == "__main__":
    unittest.main()
