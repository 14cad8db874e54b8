# ------------------------------------------------------------------------------
# gate_scan_trace.py
# Netlist reader and scan chain tracer on small netlists
# ------------------------------------------------------------------------------

import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "gate_sims"))

from netlist import (Connectivity, NetlistError, constant_bits, read_cell_pins,  # noqa: E402
                     read_netlist, trace_chains)
from scan_shift import unchained  # noqa: E402

CELLS = """
module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
endmodule
module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output QN;
  input D, CLK;
endmodule
module BUFx2_ASAP7_75t_R (Y, A);
  output Y;
  input A;
endmodule
module INVx1_ASAP7_75t_SL (Y, A);
  output Y;
  input A;
endmodule
module AND2x2_ASAP7_75t_R (Y, A, B);
  output Y;
  input A, B;
endmodule
"""

# Chain 0 passes a buffer, a flop, an inverter and a flop. Chain 1 is one flop
# whose output reaches scan_out through an assign.
BLOCK = r"""
module block (clk, se, scan_in, scan_out, data);
  input clk;
  input se;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data;
  wire n1, n2, n3;
  wire \c.q ;
  BUFx2_ASAP7_75t_R b0 (.A(scan_in[0]), .Y(n1));
  SDFHx1_ASAP7_75t_L \a.reg$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(se), .SI(n1), .QN(n2));
  INVx1_ASAP7_75t_SL i0 (.A(n2), .Y(n3));
  SDFHx1_ASAP7_75t_L \b.reg$_DFF_P_  (.CLK(clk), .D(n2), .SE(se), .SI(n3), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L \c.reg$_DFF_P_  (.CLK(clk), .D(n3), .SE(se), .SI(scan_in[1]), .QN(\c.q ));
  assign scan_out[1] = \c.q ;
  assign data = n2;
endmodule
"""

# Two blocks, the second behind clamps, and one flop of the top's own
TOP = """
module top (clk, se, iso_n, scan_in, scan_out);
  input clk;
  input se;
  input iso_n;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire [1:0] raw;
  wire own;
  block u_first (.clk(clk), .se(se), .scan_in({ scan_in[1], scan_in[0] }), .scan_out(scan_out[1:0]), .data());
  block u_second (.clk(clk), .se(se), .scan_in(scan_in[3:2]), .scan_out(raw), .data());
  AND2x2_ASAP7_75t_R \\u_clamp.g_bit[0].u_and  (.A(raw[0]), .B(iso_n), .Y(scan_out[2]));
  AND2x2_ASAP7_75t_R \\u_clamp.g_bit[1].u_and  (.A(raw[1]), .B(iso_n), .Y(scan_out[3]));
  SDFHx1_ASAP7_75t_L own_reg (.CLK(clk), .D(1'b1), .SE(se), .SI(scan_in[4]), .QN(own));
  BUFx2_ASAP7_75t_R out_buf (.A(own), .Y(scan_out[4]));
endmodule
"""


class Netlists(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        root = pathlib.Path(self.folder.name)
        (root / "cells.v").write_text(CELLS)
        self.cells = read_cell_pins([root / "cells.v"])
        self.root = root

    def tearDown(self):
        self.folder.cleanup()

    def modules(self, *texts):
        paths = []
        for index, text in enumerate(texts):
            path = self.root / f"netlist{index}.v"
            path.write_text(text)
            paths.append(path)
        return read_netlist(*paths)

    def block_chains(self, text=BLOCK):
        modules = self.modules(text)
        return trace_chains(Connectivity(modules["block"], modules, self.cells))

    def test_constants(self):
        self.assertEqual(constant_bits("4'b10x1"), ["1'b1", "1'b0", "1'bx", "1'b1"])
        self.assertEqual(constant_bits("8'h0F")[-4:], ["1'b1"] * 4)
        self.assertEqual(len(constant_bits("3'd5")), 3)

    def test_block_chains(self):
        chains = {chain.index: chain for chain in self.block_chains()}
        self.assertEqual(chains[0].flops, ["a.reg$_DFF_P_", "b.reg$_DFF_P_"])
        self.assertEqual(chains[0].inversions, 3)
        self.assertTrue(chains[0].inverting)
        self.assertEqual(chains[1].flops, ["c.reg$_DFF_P_"])
        self.assertTrue(chains[1].inverting)

    def test_chains_through_blocks_and_clamps(self):
        modules = self.modules(BLOCK, TOP)
        inner = {chain.scan_in: chain for chain in self.block_chains()}
        chains = trace_chains(Connectivity(modules["top"], modules, self.cells),
                              through=["u_clamp*"], block_chains={"block": inner})
        lengths = {chain.index: chain.length for chain in chains}
        self.assertEqual(lengths, {0: 2, 1: 1, 2: 2, 3: 1, 4: 1})
        by_index = {chain.index: chain for chain in chains}
        self.assertEqual(by_index[2].blocks, [("u_second", 0, 2)])
        self.assertEqual(by_index[2].flops[0], "u_second/a.reg$_DFF_P_")

    def test_clamp_not_passed_unless_named(self):
        modules = self.modules(BLOCK, TOP)
        inner = {chain.scan_in: chain for chain in self.block_chains()}
        with self.assertRaisesRegex(NetlistError, "reaches no scan input"):
            trace_chains(Connectivity(modules["top"], modules, self.cells), block_chains={"block": inner})

    def test_broken_link(self):
        broken = BLOCK.replace(".SI(n3)", ".SI(1'b0)")
        with self.assertRaisesRegex(NetlistError, "chain 0 after 1 flops .* reaches no scan input"):
            self.block_chains(broken)

    def test_fork(self):
        forked = BLOCK.replace(".SI(scan_in[1])", ".SI(n1)")
        with self.assertRaisesRegex(NetlistError, "forks"):
            self.block_chains(forked)

    def test_wrong_exit(self):
        crossed = BLOCK.replace(".SI(n3), .QN(scan_out[0])", ".SI(n3), .QN(swap)")
        crossed = crossed.replace(".SI(scan_in[1]), .QN(\\c.q )", ".SI(scan_in[1]), .QN(scan_out[0])")
        crossed = crossed.replace(".QN(swap)", ".QN(\\c.q )")
        with self.assertRaisesRegex(NetlistError, "leaves at scan_out\\[[01]\\], not at"):
            self.block_chains(crossed)

    def test_plain_flop_off_the_chains_fails(self):
        plain = BLOCK.replace("  assign data = n2;",
                              "  DFFHQNx1_ASAP7_75t_L \\u_errors.sync.stage[0]  (.CLK(clk), .D(n2), .QN(data));")
        modules = self.modules(plain)
        chains = trace_chains(Connectivity(modules["block"], modules, self.cells))
        with self.assertRaisesRegex(NetlistError, "1 functional flops are no scan flops and on no chain, "
                                                  "first u_errors.sync.stage\\[0\\]"):
            unchained(modules["block"], chains, ["*u_reset_sync*"])

    def test_reset_synchronizer_may_stay_plain(self):
        plain = BLOCK.replace("  assign data = n2;",
                              "  DFFHQNx1_ASAP7_75t_L \\u_reset_sync.stage[0]  (.CLK(clk), .D(n2), .QN(data));")
        modules = self.modules(plain)
        chains = trace_chains(Connectivity(modules["block"], modules, self.cells))
        unchained(modules["block"], chains, ["*u_reset_sync*"])
        with self.assertRaisesRegex(NetlistError, "no scan flops and on no chain"):
            unchained(modules["block"], chains)


if __name__ == "__main__":
    unittest.main()
