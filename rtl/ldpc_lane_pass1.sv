// Pass-1 lane: checks i, i + LANES, ... of the pass-1 layer. Stage 2 selects the old state of
// the window and takes the magnitude and sign of R_old from it, stage 3 forms Q = P - R_old,
// and stage 4 folds min(|Q|, 15) and the sign of Q into the new state.
module ldpc_lane_pass1
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128
) (
  input  logic                  clk_window,
  input  logic                  clk_q,
  input  logic                  clk_new,
  input  logic [STATE_BITS-1:0] clk_old,

  // One-hot window, this lane's own copy, and the first-block flag, from the group
  input  logic [Z/LANES-1:0]    window_select,
  input  logic                  window_first,

  // Stage controls, from the group
  input  logic [4:0]            index_q,
  input  logic [4:0]            index_state,

  input  logic [Z/LANES-1:0]    sign_bits,
  input  logic [5:0]            posterior,

  output check_state [Z/LANES-1:0] old_state,
  output check_state [Z/LANES-1:0] new_state
);

  localparam int H = Z / LANES;

  // Old state, loaded one bit plane at a time
  for (genvar q = 0; q < H; q++) begin : g_old
    logic [STATE_BITS-1:0] bits;

    for (genvar b = 0; b < STATE_BITS; b++) begin : g_plane
      logic value;

      always_ff @(posedge clk_old[b])
        value <= sign_bits[q];

      assign bits[b] = value;
    end

    assign old_state[q] = bits;
  end

  // Stage 2, the old state of the window
  // Pass 1 opens only after the last state row of its layer is read, so the last plane loads
  // at least one edge before the first window of the layer is taken here.
  logic [STATE_BITS-1:0] old_selected;
  check_state old_current;
  logic       old_sign;
  logic [3:0] old_magnitude_s2;
  logic       negative_s2;
  logic       first_s2;

  always_comb begin
    old_selected = '0;
    for (int q = 0; q < H; q++)
      old_selected = old_selected | (old_state[q] & {STATE_BITS{window_select[q]}});
  end

  assign old_current = old_selected;
  assign old_sign = |(sign_bits & window_select);

  always_ff @(posedge clk_window) begin
    old_magnitude_s2 <= message_magnitude(old_current.min1, old_current.min2, old_current.index, index_q);
    negative_s2 <= old_current.parity ^ old_sign;
    first_s2 <= window_first;
  end

  // Stage 3
  // Q stays unclamped, since the clamp to -31..31 changes neither min(|Q|, 15) nor the sign.
  // The posterior reaches this stage over a long wire from the rotator, so only the
  // subtraction follows it here.
  logic [6:0] q_s3;
  (* keep *) logic first_min_s3;
  (* keep *) logic first_rest_s3;

  always_ff @(posedge clk_q) begin
    q_s3 <= subtract_message(posterior, signed_message(old_magnitude_s2, negative_s2));
    first_min_s3 <= first_s2;
    first_rest_s3 <= first_s2;
  end

  // Stage 4, the state of the current check is always at position 0. The first-block
  // flag comes in two copies, one for the least magnitudes and one for the rest.
  check_state stored;
  check_state current;
  check_state updated;
  logic [6:0] absolute;
  logic [3:0] magnitude;
  logic       negative;

  assign stored = new_state[0];
  assign current.min1 = first_min_s3 ? STATE_INIT.min1 : stored.min1;
  assign current.min2 = first_min_s3 ? STATE_INIT.min2 : stored.min2;
  assign current.index = first_rest_s3 ? STATE_INIT.index : stored.index;
  assign current.parity = first_rest_s3 ? STATE_INIT.parity : stored.parity;
  assign negative = q_s3[6];
  assign absolute = negative ? 7'(-q_s3) : q_s3;
  assign magnitude = absolute > 7'd15 ? 4'd15 : absolute[3:0];

  always_comb begin
    updated = current;
    updated.parity = current.parity ^ negative;
    if (magnitude < current.min1) begin
      updated.min2 = current.min1;
      updated.min1 = magnitude;
      updated.index = index_state;
    end else if (magnitude < current.min2) begin
      updated.min2 = magnitude;
    end
  end

  logic [STATE_BITS-1:0] state_s4 [H];

  always_ff @(posedge clk_new) begin
    state_s4[H-1] <= updated;
    for (int q = 0; q < H - 1; q++)
      state_s4[q] <= state_s4[q + 1];
  end

  for (genvar q = 0; q < H; q++) begin : g_new
    assign new_state[q] = state_s4[q];
  end

endmodule
