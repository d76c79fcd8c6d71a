// The ports of the pin pair's LEF, a flop from d[0] to q
module pin_pair (clk, d, q);
  input clk;
  input [0:0] d;
  output q;

  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(d[0]), .QN(q));
endmodule
