// Reset leaves stretched by one edge, a register that takes logic and has no stage name
module ldpc_reset_buffer #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [LEAVES-1:0] reset_out
);

  logic held;

  always_ff @(posedge clk)
    held <= reset_in;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    (* keep *) logic leaf;

    always_ff @(posedge clk)
      leaf <= reset_in | held;

    assign reset_out[i] = leaf;
  end

endmodule
