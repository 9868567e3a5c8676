import unittest

import numpy as np

from model import mcf_model as mcf


class WallFilterTest(unittest.TestCase):
    def test_basis(self):
        self.assertEqual(list(mcf.QUADRATIC_BASIS[:8]), [35, 21, 9, -1, -9, -15, -19, -21])
        self.assertEqual(list(mcf.QUADRATIC_BASIS[8:]), list(mcf.QUADRATIC_BASIS[7::-1]))
        self.assertEqual(int((mcf.LINEAR_BASIS ** 2).sum()), 1360)
        self.assertEqual(int((mcf.QUADRATIC_BASIS ** 2).sum()), 5712)
        self.assertEqual(mcf.LINEAR_GAIN, round(2 ** 24 / 1360))
        self.assertEqual(mcf.QUADRATIC_GAIN, round(2 ** 24 / 5712))

    def test_quadratic_in_frame_is_removed(self):
        rng = np.random.default_rng(11)
        frames = np.arange(mcf.FRAMES)[:, None].astype(float)
        offset = rng.uniform(-12000, 12000, 200)
        slope = rng.uniform(-800, 800, 200)
        bend = rng.uniform(-50, 50, 200)
        pixels = np.rint(offset + slope * (frames - 7.5) + bend * (frames - 7.5) ** 2).astype(np.int64)
        self.assertLessEqual(np.abs(pixels).max(), 32767)
        self.assertLessEqual(np.abs(mcf.wall_filter(pixels)).max(), 2)

    def test_alternating_frames_pass(self):
        pixels = 1000 * (-1) ** np.arange(mcf.FRAMES)
        self.assertGreater(np.abs(mcf.wall_filter(pixels)).min(), 800)

    def test_bypass_passes_realigned_samples(self):
        rng = np.random.default_rng(12)
        pixels = rng.integers(-32768, 32768, (mcf.FRAMES, 10))
        self.assertTrue((mcf.clutter_filter(pixels, True) == pixels).all())
        self.assertFalse((mcf.clutter_filter(pixels, False) == pixels).all())

    def test_bypass_through_the_tile_row(self):
        # constant envelope gives equal sums, so zero displacement everywhere
        rng = np.random.default_rng(13)
        split = rng.integers(0, 0x5001, (mcf.FRAMES, mcf.LINES, mcf.DEPTH))
        samples = np.stack([split, split - 0x5000], axis=1)
        result = mcf.process_tile_row(samples, mcf.WF_BYPASS)
        self.assertTrue((mcf.unpack_word(result.filtered)[0] == 0).all())
        self.assertTrue((result.samples == samples).all())


if __name__ == "__main__":
    unittest.main()
