// The same two chains with the scan enable of a1 left undriven, which a two-state simulator reads as either value
module scan_pair (clk, rst_n, d, scan_en, scan_in, scan_out, q);
  input clk;
  input rst_n;
  input d;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  output q;
  wire gclk, a0_q, a1_q, a1_b, b0_q, b1_q, b1_n, b2_q;
  wire floating_enable;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L a0 (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
  SDFHx1_ASAP7_75t_L a1 (.CLK(clk), .D(d), .SE(floating_enable), .SI(a0_q), .QN(a1_q));
  BUFx2_ASAP7_75t_L a1_buffer (.A(a1_q), .Y(a1_b));
  SDFHx1_ASAP7_75t_L a2 (.CLK(gclk), .D(a1_q), .SE(scan_en), .SI(a1_b), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_SL b0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0_q));
  SDFHx1_ASAP7_75t_L b1 (.CLK(gclk), .D(b0_q), .SE(scan_en), .SI(b0_q), .QN(b1_q));
  INVx1_ASAP7_75t_L b1_inverter (.A(b1_q), .Y(b1_n));
  SDFHx1_ASAP7_75t_L b2 (.CLK(clk), .D(d), .SE(scan_en), .SI(b1_n), .QN(b2_q));
  BUFx2_ASAP7_75t_L out_buffer (.A(b2_q), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_L product (.A(a1_q), .B(b2_q), .Y(q));
  assign scan_out[15:2] = 14'b0;
endmodule
