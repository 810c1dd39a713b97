# -----------------------------------------------------------------------------
# test_model.py : unit tests of the ZoomRaster reference model
# -----------------------------------------------------------------------------

import math
import random
import unittest

import zoomraster_model as model


def real_tone(count, fraction, amplitude):
    return [round(amplitude * math.cos(2 * math.pi * fraction * n)) for n in range(count)]


def top_row_columns(plane):
    for row in range(model.ROWS - 1, -1, -1):
        columns = {c for c in range(model.COLUMNS) if plane[row][c]}
        if columns:
            return row, columns
    return None, set()


def plane_sum(first, second):
    return [[a + b for a, b in zip(row_a, row_b)] for row_a, row_b in zip(first, second)]


# -----------------------------------------------------------------------------
# Mixers
# -----------------------------------------------------------------------------

class MixerTest(unittest.TestCase):

    def test_main_mixer_rotates_by_minus_j(self):
        mixed = model.main_mixer([3] * 8)
        self.assertEqual(mixed[:4], [(24, 0), (0, -24), (-24, 0), (0, 24)])
        self.assertEqual(mixed[4:], mixed[:4])

    def test_quarter_table_ends(self):
        self.assertEqual(model.QUARTER_SINE[0], 101)
        self.assertEqual(model.QUARTER_SINE[255], 32767)
        self.assertTrue(all(a < b for a, b in zip(model.QUARTER_SINE, model.QUARTER_SINE[1:])))

    def test_zoom_table_symmetry(self):
        for p in range(1024):
            sine, cosine = model.zoom_sine_cosine(p)
            quarter_sine, quarter_cosine = model.zoom_sine_cosine((p + 256) % 1024)
            half_sine, half_cosine = model.zoom_sine_cosine((p + 512) % 1024)
            mirror_sine, mirror_cosine = model.zoom_sine_cosine(1023 - p)
            self.assertEqual((quarter_sine, quarter_cosine), (cosine, -sine), p)
            self.assertEqual((half_sine, half_cosine), (-sine, -cosine), p)
            self.assertEqual((mirror_sine, mirror_cosine), (-sine, cosine), p)

    def test_zoom_mixer_scale(self):
        # F = 2^30 visits the phase indices 0, 256, 512 and 768
        mixed = model.zoom_mixer([2047, 2047, -2048, -2048], 1 << 30)
        self.assertEqual(mixed, [((2047 * 32767) >> 12, (2047 * -101) >> 12),
                                 ((2047 * -101) >> 12, (2047 * -32767) >> 12),
                                 ((-2048 * -32767) >> 12, (-2048 * 101) >> 12),
                                 ((-2048 * 101) >> 12, (-2048 * 32767) >> 12)])


# -----------------------------------------------------------------------------
# Decimators
# -----------------------------------------------------------------------------

class DecimatorTest(unittest.TestCase):

    def test_cic_is_identity_at_unit_decimation(self):
        generator = random.Random(1)
        values = [generator.randint(-16384, 16384) for _ in range(500)]
        for stages in (3, 4, 5):
            self.assertEqual(model.cic_decimator(values, 1, stages), values)

    def test_cic_gain_and_shift(self):
        # steady DC output is u * R^N >> N * ceil(log2 R)
        for decimation, stages, value in ((5, 4, 1000), (1024, 5, -16384), (129, 3, 16384)):
            outputs = model.cic_decimator([value] * (decimation * 12), decimation, stages)
            shift = stages * math.ceil(math.log2(decimation))
            self.assertEqual(len(outputs), 12)
            self.assertEqual(outputs[-1], (value * decimation ** stages) >> shift)

    def test_halfband_coefficients(self):
        taps = model.HALFBAND
        self.assertEqual(len(taps), 19)
        self.assertEqual(sum(taps), 32768)
        self.assertEqual(taps, taps[::-1])
        self.assertEqual(taps[9], 16384)
        self.assertTrue(all(taps[i] == 0 for i in range(1, 19, 2) if i != 9))

    def test_halfband_passes_dc(self):
        outputs = model.halfband_decimator([-12345] * 40)
        self.assertEqual(len(outputs), 20)
        self.assertEqual(outputs[-1], -12345)


