import unittest

import numpy as np

from model import mcf_model as mcf


class InterpolatorTest(unittest.TestCase):
    def test_rows_sum_to_256(self):
        self.assertTrue((mcf.INTERPOLATOR_TAPS.sum(axis=1) == 256).all())

    def test_phase_zero_is_identity(self):
        rng = np.random.default_rng(7)
        line = rng.integers(-32768, 32768, (5, mcf.DEPTH))
        self.assertTrue((mcf.interpolate(line, 0) == line).all())

    def test_whole_sample_shift_clamps_at_the_ends(self):
        line = np.arange(mcf.DEPTH) * 100
        shifted = mcf.interpolate(line, 2 * 16)
        self.assertEqual(list(shifted[:30]), list(line[2:]))
        self.assertEqual(list(shifted[30:]), [line[-1]] * 2)

    def test_half_sample_of_a_ramp(self):
        line = np.arange(mcf.DEPTH) * 256
        middle = mcf.interpolate(line, 8)[4:28]
        self.assertEqual(list(middle), list(line[4:28] + 128))

    def test_saturates(self):
        line = np.full(mcf.DEPTH, 32767)
        line[10] = -32768
        self.assertLessEqual(mcf.interpolate(line, 8).max(), 32767)
        self.assertEqual(mcf.interpolate(line, 8)[8], 32767)


if __name__ == "__main__":
    unittest.main()
