// Eight free-running flops, and four behind one clock gate
module clock_tree_case (clk, enable, test_enable, d, q);
  input clk;
  input enable;
  input test_enable;
  input d;
  output q;

  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_L \free_q_reg[0]  (.CLK(clk), .D(d), .QN(free_q0));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[1]  (.CLK(clk), .D(free_q0), .QN(free_q1));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[2]  (.CLK(clk), .D(free_q1), .QN(free_q2));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[3]  (.CLK(clk), .D(free_q2), .QN(free_q3));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[4]  (.CLK(clk), .D(free_q3), .QN(free_q4));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[5]  (.CLK(clk), .D(free_q4), .QN(free_q5));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[6]  (.CLK(clk), .D(free_q5), .QN(free_q6));
  DFFHQNx1_ASAP7_75t_L \free_q_reg[7]  (.CLK(clk), .D(free_q6), .QN(free_q7));

  DFFHQNx1_ASAP7_75t_L \held_q_reg[0]  (.CLK(gated_clk), .D(free_q7), .QN(held_q0));
  DFFHQNx1_ASAP7_75t_L \held_q_reg[1]  (.CLK(gated_clk), .D(held_q0), .QN(held_q1));
  DFFHQNx1_ASAP7_75t_L \held_q_reg[2]  (.CLK(gated_clk), .D(held_q1), .QN(held_q2));
  DFFHQNx1_ASAP7_75t_L \held_q_reg[3]  (.CLK(gated_clk), .D(held_q2), .QN(q));
endmodule
