# ----------------------------------------------------------------------------
# test_evaluation.py  hand-worked evaluations, window check and best tracking
# ----------------------------------------------------------------------------

import unittest

from model.imd_model import (COST_MAX, KERNEL_REGULAR, KERNEL_SHARP, KERNEL_SMOOTH, Record,
                             axis_inside, candidate_inside, decode_settings, evaluate_job,
                             model_part, plan_evaluations, quotient, rd_cost, table_position)
from model.tests.images import flat, job, noise, shifted_source


def checkerboard(size, base):
    return [[base + (1 if (row + col) % 2 else -1) for col in range(size)] for row in range(size)]


class HandWorkedTest(unittest.TestCase):

    def test_flat_residual_dc_only(self):
        # d = 2 everywhere: sum 128, sse 256, var 0, dc_thr = 1600 >> 6 = 25, no skip
        # DC: xsq = ((25 << 16) + 128) // 256 = 6400, u = 6464, e = 12, m = 2, fr = 5, index 26
        # rq = (914 * 11 + 824 * 5 + 8) >> 4 = 886, dq = (373 * 11 + 417 * 5 + 8) >> 4 = 387
        # r = ((886 << 6) + 1) >> 1 = 28352, dd = (256 * 387 + 512) >> 10 = 97
        # cost = ((28352 + 100) * 1000 + 256) >> 9 + (97 << 7) = 55570 + 12416
        self.assertEqual(quotient(5, 256, 6), 6400)
        self.assertEqual(table_position(6400), (26, 5))
        self.assertEqual(model_part(256, 40, 6), (28352, 97))

        task = job({0: (0, 0, 100)}, dc_q=40, ac_q=40, rdmult=1000)
        result = evaluate_job(task, flat(64, 10), flat(128, 8), flat(128, 0))
        evaluation = result.evaluations[0]
        self.assertEqual((evaluation.sum, evaluation.sse, evaluation.var), (128, 256, 0))
        self.assertEqual((evaluation.tx, evaluation.skip), (0, False))
        self.assertEqual((evaluation.rate, evaluation.dist), (28452, 97))
        self.assertEqual(evaluation.cost, 67986)
        self.assertEqual(result.record, Record(found=True, cost=67986))

    def test_checkerboard_ac_only(self):
        # d = +-1: sum 0, sse 64, var 64, tx 8x8 because 64 > 64 << 2 fails
        # AC: xsq = ((25 << 16) + 32) // 64 = 25600, e = 14, m = 2, fr = 4, index 34
        # rq = (239 * 12 + 191 * 4 + 8) >> 4 = 227, dq = (801 * 12 + 842 * 4 + 8) >> 4 = 811
        # r = ((227 << 6) + 1) >> 1 = 7264, dd = (64 * 811 + 512) >> 10 = 51
        # cost = (7264 * 256 + 256) >> 9 + (51 << 7) = 3632 + 6528
        self.assertEqual(table_position(25600), (34, 4))
        task = job({0: (0, 0, 0)}, dc_q=80, ac_q=40, rdmult=256)
        result = evaluate_job(task, checkerboard(64, 100), flat(128, 100), flat(128, 0))
        evaluation = result.evaluations[0]
        self.assertEqual((evaluation.sum, evaluation.sse, evaluation.var, evaluation.tx), (0, 64, 64, 0))
        self.assertFalse(evaluation.skip)
        self.assertEqual((evaluation.rate, evaluation.dist, evaluation.cost), (7264, 51, 10160))

    def test_checkerboard_skip(self):
        # ac_thr = 6400 >> 6 = 100 > 64 and dc_thr = 100 > 0: rate 512, dist = sse = 64
        task = job({0: (0, 0, 512)}, dc_q=80, ac_q=80, rdmult=512)
        result = evaluate_job(task, checkerboard(64, 100), flat(128, 100), flat(128, 0))
        evaluation = result.evaluations[0]
        self.assertTrue(evaluation.skip)
        self.assertEqual((evaluation.rate, evaluation.dist, evaluation.cost), (512, 64, 512 + 8192))
        self.assertTrue(result.record.skip)

    def test_skip_disabled(self):
        task = job({0: (0, 0, 512)}, dc_q=80, ac_q=80, rdmult=512, config=0xBFF)
        result = evaluate_job(task, checkerboard(64, 100), flat(128, 100), flat(128, 0))
        self.assertFalse(result.evaluations[0].skip)

    def test_transform_size_and_block_skip(self):
        # 64x64 with d = 255: var 0, sse > 0, so tx is the largest (32x32)
        # every 32x32 block has e_dc = 261120^2 >> 10 = 66585600, over dc_thr = 2047^2 >> 6
        task = job({0: (0, 0, 0)}, size=9, dc_q=2047, ac_q=2047, rdmult=0)
        result = evaluate_job(task, flat(64, 255), flat(128, 0), flat(128, 0))
        evaluation = result.evaluations[0]
        self.assertEqual((evaluation.tx, evaluation.skip, evaluation.var), (2, False, 0))

        no_txsel = job({0: (0, 0, 0)}, size=9, dc_q=2047, ac_q=2047, rdmult=0, config=0x7FF)
        self.assertEqual(evaluate_job(no_txsel, flat(64, 255), flat(128, 0), flat(128, 0)).evaluations[0].tx, 0)