# -----------------------------------------------------------------------------
# Transform and rows
# -----------------------------------------------------------------------------

class TransformTest(unittest.TestCase):

    def test_normalization(self):
        self.assertEqual(model.normalize(8191, -8192), (0, 8191, -8192))
        self.assertEqual(model.normalize(8192, 0), (1, 4096, 0))
        self.assertEqual(model.normalize(-8193, 5), (1, -4097, 2))
        self.assertEqual(model.normalize(1 << 40, -(1 << 40)), (15, 8191, -8192))

    def test_word_formats(self):
        for state in ((0, 0, 0), (15, -8192, 8191), (7, 1234, -4321)):
            self.assertEqual(model.unpack_bin(model.pack_bin(*state)), state)
        self.assertEqual(model.pack_bin(15, -1, 1), 0xFFFF_C001)
        self.assertEqual(model.unpack_sample(model.pack_sample(-32768, 32767)), (-32768, 32767))

    def test_level(self):
        self.assertIsNone(model.bin_level(3, 0, 0))
        self.assertEqual(model.bin_level(0, 1, 0), 0)
        self.assertEqual(model.bin_level(3, 8, 0), (771 * 768) >> 10)
        generator = random.Random(2)
        for _ in range(200):
            exponent = generator.randint(0, 15)
            real = generator.randint(-8192, 8191)
            imaginary = generator.randint(-8192, 8191)
            power = (real * real + imaginary * imaginary) * 4 ** exponent
            if power:
                self.assertAlmostEqual(model.bin_level(exponent, real, imaginary),
                                       160 * math.log10(power), delta=1.5)

    def test_rate_classes(self):
        classes = [model.rate_class(decimation) for decimation in (1, 2, 3, 4, 5, 7, 8, 1024)]
        self.assertEqual(classes, [0, 1, 2, 3, 4, 4, 5, 5])
        self.assertRaises(ValueError, model.rate_class, 1025)

    def test_droop_tables(self):
        for stages in (3, 4, 5):
            self.assertEqual(model.DROOP_TABLE[stages][0], [0] * 129)
            for table in model.DROOP_TABLE[stages]:
                self.assertEqual(table[0], 0)
                self.assertTrue(all(x <= y for x, y in zip(table, table[1:])))
        self.assertEqual([table[128] for table in model.DROOP_TABLE[3]], [0, 33, 39, 41, 42, 43])
        self.assertEqual(model.droop_correction(128, 1, 5), 0)
        self.assertEqual(model.droop_correction(128, 1024), 43)
        self.assertEqual(model.droop_correction(255, 6), model.droop_correction(1, 6))

    def test_droop_residual_bound(self):
        # The specification states 0.91 in 1/16 dB at N = 3, reached in the
        # class of R 5 to 7 at a = 128.
        worst = max(abs(model.droop_correction(a, decimation) - 3 * model.stage_droop(a, decimation))
                    for a in range(129) for decimation in range(1, 1025))
        self.assertLessEqual(worst, 0.91)
        self.assertGreater(worst, 0.90)

    def test_rows(self):
        self.assertEqual(model.level_row(None, 0, 1, -32768, 0), 0)
        self.assertEqual(model.level_row(100, 0, 1, 101, 4), 0)
        self.assertEqual(model.level_row(100, 0, 1, 100, 0), 63)
        self.assertEqual(model.level_row(100, 0, 1, 0, 4), 25)
        self.assertEqual(model.level_row(100, 0, 1, 0, 1), 63)
        self.assertEqual(model.level_row(100, 128, 1, 0, 4), 25)
        self.assertEqual(model.level_row(100, 128, 1024, 0, 4), 35)

    def test_tables_clear_of_rounding_ties(self):
        tables = (model.QUARTER_SINE_EXACT, model.COSINE_EXACT, model.SINE_EXACT,
                  model.LOG_EXACT, *model.DROOP_EXACT[model.CIC_STAGES])
        for table in tables:
            for value in table:
                self.assertGreater(abs(value - math.floor(value) - 0.5), 1e-3)

        # The droop tables of 4 and 5 stages come within 7e-5 of a tie, still
        # far above the rounding error of double precision.
        for stages in (4, 5):
            for table in model.DROOP_EXACT[stages]:
                for value in table:
                    self.assertGreater(abs(value - math.floor(value) - 0.5), 1e-6)


