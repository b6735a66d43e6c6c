# ----------------------------------------------------------------------------
# test_q10_table.py  Q10 table values, shape and generator check
# ----------------------------------------------------------------------------

import math
import subprocess
import sys
import unittest
from pathlib import Path

from model.imd_model import table_position
from model.q10_table import DIST_Q10, RATE_Q10

ROOT = Path(__file__).resolve().parents[2]


def numeric_laplacian(step):
    """Entropy and distortion of a unit Laplacian by summing over bins."""
    rate = 0.0
    distortion = 0.0
    slope = math.sqrt(2.0)
    samples = 200
    reach = int(40 / step) + 1
    for k in range(-reach, reach + 1):
        low = (k - 0.5) * step
        width = step / samples
        probability = 0.0
        for n in range(samples):
            t = low + (n + 0.5) * width
            density = slope / 2 * math.exp(-slope * abs(t)) * width
            probability += density
            distortion += (t - k * step) ** 2 * density
        rate -= probability * math.log2(probability)
    return rate, distortion


class TableShapeTest(unittest.TestCase):

    def test_sizes_and_widths(self):
        self.assertEqual(len(RATE_Q10), 50)
        self.assertEqual(len(DIST_Q10), 50)
        self.assertTrue(all(0 <= value < 2 ** 16 for value in RATE_Q10))
        self.assertTrue(all(0 <= value < 2 ** 11 for value in DIST_Q10))

    def test_monotonic(self):
        for index in range(49):
            self.assertGreaterEqual(RATE_Q10[index], RATE_Q10[index + 1])
            self.assertLessEqual(DIST_Q10[index], DIST_Q10[index + 1])

    def test_end_points(self):
        self.assertEqual(RATE_Q10[0], 7109)
        self.assertEqual(DIST_Q10[0], 0)
        self.assertEqual(RATE_Q10[49], 0)
        self.assertEqual(DIST_Q10[49], 1024)

    def test_closed_form_against_bin_sums(self):
        # grid points 13, 26 and 37: x^2 = X_i / 1024
        for index, grid in ((13, 576), (26, 6080), (37, 40896)):
            rate, distortion = numeric_laplacian(math.sqrt(grid / 1024))
            with self.subTest(index=index):
                self.assertLessEqual(abs(RATE_Q10[index] - rate * 1024), 1.0)
                self.assertLessEqual(abs(DIST_Q10[index] - distortion * 1024), 1.0)

    def test_table_position(self):
        self.assertEqual(table_position(0), (0, 0))
        self.assertEqual(table_position(6400), (26, 5))
        self.assertEqual(table_position(262143), (48, 0))
        self.assertEqual(table_position(16 - 1), (0, 15))


class GeneratorTest(unittest.TestCase):

    def test_committed_files_match_generator(self):
        result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_q10_table.py"), "--check"],
                                capture_output=True, text=True, timeout=30)
        self.assertEqual(result.returncode, 0, result.stderr)


if __name__ == "__main__":
    unittest.main()
