module kiosk_tile (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire chain_0;
  wire chain_1;

  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0), .QN(chain_1));
  BUFx2_ASAP7_75t_R out_buffer (.A(chain_1), .Y(scan_out[0]));
endmodule
