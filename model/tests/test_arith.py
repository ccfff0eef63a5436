import unittest

import support  # noqa: F401
from xtc_arith import (DEFAULT_ENERGY_MIN, cleaned_sample, clamp_lag, energy_exponent,
                       fetched_zones, nlms_delta, pack_readback, readback_beats, replica8,
                       residual8, stored_step, unpack_readback, update_coefficient)

FLOOR = DEFAULT_ENERGY_MIN


class EnergyExponent(unittest.TestCase):
    def test_edge_values(self):
        expected = {1: 0, 2: 1, 3: 2, 5: 2, 6: 3, 7: 3, 12: 4, 1 << 18: 18}
        for energy, exponent in expected.items():
            with self.subTest(energy=energy):
                self.assertEqual(energy_exponent(energy), exponent)

    def test_ratio_band(self):
        # 2^e stays within the band that keeps the effective step in 0.75 .. 1.5
        for energy in range(1, 1 << 12):
            ratio = energy / (1 << energy_exponent(energy))
            self.assertTrue(0.75 <= ratio < 1.5, energy)


class Rounding(unittest.TestCase):
    def test_half_up_positive(self):
        # shift 12: P * 2^11 / 2^12 = P / 2
        self.assertEqual(nlms_delta(1, 2, 11), 1)
        self.assertEqual(nlms_delta(3, 2, 11), 2)
        self.assertEqual(nlms_delta(5, 2, 11), 3)

    def test_half_up_negative(self):
        self.assertEqual(nlms_delta(-1, 2, 11), 0)
        self.assertEqual(nlms_delta(-3, 2, 11), -1)
        self.assertEqual(nlms_delta(-5, 2, 11), -2)

    def test_below_and_above_half(self):
        # shift 13: P / 4, so 1/4 and 3/4 round to the nearest
        self.assertEqual(nlms_delta(1, 4, 11), 0)
        self.assertEqual(nlms_delta(3, 4, 11), 1)
        self.assertEqual(nlms_delta(-1, 4, 11), 0)
        self.assertEqual(nlms_delta(-3, 4, 11), -1)

    def test_shift_uses_rounded_exponent(self):
        # E = 6 rounds to 8, so step 1 divides P * 2^11 by 2^4
        self.assertEqual(nlms_delta(6, 6, 1), 768)
        self.assertEqual(nlms_delta(-6, 6, 1), -768)
        self.assertEqual(nlms_delta(5, 5, 1), 1280)


class Saturation(unittest.TestCase):
    def test_coefficient(self):
        self.assertEqual(update_coefficient(2000, 4000, 64, 2, FLOOR, 1, 1, 1, 1), 2047)
        self.assertEqual(update_coefficient(-2000, -4000, 64, 2, FLOOR, 1, 1, 1, 1), -2048)
        # 64 x 2^11 / 2^(2 + 6)
        self.assertEqual(update_coefficient(100, 64, 64, 2, FLOOR, 1, 1, 1, 1), 612)

    def test_cleaned(self):
        self.assertEqual(cleaned_sample(2047, -2048, 8192, 0, 0), 32767)
        self.assertEqual(cleaned_sample(-2048, 2047, 8192, 0, 0), -32768)
        self.assertEqual(cleaned_sample(100, 0, 0, 0, 0), 1600)
        self.assertEqual(cleaned_sample(0, 2047, 8192, 0, 0), -32768)
        self.assertEqual(cleaned_sample(2047, 2047, 8192, 2047, 8192), -32768)

    def test_cleaned_rounds_half_up(self):
        # acc = 64 gives sub = 1, acc = 63 gives 0, acc = -64 gives 0, acc = -65 gives -1
        self.assertEqual(cleaned_sample(0, 1, 64, 0, 0), -1)
        self.assertEqual(cleaned_sample(0, 1, 63, 0, 0), 0)
        self.assertEqual(cleaned_sample(0, -1, 64, 0, 0), 0)
        self.assertEqual(cleaned_sample(0, -1, 65, 0, 0), 1)
        self.assertEqual(cleaned_sample(0, 2047, 64, 0, 0), -1024)
        self.assertEqual(cleaned_sample(0, -2047, 64, 0, 0), 1023)

    def test_replica8(self):
        self.assertEqual(replica8(8192), 127)
        self.assertEqual(replica8(-8192), -128)
        self.assertEqual(replica8(4095), 127)
        self.assertEqual(replica8(4048), 127)
        self.assertEqual(replica8(4047), 126)
        self.assertEqual(replica8(-4080), -127)
        self.assertEqual(replica8(-4081), -128)
        self.assertEqual(replica8(-33), -1)
        self.assertEqual(replica8(31), 1)

    def test_replica8_rounds_half_up(self):
        for replica, expected in ((15, 0), (16, 1), (47, 1), (48, 2), (-16, 0), (-17, -1),
                                  (-48, -1), (-49, -2), (0, 0)):
            with self.subTest(replica=replica):
                self.assertEqual(replica8(replica), expected)

    def test_residual8(self):
        self.assertEqual(residual8(32767), 64)
        self.assertEqual(residual8(32512), 64)
        self.assertEqual(residual8(32511), 63)
        self.assertEqual(residual8(-32768), -64)
        self.assertEqual(residual8(-1), 0)
        self.assertEqual(residual8(511), 1)

    def test_residual8_spans_eight_bits(self):
        values = [residual8(cleaned) for cleaned in range(-32768, 32768)]
        self.assertEqual((min(values), max(values)), (-64, 64))

    def test_residual8_rounds_half_up(self):
        for cleaned, expected in ((255, 0), (256, 1), (767, 1), (768, 2), (-256, 0), (-257, -1),
                                  (-32512, -63), (-32513, -64)):
            with self.subTest(cleaned=cleaned):
                self.assertEqual(residual8(cleaned), expected)


