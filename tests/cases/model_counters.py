# ------------------------------------------------------------------------------
# model_counters.py
# VOQ counters, reservations and overflow of the reference model
# ------------------------------------------------------------------------------

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from xbar_model import (COUNT_MAX, PORTS, Config, Pins, RandomTraffic, System,  # noqa: E402
                        TopUp)


class Counters(unittest.TestCase):

    def watch(self, system):
        record = {"low": 0, "high": 0, "held": 0, "mismatch": []}

        def observe(system):
            count = system.scheduler.count
            held = system.scheduler.holdings()
            record["low"] = min(record["low"], int(count.min()))
            record["high"] = max(record["high"], int(count.max()))
            record["held"] = max(record["held"], int(held.max()))
            if len(record["mismatch"]) < 3 and not (held == system.links.reported).all():
                record["mismatch"].append(system.cycle)

        system.monitors.append(observe)
        return record

    def test_counters_stay_in_range_while_planes_toggle(self):
        rng = np.random.default_rng(11)
        hot = [(source, 3) for source in range(PORTS)] + [(5, dest) for dest in range(PORTS)]
        system = System(Config(), [TopUp(hot), RandomTraffic(0.5, rng)], seed=11)
        record = self.watch(system)
        for mask in (0xFF, 0x00, 0x5A, 0xFF, 0x81, 0x3F, 0xFF):
            system.pins.plane_mask = mask
            system.run(173)
        self.assertGreaterEqual(record["low"], 0)
        self.assertEqual(record["high"], COUNT_MAX)
        self.assertLessEqual(record["held"], COUNT_MAX)
        self.assertEqual(record["mismatch"], [])
        self.assertGreater(system.core.errors.cancelled, 0)
        self.assertEqual(system.core.errors.overflows, 0)

    def test_counters_saturate_when_a_link_layer_ignores_the_cap(self):
        rng = np.random.default_rng(11)
        hot = [(source, 3) for source in range(PORTS)] + [(5, dest) for dest in range(PORTS)]
        system = System(Config(), [TopUp(hot), RandomTraffic(0.5, rng)], seed=11, cap=None)
        record = self.watch(system)
        for mask in (0xFF, 0x00, 0x5A, 0xFF):
            system.pins.plane_mask = mask
            system.run(173)
        self.assertGreater(record["held"], COUNT_MAX)
        self.assertEqual(record["high"], COUNT_MAX)
        self.assertGreaterEqual(record["low"], 0)
        self.assertGreater(system.core.errors.overflows, 0)

    def test_arrival_beyond_the_cap_is_dropped_and_counted(self):
        system = System(Config(), [TopUp([(2, 9)], depth=200)], cap=None, pins=Pins(plane_mask=0))
        record = self.watch(system)
        system.run(120)
        self.assertEqual(record["high"], COUNT_MAX)
        self.assertEqual(int(system.scheduler.count[2, 9]), COUNT_MAX)
        reported = int(system.links.reported[2, 9])
        self.assertGreater(reported, COUNT_MAX)
        # the last cycle's drops are still on the registered overflow_count output
        dropped = system.core.errors.overflows + system.scheduler.overflow_count
        in_port_register = int(system.scheduler.port_valid[2])
        self.assertEqual(dropped, reported - COUNT_MAX - in_port_register)

    def test_counter_sees_arrival_issue_and_return_together(self):
        system = System(Config(), [TopUp([(source, 0) for source in range(4)])], seed=2)
        events = []

        def observe(system):
            scheduler = system.scheduler
            if (scheduler.port_valid[1] and scheduler.port_dest[1] == 0
                    and any(matching.stage == scheduler.exit_stage for matching in scheduler.pipeline)):
                events.append(system.cycle)

        system.monitors.append(observe)
        record = self.watch(system)
        system.run(400)
        self.assertGreater(len(events), 10)
        self.assertEqual(record["mismatch"], [])


if __name__ == "__main__":
    unittest.main()
