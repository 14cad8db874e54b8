# ------------------------------------------------------------------------------
# model_latency.py
# Report-to-route latency and starvation token
# ------------------------------------------------------------------------------

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from xbar_model import BEATS, Config, Pins, Scripted, System, TopUp  # noqa: E402


def single_reports(pins, iterations=3):
    arrivals = [(100 + 41 * index, index, (5 * index + 2) % 16) for index in range(BEATS)]
    system = System(Config(iterations), [Scripted(arrivals)], pins=pins)
    system.run(100 + 41 * BEATS + 40)
    return system.scoreboard


class Latency(unittest.TestCase):

    def test_eight_planes_route_ten_cycles_after_the_report(self):
        scoreboard = single_reports(Pins())
        for cell in range(BEATS):
            self.assertEqual(scoreboard.grant[cell] - scoreboard.report[cell], 7)
            self.assertEqual(scoreboard.route[cell] - scoreboard.report[cell], 10)
        self.assertEqual(sorted(scoreboard.plane), list(range(8)))

    def test_six_planes_route_within_eleven_cycles(self):
        scoreboard = single_reports(Pins(sw_rst_n=False, iso_req=True, plane_mask=0x3F))
        latencies = [scoreboard.route[cell] - scoreboard.report[cell] for cell in range(BEATS)]
        self.assertEqual(sorted(latencies), [10] * 6 + [11] * 2)
        self.assertTrue(all(plane < 6 for plane in scoreboard.plane))

    def test_each_iteration_adds_two_cycles(self):
        for iterations in (2, 4):
            with self.subTest(iterations=iterations):
                scoreboard = single_reports(Pins(), iterations)
                for cell in range(BEATS):
                    self.assertEqual(scoreboard.route[cell] - scoreboard.report[cell],
                                     2 * iterations + 4)


class Starvation(unittest.TestCase):

    # as many deep VOQs as a returned request takes to enter again
    TRIP = 2 * Config().iterations + 1

    def wait_for_single_cell(self, token, arrival):
        deep = [(source, 0) for source in range(self.TRIP)]
        traffic = [TopUp(deep), Scripted([(arrival, self.TRIP, 0)])]
        system = System(Config(starvation_token=token), traffic)
        system.run(arrival + 1200)
        scoreboard = system.scoreboard
        cell = scoreboard.source.index(self.TRIP)
        if scoreboard.grant[cell] is None:
            return None
        return scoreboard.grant[cell] - scoreboard.report[cell]

    def test_single_cell_starves_without_the_token(self):
        self.assertIsNone(self.wait_for_single_cell(False, 300))

    def test_token_grants_the_single_cell(self):
        wait = self.wait_for_single_cell(True, 300)
        self.assertIsNotNone(wait)
        self.assertLessEqual(wait, 64 * self.TRIP + 256 * 16)
        self.assertGreaterEqual(wait, 64 * self.TRIP)

    def test_token_leaves_a_holder_with_cells_only_by_its_grant(self):
        deep = [(source, 0) for source in range(self.TRIP)]
        system = System(Config(), [TopUp(deep), Scripted([(300, self.TRIP, 0)])])
        releases = []
        previous = [None, False]

        def observe(system):
            scheduler = system.scheduler
            token, granted = previous
            if token is not None and scheduler.token != token:
                releases.append(granted)
            granted = False
            if scheduler.token is not None:
                source, dest = scheduler.token
                granted = bool(scheduler.gnt_valid[source]) and scheduler.gnt_dest[source] == dest
            previous[:] = [scheduler.token, granted]

        system.monitors.append(observe)
        system.run(1500)
        self.assertGreater(len(releases), 0)
        self.assertTrue(all(releases))

    def test_empty_holder_gives_up_the_token(self):
        system = System(Config())
        system.run(20)
        system.scheduler.token = (3, 5)
        held = 0
        while system.scheduler.token is not None and held < 50:
            system.run(1)
            held += 1
        # the holder's pending state reaches the idle count one cycle late
        self.assertEqual(held, self.TRIP + 1)

    def test_holder_left_empty_gives_up_the_token_a_cycle_later(self):
        for pending in range(1, 4):
            with self.subTest(pending=pending):
                system = System(Config(), pins=Pins(plane_mask=0))
                system.run(20)
                scheduler = system.scheduler
                scheduler.token = (3, 5)
                held = 0
                while scheduler.token is not None and held < 50:
                    scheduler.count[3, 5] = 1 if held < pending else 0
                    system.run(1)
                    held += 1
                self.assertEqual(held - pending, self.TRIP + 2)

    def test_holder_with_a_cell_keeps_the_token(self):
        system = System(Config(), [Scripted([(10, 3, 5)])], pins=Pins(plane_mask=0))
        system.run(20)
        self.assertEqual(int(system.scheduler.count[3, 5]), 1)
        system.scheduler.token = (3, 5)
        system.run(100)
        self.assertEqual(system.scheduler.token, (3, 5))


if __name__ == "__main__":
    unittest.main()
