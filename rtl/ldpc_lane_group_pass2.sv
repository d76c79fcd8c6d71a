// Eight pass-2 lanes with their clock gates and their own copies of the lane controls
module ldpc_lane_group_pass2
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128,
  parameter int FIRST = 0,
  parameter int COUNT = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Lane cycle of a block, the window one-hot
  input  logic                  cycle_valid,
  input  logic [Z/LANES-1:0]    cycle_window,
  input  logic [4:0]            cycle_index,

  // Layer switch, two edges ahead, and the state plane of the next row
  input  logic                  copy,
  input  logic [STATE_BITS-1:0] store_select,

  input  check_state [COUNT-1:0][Z/LANES-1:0] pass1_old,
  input  check_state [COUNT-1:0][Z/LANES-1:0] pass1_new,

  input  logic [Z-1:0]          sign_row,
  input  logic [5:0][LANES-1:0] posterior,

  output logic [COUNT-1:0][Z/LANES-1:0][5:0] row_posterior,
  output logic [COUNT-1:0][Z/LANES-1:0] row_sign,
  output logic [COUNT-1:0][Z/LANES-1:0] state_bit
);

  localparam int H = Z / LANES;
  localparam int OLD_COPIES = copies_for(COUNT, STATE_BITS + 1);
  localparam int NEW_COPIES = copies_for(COUNT, STATE_BITS);
  localparam int STORE_COPIES = copies_for(COUNT, H);

  // Control pipeline, kept apart from the other groups' copies
  logic                             valid_a;
  (* keep *) logic [H-1:0]          window_a;
  (* keep *) logic [4:0]            index_a;
  logic                             valid_b;
  logic [OLD_COPIES-1:0][H-1:0]     old_window_b;
  logic [NEW_COPIES-1:0][H-1:0]     new_window_b;
  (* keep *) logic [H-1:0]          row_window_b;
  (* keep *) logic [4:0]            index_old_b;
  (* keep *) logic [4:0]            index_new_b;
  logic                             valid_c;
  (* keep *) logic [H-1:0]          row_window_c;
  logic [H-1:0]                     row_enable;
  logic                             copy_enable;
  logic [STORE_COPIES-1:0][STATE_BITS-1:0] store_plane;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      row_enable <= '0;
      copy_enable <= 1'b0;
    end else begin
      valid_a <= cycle_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      row_enable <= valid_c ? row_window_c : '0;
      copy_enable <= copy;
    end
  end

  always_ff @(posedge clk) begin
    window_a <= cycle_window;
    index_a <= cycle_index;
    row_window_b <= window_a;
    index_old_b <= index_a;
    index_new_b <= index_a;
    row_window_c <= row_window_b;
  end

  // Stage-2 windows, fifteen loads in every lane for the old state and its sign and fourteen
  // for the new state
  for (genvar c = 0; c < OLD_COPIES; c++) begin : g_old_window
    (* keep *) logic [H-1:0] window;

    always_ff @(posedge clk)
      window <= window_a;

    assign old_window_b[c] = window;
  end

  for (genvar c = 0; c < NEW_COPIES; c++) begin : g_new_window
    (* keep *) logic [H-1:0] window;

    always_ff @(posedge clk)
      window <= window_a;

    assign new_window_b[c] = window;
  end

  // State plane of the next state row, one copy for each few lanes
  for (genvar c = 0; c < STORE_COPIES; c++) begin : g_store
    (* keep *) logic [STATE_BITS-1:0] plane;

    always_ff @(posedge clk)
      plane <= store_select;

    assign store_plane[c] = plane;
  end

  // Clock gates, open during reset
  logic         clk_copy;
  logic         clk_window;
  logic         clk_q;
  logic [H-1:0] clk_row;

  ldpc_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (copy_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  ldpc_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (valid_b | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  ldpc_clock_gate u_gate_q (
    .clk         (clk),
    .enable      (valid_c | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  for (genvar q = 0; q < H; q++) begin : g_gate_row
    ldpc_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (row_enable[q] | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_row[q])
    );
  end

  // Stage 2 reads the state of the layer, so a hand-over must never meet a window there
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(valid_b && copy_enable))
        else $error("ldpc_lane_group_pass2: state hand-over meets a window in stage 2");
  end

  // Lanes
  for (genvar i = 0; i < COUNT; i++) begin : g_lane
    localparam int LANE = FIRST + i;
    logic [H-1:0] sign_bits;
    logic [5:0]   posterior_bits;

    for (genvar q = 0; q < H; q++) begin : g_sign
      assign sign_bits[q] = sign_row[q * LANES + LANE];
    end

    for (genvar k = 0; k < 6; k++) begin : g_plane
      assign posterior_bits[k] = posterior[k][LANE];
    end

    ldpc_lane_pass2 #(.LANES(LANES)) u_lane (
      .clk_copy      (clk_copy),
      .clk_window    (clk_window),
      .clk_q         (clk_q),
      .clk_row       (clk_row),
      .pass1_old     (pass1_old[i]),
      .pass1_new     (pass1_new[i]),
      .old_window    (old_window_b[i * OLD_COPIES / COUNT]),
      .new_window    (new_window_b[i * NEW_COPIES / COUNT]),
      .index_old     (index_old_b),
      .index_new     (index_new_b),
      .store_select  (store_plane[i * STORE_COPIES / COUNT]),
      .sign_bits     (sign_bits),
      .posterior     (posterior_bits),
      .row_posterior (row_posterior[i]),
      .row_sign      (row_sign[i]),
      .state_bit     (state_bit[i])
    );
  end

endmodule
