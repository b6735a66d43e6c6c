# ----------------------------------------------------------------------------
# test_framing.py  job, tile and window framing of the stream model
# ----------------------------------------------------------------------------

import unittest

from model.imd_model import (COMMAND_COMPLETE, COMMAND_START, REG_CONFIG, TILE_LAST, TILE_SOURCE,
                             WINDOW_HELD, WINDOW_IDLE, MonarchModel, evaluate_job, pack_candidate,
                             tile_beat, tile_command, window_load)
from model.tests.images import flat, job


def load(model, number, source_value, last_value=8):
    for address, data in window_load(number, flat(64, source_value), flat(128, last_value), flat(128, 0)):
        model.tile(address, data)


def send(model, task):
    for word in task.words():
        model.job_word(word)


def zero_job(**flags):
    return job({0: (0, 0, 100)}, dc_q=40, ac_q=40, rdmult=1000, **flags)


def expected_cost(source_value, last_value=8):
    return evaluate_job(zero_job(), flat(64, source_value), flat(128, last_value), flat(128, 0)).record.cost


class JobPortTest(unittest.TestCase):

    def setUp(self):
        self.model = MonarchModel()
        load(self.model, 0, 10)

    def test_discard_until_first_header(self):
        self.model.job_word(pack_candidate(0, 0, 5))
        send(self.model, zero_job(last=True))
        self.assertEqual(self.model.records, [])
        send(self.model, zero_job(first=True, last=True))
        self.assertEqual([record.cost for record in self.model.records], [67986])
        self.assertEqual(self.model.counters["jobs"], 2)
        self.assertEqual(self.model.counters["jobs_discarded"], 3)

    def test_header_before_job_complete(self):
        partial = job({0: (0, 0, 1), 1: (8, 8, 1)}, first=True)
        self.model.job_word(partial.header())
        self.model.job_word(pack_candidate(0, 0, 1))
        send(self.model, zero_job(first=True, last=True))
        self.assertEqual(len(self.model.records), 1)
        self.assertEqual(self.model.counters["jobs"], 2)
        self.assertEqual(self.model.counters["jobs_discarded"], 1)

    def test_stray_candidate_word(self):
        send(self.model, zero_job(first=True))
        self.model.job_word(pack_candidate(0, 0, 1))
        send(self.model, zero_job(last=True))
        self.assertEqual(len(self.model.records), 2)
        self.assertEqual(self.model.counters["jobs_discarded"], 1)

    def test_empty_mask_completes_on_header(self):
        send(self.model, job({}, first=True, last=True))
        self.assertEqual([record.pack() for record in self.model.records], [0])
        self.assertEqual(self.model.window_state, WINDOW_IDLE)

    def test_register_values_sampled_at_header(self):
        task = zero_job(first=True)
        words = task.words()
        self.model.job_word(words[0])
        self.model.register_write(REG_CONFIG, 0xFFE)
        self.model.job_word(words[1])
        send(self.model, zero_job(last=True))
        self.assertEqual([record.found for record in self.model.records], [True, False])
        self.assertEqual(self.model.counters["evals"], 1)

    def test_core_reset_in_mid_job(self):
        task = zero_job(first=True, last=True)
        self.model.job_word(task.words()[0])
        self.model.reset_core()
        self.model.job_word(task.words()[1])
        self.assertEqual(self.model.counters["jobs_discarded"], 1)
        self.assertEqual(self.model.counters["jobs"], 0)
        self.assertEqual(self.model.window_state, WINDOW_IDLE)

        # memories survive, the window needs a new start and complete
        send(self.model, task)
        self.assertEqual(self.model.records, [])
        self.model.tile(*tile_command(COMMAND_START, 0))
        self.model.tile(*tile_command(COMMAND_COMPLETE))
        self.assertEqual([record.cost for record in self.model.records], [67986])


