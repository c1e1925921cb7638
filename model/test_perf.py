import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hb_model as hb
import hb_perf
from gen_cases import mix_taps


class ThroughputModelTest(unittest.TestCase):

    def test_uncontended_round_trip_is_seven(self):
        self.assertEqual(hb_perf.uncontended_round_trip(hb_perf.Settings()), 7)

    def test_lone_tile_of_integer_taps_retires_one_per_cycle(self):
        geometry = hb.Geometry(out_width=64, out_height=1)
        taps = [[hb.Tap(0, 0, 128)] * geometry.tile_taps(t) if t == 0 else [] for t in range(hb.TILES)]
        result = hb_perf.simulate(geometry, taps, hb_perf.Settings())
        self.assertEqual(result.samples, 72)
        self.assertEqual(result.classes["integer"] + result.classes["shared"], 72)
        self.assertGreater(result.steady_rate, 0.95)

    def test_repeated_position_is_shared(self):
        geometry = hb.Geometry(out_width=1, out_height=1)
        base = [hb.tap_base(geometry, 0, index) for index in range(9)]
        taps = [[hb.Tap(16 * (10 - x), 16 * (10 - y), 128) for x, y in base]] + [[] for _ in range(7)]
        result = hb_perf.simulate(geometry, taps, hb_perf.Settings())
        self.assertEqual(result.classes, {"fractional": 0, "integer": 1, "shared": 8})

    def test_every_tap_retires_at_every_depth(self):
        geometry = hb.Geometry(out_width=16, out_height=4)
        taps = mix_taps(random.Random(1), geometry)
        for depth in (8, 16, 24):
            with self.subTest(depth=depth):
                result = hb_perf.simulate(geometry, taps, hb_perf.Settings(reorder_depth=depth))
                self.assertEqual(result.samples, 576)
                self.assertEqual(sum(result.classes.values()), 576)


if __name__ == "__main__":
    unittest.main()
