// Registered copies of a control word, kept apart through synthesis to bound each copy's load
module ldpc_decoder_replica #(
  parameter int WIDTH = 1,
  parameter int COPIES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [COPIES-1:0][WIDTH-1:0] q
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *) logic [WIDTH-1:0] copy;

    always_ff @(posedge clk)
      copy <= d;

    assign q[i] = copy;
  end

endmodule
