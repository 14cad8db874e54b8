# ------------------------------------------------------------------------------
# gate_scan_check.py
# Scan shift comparison on made-up responses
# ------------------------------------------------------------------------------

import contextlib
import io
import json
import pathlib
import sys
import tempfile
import unittest
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "gate_sims"))

import scan_shift  # noqa: E402
from netlist import Chain  # noqa: E402


def made_chain(index, length, inversions):
    chain = Chain(index, f"scan_in[{index}]", f"scan_out[{index}]")
    chain.flops = [f"flop{stage}" for stage in range(length)]
    chain.inversions = inversions
    return chain


class ScanCheck(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = pathlib.Path(self.folder.name)
        self.chains = [made_chain(0, 5, 5), made_chain(1, 7, 8)]
        self.sent = scan_shift.stimulus(self.chains, seed=3)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, received, status="0"):
        record = [{"index": chain.index, "length": chain.length, "inverting": chain.inverting,
                   "inversions": chain.inversions, "blocks": [], "first": "", "last": ""}
                  for chain in self.chains]
        (self.out / "chains.json").write_text(json.dumps(record))
        (self.out / "stimulus.mem").write_text("".join("".join(map(str, row)) + "\n" for row in self.sent))
        (self.out / "response.txt").write_text("".join(row + "\n" for row in received))
        (self.out / "sim.log").write_text("GATE DONE\n")
        if status is not None:
            (self.out / "sim.log.status").write_text(status + "\n")

    def shifted(self):
        rows = []
        for cycle in range(len(self.sent)):
            row = ""
            for column, chain in enumerate(self.chains):
                if cycle < chain.length:
                    row += "x"
                else:
                    row += str(self.sent[cycle - chain.length, column] ^ (1 if chain.inverting else 0))
            rows.append(row)
        return rows

    def run_check(self):
        with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
            return scan_shift.check(SimpleNamespace(out=str(self.out), log="sim.log"))

    def test_stimulus_segments(self):
        self.assertEqual(list(self.sent[:8, 0]), [0, 0, 1, 1, 0, 0, 1, 1])
        walk = scan_shift.PAIRS + scan_shift.WALK_GAP
        self.assertEqual(int(self.sent[walk - scan_shift.WALK_GAP:walk + scan_shift.WALK_GAP + 1, 1].sum()), 1)
        self.assertFalse(np.array_equal(self.sent[:, 0], self.sent[:, 1]))

    def test_measured_delay(self):
        received = np.array([[2 if bit == "x" else int(bit) for bit in row] for row in self.shifted()])
        self.assertEqual(scan_shift.measured_delay(self.sent[:, 0], received[:, 0]), (5, True))
        self.assertEqual(scan_shift.measured_delay(self.sent[:, 1], received[:, 1]), (7, False))

    def test_correct_response_passes(self):
        self.write(self.shifted())
        self.assertEqual(self.run_check(), 0)

    def test_wrong_bit_fails(self):
        rows = self.shifted()
        rows[40] = ("1" if rows[40][0] == "0" else "0") + rows[40][1:]
        self.write(rows)
        self.assertEqual(self.run_check(), 1)

    def test_unknown_bit_fails(self):
        rows = self.shifted()
        rows[-1] = rows[-1][0] + "x"
        self.write(rows)
        self.assertEqual(self.run_check(), 1)

    def test_swapped_chains_fail(self):
        self.write([row[::-1] for row in self.shifted()])
        self.assertEqual(self.run_check(), 1)

    def test_simulation_that_did_not_run_fails(self):
        self.write(self.shifted(), status=None)
        self.assertEqual(self.run_check(), 1)
        self.write(self.shifted(), status="1")
        self.assertEqual(self.run_check(), 1)


if __name__ == "__main__":
    unittest.main()