class CostSaturationTest(unittest.TestCase):

    def test_record_cost_saturates(self):
        # sse = 4096 * 65025 = 266342400, DC: xsq = 1024, index 16, fr 4, dq = 81
        # dd = (266342400 * 81 + 512) >> 10 = 21068100, cost = 21068100 << 7 = 2696716800
        task = job({0: (0, 0, 0)}, size=9, dc_q=2047, ac_q=2047, rdmult=0)
        result = evaluate_job(task, flat(64, 255), flat(128, 0), flat(128, 0))
        self.assertEqual(result.evaluations[0].dist, 21068100)
        self.assertEqual(result.evaluations[0].cost, 2696716800)
        self.assertEqual(result.record.cost, COST_MAX)
        self.assertEqual(result.record.pack() & COST_MAX, COST_MAX)

    def test_cost_formula_rounds_half_up(self):
        self.assertEqual(rd_cost(1, 0, 256), 1)
        self.assertEqual(rd_cost(1, 0, 255), 0)
        self.assertEqual(rd_cost(0, 3, 0), 384)


class WindowCheckTest(unittest.TestCase):

    def test_low_edge(self):
        self.assertTrue(axis_inside(0, 8, -256))
        self.assertFalse(axis_inside(0, 8, -264))
        self.assertTrue(axis_inside(0, 8, -231))
        self.assertFalse(axis_inside(0, 8, -233))

    def test_high_edge(self):
        self.assertTrue(axis_inside(56, 8, 256))
        self.assertFalse(axis_inside(56, 8, 264))
        self.assertFalse(axis_inside(56, 8, 263))
        self.assertTrue(axis_inside(56, 8, 225))
        self.assertFalse(axis_inside(56, 8, 233))

    def test_whole_superblock(self):
        self.assertTrue(axis_inside(0, 64, -256))
        self.assertTrue(axis_inside(0, 64, 256))
        self.assertTrue(axis_inside(0, 64, -231))
        self.assertFalse(axis_inside(0, 64, -233))
        self.assertTrue(axis_inside(0, 64, 225))
        self.assertFalse(axis_inside(0, 64, 233))

    def test_both_axes(self):
        self.assertTrue(candidate_inside(0, 56, 8, 8, 225, -231))
        self.assertFalse(candidate_inside(0, 56, 8, 8, 233, -231))
        self.assertFalse(candidate_inside(0, 56, 8, 8, 225, -233))

    def test_rejected_candidates_are_counted(self):
        task = job({0: (0, 0, 0), 1: (0, -264, 0), 3: (233, 0, 0), 5: (-256, -256, 0)}, brow=7)
        plan, rejected = plan_evaluations(task, decode_settings())
        self.assertEqual(plan, [(0, KERNEL_REGULAR), (5, KERNEL_REGULAR)])
        self.assertEqual(rejected, 2)

    def test_disabled_candidate_is_not_counted(self):
        task = job({1: (0, -264, 0)}, config=0xFFD)
        self.assertEqual(plan_evaluations(task, decode_settings(task.config)), ([], 0))