class Conditions(unittest.TestCase):
    def test_each_condition_blocks(self):
        base = dict(coefficient=10, power=500, energy=64, step=2, energy_min=FLOOR,
                    adapt_enable=1, cancel_on=1, shot_adapt=1, complete=1)
        moved = update_coefficient(**base)
        self.assertNotEqual(moved, 10)
        for name in ("adapt_enable", "cancel_on", "shot_adapt", "complete"):
            with self.subTest(condition=name):
                self.assertEqual(update_coefficient(**dict(base, **{name: 0})), 10)
        self.assertEqual(update_coefficient(**dict(base, energy=0)), 10)

    def test_energy_floor(self):
        base = dict(coefficient=10, power=40, energy=64, step=2, energy_min=FLOOR,
                    adapt_enable=1, cancel_on=1, shot_adapt=1, complete=1)
        self.assertEqual(update_coefficient(**dict(base, energy=63)), 10)
        self.assertNotEqual(update_coefficient(**base), 10)
        self.assertEqual(update_coefficient(**dict(base, energy=16 * 255 - 1, energy_min=255)), 10)
        self.assertNotEqual(update_coefficient(**dict(base, energy=16 * 255, energy_min=255)), 10)
        # a floor of zero leaves only E = 0 blocked
        self.assertEqual(update_coefficient(**dict(base, energy=0, energy_min=0)), 10)
        self.assertEqual(update_coefficient(**dict(base, power=63, energy=1, energy_min=0)), 2047)

    def test_step_code_at_least_two(self):
        self.assertEqual(stored_step(0), 2)
        self.assertEqual(stored_step(1), 2)
        self.assertEqual(stored_step(0x80), 2)
        self.assertEqual(stored_step(0x81), 2)
        self.assertEqual(stored_step(0x82), 2)
        self.assertEqual(stored_step(0x83), 3)
        self.assertEqual(stored_step(0x8F), 15)


class Fields(unittest.TestCase):
    def test_lag_clamp(self):
        self.assertEqual(clamp_lag(0x08), 8)
        self.assertEqual(clamp_lag(0x0F), 8)
        self.assertEqual(clamp_lag(0x18), -8)
        self.assertEqual(clamp_lag(0x10), -8)
        self.assertEqual(clamp_lag(0x1F), -1)
        self.assertEqual(clamp_lag(0x09), 8)
        self.assertEqual(clamp_lag(0x17), -8)

    def test_readback_round_trip(self):
        word = pack_readback(-5, 1 << 18, -2048, 3, 1, 1)
        self.assertEqual(word >> 55, 0)
        self.assertEqual(word, 0x0060_0000_0000_0000 | 3 << 51 | 0x800 << 39 | 1 << 38 | 0xFFFFB)
        fields = unpack_readback(word)
        self.assertEqual(fields, {"power": -5, "energy": 1 << 18, "coefficient": -2048,
                                  "pair": 3, "cancel_on": 1, "complete": 1})
        beats = readback_beats(word)
        self.assertEqual(sum(beat << (16 * i) for i, beat in enumerate(beats)), word)

    def test_fetched_zones(self):
        self.assertEqual(fetched_zones(None), 64)
        self.assertEqual(fetched_zones(1), 2)
        self.assertEqual(fetched_zones(16), 2)
        self.assertEqual(fetched_zones(17), 3)
        self.assertEqual(fetched_zones(1008), 64)
        self.assertEqual(fetched_zones(1009), 64)
        self.assertEqual(fetched_zones(993), 64)
        self.assertEqual(fetched_zones(992), 63)


if __name__ == "__main__":
    unittest.main()