# -----------------------------------------------------------------------------
# Whole chain
# -----------------------------------------------------------------------------

class ChainTest(unittest.TestCase):

    def test_dc_lands_in_center_column(self):
        record = model.Record(control=2, zoom_frequency=0,
                              zoom_level=32 << 16, samples=[700] * 700)
        _, zoom_plane = model.run_records([record])
        row, columns = top_row_columns(zoom_plane)
        self.assertEqual(columns, {64})
        self.assertLess(row, 63)

    def test_tone_lands_in_its_column(self):
        # a tone at 1/4 + k/512 of the sample rate falls in bin k of the main view
        for k in (5, 40, 100, 160, 230):
            offset = k if k < 128 else k - 256
            samples = [x & 0xFFFF for x in real_tone(700, 0.25 + offset / 512, 1000)]
            record = model.Record(control=1, main_level=32 << 16, samples=samples)
            main_plane, _ = model.run_records([record])
            row, columns = top_row_columns(main_plane)
            self.assertEqual(columns, {((k + 128) % 256) >> 1}, k)
            self.assertLess(row, 63, k)

    def test_counters_saturate(self):
        plane = model.new_plane()
        for _ in range(300):
            model.add_hit(plane, 5, 7)
        self.assertEqual(plane[5][7], 255)

        samples = [x & 0xFFFF for x in real_tone(300, 0.2813, 900)]
        record = model.Record(control=1, main_level=0x8000, samples=samples)
        main_plane, _ = model.run_records([record])
        self.assertEqual(main_plane[63], [255] * 128)
        self.assertEqual(sum(map(sum, main_plane[:63])), 0)

    def test_records_are_independent(self):
        generator = random.Random(3)
        first = model.Record(control=3, main_decimation=2, zoom_decimation=4,
                             zoom_frequency=0x1234_5678, main_level=(8 << 16) | 300,
                             zoom_level=(9 << 16) | 200,
                             samples=[generator.getrandbits(16) for _ in range(90)])
        second = model.Record(control=3, main_decimation=1, zoom_decimation=0,
                              zoom_frequency=0x8765_4321, main_level=(12 << 16) | 500,
                              zoom_level=(10 << 16) | 600,
                              samples=[generator.getrandbits(16) for _ in range(60)])
        discarded = model.Record(control=0, samples=[generator.getrandbits(16) for _ in range(50)])

        together = model.run_records([first, discarded, second])
        alone_first = model.run_records([first])
        alone_second = model.run_records([second])
        for view in range(2):
            self.assertEqual(together[view], plane_sum(alone_first[view], alone_second[view]))

    def test_upper_sample_bits_ignored(self):
        generator = random.Random(4)
        clean = [generator.getrandbits(12) for _ in range(80)]
        dirty = [(generator.getrandbits(4) << 12) | x for x in clean]
        settings = dict(control=3, zoom_frequency=0x0BAD_CAFE, main_level=(6 << 16) | 400,
                        zoom_level=(6 << 16) | 400)
        self.assertEqual(model.run_records([model.Record(samples=clean, **settings)]),
                         model.run_records([model.Record(samples=dirty, **settings)]))

    def test_readout_order(self):
        plane = model.new_plane()
        plane[63][0] = 1
        plane[63][3] = 2
        plane[62][4] = 3
        plane[0][127] = 4
        beats = model.readout_beats(plane)
        self.assertEqual(len(beats), 2048)
        self.assertEqual(beats[0], 0x0200_0001)
        self.assertEqual(beats[33], 0x0000_0003)
        self.assertEqual(beats[2047], 0x0400_0000)
        self.assertEqual(sum(1 for beat in beats if beat), 3)


if __name__ == "__main__":
    unittest.main()
