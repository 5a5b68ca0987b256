# -----------------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model
# -----------------------------------------------------------------------------

import filecmp
import pathlib
import tempfile
import unittest

import numpy as np

import cabrera_model as model
import gen_cases
from cabrera_model import event_word


def configured_quad(offsets=None, gate=(0, 4095), bin_shift=0):
    quad = model.Quad()
    for zone, offset in (offsets or {}).items():
        quad.config_write(zone, offset)
    quad.config_write(model.CFG_GATE, (gate[1] << 16) | gate[0])
    quad.config_write(model.CFG_BIN_SHIFT, bin_shift)
    return quad


def zone_bins(quad, zone):
    words = quad.drain_hist(zone >> 3)
    column = zone & 7
    return model.hist_words_to_bins(words[16 * column:16 * column + 16])


def pixel_counts(quad, row):
    return model.int_words_to_pixels(quad.drain_int(row))


def all_words_zero(quad):
    return all(word == 0 for bank in quad.banks for word in bank)


def step_image(left_intensity, right_intensity, left_depth, right_depth):
    intensity = np.zeros((128, 128), dtype=np.int64)
    depth     = np.zeros((128, 128), dtype=np.int64)
    intensity[:, :64] = left_intensity
    intensity[:, 64:] = right_intensity
    depth[:, :64]     = left_depth
    depth[:, 64:]     = right_depth
    return intensity, depth


# ---- Partition --------------------------------------------------------------

class PartitionMap(unittest.TestCase):

    def test_every_pixel_has_its_own_byte(self):
        quad = configured_quad()
        places = set()
        for row in range(64):
            for col in range(64):
                d = quad.decode(event_word(row, col, 0))
                self.assertEqual(d.zone, 8 * (row >> 3) + (col >> 3))
                self.assertEqual(d.bank, (col >> 3) & 3)
                self.assertTrue(256 <= d.int_addr < 512)
                places.add((d.bank, d.int_addr, d.byte))
        self.assertEqual(len(places), 4096)

    def test_every_bin_has_its_own_lane(self):
        quad = configured_quad()
        places = set()
        for zone in range(64):
            row, col = 8 * (zone >> 3), 8 * (zone & 7)
            for bin in range(32):
                d = quad.decode(event_word(row, col, bin))
                self.assertTrue(0 <= d.hist_addr < 256)
                places.add((d.bank, d.hist_addr, d.lane))
        self.assertEqual(len(places), 2048)

    def test_drain_order_is_raster(self):
        quad = configured_quad()
        quad.expo_on = True
        for row in range(64):
            for col in range(64):
                for _ in range((row * 64 + col) % 7):
                    quad.event(event_word(row, col, (row + col) % 32))
        for row in range(64):
            self.assertEqual(pixel_counts(quad, row), [(row * 64 + col) % 7 for col in range(64)])

    def test_histogram_word_lanes(self):
        quad = configured_quad()
        quad.expose([event_word(9, 17, 4)] * 3 + [event_word(9, 17, 5)] * 7)
        words = quad.drain_hist(1)
        self.assertEqual(words[16 * 2 + 2], (7 << 16) | 3)

    def test_drain_clears_words(self):
        quad = configured_quad()
        quad.expose([event_word(row, row, row) for row in range(32)])
        for zone_row in range(8):
            quad.drain_hist(zone_row)
        for row in range(64):
            quad.drain_int(row)
        self.assertTrue(all_words_zero(quad))

    def test_clear_all(self):
        quad = configured_quad()
        quad.expose([event_word(5, 50, 9)] * 4)
        quad.clear()
        self.assertTrue(all_words_zero(quad))


