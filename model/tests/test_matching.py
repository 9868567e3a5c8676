import unittest

import numpy as np

from model import mcf_model as mcf


def sums_with_minimum(lags, value=100, minimum=7):
    sums = np.full((7, 3), value, dtype=np.int64)
    for axial, lateral in lags:
        sums[axial + 3, lateral + 1] = minimum
    return sums


class PeakTest(unittest.TestCase):
    def test_equal_sums_give_zero_lag(self):
        for value in (0, 5, 16320):
            axial, lateral, best = mcf.find_peak(np.full((7, 3), value))
            self.assertEqual((int(axial), int(lateral), int(best)), (0, 0, value))

    def test_order_of_the_list(self):
        self.assertEqual(len(set(mcf.LAG_ORDER)), 21)
        for first in range(21):
            for second in range(first + 1, 21):
                sums = sums_with_minimum([mcf.LAG_ORDER[first], mcf.LAG_ORDER[second]])
                axial, lateral, best = mcf.find_peak(sums)
                self.assertEqual((int(axial), int(lateral)), mcf.LAG_ORDER[first])
                self.assertEqual(int(best), 7)

    def test_single_minimum_wins(self):
        for lag in mcf.LAG_ORDER:
            axial, lateral, _ = mcf.find_peak(sums_with_minimum([lag]))
            self.assertEqual((int(axial), int(lateral)), lag)


class FractionTest(unittest.TestCase):
    def test_examples(self):
        self.assertEqual(int(mcf.subpixel_fraction(10, 0, 30)), -4)
        self.assertEqual(int(mcf.subpixel_fraction(30, 0, 10)), 4)
        self.assertEqual(int(mcf.subpixel_fraction(9, 3, 3)), 8)
        self.assertEqual(int(mcf.subpixel_fraction(20, 10, 20)), 0)

    def test_never_above_eight(self):
        rng = np.random.default_rng(21)
        minus, centre, plus = rng.integers(0, 16321, (3, 100000))
        fraction = mcf.subpixel_fraction(minus, centre, plus)
        self.assertLessEqual(np.abs(fraction).max(), 8)

    def test_zero_without_curvature(self):
        rng = np.random.default_rng(22)
        minus, centre, plus = rng.integers(0, 16321, (3, 100000))
        flat = minus - 2 * centre + plus <= 0
        self.assertTrue(flat.any())
        self.assertTrue((mcf.subpixel_fraction(minus, centre, plus)[flat] == 0).all())

    def test_word_fields(self):
        word = mcf.pack_word(-56, 24, 16320)
        self.assertEqual(int(word) >> 30, 0)
        self.assertEqual([int(field) for field in mcf.unpack_word(word)], [-56, 24, 16320])

    def test_edge_lags_take_no_fraction(self):
        sums = sums_with_minimum([(3, 1)], minimum=0)
        sums[5, 2] = 50
        word = mcf.raw_words(np.stack([sums, sums])[:, None, None])[1, 0, 0]
        self.assertEqual([int(field) for field in mcf.unpack_word(word)], [48, 16, 0])


class MedianTest(unittest.TestCase):
    def test_edge_slices_repeat_their_own_word(self):
        axial = np.array([40, -10, 5, 7, 9, 11, -30, 50])
        lateral = np.array([-20, 3, 0, 0, 0, 0, 2, 24])
        best = np.arange(8) + 100
        words = mcf.pack_word(axial, lateral, best).reshape(1, 8, 1)
        filtered_axial, filtered_lateral, filtered_best = mcf.unpack_word(mcf.lateral_median(words)[0, :, 0])
        self.assertEqual(list(filtered_axial), [40, 5, 5, 7, 9, 9, 11, 50])
        self.assertEqual(list(filtered_lateral), [-20, 0, 0, 0, 0, 0, 2, 24])
        self.assertEqual(list(filtered_best), list(best))


class FrameZeroTest(unittest.TestCase):
    def test_frame_zero_words_are_zero(self):
        rng = np.random.default_rng(31)
        samples = rng.integers(-32768, 32768, (mcf.FRAMES, 2, mcf.LINES, mcf.DEPTH))
        result = mcf.process_tile_row(samples)
        self.assertTrue((result.raw[0] == 0).all())
        self.assertTrue((result.filtered[0] == 0).all())
        self.assertTrue((result.raw[1:] != 0).any())


if __name__ == "__main__":
    unittest.main()
