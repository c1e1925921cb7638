import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import hb_model as hb

REPOSITORY = Path(__file__).resolve().parent.parent


def pixel_index(geometry, out_x, out_y, kernel=0):
    pixel = out_y * geometry.out_width + out_x
    return pixel % hb.TILES, hb.KERNEL_TAPS * (pixel // hb.TILES) + kernel


def single_channel(value):
    return (value,) + (0,) * (hb.CHANNELS - 1)


class GeometryTest(unittest.TestCase):

    def test_register_round_trip(self):
        geometry = hb.Geometry(width=37, height=23, out_width=11, out_height=5, stride=3, dilation=2)
        self.assertEqual(hb.Geometry.from_registers(*geometry.registers()), geometry)
        self.assertEqual(geometry.registers(), (36 | (22 << 16), 10 | (4 << 16), 2 | (1 << 8)))

    def test_reset_values_are_full_tile(self):
        geometry = hb.Geometry.from_registers(63 | (63 << 16), 63 | (63 << 16), 0)
        self.assertEqual(geometry, hb.Geometry())

    def test_tile_split(self):
        geometry = hb.Geometry(out_width=5, out_height=1)
        self.assertEqual([geometry.tile_pixels(t) for t in range(8)], [1, 1, 1, 1, 1, 0, 0, 0])
        geometry = hb.Geometry(out_width=3, out_height=7)
        self.assertEqual([geometry.tile_pixels(t) for t in range(8)], [3, 3, 3, 3, 3, 2, 2, 2])
        self.assertEqual(geometry.tile_taps(5), 18)
        self.assertEqual(geometry.tile_words(5), 9)
        self.assertEqual(geometry.tile_beats(5), 3)
        full = hb.Geometry()
        self.assertEqual(sum(full.tile_pixels(t) for t in range(8)), 4096)
        self.assertEqual(full.tile_words(0), 2304)

    def test_tap_order(self):
        geometry = hb.Geometry(out_width=10, out_height=10, stride=2, dilation=3)
        # tap 9*2+5 of tile 3 is pixel 19, kernel tap 5
        self.assertEqual(hb.tap_pixel(geometry, 3, 23), (9, 1))
        self.assertEqual(hb.tap_base(geometry, 3, 23), (9 * 2 + 2 * 3, 1 * 2 + 1 * 3))


class PositionTest(unittest.TestCase):

    def test_tap_zero_of_pixel_4_4_reads_4_4(self):
        geometry = hb.Geometry()
        tile, index = pixel_index(geometry, 4, 4)
        self.assertEqual((tile, index), (4, 288))
        position = hb.tap_position(geometry, tile, index, hb.Tap(0, 0, 128))
        self.assertEqual(position, hb.Position(4, 0, 4, 0))
        self.assertEqual(hb.read_addresses(geometry, tile, index, hb.Tap(0, 0, 128)),
                         [(0, 0, (2 << 3) | 0)])

        image = hb.InputTile.random(random.Random(1))
        self.assertEqual(hb.sample(image, geometry, tile, index, hb.Tap(0, 0, 128)), image.word(4, 4))

    def test_offsets_in_sixteenths(self):
        geometry = hb.Geometry()
        tile, index = pixel_index(geometry, 10, 20, kernel=4)
        position = hb.tap_position(geometry, tile, index, hb.Tap(dx=-24, dy=37, modulation=128))
        # base (11, 21), x = 176 - 24 = 152, y = 336 + 37 = 373
        self.assertEqual(position, hb.Position(9, 8, 23, 5))
        self.assertEqual(position.kind, "fractional")

    def test_x_63_clamps_to_zero_fraction(self):
        geometry = hb.Geometry()
        tile, index = pixel_index(geometry, 63, 7)
        image = hb.InputTile()
        image.set_pixel(62, 7, single_channel(-128))
        image.set_pixel(63, 7, single_channel(127))
        for dx in (0, 8, 15, 2047):
            tap = hb.Tap(dx=dx, dy=0, modulation=128)
            position = hb.tap_position(geometry, tile, index, tap)
            self.assertEqual(position, hb.Position(63, 0, 7, 0))
            self.assertEqual(hb.unpack_pixel(hb.sample(image, geometry, tile, index, tap))[0], 127)

    def test_clamps_every_edge_and_corner(self):
        geometry = hb.Geometry(width=37, height=23, out_width=8, out_height=4)
        tile, index = pixel_index(geometry, 3, 2, kernel=4)
        base_x, base_y = hb.tap_base(geometry, tile, index)
        self.assertEqual((base_x, base_y), (4, 3))
        right, bottom = 16 * (36 - base_x), 16 * (22 - base_y)
        cases = {
            "left": ((-2048, 5), hb.Position(0, 0, 3, 5)),
            "right": ((right + 9, 5), hb.Position(36, 0, 3, 5)),
            "top": ((7, -100), hb.Position(4, 7, 0, 0)),
            "bottom": ((7, bottom + 1), hb.Position(4, 7, 22, 0)),
            "top left": ((-65, -49), hb.Position(0, 0, 0, 0)),
            "top right": ((2047, -2048), hb.Position(36, 0, 0, 0)),
            "bottom left": ((-2048, 2047), hb.Position(0, 0, 22, 0)),
            "bottom right": ((right + 1, bottom + 16), hb.Position(36, 0, 22, 0)),
            "right edge exact": ((right, 0), hb.Position(36, 0, 3, 0)),
            "just inside right": ((right - 1, 0), hb.Position(35, 15, 3, 0)),
        }
        for name, ((dx, dy), expected) in cases.items():
            with self.subTest(name):
                self.assertEqual(hb.tap_position(geometry, tile, index, hb.Tap(dx, dy, 128)), expected)

    def test_clamped_edge_sample_uses_edge_pixel(self):
        geometry = hb.Geometry(width=37, height=23, out_width=8, out_height=4)
        tile, index = pixel_index(geometry, 3, 2, kernel=4)
        image = hb.InputTile.random(random.Random(2))
        corners = {(-2048, -2048): (0, 0), (2047, -2048): (36, 0),
                   (-2048, 2047): (0, 22), (2047, 2047): (36, 22)}
        for (dx, dy), (x, y) in corners.items():
            with self.subTest(x=x, y=y):
                self.assertEqual(hb.sample(image, geometry, tile, index, hb.Tap(dx, dy, 128)), image.word(x, y))

    def test_corner_wraps_64_to_zero_with_zero_weight(self):
        position = hb.Position(63, 0, 10, 4)
        self.assertEqual(position.corners(), ((63, 10), (0, 10), (63, 11), (0, 11)))
        self.assertEqual(position.weights(), (192, 0, 64, 0))
        groups = [hb.bank_location(x, y).group for x, y in position.corners()]
        self.assertEqual(sorted(groups), [0, 1, 2, 3])

        position = hb.Position(5, 3, 63, 0)
        self.assertEqual(position.corners()[2:], ((5, 0), (6, 0)))
        self.assertEqual(position.weights()[2:], (0, 0))

    def test_weights_sum_to_256(self):
        for fx in range(16):
            for fy in range(16):
                self.assertEqual(sum(hb.Position(0, fx, 0, fy).weights()), 256)


class ArithmeticTest(unittest.TestCase):

    def test_modulation_128_returns_pixel(self):
        for value in range(-128, 128):
            self.assertEqual(hb.modulate(256 * value, 128), value)

    def test_modulation_64_halves_ties_up(self):
        expected = {-128: -64, -3: -1, -2: -1, -1: 0, 0: 0, 1: 1, 2: 1, 3: 2, 127: 64}
        for value, half in expected.items():
            with self.subTest(value=value):
                self.assertEqual(hb.modulate(256 * value, 64), half)

    def test_modulation_0_gives_zero(self):
        for value in (-32768, -1, 0, 1, 32512):
            self.assertEqual(hb.modulate(value, 0), 0)

    def test_saturation(self):
        self.assertEqual(hb.modulate(256 * 127, 255), 127)
        self.assertEqual(hb.modulate(256 * -128, 255), -128)
        self.assertEqual(hb.modulate(256 * 64, 255), 127)
        self.assertEqual(hb.modulate(256 * -65, 255), -128)
        self.assertEqual(hb.modulate(256 * 63, 255), 126)

    def test_hand_worked_fractional(self):
        geometry = hb.Geometry()
        tile, index = pixel_index(geometry, 20, 30)
        image = hb.InputTile()
        image.set_pixel(20, 30, (10, -10, 100, -128, 127, 0, 1, -1))
        image.set_pixel(21, 30, (21, -21, 101, -128, 127, 0, 2, -2))
        tap = hb.Tap(dx=8, dy=0, modulation=128)
        self.assertEqual(hb.tap_position(geometry, tile, index, tap), hb.Position(20, 8, 30, 0))
        # halfway between the two pixels: 15.5 rounds to 16, -15.5 to -15
        self.assertEqual(hb.unpack_pixel(hb.sample(image, geometry, tile, index, tap)),
                         (16, -15, 101, -128, 127, 0, 2, -1))

    def test_hand_worked_four_corners(self):
        geometry = hb.Geometry()
        tile, index = pixel_index(geometry, 1, 1)
        image = hb.InputTile()
        image.set_pixel(1, 1, single_channel(16))
        image.set_pixel(2, 1, single_channel(32))
        image.set_pixel(1, 2, single_channel(-64))
        image.set_pixel(2, 2, single_channel(100))
        tap = hb.Tap(dx=4, dy=12, modulation=200)
        # weights 48, 16, 144, 48: acc = 768 + 512 - 9216 + 4800 = -3136
        # -3136 * 200 = -627200, + 16384 = -610816, >> 15 = -19 (floor of -18.64)
        self.assertEqual(hb.unpack_pixel(hb.sample(image, geometry, tile, index, tap))[0], -19)

    def test_class_does_not_change_sample(self):
        geometry = hb.Geometry()
        image = hb.InputTile.random(random.Random(3))
        tile, index = pixel_index(geometry, 9, 9)
        integer = hb.sample(image, geometry, tile, index, hb.Tap(0, 0, 128))
        self.assertEqual(integer, image.word(9, 9))
        self.assertEqual(hb.accumulate(image, hb.Position(9, 0, 9, 0)),
                         [256 * value for value in image.pixel(9, 9)])


class BankMapTest(unittest.TestCase):

    def test_map_is_a_bijection(self):
        seen = set()
        for y in range(64):
            for x in range(64):
                location = hb.bank_location(x, y)
                self.assertEqual(hb.bank_owner(location.group, location.bank),
                                 (location.tile, location.local_bank))
                seen.add((location.tile, location.local_bank, location.word))
        self.assertEqual(len(seen), 8 * 2 * 256)

    def test_quadrant_table(self):
        self.assertEqual(hb.bank_location(0, 0), hb.BankLocation(0, 0, 0, 0, 0, 0))
        self.assertEqual(hb.bank_location(2, 0), hb.BankLocation(0, 1, 0, 1, 3, 0))
        self.assertEqual(hb.bank_location(3, 1), hb.BankLocation(3, 1, 0, 0, 1, 1))
        self.assertEqual(hb.bank_location(1, 2), hb.BankLocation(1, 1, 8, 2, 4, 1))
        self.assertEqual(hb.bank_location(63, 63), hb.BankLocation(3, 2, 255, 1, 2, 1))

    def test_fractional_corners_in_four_groups(self):
        for y in range(64):
            for x in range(64):
                corners = hb.Position(x, 1, y, 1).corners()
                groups = {hb.bank_location(cx, cy).group for cx, cy in corners}
                self.assertEqual(len(groups), 4, (x, y))

    def test_load_quad_in_four_quadrants(self):
        for quad_y in range(32):
            for quad_x in range(32):
                locations = [hb.bank_location(2 * quad_x + (g & 1), 2 * quad_y + (g >> 1)) for g in range(4)]
                self.assertEqual({l.group for l in locations}, {0, 1, 2, 3})
                self.assertEqual({l.quadrant for l in locations}, {0, 1, 2, 3})
                self.assertEqual(len({(l.bank, l.word) for l in locations}), 1)

    def test_rows_and_columns_spread_over_banks(self):
        for group in range(4):
            for y in range(group >> 1, 64, 2):
                banks = [hb.bank_location(x, y).bank for x in range(group & 1, 8, 2)]
                self.assertEqual(sorted(banks), [0, 1, 2, 3])
            for x in range(group & 1, 64, 2):
                banks = [hb.bank_location(x, y).bank for y in range(group >> 1, 8, 2)]
                self.assertEqual(sorted(banks), [0, 1, 2, 3])


class LoadBeatTest(unittest.TestCase):

    def test_bank_beats_rebuild_the_input_tile(self):
        image = hb.InputTile.random(random.Random(4))
        banks = {}
        for address, data in hb.bank_beats(image):
            tiles = [write.tile for write in hb.bank_writes(address, data)]
            self.assertEqual(len(set(tiles)), 4)
            for write in hb.bank_writes(address, data):
                banks[(write.tile, write.local_bank, write.word)] = write.data
        for y in range(64):
            for x in range(64):
                location = hb.bank_location(x, y)
                self.assertEqual(banks[(location.tile, location.local_bank, location.word)], image.word(x, y))

    def test_bank_beat_layout(self):
        image = hb.InputTile()
        image.set_pixel(10, 6, single_channel(1))
        image.set_pixel(11, 6, single_channel(2))
        image.set_pixel(10, 7, single_channel(3))
        image.set_pixel(11, 7, single_channel(-1))
        address, data = hb.bank_beat(image, 5, 3)
        self.assertEqual(address, (3 << 5) | 5)
        self.assertEqual(data, 1 | (2 << 64) | (3 << 128) | (0xFF << 192))

    def test_tap_packing(self):
        tap = hb.Tap(dx=-2048, dy=2047, modulation=255)
        self.assertEqual(tap.pack(), 0x800 | (0x7FF << 12) | (0xFF << 24))
        self.assertEqual(hb.Tap.unpack(tap.pack()), tap)
        self.assertEqual(hb.Tap(dx=-1, dy=-16, modulation=128).pack(), 0x80FF0FFF)

    def test_rotating_offset_order(self):
        geometry = hb.Geometry(out_width=13, out_height=1)
        taps = [[hb.Tap(t, i, 128) for i in range(geometry.tile_taps(t))] for t in range(8)]
        beats = hb.offset_beats(taps)
        # tiles 0 to 4 have 2 pixels (18 taps, 9 words, 3 beats), tiles 5 to 7 have one (2 beats)
        self.assertEqual([tile for tile, _ in beats],
                         [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4])
        self.assertEqual(hb.decode_offset_beats(beats, geometry), taps)
        first = beats[0][1]
        self.assertEqual(first & 0xFFFFFFFF, hb.Tap(0, 0, 128).pack())
        self.assertEqual((first >> 32) & 0xFFFFFFFF, hb.Tap(0, 1, 128).pack())
        self.assertEqual((first >> 64) & 0xFFFFFFFF, hb.Tap(0, 2, 128).pack())
        last_of_tile_5 = beats[13][1]
        self.assertEqual(last_of_tile_5 >> 32, 0)  # odd tap and words 1 to 3 unused
        self.assertEqual(last_of_tile_5 & 0xFFFFFFFF, hb.Tap(5, 8, 128).pack())

    def test_empty_tiles_have_no_beats(self):
        geometry = hb.Geometry(out_width=2, out_height=1)
        taps = [[hb.Tap(0, 0, 128)] * geometry.tile_taps(t) for t in range(8)]
        self.assertEqual([tile for tile, _ in hb.offset_beats(taps)], [0, 1, 0, 1])


class CaseFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.TemporaryDirectory()
        cls.output = Path(cls.directory.name)
        for name, make in gen_cases.CASES.items():
            gen_cases.write_case(cls.output / name, *make())

    @classmethod
    def tearDownClass(cls):
        cls.directory.cleanup()

    def read(self, name, file, digits):
        lines = (self.output / name / file).read_text().splitlines()
        self.assertEqual(lines[0], gen_cases.HEADER)
        for line in lines[1:]:
            self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$")
        return [int(line, 16) for line in lines[1:]]

    def test_format_and_size(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                config = self.read(name, "config.hex", 8)
                geometry = hb.Geometry.from_registers(*config[:3])
                self.assertEqual(config[4:], [geometry.tile_taps(t) for t in range(8)])
                self.assertEqual(len(self.read(name, "bank.hex", 64)), 1024)
                offsets = self.read(name, "offsets.hex", 66)
                self.assertEqual(len(offsets), config[3])
                self.assertEqual(len(self.read(name, "expected.hex", 16)), sum(config[4:]))
                for file in ("config.hex", "bank.hex", "offsets.hex", "expected.hex"):
                    self.assertLess((self.output / name / file).stat().st_size, 300 * 1024)

    def test_files_rebuild_their_samples(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                config = self.read(name, "config.hex", 8)
                geometry = hb.Geometry.from_registers(*config[:3])
                image = hb.InputTile()
                for address, data in enumerate(self.read(name, "bank.hex", 64)):
                    for group in range(4):
                        x = 2 * (address & 31) + (group & 1)
                        y = 2 * (address >> 5) + (group >> 1)
                        image.set_pixel(x, y, hb.unpack_pixel((data >> (64 * group)) & ((1 << 64) - 1)))
                beats = [(word >> 256, word & ((1 << 256) - 1)) for word in self.read(name, "offsets.hex", 66)]
                taps = hb.decode_offset_beats(beats, geometry)
                samples = [word for tile in hb.run_samples(image, geometry, taps) for word in tile]
                self.assertEqual(samples, self.read(name, "expected.hex", 16))

    def test_checked_in_cases_are_current(self):
        for name in gen_cases.CASES:
            for file in ("config.hex", "bank.hex", "offsets.hex", "expected.hex"):
                with self.subTest(case=name, file=file):
                    generated = (self.output / name / file).read_text()
                    checked_in = REPOSITORY / "tests" / "cases" / name / file
                    self.assertEqual(checked_in.read_text(), generated)

    def test_mix_shares(self):
        _, _, tile_taps = gen_cases.case_mix()
        geometry = hb.Geometry(out_width=32, out_height=32, stride=2)
        kinds = [hb.tap_position(geometry, t, i, tap).kind for t, taps in enumerate(tile_taps)
                 for i, tap in enumerate(taps)]
        self.assertAlmostEqual(kinds.count("fractional") / len(kinds), 0.4, delta=0.02)


if __name__ == "__main__":
    unittest.main()
