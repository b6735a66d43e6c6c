# ----------------------------------------------------------------------------
# test_kernels.py  kernel taps and the two filter passes
# ----------------------------------------------------------------------------

import unittest

from model.imd_model import (KERNEL_REGULAR, KERNEL_SHARP, KERNEL_SMOOTH, KERNEL_TAPS, filter_row,
                             predict)
from model.tests.images import noise


class KernelTapTest(unittest.TestCase):

    def test_rows_sum_to_128(self):
        for kernel in (KERNEL_REGULAR, KERNEL_SMOOTH, KERNEL_SHARP):
            for phase in range(8):
                with self.subTest(kernel=kernel, phase=phase):
                    self.assertEqual(sum(KERNEL_TAPS[kernel][phase]), 128)

    def test_taps_fit_nine_bits(self):
        for rows in KERNEL_TAPS:
            for taps in rows:
                self.assertEqual(len(taps), 8)
                self.assertTrue(all(-256 <= tap <= 255 for tap in taps))

    def test_phase_zero_is_identity(self):
        for rows in KERNEL_TAPS:
            self.assertEqual(rows[0], (0, 0, 0, 128, 0, 0, 0, 0))


class FilterPassTest(unittest.TestCase):

    def test_half_pel_edge(self):
        # 255 * (78 - 19 + 6 - 1) = 16320, (16320 + 64) >> 7 = 128
        line = [0, 0, 0, 0, 255, 255, 255, 255]
        self.assertEqual(filter_row(line, 0, KERNEL_TAPS[KERNEL_REGULAR][4]), 128)

    def test_sharp_clips_high_and_low(self):
        taps = KERNEL_TAPS[KERNEL_SHARP][4]
        self.assertEqual(filter_row([0, 0, 0, 255, 255, 0, 0, 0], 0, taps), 255)
        self.assertEqual(filter_row([255, 255, 255, 0, 0, 255, 255, 255], 0, taps), 0)
        self.assertEqual(filter_row([0, 0, 255, 255, 255, 255, 0, 0], 0, taps), 227)

    def test_full_pel_prediction_is_exact(self):
        window = noise(128, 7)
        for kernel in (KERNEL_REGULAR, KERNEL_SMOOTH, KERNEL_SHARP):
            prediction = predict(window, 8, 16, 16, 8, -24, 40, kernel)
            expected = [window[32 + 16 - 3 + y][32 + 8 + 5:32 + 8 + 5 + 16] for y in range(8)]
            self.assertEqual(prediction, expected)

    def test_vertical_pass_uses_rows_above_and_below(self):
        window = [[0] * 128 for _ in range(128)]
        window[36] = [255] * 128
        prediction = predict(window, 0, 0, 8, 8, 4, 0, KERNEL_REGULAR)
        # row 36 meets tap 7 - y of the half-pel regular kernel in output row y
        self.assertEqual([line[0] for line in prediction], [0, 12, 0, 155, 155, 0, 12, 0])


if __name__ == "__main__":
    unittest.main()
