# ------------------------------------------------------------------------------
# model_delivery.py
# Cell delivery, parity and resets of the reference model
# ------------------------------------------------------------------------------

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from xbar_model import (BEATS, LEAD, PORTS, Config, ModelError, PermutationTraffic,  # noqa: E402
                        RandomTraffic, System)


def drain(system, limit=3000):
    system.traffic = []
    waited = 0
    while any(system.links.queued(source, dest) for source in range(PORTS) for dest in range(PORTS)):
        system.run(BEATS)
        waited += BEATS
        if waited > limit:
            raise AssertionError("queues did not drain")
    system.run(3 * BEATS)


class Delivery(unittest.TestCase):

    def assert_all_delivered_in_order(self, system):
        scoreboard = system.scoreboard
        self.assertEqual(scoreboard.errors, [])
        self.assertEqual(scoreboard.damaged, 0)
        self.assertEqual(scoreboard.gaps, 0)
        self.assertEqual(scoreboard.delivered_count, len(scoreboard.source))
        for cell, route in enumerate(scoreboard.route):
            self.assertGreater(route, scoreboard.grant[cell] + LEAD)

    def test_cells_arrive_once_in_voq_order(self):
        for sets in (1, 2):
            with self.subTest(pointer_sets=sets):
                rng = np.random.default_rng(21)
                system = System(Config(3, sets), [PermutationTraffic(1.0, rng)], seed=21)
                system.run(800)
                drain(system)
                self.assert_all_delivered_in_order(system)
                self.assertGreater(len(system.scoreboard.source), 800 * PORTS * 0.9)

    def test_parity_errors_are_counted_per_plane(self):
        rng = np.random.default_rng(5)
        system = System(Config(), [RandomTraffic(0.8, rng)], seed=5, parity_error_rate=0.01)
        system.run(1000)
        drain(system)
        injected = system.scoreboard.parity_injected
        self.assertGreater(min(injected), 0)
        self.assertEqual(system.core.errors.parity, injected)
        self.assertNotEqual(system.core.errors.error_ports, 0)
        self.assert_all_delivered_in_order(system)

    def test_overlapping_cells_on_a_lane_are_caught(self):
        lanes = System(Config()).core.lanes
        flips = np.zeros((BEATS, 1), np.uint8)
        lanes.drive(0, 30, np.array([4]), np.array([0]), flips)
        lanes.drive(0, 30, np.array([5]), np.array([1]), flips)
        with self.assertRaises(ModelError):
            lanes.drive(0, 33, np.array([4]), np.array([2]), flips)

    def test_core_reset_in_mid_traffic(self):
        rng = np.random.default_rng(8)
        system = System(Config(), [PermutationTraffic(1.0, rng)], seed=8)
        ready = []
        system.monitors.append(lambda system: ready.append(system.scheduler.req_ready))
        system.run(400)
        asserted = system.cycle
        system.pins.rst_n = False
        system.run(48)
        released = system.cycle
        system.pins.rst_n = True
        system.run(400)
        drain(system)

        # req_ready low from the cycle after assertion until two cycles after release
        self.assertTrue(ready[asserted])
        self.assertFalse(any(ready[asserted + 1:released + 3]))
        self.assertTrue(ready[released + 3])

        scoreboard = system.scoreboard
        self.assertEqual(scoreboard.errors, [])
        lost = [cell for cell, route in enumerate(scoreboard.route) if route is None]
        self.assertGreater(len(lost), 0)
        for cell in lost:
            self.assertIsNotNone(scoreboard.grant[cell])
            self.assertGreaterEqual(scoreboard.grant[cell], asserted - 12)
            self.assertLessEqual(scoreboard.grant[cell], asserted)
        self.assertEqual(scoreboard.gaps, len(lost))
        self.assertEqual(system.core.errors.overflows, 0)


if __name__ == "__main__":
    unittest.main()
