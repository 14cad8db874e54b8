# ------------------------------------------------------------------------------
# model_matching.py
# Matchings and pointer sets of the reference model
# ------------------------------------------------------------------------------

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from xbar_model import (ALL_PLANES, PORTS, Config, ModelError, Pins, RandomTraffic,  # noqa: E402
                        System, TopUp)


def matching_faults(gnt_valid, gnt_dest, rv_load, rv_valid, rv_src, gnt_plane):
    faults = []
    dests = [int(gnt_dest[port]) for port in range(PORTS) if gnt_valid[port]]
    if len(dests) != len(set(dests)):
        faults.append(f"output granted twice: {sorted(dests)}")
    if rv_load & (rv_load - 1):
        faults.append(f"rv_load {rv_load:#04x} to more than one tile")
    if not any(gnt_valid):
        if rv_load and np.any(rv_valid):
            faults.append("route vector without a grant")
        return faults
    if rv_load != 1 << gnt_plane:
        faults.append(f"rv_load {rv_load:#04x} for grants on plane {gnt_plane}")
    for port in range(PORTS):
        if gnt_valid[port]:
            dest = int(gnt_dest[port])
            if not rv_valid[dest] or rv_src[dest] != port:
                faults.append(f"route vector misses input {port} to output {dest}")
    if int(np.count_nonzero(rv_valid)) != len(dests):
        faults.append("route vector has more routes than grants")
    return faults


class MatchingChecker(unittest.TestCase):

    def test_rejects_a_double_grant(self):
        valid = np.ones(PORTS, bool)
        dest = np.arange(PORTS)
        dest[5] = 4
        faults = matching_faults(valid, dest, 1, np.ones(PORTS, bool), np.arange(PORTS), 0)
        self.assertTrue(any("twice" in fault for fault in faults))

    def test_rejects_a_stray_route(self):
        valid = np.zeros(PORTS, bool)
        valid[3] = True
        dest = np.zeros(PORTS, int)
        dest[3] = 9
        route_valid = np.zeros(PORTS, bool)
        route_valid[[9, 10]] = True
        source = np.zeros(PORTS, int)
        source[9] = 3
        faults = matching_faults(valid, dest, 1 << 2, route_valid, source, 2)
        self.assertEqual(faults, ["route vector has more routes than grants"])


class Matchings(unittest.TestCase):

    def run_random(self, config, cycles=1500, seed=3):
        rng = np.random.default_rng(seed)
        system = System(config, [RandomTraffic(0.9, rng)], seed)
        faults = []
        grants = []

        def observe(system):
            scheduler = system.scheduler
            found = matching_faults(scheduler.gnt_valid, scheduler.gnt_dest, scheduler.rv_load,
                                    scheduler.rv_valid, scheduler.rv_src, scheduler.gnt_plane)
            faults.extend(f"cycle {system.cycle}: {fault}" for fault in found)
            grants.append(int(scheduler.gnt_valid.sum()))

        system.monitors.append(observe)
        system.run(cycles)
        return faults, grants

    def test_every_matching_is_a_partial_permutation(self):
        for iterations in (2, 3, 4):
            for sets in (1, 2):
                with self.subTest(iterations=iterations, pointer_sets=sets):
                    faults, grants = self.run_random(Config(iterations, sets), cycles=600)
                    self.assertEqual(faults, [])
                    self.assertGreater(sum(grants), 600 * 8)

    def test_grant_without_report_is_caught(self):
        system = System(Config())
        system.run(10)
        system.scheduler.gnt_valid[2] = True
        system.scheduler.gnt_dest[2] = 7
        with self.assertRaises(ModelError):
            system.step()

    def saturated_rate(self, sets):
        every_queue = [(source, dest) for source in range(PORTS) for dest in range(PORTS)]
        system = System(Config(3, sets), [TopUp(every_queue)], pins=Pins(plane_mask=0))
        system.run(PORTS * 63 + 40)
        self.assertTrue((system.scheduler.count == 63).all())
        system.pins.plane_mask = ALL_PLANES
        system.run(300)
        tail = system.matches[-100:]
        return sum(tail) / len(tail)

    def test_two_pointer_sets_reach_a_full_matching(self):
        self.assertEqual(self.saturated_rate(2), 16.0)

    def test_one_pointer_set_stays_short_of_full(self):
        rate = self.saturated_rate(1)
        self.assertGreaterEqual(rate, 10.0)
        self.assertLessEqual(rate, 11.0)


if __name__ == "__main__":
    unittest.main()
