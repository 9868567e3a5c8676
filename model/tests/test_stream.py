import unittest

import numpy as np

from model import mcf_model as mcf


def random_tile(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, (mcf.FRAMES, 2, mcf.LINES, mcf.DEPTH))


def stream_of(tiles, tile_rows):
    beats = []
    for tile in tiles:
        beats += [(mcf.expected_first(len(beats) + position, tile_rows), value)
                  for position, value in enumerate(mcf.tile_to_beats(tile))]
    return beats


class StreamOrderTest(unittest.TestCase):
    def test_latency(self):
        self.assertEqual(mcf.LATENCY, 7114)

    def test_round_trip(self):
        tile = random_tile(41)
        self.assertTrue((mcf.beats_to_tile(mcf.tile_to_beats(tile)) == tile).all())

    def test_beat_layout(self):
        tile = np.zeros((mcf.FRAMES, 2, mcf.LINES, mcf.DEPTH), dtype=np.int64)
        frame, line, axial = 3, 4 * 5 + 2, 4 * 6 + 1
        tile[frame, 0, line, axial] = 0x1234
        tile[frame, 1, line, axial] = -2
        beats = mcf.tile_to_beats(tile)
        index = frame * mcf.BEATS_PER_FRAME + 6 * 32 + 2 * 8 + 5
        self.assertEqual(mcf.beat_position(index % mcf.BEATS_PER_FRAME), (5, 2, 6))
        self.assertEqual(beats[index], 0xFFFE1234 << 32)
        self.assertEqual(sum(1 for value in beats if value), 1)

    def test_first_flags(self):
        flags = [mcf.expected_first(index, 3) for index in range(7 * mcf.BEATS_PER_ROW)]
        self.assertEqual([index for index, flag in enumerate(flags) if flag],
                         [0, 3 * mcf.BEATS_PER_ROW, 6 * mcf.BEATS_PER_ROW])


class StreamTest(unittest.TestCase):
    def test_both_bypasses_pass_the_input(self):
        beats = stream_of([random_tile(42), random_tile(43)], 2)
        result = mcf.run_stream(beats, 2, mcf.MC_BYPASS | mcf.WF_BYPASS)
        self.assertEqual(result.beats, beats)
        self.assertEqual(result.frame_errors, 0)

    def test_framing_errors_and_store(self):
        beats = stream_of([random_tile(44), random_tile(45), random_tile(46)], 2)
        beats[0] = (0, beats[0][1])
        beats[77] = (1, beats[77][1])
        result = mcf.run_stream(beats, 2)
        self.assertEqual(result.frame_errors, 2)
        self.assertEqual(result.beats[0][0], 1)
        self.assertEqual(result.beats[77][0], 0)

        # rows 0 and 2 both have index 0 in their ensemble
        self.assertEqual(int(result.written.sum()), mcf.SLICES * 2 * 32)
        self.assertTrue(result.written[:, :64].all())
        last = mcf.process_tile_row(random_tile(46)).filtered
        self.assertEqual(int(result.store[3, 1 * 16 + 9]), int(last[9, 3, 1]))
        self.assertTrue((result.store[:, [0, 16, 32, 48]] == 0).all())


if __name__ == "__main__":
    unittest.main()
