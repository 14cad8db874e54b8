# ------------------------------------------------------------------------------
# gate_power_models.py
# Cell models and netlists that follow the switched rail
# ------------------------------------------------------------------------------

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "gate_sims"))

from netlist import NetlistError, read_netlist  # noqa: E402
from power_cycle import rail_models, rail_netlists, storage_masters  # noqa: E402

FLOP = """module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
\toutput QN;
\tinput D, CLK;
\treg notifier;
\twire int_fwire_d, int_fwire_IQN, xcr_0;
\tnot (int_fwire_d, D);
\taltos_dff (int_fwire_IQN, notifier, CLK, int_fwire_d, xcr_0);
\tbuf #0.02 (QN, int_fwire_IQN);
endmodule
"""

GATE = """module INVx1_ASAP7_75t_L (Y, A);
\toutput Y;
\tinput A;
\tnot (Y, A);
endmodule
"""

TILE = """module tile (clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L \\r$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
endmodule
"""

TOP = """module top (clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  tile u_tile0 (.clk(clk), .d(d), .q(q[0]));
  tile u_tile1 (.clk(clk), .d(d), .q(q[1]));
endmodule
"""


class RailModels(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.out = pathlib.Path(self.folder.name)
        self.models = self.out / "cells.v"
        self.models.write_text(FLOP + GATE)

    def tearDown(self):
        self.folder.cleanup()

    def test_only_cells_with_a_state(self):
        self.assertEqual(storage_masters([self.models]), {"DFFHQNx1_ASAP7_75t_L"})

    def test_rail_replaces_notifier_and_output(self):
        text = rail_models([self.models], {"DFFHQNx1_ASAP7_75t_L"})
        self.assertIn("module DFFHQNx1_ASAP7_75t_L_rail (QN, D, CLK, RAIL_OFF);", text)
        self.assertIn("altos_dff (int_fwire_IQN, RAIL_OFF, CLK", text)
        self.assertIn("assign QN = RAIL_OFF ? 1'bx : rail_output;", text)
        self.assertIn("buf #0.02 (rail_output, int_fwire_IQN);", text)

    def test_cell_without_state_is_refused(self):
        with self.assertRaises(NetlistError):
            rail_models([self.models], {"INVx1_ASAP7_75t_L"})

    def test_only_the_switched_instance_changes(self):
        top, tile = self.out / "top.v", self.out / "tile.v"
        top.write_text(TOP)
        tile.write_text(TILE)
        modules = read_netlist(top, tile)
        rail_netlists([top, tile], modules, "top", ["u_tile1"], {"DFFHQNx1_ASAP7_75t_L"})
        self.assertIn("  tile u_tile0 (", top.read_text())
        self.assertIn("  tile_rail u_tile1 (.rail_off(gate_bench.rail_off),", top.read_text())
        changed = read_netlist(tile)
        self.assertEqual(changed["tile_rail"].instances[0].master, "DFFHQNx1_ASAP7_75t_L_rail")
        self.assertEqual(changed["tile_rail"].instances[0].pins["RAIL_OFF"], ["rail_off"])
        self.assertEqual(changed["tile"].instances[0].master, "DFFHQNx1_ASAP7_75t_L")


if __name__ == "__main__":
    unittest.main()
