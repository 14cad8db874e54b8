# ------------------------------------------------------------------------------
# model_planes.py
# Plane enables, isolation and switched-plane reset
# ------------------------------------------------------------------------------

import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from xbar_model import (FRAME_ORDER, PLANES, PORTS, SWITCHED_PLANES, Config,  # noqa: E402
                        PermutationTraffic, System, TopUp)

ITERATIONS = Config().iterations


def grant_log(system):
    log = []

    def observe(system):
        scheduler = system.scheduler
        load = [plane for plane in range(8) if scheduler.rv_load >> plane & 1]
        if scheduler.gnt_valid.any() or load:
            planes = set(load)
            if scheduler.gnt_valid.any():
                planes.add(scheduler.gnt_plane)
            log.append((system.cycle, planes))

    system.monitors.append(observe)
    return log


def busy_system(seed=4):
    rng = np.random.default_rng(seed)
    return System(Config(), [PermutationTraffic(1.0, rng)], seed)


def planes_between(log, first, last):
    return set().union(*[planes for cycle, planes in log if first <= cycle <= last])


def switched_cells_lost(system):
    scoreboard = system.scoreboard
    return sum(1 for cell, plane in enumerate(scoreboard.plane)
               if plane in SWITCHED_PLANES and scoreboard.route[cell] is None)


def isolate_at(system, cycle):
    counts = []
    system.monitors.append(lambda system: counts.append(system.scheduler.isolation_loss_count))
    system.run(cycle)
    system.pins.iso_req = True
    system.run(40)
    return counts


class PlaneEnables(unittest.TestCase):

    def test_masked_plane_gets_no_grant_after_the_frame_boundary(self):
        system = busy_system()
        log = grant_log(system)
        system.run(200)
        cleared = system.cycle
        system.pins.plane_mask = 0xFF & ~(1 << 3)
        system.run(300)
        # two synchronizer stages, up to one frame, then the registered grant
        settled = cleared + 2 + 8 + 1
        self.assertIn(3, planes_between(log, cleared - 8, cleared))
        self.assertNotIn(3, planes_between(log, settled, system.cycle))
        self.assertEqual(planes_between(log, settled, system.cycle), {0, 1, 2, 4, 5, 6, 7})
        self.assertEqual(system.scoreboard.errors, [])

    def test_iso_req_cancels_switched_planes_at_once(self):
        for phase in range(8):
            with self.subTest(phase=phase):
                system = busy_system()
                log = grant_log(system)
                system.run(200 + phase)
                raised = system.cycle
                position = system.scheduler.frame_position
                system.pins.iso_req = True
                system.run(100)

                # Matchings that entered before iso_sync rose, with their last accept after it
                entries = range(3 - 2 * ITERATIONS, 2)
                cancels = sum(FRAME_ORDER[(position + entry) % PLANES] in SWITCHED_PLANES
                              for entry in entries)
                self.assertTrue({6, 7} & planes_between(log, raised - 8, raised + 2))
                self.assertFalse({6, 7} & planes_between(log, raised + 3, system.cycle))
                self.assertGreater(system.core.errors.isolation_losses, 0)
                self.assertEqual(system.core.errors.cancelled, cancels)

    def test_isolation_losses_count_every_lost_cell(self):
        for phase in range(8):
            with self.subTest(phase=phase):
                system = busy_system()
                isolate_at(system, 200 + phase)
                lost = switched_cells_lost(system)
                self.assertGreater(lost, 0)
                self.assertEqual(system.core.errors.isolation_losses, lost)

    def test_four_full_grants_carry_past_the_count_width(self):
        pairs = [(source, (5 * source + 3) % PORTS) for source in range(PORTS)]
        totals = {}
        for phase in range(8):
            with self.subTest(phase=phase):
                system = System(Config(), [TopUp(pairs)])
                counts = isolate_at(system, 200 + phase)
                self.assertLessEqual(max(counts), 63)
                self.assertEqual(system.core.errors.isolation_losses, switched_cells_lost(system))
                totals[phase] = [count for count in counts if count]
        # Switched grants come every four cycles, so four of them fit in the
        # 14-cycle window in two of every four phases
        full = [counts for counts in totals.values() if sum(counts) == 4 * PORTS]
        self.assertEqual(full, [[63, 1]] * 4)

    def test_empty_matchings_are_neither_loaded_nor_counted(self):
        for phase in range(8):
            with self.subTest(phase=phase):
                system = System(Config())
                loads = []
                system.monitors.append(lambda system: loads.append(system.scheduler.rv_load))
                system.run(50 + phase)
                system.pins.iso_req = True
                system.run(20)
                system.pins.plane_mask = 0
                system.run(30)
                self.assertEqual(system.core.errors.cancelled, 0)
                self.assertEqual(set(loads), {0})

    def test_power_down_in_order_loses_nothing(self):
        system = busy_system()
        log = grant_log(system)
        system.run(200)
        system.pins.plane_mask = 0x3F
        waited = 0
        while not system.scheduler.sw_drained or system.scheduler.plane_enabled & 0xC0:
            system.run(1)
            waited += 1
            self.assertLess(waited, 40)
        system.pins.iso_req = True
        system.run(16)
        system.pins.sw_rst_n = False
        system.run(100)
        self.assertFalse(system.scheduler.sw_tile_rst_n)
        self.assertEqual(system.core.errors.isolation_losses, 0)
        self.assertEqual(system.scoreboard.damaged, 0)
        last_switched = max(cycle for cycle, planes in log if {6, 7} & planes)
        self.assertTrue(all(route is not None
                            for cell, route in enumerate(system.scoreboard.route)
                            if system.scoreboard.grant[cell] is not None
                            and system.scoreboard.grant[cell] <= last_switched))

        # power up in reverse
        system.pins.sw_rst_n = True
        system.run(20)
        system.pins.iso_req = False
        system.run(10)
        system.pins.plane_mask = 0xFF
        system.run(100)
        self.assertEqual({6, 7} & planes_between(log, system.cycle - 40, system.cycle), {6, 7})
        self.assertEqual(system.scoreboard.errors, [])
        self.assertEqual(system.scoreboard.damaged, 0)

    def test_sw_rst_n_alone_waits_for_the_drain(self):
        system = busy_system()
        log = grant_log(system)
        resets = []
        system.monitors.append(lambda system: resets.append(not system.scheduler.sw_tile_rst_n))
        system.run(200)
        lowered = system.cycle
        system.pins.sw_rst_n = False
        system.run(64)
        last_switched = max(cycle for cycle, planes in log if {6, 7} & planes)
        asserted = resets.index(True, lowered)
        self.assertLessEqual(last_switched, lowered + 2)
        self.assertEqual(asserted, last_switched + 12 + 1)
        self.assertEqual(system.scoreboard.damaged, 0)

        raised = system.cycle
        system.pins.sw_rst_n = True
        system.run(60)
        first_switched = min(cycle for cycle, planes in log if {6, 7} & planes and cycle > raised)
        self.assertEqual(resets.index(False, raised), raised + 3)
        self.assertGreaterEqual(first_switched, raised + 2 + 4 + 2 * ITERATIONS)
        self.assertEqual(system.scoreboard.errors, [])
        self.assertEqual(system.scoreboard.damaged, 0)


if __name__ == "__main__":
    unittest.main()
