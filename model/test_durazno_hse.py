import os
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import durazno_hse as model

NEVER = [0x1FFFFF] * 5


def frame_beats(length, tlast_at=None, tdata=0):
    last = length - 1 if tlast_at is None else tlast_at
    return [(tdata, int(k == last)) for k in range(length)]


def pack(i, q):
    return (q & 0xFFFF) << 16 | (i & 0xFFFF)


def exact_scaled(x, median):
    return Fraction(x * model.reciprocal(median), 2**56)


class Framing(unittest.TestCase):

    def outcome(self, beats):
        return [(frame["number"], frame["good"], frame["in_step"], frame["counted_error"])
                for frame in model.frames(beats)]

    def test_normal_frames(self):
        beats = frame_beats(2048) * 3
        self.assertEqual(self.outcome(beats), [
            (0, True, True, False),
            (1, True, True, False),
            (2, True, True, False),
        ])

        records, counts = model.run(beats, NEVER)
        self.assertEqual([model.decode_record(word).number for word in records], [0, 1, 2])
        self.assertEqual(counts, {"segments": 3, "records": 0, "framing_errors": 0})

    def test_early_tlast(self):
        beats = frame_beats(2048) * 2 + frame_beats(1001) + frame_beats(2048)
        self.assertEqual(self.outcome(beats), [
            (0, True, True, False),
            (1, True, True, False),
            (2, False, True, True),
            (3, True, True, False),
        ])

        records, counts = model.run(beats, NEVER)
        self.assertEqual([model.decode_record(word).number for word in records], [0, 1, 3])
        self.assertEqual(counts["framing_errors"], 1)

    def test_missing_tlast(self):
        beats = frame_beats(2048) * 2 + frame_beats(2048, tlast_at=-1) + frame_beats(2048) * 2
        self.assertEqual(self.outcome(beats), [
            (0, True, True, False),
            (1, True, True, False),
            (2, False, True, True),
            (3, False, False, False),
            (4, True, True, False),
        ])

        records, counts = model.run(beats, NEVER)
        self.assertEqual([model.decode_record(word).number for word in records], [0, 1, 4])
        self.assertEqual(counts["framing_errors"], 1)

    def test_long_frame(self):
        beats = frame_beats(2048) * 2 + frame_beats(2051) + frame_beats(2048)
        self.assertEqual(self.outcome(beats), [
            (0, True, True, False),
            (1, True, True, False),
            (2, False, True, True),
            (3, False, False, False),
            (4, True, True, False),
        ])
        self.assertEqual(len(model.frames(beats)[3]["bins"]), 3)

        records, counts = model.run(beats, NEVER)
        self.assertEqual([model.decode_record(word).number for word in records], [0, 1, 4])
        self.assertEqual(counts["framing_errors"], 1)

    def test_number_wraps(self):
        outcome = self.outcome(frame_beats(1) * 1025)
        self.assertEqual(outcome[1023], (1023, False, True, True))
        self.assertEqual(outcome[1024], (0, False, True, True))

    def test_bin_fields(self):
        beats = [(0x80007FFF, 0), (0x0001FFFF, 1)]
        self.assertEqual(model.frames(beats)[0]["bins"], [(32767, -32768), (-1, 1)])