class PartitionEvents(unittest.TestCase):

    def test_borrow_makes_no_update(self):
        quad = configured_quad(offsets={0: 10}, gate=(0, 4095))
        quad.expose([event_word(0, 0, 5)])
        self.assertTrue(all_words_zero(quad))
        self.assertEqual(quad.counts(), [1, 1, 0])

    def test_borrow_limit(self):
        quad = configured_quad(offsets={9: 300})
        quad.expose([event_word(8, 8, 299), event_word(8, 8, 300)])
        bins = zone_bins(quad, 9)
        self.assertEqual(bins[0], 1)
        self.assertEqual(sum(bins), 1)
        self.assertEqual(pixel_counts(quad, 8)[8], 1)
        self.assertEqual(quad.counts(), [2, 1, 0])

    def test_largest_offset(self):
        quad = configured_quad(offsets={63: 4095})
        quad.expose([event_word(63, 63, 4094), event_word(63, 63, 4095)])
        self.assertEqual(zone_bins(quad, 63)[0], 1)
        self.assertEqual(quad.counts(), [2, 1, 0])

    def test_bin_past_31(self):
        quad = configured_quad(gate=(0, 4095), bin_shift=3)
        quad.expose([event_word(0, 3, 255), event_word(0, 3, 256), event_word(0, 3, 4095)])
        bins = zone_bins(quad, 0)
        self.assertEqual(bins[31], 1)
        self.assertEqual(sum(bins), 1)
        self.assertEqual(pixel_counts(quad, 0)[3], 3)
        self.assertEqual(quad.counts(), [3, 2, 0])

    def test_every_bin_shift(self):
        for shift in range(8):
            with self.subTest(bin_shift=shift):
                quad = configured_quad(bin_shift=shift, gate=(4095, 4095))
                times = [t for t in (0, 1, 5 << shift, (6 << shift) - 1, (31 << shift) + (1 << shift) - 1,
                                     32 << shift) if t < 4096]
                quad.expose([event_word(20, 44, t) for t in times])
                expected = [0] * 32
                for t in times:
                    if t >> shift <= 31:
                        expected[t >> shift] += 1
                self.assertEqual(zone_bins(quad, 21), expected)
                self.assertEqual(quad.drops, sum(1 for t in times if t >> shift > 31))

    def test_gate_limits(self):
        quad = configured_quad(offsets={0: 100}, gate=(200, 300), bin_shift=7)
        quad.expose([event_word(0, col, 100 + t) for col, t in enumerate((199, 200, 300, 301))])
        self.assertEqual(pixel_counts(quad, 0)[:4], [0, 1, 1, 0])
        self.assertEqual(quad.counts(), [4, 0, 0])

    def test_bin_saturates(self):
        quad = configured_quad(bin_shift=7, gate=(4095, 4095))
        quad.expose([event_word(40, 30, 1300)] * 65540 + [event_word(40, 30, 1200)] * 2)
        bins = zone_bins(quad, 43)
        self.assertEqual(bins[10], 65535)
        self.assertEqual(bins[9], 2)
        self.assertEqual(quad.drops, 0)

    def test_pixel_saturates(self):
        quad = configured_quad(bin_shift=7)
        quad.expose([event_word(7, 6, 1000)] * 300 + [event_word(7, 5, 1000)] * 3 + [event_word(7, 7, 1000)] * 254)
        self.assertEqual(pixel_counts(quad, 7)[4:8], [0, 3, 255, 254])

    def test_outside_exposure_discarded(self):
        quad = configured_quad()
        quad.event(event_word(1, 1, 1))
        self.assertTrue(all_words_zero(quad))
        self.assertEqual(quad.counts(), [0, 0, 1])

    def test_counters_clear_and_wrap(self):
        quad = configured_quad(offsets={0: 9})
        quad.events = 0xFFFFFFFF
        quad.expose([event_word(1, 1, 1)])
        self.assertEqual(quad.config_read(model.CFG_EVENTS), 0)
        quad.expose([event_word(1, 1, 1)])
        quad.event(event_word(1, 1, 1))
        self.assertEqual(quad.counts(), [1, 2, 1])
        quad.config_write(model.CFG_CLEAR_COUNTS, 0)
        self.assertEqual(quad.counts(), [0, 0, 0])

    def test_config_map(self):
        quad = model.Quad()
        quad.config_write(17, 0xFFFFF123)
        quad.config_write(model.CFG_GATE, 0xFFFFFFFF)
        quad.config_write(model.CFG_BIN_SHIFT, 0xFF)
        quad.config_write(0x46, 5)
        self.assertEqual(quad.config_read(17), 0x123)
        self.assertEqual(quad.config_read(model.CFG_GATE), 0x0FFF0FFF)
        self.assertEqual(quad.config_read(model.CFG_BIN_SHIFT), 7)
        self.assertEqual(quad.config_read(0x46), 0)


# ---- Depth extraction -------------------------------------------------------

