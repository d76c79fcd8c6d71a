// Pass-2 lane: forms Q again from the old state, adds the message of the new state and
// holds the new posteriors and signs of its checks until the row is written back. Stage 2
// selects both states of the window and forms R_old and the magnitude of R_new, stage 3 forms
// Q before its clamp, and stage 4 clamps Q, signs R_new and adds them.
module ldpc_lane_pass2
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128
) (
  input  logic                  clk_copy,
  input  logic                  clk_window,
  input  logic                  clk_q,
  input  logic [Z/LANES-1:0]    clk_row,

  // State handed over by the pass-1 lane at a layer switch
  input  check_state [Z/LANES-1:0] pass1_old,
  input  check_state [Z/LANES-1:0] pass1_new,

  // Group controls, the window one-hot in this lane's own copies for each state
  input  logic [Z/LANES-1:0]    old_window,
  input  logic [Z/LANES-1:0]    new_window,
  input  logic [4:0]            index_old,
  input  logic [4:0]            index_new,
  input  logic [STATE_BITS-1:0] store_select,

  input  logic [Z/LANES-1:0]    sign_bits,
  input  logic [5:0]            posterior,

  output logic [Z/LANES-1:0][5:0] row_posterior,
  output logic [Z/LANES-1:0]    row_sign,
  output logic [Z/LANES-1:0]    state_bit
);

  localparam int H = Z / LANES;

  // Old and new state of the pass-2 layer
  check_state old_state [H];
  check_state new_state [H];

  always_ff @(posedge clk_copy) begin
    for (int q = 0; q < H; q++) begin
      old_state[q] <= pass1_old[q];
      new_state[q] <= pass1_new[q];
    end
  end

  // New state, one bit plane at a time for the state rows
  for (genvar q = 0; q < H; q++) begin : g_store
    assign state_bit[q] = |(new_state[q] & store_select);
  end

  // Stage 2, the old and new messages of the edge
  logic [STATE_BITS-1:0] old_selected;
  logic [STATE_BITS-1:0] new_selected;
  check_state old_current;
  check_state new_current;
  logic       old_sign;
  logic [3:0] old_magnitude;
  logic [4:0] old_message_s2;
  logic [3:0] new_magnitude_s2;
  logic       new_parity_s2;

  always_comb begin
    old_selected = '0;
    new_selected = '0;
    for (int q = 0; q < H; q++) begin
      old_selected = old_selected | (old_state[q] & {STATE_BITS{old_window[q]}});
      new_selected = new_selected | (new_state[q] & {STATE_BITS{new_window[q]}});
    end
  end

  assign old_current = old_selected;
  assign new_current = new_selected;
  assign old_sign = |(sign_bits & old_window);
  assign old_magnitude = message_magnitude(old_current.min1, old_current.min2, old_current.index, index_old);

  always_ff @(posedge clk_window) begin
    old_message_s2 <= signed_message(old_magnitude, old_current.parity ^ old_sign);
    new_magnitude_s2 <= message_magnitude(new_current.min1, new_current.min2, new_current.index, index_new);
    new_parity_s2 <= new_current.parity;
  end

  // Stage 3
  // The posterior comes over a long wire from the rotator, so this stage only subtracts and
  // the clamp of Q waits for stage 4.
  logic [6:0] q_s3;
  logic [3:0] new_magnitude_s3;
  logic       new_parity_s3;

  always_ff @(posedge clk_q) begin
    q_s3 <= subtract_message(posterior, old_message_s2);
    new_magnitude_s3 <= new_magnitude_s2;
    new_parity_s3 <= new_parity_s2;
  end

  // Stage 4
  logic [5:0] q_value;
  logic [4:0] new_message;
  logic [5:0] posterior_new;

  assign q_value = clamp_posterior(q_s3);
  assign new_message = signed_message(new_magnitude_s3, new_parity_s3 ^ q_s3[6]);
  assign posterior_new = add_message(q_value, new_message);

  for (genvar q = 0; q < H; q++) begin : g_row
    logic [5:0] posterior_s4;
    logic       sign_s4;

    always_ff @(posedge clk_row[q]) begin
      posterior_s4 <= posterior_new;
      sign_s4 <= q_s3[6];
    end

    assign row_posterior[q] = posterior_s4;
    assign row_sign[q] = sign_s4;
  end

endmodule
