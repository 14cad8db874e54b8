# ------------------------------------------------------------------------------
# gate_bench_logs.py
# Verdicts of the self-checking benches from their logs
# ------------------------------------------------------------------------------

import contextlib
import io
import pathlib
import sys
import tempfile
import unittest
from types import SimpleNamespace

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "gate_sims"))

import power_cycle  # noqa: E402
import reset_check  # noqa: E402
from bench import force_lines, reference, simulation_passed  # noqa: E402
from netlist import NetlistError  # noqa: E402

PASSING = "released rst_n at 56.448 ns\nGATE PASS 512 samples of 2 outputs\n"


class Logs(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = pathlib.Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def log(self, text, status="0", name="sim.log"):
        (self.out / name).write_text(text)
        if status is not None:
            (self.out / f"{name}.status").write_text(status + "\n")
        return self.out / name

    def passed(self, path):
        with contextlib.redirect_stderr(io.StringIO()):
            return simulation_passed(path, "test")

    def test_pass_line_and_clean_exit(self):
        self.assertTrue(self.passed(self.log(PASSING)))

    def test_error_line_fails(self):
        self.assertFalse(self.passed(self.log(PASSING + "ERROR: bench.sv:9: par_err = x1 at 60 ns\n")))

    def test_missing_pass_line_fails(self):
        self.assertFalse(self.passed(self.log("released rst_n at 56.448 ns\n")))

    def test_exit_status_counts(self):
        self.assertFalse(self.passed(self.log(PASSING, status="1")))
        self.assertFalse(self.passed(self.log(PASSING, status=None)))

    def test_reset_verdict(self):
        self.log("GATE FAIL 3 unknown samples of 512\n", status="1")
        with contextlib.redirect_stdout(io.StringIO()), contextlib.redirect_stderr(io.StringIO()):
            self.assertEqual(reset_check.check(SimpleNamespace(out=str(self.out), log="sim.log")), 1)

    def test_power_verdict_names_the_flop(self):
        (self.out / "always_on.txt").write_text("u_sched.a$_DFF_P_\nu_tile0/b$_DFF_P_\n")
        self.log("scenario early\nUNKNOWN FLOP 1 at 900.000 ns\nERROR: an always-on flop is unknown\n",
                 status="1", name="early.log")
        self.log("scenario ordered\nGATE PASS scenario ordered\n", name="ordered.log")
        output = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(io.StringIO()):
            verdict = power_cycle.check(SimpleNamespace(out=str(self.out), log=["ordered.log", "early.log"]))
        self.assertEqual(verdict, 1)
        self.assertIn("u_tile0/b$_DFF_P_ unknown at 900.000 ns", output.getvalue())
        self.assertIn("PASS ordered", output.getvalue())

    def test_references(self):
        self.assertEqual(reference("u_tile6/g_lane_in[0].u_lane_in.valid$_DFF_P_/QN"),
                         "dut.u_tile6.\\g_lane_in[0].u_lane_in.valid$_DFF_P_ .QN")
        self.assertEqual(force_lines(["u_clamp6.g_bit[3].u_and/B=1"], indent=""),
                         "force dut.\\u_clamp6.g_bit[3].u_and .B = 1'b1;")
        with self.assertRaises(NetlistError):
            force_lines(["u_clamp6/B=2"])


if __name__ == "__main__":
    unittest.main()