class DepthExtraction(unittest.TestCase):

    def test_empty_zone(self):
        self.assertEqual(model.depth_code([0] * 32), 0)

    def test_depth_zero_coded_as_one(self):
        bins = [0] * 32
        bins[0] = 9
        bins[31] = 8
        self.assertEqual(model.depth_code(bins), 1)

    def test_centroid_codes(self):
        for code, shape in gen_cases.HISTOGRAM_SHAPES.items():
            bins = [0] * 32
            for index, count in shape.items():
                bins[index] = count
            self.assertEqual(model.depth_code(bins), code)

    def test_first_of_equal_peaks(self):
        bins = [0] * 32
        bins[4] = bins[20] = 10
        bins[21] = 10
        self.assertEqual(model.depth_code(bins), 4 * 2048)

    def test_peak_at_first_bin(self):
        bins = [0] * 32
        bins[0]  = 9
        bins[1]  = 1
        bins[31] = 8
        self.assertEqual(model.depth_code(bins), 2048 // 10)

    def test_peak_at_last_bin(self):
        bins = [0] * 32
        bins[31] = 3
        bins[30] = 1
        bins[0]  = 2
        self.assertEqual(model.depth_code(bins), (2048 * (30 + 93)) // 4)

    def test_largest_code_fits(self):
        bins = [0] * 32
        bins[31] = 65535
        self.assertEqual(model.depth_code(bins), 31 * 2048)


class MinimumPeak(unittest.TestCase):

    def target(self, peak):
        bins = [0] * 32
        bins[11] = peak // 3
        bins[12] = peak
        bins[13] = peak // 2
        bins[27] = 1
        return bins

    def test_below_minimum_is_empty(self):
        self.assertNotEqual(model.depth_code(self.target(20)), 0)
        self.assertEqual(model.depth_code(self.target(20), 21), 0)

    def test_at_minimum_keeps_code(self):
        bins = self.target(21)
        self.assertEqual(model.depth_code(bins, 21), model.depth_code(bins))
        self.assertNotEqual(model.depth_code(bins, 21), 0)

    def test_above_minimum_keeps_code(self):
        bins = self.target(22)
        self.assertEqual(model.depth_code(bins, 21), model.depth_code(bins))

    def test_reset_value_changes_nothing(self):
        rng = np.random.default_rng(11)
        shapes = [dict(shape) for shape in gen_cases.HISTOGRAM_SHAPES.values()]
        shapes += [{int(k): int(v) for k, v in enumerate(rng.integers(0, 40, 32))} for _ in range(50)]
        for shape in shapes:
            bins = [shape.get(k, 0) for k in range(32)]
            self.assertEqual(model.depth_code(bins, 0), model.depth_code(bins))
        self.assertEqual(model.CabreraHist().apb_read(model.APB_PEAK_MIN), 0)

    def test_flat_ambient_zone(self):
        bins = [5] * 32
        bins[17] = 6
        self.assertEqual(model.depth_code(bins), 17 * 2048)
        self.assertEqual(model.depth_code(bins, 6), 17 * 2048)
        self.assertEqual(model.depth_code(bins, 7), 0)

    def test_every_threshold_bit(self):
        for bit in range(16):
            bins = [0] * 32
            bins[5] = 1 << bit
            self.assertNotEqual(model.depth_code(bins, 1 << bit), 0)
            self.assertEqual(model.depth_code(bins, (1 << bit) + 1), 0)

    def test_register(self):
        top = model.CabreraHist()
        top.apb_write(model.APB_PEAK_MIN, 0xFFFF1234)
        self.assertEqual(top.apb_read(model.APB_PEAK_MIN), 0x1234)
        self.assertEqual(top.apb_read(model.APB_EPS), 1)
        top.apb_write(model.APB_EPS, 0x20)
        self.assertEqual(top.apb_read(model.APB_PEAK_MIN), 0x1234)

    def test_write_between_frames(self):
        top = model.CabreraHist()
        events = [event_word(3, 3, bin) for bin, count in enumerate(self.target(21)) for _ in range(count)]
        codes = []
        for peak_min in (0, 21, 22, 0):
            top.apb_write(model.APB_PEAK_MIN, peak_min)
            top.expose([events, [], [], []])
            frame, depth, intensity = top.readout()
            codes.append(int(depth[0, 0]))
        self.assertNotEqual(codes[0], 0)
        self.assertEqual(codes, [codes[0], codes[0], 0, codes[0]])
        self.assertEqual(top.apb_read(model.APB_FRAMES), 4)

    # Design review R24, open: the filter blends the neighbours of a zone with
    # code 0 into its pixels, so the port does not show the zone as empty.
    @unittest.expectedFailure
    def test_zone_below_minimum_reads_zero_at_port(self):
        config, events = gen_cases.top_peak_min()
        top, frame, depth, intensity = gen_cases.run_top_case(config + [(model.APB_PEAK_MIN, 21)], events)
        for zone_row, zone_col in zip(*np.nonzero(depth[:2] == 0)):
            with self.subTest(zone=(int(zone_row), int(zone_col))):
                self.assertFalse(frame[8 * zone_row:8 * zone_row + 8, 8 * zone_col:8 * zone_col + 8].any())


# ---- Guided filter ----------------------------------------------------------

class GuidedFilter(unittest.TestCase):

    def test_flat_depth_passes_exactly(self):
        rng = np.random.default_rng(7)
        intensity = rng.integers(0, 256, (128, 128))
        depth = np.full((128, 128), 12345)
        np.testing.assert_array_equal(model.guided_filter(intensity, depth, 1), depth)

    def test_review_window(self):
        intensity, depth = step_image(100, 120, 20000, 60000)
        a, b = model.filter_coefficients(intensity, depth, 1)
        self.assertEqual(a[60, 63], 8191)
        self.assertEqual(b[60, 63], (32 * 900000 - 8191 * 2700) // 800)
        self.assertEqual(model.line_buffer_word(a[60, 63], b[60, 63]), (8355 << 14) | 8191)
        q = model.guided_filter(intensity, depth, 1)
        self.assertTrue(np.all(np.diff(q[60]) >= 0))
        self.assertEqual(q[60, 0], 20000)
        self.assertEqual(q[60, 127], 60000)

    def test_small_step(self):
        for left, right in ((100, 100), (50, 200), (100, 101)):
            with self.subTest(guide=(left, right)):
                intensity, depth = step_image(left, right, 1000, 1003)
                q = model.guided_filter(intensity, depth, 1)
                self.assertTrue(np.all(q[:, :60] == 1000))
                self.assertTrue(np.all(q[:, 68:] == 1003))
                self.assertTrue(np.all(q[60, 64:68] > q[60, 58:62]))

                # Flooring in b and q may cost one code beside the step
                self.assertTrue(np.all((q >= 999) & (q <= 1003)))
                if right - left != 1:
                    self.assertTrue(np.all(np.diff(q[60]) >= 0))

    def test_zone_boundary_edge(self):
        intensity, depth = step_image(50, 200, 10000, 40000)

        # Window of 15 pixels at I 50 and 10 at I 200, V = 3375000 and C = 200 V
        for eps, expected in ((1, 6398), (100, 6283)):
            a, b = model.filter_coefficients(intensity, depth, eps)
            self.assertEqual(a[60, 63], expected)

        q = model.guided_filter(intensity, depth, 1)
        self.assertTrue(np.all(q[:, :64] >= 10000))
        self.assertTrue(np.all(q[:, :64] <= 10003))
        self.assertTrue(np.all(q[:, 64:] >= 39995))
        self.assertTrue(np.all(q[:, 64:] <= 40000))

    def test_eps_zero_stored_as_one(self):
        top = model.CabreraHist()
        top.apb_write(model.APB_EPS, 0)
        self.assertEqual(top.apb_read(model.APB_EPS), 1)
        top.apb_write(model.APB_EPS, 0x12340000)
        self.assertEqual(top.apb_read(model.APB_EPS), 1)
        intensity = np.zeros((128, 128), dtype=np.int64)
        depth     = np.zeros((128, 128), dtype=np.int64)
        np.testing.assert_array_equal(model.guided_filter(intensity, depth, top.eps), depth)

    def test_empty_zone_beside_wall_saturates_high(self):
        intensity, depth = step_image(0, 40, 0, 63000)
        intensity[:, 65] = 200
        a, b = model.filter_coefficients(intensity, depth, 1)
        raw = model.filter_unsaturated(intensity, a, b)
        q = model.guided_filter(intensity, depth, 1)
        self.assertGreater(raw.max(), 65535)
        self.assertEqual(q[10, 65], 65535)
        self.assertTrue(np.all((q >= 0) & (q <= 65535)))

    def test_empty_zone_beside_wall_saturates_low(self):
        intensity = np.zeros((128, 128), dtype=np.int64)
        depth     = np.zeros((128, 128), dtype=np.int64)
        intensity[40:48, 56:72] = 40
        intensity[40:48, 59]    = 0
        intensity[40:48, 64]    = 150
        depth[40:48, 64:72]     = 63000
        a, b = model.filter_coefficients(intensity, depth, 1)
        raw = model.filter_unsaturated(intensity, a, b)
        q = model.guided_filter(intensity, depth, 1)
        self.assertLess(raw.min(), 0)
        self.assertTrue(np.all(q[raw < 0] == 0))
        self.assertTrue(np.all((q >= 0) & (q <= 65535)))

    def test_coefficients_fit_line_buffer_word(self):
        for sign in (1, -1):
            with self.subTest(sign=sign):
                intensity = np.full((128, 128), 254)
                depth     = np.full((128, 128), 0 if sign > 0 else 65535)
                intensity[30, 30] = 255
                depth[30, 30]     = 65535 - depth[0, 0]
                a, b = model.filter_coefficients(intensity, depth, 1)
                self.assertEqual(a[30, 30], 8191 * sign)
                self.assertLessEqual(np.abs(a).max(), 8191)
                self.assertTrue(np.all((b >= -(1 << 17)) & (b < (1 << 17))))

                word = model.line_buffer_word(a[30, 30], b[30, 30])
                self.assertEqual(((word & 0x3FFF) ^ 0x2000) - 0x2000, a[30, 30])
                self.assertEqual(((word >> 14) ^ 0x20000) - 0x20000, b[30, 30])


# ---- Top --------------------------------------------------------------------

class TopFrame(unittest.TestCase):

    def test_quadrant_placement(self):
        top = model.CabreraHist()
        top.apb_write(model.APB_GATE, 4095 << 16)
        top.apb_write(model.APB_BIN_SHIFT, 7)
        for quad in range(4):
            top.apb_write(model.APB_OFFSETS + 0x100 * quad + 4 * 9, 10 * quad)
        events = [[event_word(9, 10, 10 * quad + 512 * quad + 100)] * (quad + 1) + [event_word(63, 63, 4000)]
                  for quad in range(4)]
        top.expose(events)
        frame, depth, intensity = top.readout()
        for quad in range(4):
            row, col = 64 * (quad >> 1) + 9, 64 * (quad & 1) + 10
            self.assertEqual(intensity[row, col], quad + 1)
            self.assertEqual(depth[row >> 3, col >> 3], max(8192 * quad, 1))
            self.assertEqual(intensity[row + 54, col + 53], 1)
        self.assertEqual(intensity.sum(), 14)
        self.assertEqual(top.counts(), [2, 0, 0, 3, 0, 0, 4, 0, 0, 5, 0, 0])
        self.assertEqual(top.apb_read(model.APB_FRAMES), 1)
        self.assertEqual(top.apb_read(0x100 + 16 * 3), 5)

    def test_readout_clears_partitions(self):
        top = model.CabreraHist()
        top.expose([[event_word(1, 2, 3)]] * 4)
        top.readout()
        frame, depth, intensity = top.readout()
        self.assertFalse(depth.any())
        self.assertFalse(intensity.any())

    def test_generated_cases_are_current(self):
        cases = pathlib.Path(__file__).resolve().parent.parent / 'tests' / 'cases'
        with tempfile.TemporaryDirectory() as folder:
            cases_all = {**gen_cases.QUAD_CASES, **gen_cases.TOP_CASES, **gen_cases.PEAK_MIN_CASES}
            for name, build in cases_all.items():
                config, events = build()
                if name in gen_cases.QUAD_CASES:
                    gen_cases.write_quad_case(pathlib.Path(folder) / name, config, events)
                elif name in gen_cases.TOP_CASES:
                    gen_cases.write_top_case(pathlib.Path(folder) / name, config, events)
                else:
                    gen_cases.write_peak_min_case(pathlib.Path(folder) / name, config, events)
                for generated in sorted((pathlib.Path(folder) / name).iterdir()):
                    with self.subTest(file=f'{name}/{generated.name}'):
                        self.assertTrue(filecmp.cmp(generated, cases / name / generated.name, shallow=False))


if __name__ == '__main__':
    unittest.main()