class WindowFramingTest(unittest.TestCase):

    def setUp(self):
        self.model = MonarchModel()

    def test_first_job_waits_for_window(self):
        send(self.model, zero_job(first=True, last=True))
        self.assertEqual(self.model.pending_jobs, 1)
        load(self.model, 0, 10)
        self.assertEqual(self.model.pending_jobs, 0)
        self.assertEqual(self.model.records[0].cost, expected_cost(10))

    def test_held_window_older_is_dropped(self):
        load(self.model, 3, 10)
        load(self.model, 5, 20)
        send(self.model, zero_job(first=True, last=True, window=5))
        self.assertEqual(self.model.counters["windows_dropped"], 1)
        self.assertEqual(self.model.records[0].cost, expected_cost(20))

    def test_job_window_older_is_discarded(self):
        load(self.model, 5, 20)
        send(self.model, zero_job(first=True, window=3))
        send(self.model, zero_job())
        send(self.model, zero_job(first=True, window=5))
        send(self.model, zero_job(last=True))
        self.assertEqual(self.model.records, [])
        self.assertEqual(self.model.counters["jobs_discarded"], 4)
        send(self.model, zero_job(first=True, last=True, window=5))
        self.assertEqual(self.model.records[0].cost, expected_cost(20))
        self.assertEqual(self.model.counters["windows_dropped"], 0)

    def test_single_job_window_older_is_discarded(self):
        load(self.model, 0, 20)
        send(self.model, zero_job(first=True, last=True, window=8))
        send(self.model, zero_job(first=True, last=True, window=0))
        self.assertEqual(len(self.model.records), 1)
        self.assertEqual(self.model.counters["jobs_discarded"], 1)

    def test_beats_behind_complete_are_kept(self):
        load(self.model, 0, 10)
        load(self.model, 1, 20)
        self.assertEqual(self.model.pending_tile_beats, 2306)
        self.assertEqual(self.model.source[0][0], 10)

        send(self.model, zero_job(first=True, window=0))
        self.assertEqual(self.model.pending_tile_beats, 2306)
        send(self.model, zero_job(last=True))
        self.assertEqual(self.model.pending_tile_beats, 0)
        self.assertEqual(self.model.window_state, WINDOW_HELD)

        send(self.model, zero_job(first=True, last=True, window=1))
        costs = [record.cost for record in self.model.records]
        self.assertEqual(costs, [expected_cost(10), expected_cost(10), expected_cost(20)])

    def test_job_without_first_flag_needs_open_window(self):
        load(self.model, 0, 10)
        load(self.model, 1, 20)
        send(self.model, zero_job(first=True, last=True))
        send(self.model, zero_job())
        self.assertEqual(self.model.window_state, WINDOW_HELD)
        send(self.model, zero_job(first=True, last=True, window=1))
        send(self.model, zero_job())
        self.assertEqual(len(self.model.records), 2)
        self.assertEqual(self.model.counters["jobs_discarded"], 2)

    def test_first_job_of_open_window_number(self):
        load(self.model, 0, 10)
        send(self.model, zero_job(first=True))
        send(self.model, zero_job(first=True))
        send(self.model, zero_job(last=True))
        self.assertEqual(len(self.model.records), 3)
        self.assertEqual(self.model.counters["jobs_discarded"], 1)
        self.assertEqual(self.model.counters["windows_dropped"], 0)

    def test_first_job_of_other_number_releases_open_window(self):
        load(self.model, 0, 10)
        load(self.model, 9, 20)
        send(self.model, zero_job(first=True))
        cut = job({0: (0, 0, 1), 1: (8, 8, 1)}, last=True)
        self.model.job_word(cut.header())
        self.model.job_word(pack_candidate(0, 0, 1))
        send(self.model, zero_job(first=True, window=9))
        self.assertEqual(self.model.counters["windows_dropped"], 1)
        self.assertEqual((self.model.window_state, self.model.window_id), (WINDOW_HELD, 9))
        send(self.model, zero_job(last=True))
        costs = [record.cost for record in self.model.records]
        self.assertEqual(costs, [expected_cost(10), expected_cost(20), expected_cost(20)])
        self.assertEqual(self.model.counters["jobs_discarded"], 1)
        self.assertEqual(self.model.window_state, WINDOW_IDLE)

    def test_closed_window_job_waits_for_its_number(self):
        load(self.model, 0, 10)
        send(self.model, zero_job(first=True))
        send(self.model, zero_job(first=True, window=3))
        send(self.model, zero_job(last=True))
        self.assertEqual(len(self.model.records), 1)
        self.assertEqual(self.model.pending_jobs, 2)
        self.assertEqual(self.model.window_state, WINDOW_IDLE)
        load(self.model, 3, 20)
        costs = [record.cost for record in self.model.records]
        self.assertEqual(costs, [expected_cost(10), expected_cost(20), expected_cost(20)])


class TilePortTest(unittest.TestCase):

    def test_beat_counters(self):
        model = MonarchModel()
        pixels = [7] * 16
        model.tile(*tile_beat(TILE_LAST, 0, 0, pixels))
        model.tile(*tile_command(COMMAND_COMPLETE))
        model.tile(*tile_command(5))
        self.assertEqual(model.counters["beats_discarded"], 3)
        self.assertEqual(model.last[0][0], 0)

        model.tile(*tile_command(COMMAND_START, 2))
        model.tile(*tile_beat(TILE_SOURCE, 64, 0, pixels))
        model.tile(*tile_beat(TILE_SOURCE, 0, 4, pixels))
        model.tile(*tile_beat(TILE_SOURCE, 63, 3, pixels))
        model.tile(*tile_beat(TILE_LAST, 127, 7, pixels))
        model.tile(*tile_command(6))
        self.assertEqual(model.counters["beats_dropped"], 2)
        self.assertEqual(model.counters["beats_discarded"], 4)
        self.assertEqual((model.source[63][63], model.last[127][127]), (7, 7))

    def test_start_restarts_loading(self):
        model = MonarchModel()
        model.tile(*tile_command(COMMAND_START, 2))
        model.tile(*tile_beat(TILE_SOURCE, 0, 0, [1] * 16))
        model.tile(*tile_command(COMMAND_START, 4))
        model.tile(*tile_command(COMMAND_COMPLETE))
        self.assertEqual((model.window_state, model.window_id), (WINDOW_HELD, 4))
        self.assertEqual(model.source[0][0], 1)


if __name__ == "__main__":
    unittest.main()