class OrderTest(unittest.TestCase):

    def test_candidate_and_kernel_order(self):
        candidates = {index: (3, 5, 0) for index in range(8)}
        plan, _ = plan_evaluations(job(candidates, size=3, brow=2, bcol=2), decode_settings())
        self.assertEqual(plan, [(0, 0), (1, 0), (4, 0), (2, 0), (3, 0), (3, 1), (3, 2), (5, 0), (6, 0),
                                (7, 0), (7, 1), (7, 2)])

    def test_kernel_enables(self):
        candidates = {3: (0, 4, 0)}
        no_smooth = decode_settings(0xEFF)
        self.assertEqual(plan_evaluations(job(candidates), no_smooth)[0], [(3, 0), (3, 2)])
        no_sharp = decode_settings(0xDFF)
        self.assertEqual(plan_evaluations(job(candidates), no_sharp)[0], [(3, 0), (3, 1)])
        full_pel = {3: (8, -16, 0)}
        self.assertEqual(plan_evaluations(job(full_pel), decode_settings())[0], [(3, 0)])

    def test_zero_mode_ignores_its_vector(self):
        task = job({0: (2047, -2048, 7)})
        result = evaluate_job(task, flat(64, 10), flat(128, 8), flat(128, 0))
        self.assertEqual(len(result.evaluations), 1)
        self.assertEqual((result.record.mv_row, result.record.mv_col), (0, 0))

    def test_tie_keeps_earlier_candidate(self):
        # golden zero runs before last near, equal costs keep golden zero
        task = job({2: (0, 0, 50), 4: (0, 0, 50)})
        result = evaluate_job(task, flat(64, 10), flat(128, 8), flat(128, 8))
        self.assertEqual([item.candidate for item in result.evaluations], [4, 2])
        self.assertEqual(result.evaluations[0].cost, result.evaluations[1].cost)
        self.assertEqual((result.record.ref, result.record.mode), (1, 0))

    def test_tie_keeps_earlier_kernel(self):
        task = job({3: (4, 4, 50)})
        result = evaluate_job(task, flat(64, 10), flat(128, 8), flat(128, 0))
        self.assertEqual([item.kernel for item in result.evaluations], [KERNEL_REGULAR, KERNEL_SMOOTH,
                                                                         KERNEL_SHARP])
        self.assertEqual(len({item.cost for item in result.evaluations}), 1)
        self.assertEqual(result.record.kernel, KERNEL_REGULAR)

    def test_strictly_lower_cost_wins(self):
        reference = noise(128, 3)
        source = shifted_source(reference, 2, 3)
        task = job({0: (0, 0, 10), 3: (16, 24, 300)}, size=3, brow=2, bcol=4, rdmult=256)
        result = evaluate_job(task, source, reference, flat(128, 0))
        self.assertEqual(result.record.mode, 3)
        self.assertEqual((result.record.mv_row, result.record.mv_col), (16, 24))
        self.assertEqual(result.evaluations[1].sse, 0)
        self.assertTrue(result.record.skip)
        self.assertEqual(result.record.cost, (300 * 256 + 256) >> 9)


class UnevaluableJobTest(unittest.TestCase):

    def test_reserved_size_codes(self):
        for size in range(10, 16):
            with self.subTest(size=size):
                result = evaluate_job(job({0: (0, 0, 0)}, size=size), flat(64, 1), flat(128, 0), flat(128, 0))
                self.assertEqual((result.record.pack(), result.evaluations, result.out_of_window), (0, [], 0))

    def test_blocks_leaving_the_superblock(self):
        for size, brow, bcol in ((9, 1, 0), (3, 0, 7), (8, 5, 0), (1, 7, 0)):
            with self.subTest(size=size, brow=brow, bcol=bcol):
                result = evaluate_job(job({0: (0, 0, 0)}, size=size, brow=brow, bcol=bcol),
                                      flat(64, 1), flat(128, 0), flat(128, 0))
                self.assertEqual(result.record.pack(), 0)

    def test_block_on_the_far_corner_fits(self):
        result = evaluate_job(job({0: (0, 0, 0)}, size=3, brow=6, bcol=6), flat(64, 1), flat(128, 0), flat(128, 0))
        self.assertTrue(result.record.found)

    def test_empty_mask(self):
        result = evaluate_job(job({}), flat(64, 1), flat(128, 0), flat(128, 0))
        self.assertEqual(result.record.pack(), 0)


class RecordLayoutTest(unittest.TestCase):

    def test_pack_and_unpack(self):
        record = Record(found=True, ref=1, mode=2, kernel=2, tx=1, skip=True, mv_row=-5, mv_col=2047, cost=12345)
        word = record.pack()
        self.assertEqual(word >> 63, 1)
        self.assertEqual((word >> 62) & 1, 1)
        self.assertEqual((word >> 60) & 3, 2)
        self.assertEqual((word >> 58) & 3, 2)
        self.assertEqual((word >> 56) & 3, 1)
        self.assertEqual((word >> 55) & 1, 1)
        self.assertEqual((word >> 43) & 0xFFF, 0xFFB)
        self.assertEqual((word >> 31) & 0xFFF, 0x7FF)
        self.assertEqual(word & COST_MAX, 12345)
        self.assertEqual(Record.unpack(word), record)


if __name__ == "__main__":
    unittest.main()
