"""The chain tracer of the scan check, on two small made-up netlists: one stitched as the flow does
(tiles first, then the top's flops) and one with the top's flops ahead of the tile."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).parent / "scan" / "scan_chains.py"

CELLS = """
module SDFHx1_ASAP7_75t_R (CLK, D, SE, SI, QN);
  input CLK; input D; input SE; input SI;
  output QN;
endmodule
module DFFHQNx1_ASAP7_75t_R (CLK, D, QN);
  input CLK; input D;
  output QN;
endmodule
module BUFx2_ASAP7_75t_R (A, Y);
  input A;
  output Y;
endmodule
"""


def tile():
    lines = ["module kiosk_tile (clk, scan_en, scan_in, scan_out);",
             "  input clk; input scan_en; input [7:0] scan_in; output [7:0] scan_out;"]
    for k in range(8):
        lines.append(f"  SDFHx1_ASAP7_75t_R f{k} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[{k}]), "
                     f".QN(scan_out[{k}]));")
    lines.append("endmodule")
    return "\n".join(lines)


def top(tiles_first):
    lines = ["module kiosk_top (clk, scan_en, scan_in, scan_out);",
             "  input clk; input scan_en; input [9:0] scan_in; output [9:0] scan_out;",
             "  wire [7:0] to_tile; wire [7:0] from_tile; wire [7:0] own; wire axi_clk; wire div_d;",
             "  DFFHQNx1_ASAP7_75t_R div (.CLK(clk), .D(axi_clk), .QN(axi_clk));",
             "  kiosk_tile \\g_tile[0].u_tile  (.clk(clk), .scan_en(scan_en), .scan_in(to_tile), "
             ".scan_out(from_tile));"]
    for k in range(8):
        if tiles_first:
            lines.append(f"  assign to_tile[{k}] = scan_in[{k}];")
            lines.append(f"  SDFHx1_ASAP7_75t_R t{k} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(from_tile[{k}]), "
                         f".QN(own[{k}]));")
            lines.append(f"  BUFx2_ASAP7_75t_R o{k} (.A(own[{k}]), .Y(scan_out[{k}]));")
        else:
            lines.append(f"  SDFHx1_ASAP7_75t_R t{k} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[{k}]), "
                         f".QN(to_tile[{k}]));")
            lines.append(f"  BUFx2_ASAP7_75t_R o{k} (.A(from_tile[{k}]), .Y(scan_out[{k}]));")
    for k in (8, 9):
        lines.append(f"  SDFHx1_ASAP7_75t_R a{k} (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[{k}]), "
                     f".QN(scan_out[{k}]));")
    lines.append("endmodule")
    return "\n".join(lines)


def trace(tmp_path, tiles_first):
    (tmp_path / "cells.v").write_text(CELLS)
    (tmp_path / "tile.v").write_text(tile())
    (tmp_path / "top.v").write_text(top(tiles_first))
    return subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tmp_path / "tile.v"),
                           "--top", str(tmp_path / "top.v"), "--cells", str(tmp_path / "cells.v"),
                           "--out", str(tmp_path / "chains.args")], capture_output=True, text=True)


def test_tiles_then_top_flops_pass(tmp_path):
    result = trace(tmp_path, tiles_first=True)
    assert result.returncode == 0, result.stdout
    assert "+length0=2 +inverting0=0" in (tmp_path / "chains.args").read_text()


def test_top_flops_ahead_of_the_tiles_fail(tmp_path):
    result = trace(tmp_path, tiles_first=False)
    assert result.returncode == 1
    assert "the tiles do not all come before the top flops" in result.stdout