class Reciprocal(unittest.TestCase):

    def test_median_zero(self):
        self.assertEqual(model.reciprocal(0), 0)

    def test_median_one(self):
        self.assertEqual(model.reciprocal(1), 0xB17217 << 40)

    def test_median_largest(self):
        self.assertEqual(model.reciprocal(2**32 - 1), 0xB1721700)

    def test_truncated_not_rounded(self):
        self.assertEqual(model.LN2_Q64 // 4294966915, 0xB17218FF)
        self.assertEqual(model.reciprocal(4294966915), 0xB1721800)

    def test_significant_bits(self):
        for median in [1, 2, 3, 569, 2285, 65535, 65536, 2**24 + 1, 2**31, 2**32 - 1]:
            with self.subTest(median=median):
                quotient = model.LN2_Q64 // median
                r = model.reciprocal(median)
                self.assertGreaterEqual(quotient.bit_length(), 32)
                self.assertEqual(r.bit_length(), quotient.bit_length())
                shift = quotient.bit_length() - 24
                self.assertEqual(r, quotient >> shift << shift)


class Scaling(unittest.TestCase):

    def test_lower_median(self):
        self.assertEqual(model.lower_median(list(range(32, 0, -1))), 16)
        self.assertEqual(model.lower_median([0] * 16 + [5] * 16), 0)
        self.assertEqual(model.lower_median([0] * 15 + [5] * 17), 5)

    def test_sixteen_zero_bins(self):
        bins = [(3, 4)] * 2048
        bins[0:16] = [(0, 0)] * 16
        scaled = model.scaled_powers(bins)

        self.assertEqual(scaled[0:64], [0] * 64)
        self.assertEqual(scaled[64], 177)

    def test_fifteen_zero_bins(self):
        bins = [(3, 4)] * 2048
        bins[0:15] = [(0, 0)] * 15
        scaled = model.scaled_powers(bins)

        self.assertEqual(scaled[0:29], [0] * 29)
        self.assertEqual(scaled[29:32], [106, 177, 0])
        self.assertEqual(scaled[32:64:2], [177] * 16)

    def test_near_saturation(self):
        self.assertTrue(Fraction(131071, 2) < exact_scaled(22529, 61) < 65536)
        self.assertEqual(model.scale(22529, model.reciprocal(61)), 0xFFFF)

        bins = [(5, 6)] * 2048
        bins[7] = (25, 148)
        self.assertEqual(model.scaled_powers(bins)[14], 0xFFFF)

    def test_tie_to_even(self):
        self.assertEqual(exact_scaled(131072, 569), Fraction(81751, 2))
        self.assertEqual(model.scale(131072, model.reciprocal(569)), 40876)
        self.assertEqual(exact_scaled(524288, 2285), Fraction(81429, 2))
        self.assertEqual(model.scale(524288, model.reciprocal(2285)), 40714)

        bins = [(13, 20)] * 2048
        bins[40] = (256, 256)
        bins[41] = (512, 512)
        bins[64:96] = [(13, 46)] * 32
        bins[70] = (512, 512)
        scaled = model.scaled_powers(bins)
        self.assertEqual(scaled[80], 40876)
        self.assertEqual(scaled[140], 40714)

    def test_saturated_half_bin(self):
        bins = [(0, 0)] * 2048
        bins[0] = (7, 0)
        bins[100] = (32767, 32767)
        bins[101] = (-32768, -32768)
        bins[2047] = (100, 0)
        powers, half_powers = model.bin_powers(bins)

        self.assertEqual(powers[100], 2147352578)
        self.assertEqual(powers[101], 2**31)
        self.assertEqual(half_powers[99], 1324565551)
        self.assertEqual(half_powers[100], 2**32 - 1)
        self.assertEqual(half_powers[101], 40425 * 32768)
        self.assertEqual(half_powers[2046], 6168)
        self.assertEqual(half_powers[2047], 6168)


class HarmonicSums(unittest.TestCase):

    def one_hot(self, index, value):
        scaled = [0] * 4096
        scaled[index] = value
        return model.stage_sums(scaled)

    def test_index_formula(self):
        self.assertEqual(model.harmonic_index(4095, 32), 4095)
        self.assertEqual(model.harmonic_index(4095, 31), 3967)
        self.assertEqual(model.harmonic_index(1, 16), 1)
        self.assertEqual(model.harmonic_index(3, 16), 2)
        self.assertEqual(model.harmonic_index(1, 15), 0)

    def test_top_index(self):
        sums = self.one_hot(4095, 65535)
        self.assertEqual(sums[4095], (65535,) * 5)
        self.assertEqual(sum(map(sum, sums)), 5 * 65535)

    def test_half_up(self):
        sums = self.one_hot(1, 100)
        self.assertEqual(sums[1], (200, 300, 500, 900, 1700))

    def test_largest_sum(self):
        sums = model.stage_sums([65535] * 4096)
        self.assertEqual(sums[4095], (131070, 262140, 524280, 1048560, 2097120))


class Records(unittest.TestCase):

    def test_layout(self):
        self.assertEqual(model.encode_record(1023, 7, 0, 11), 0x3FFE0000000B)
        self.assertEqual(model.encode_record(1023, 4, 4095, 10), 0x3FF9FFE0000A)
        self.assertEqual(model.decode_record(0x3FF9FFE0000A), (1023, 4, 4095, 10))
        with self.assertRaises(ValueError):
            model.decode_record(1 << 46)

    def test_order(self):
        sums = [(0, 0, 0, 0, 0)] * 4096
        sums[0] = (0, 15, 0, 0, 0)
        sums[1] = (0, 0, 0, 0, 50)
        sums[2] = (20, 0, 0, 30, 0)
        sums[3] = (9, 9, 9, 9, 9)
        sums[4] = (0, 0, 0, 0, 12)
        sums[5] = (11, 0, 0, 0, 0)
        sums[4095] = (10, 10, 10, 10, 10)
        records = model.sum_records(1023, sums, [10] * 5)

        self.assertEqual([tuple(model.decode_record(word)) for word in records], [
            (1023, 0, 2, 20),
            (1023, 1, 0, 15),
            (1023, 3, 2, 30),
            (1023, 4, 1, 50),
            (1023, 0, 5, 11),
            (1023, 4, 4, 12),
            (1023, 0, 4095, 10),
            (1023, 1, 4095, 10),
            (1023, 2, 4095, 10),
            (1023, 3, 4095, 10),
            (1023, 4, 4095, 10),
            (1023, 7, 0, 11),
        ])

    def test_small_segment(self):
        scaled = [0] * 4096
        scaled[0] = 1000
        records = model.segment_records(6, scaled, [1, 1000, 3000, 3000, 15000])

        self.assertEqual([tuple(model.decode_record(word))[1:] for word in records], [
            (0, 0, 2000),
            (1, 0, 4000),
            (1, 1, 1000),
            (2, 0, 8000),
            (2, 1, 3000),
            (3, 0, 16000),
            (3, 1, 7000),
            (3, 2, 3000),
            (4, 0, 32000),
            (4, 1, 15000),
            (7, 0, 10),
        ])
        self.assertTrue(all(word >> 36 == 6 for word in records))

    def test_zero_thresholds(self):
        records, counts = model.run(frame_beats(2048) * 2, [0] * 5)

        self.assertEqual(len(records), 2 * 20481)
        self.assertEqual(counts, {"segments": 2, "records": 40960, "framing_errors": 0})
        self.assertEqual([tuple(model.decode_record(word)) for word in records[16:21]],
                         [(0, 4, 0, 0), (0, 4, 1, 0), (0, 4, 2, 0), (0, 4, 3, 0), (0, 0, 4, 0)])
        self.assertEqual(model.decode_record(records[20480]), (0, 7, 0, 20480))
        self.assertEqual(model.decode_record(records[-1]), (1, 7, 0, 20480))


class CommandLine(unittest.TestCase):

    def test_records_printed(self):
        beats = frame_beats(2048, tdata=pack(3, 4)) * 2
        with tempfile.TemporaryDirectory() as folder:
            beats_path = os.path.join(folder, "beats.hex")
            thresholds_path = os.path.join(folder, "thresholds.hex")
            with open(beats_path, "w") as output:
                output.writelines(f"{tlast << 32 | tdata:09x}\n" for tdata, tlast in beats)
            with open(thresholds_path, "w") as output:
                output.write("1fffff 1fffff 1fffff 1fffff 0\n1fffff 1fffff 1fffff 1fffff 1fffff\n")

            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "durazno_hse.py")
            result = subprocess.run([sys.executable, script, beats_path, thresholds_path],
                                    capture_output=True, text=True, timeout=60, check=True)

        expected, _ = model.run(beats, lambda ordinal, number: [0x1FFFFF] * 4 + [0 if ordinal == 0 else 0x1FFFFF])
        self.assertEqual(result.stdout.split(), [f"{word:016x}" for word in expected])
        self.assertEqual(len(expected), 4096 + 2)


if __name__ == "__main__":
    unittest.main()
