// Eight pass-1 lanes with their clock gates and their own copies of the lane controls
module ldpc_lane_group_pass1
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128,
  parameter int FIRST = 0,
  parameter int COUNT = 8
) (
  input  logic                  clk,
  // Reset leaves: controls and clock gates, then the two plane stages
  input  logic [2:0]            reset,
  input  logic                  scan_en,

  // Lane cycle of a block, the window one-hot
  input  logic                  cycle_valid,
  input  logic [Z/LANES-1:0]    cycle_window,
  input  logic                  cycle_first,
  input  logic [4:0]            cycle_index,

  // Old-state planes to load, three edges ahead
  input  logic [STATE_BITS-1:0] plane_load,

  input  logic [Z-1:0]          sign_row,
  input  logic [5:0][LANES-1:0] posterior,

  output check_state [COUNT-1:0][Z/LANES-1:0] old_state,
  output check_state [COUNT-1:0][Z/LANES-1:0] new_state
);

  localparam int H = Z / LANES;
  localparam int WINDOW_COPIES = copies_for(COUNT, STATE_BITS + 1);

  // Control pipeline, kept apart from the other groups' copies
  logic                             valid_a;
  (* keep *) logic [H-1:0]          window_a;
  (* keep *) logic                  first_a;
  (* keep *) logic [4:0]            index_a;
  logic                             valid_b;
  logic [WINDOW_COPIES-1:0][H-1:0]  window_b;
  (* keep *) logic                  first_b;
  (* keep *) logic [4:0]            index_b;
  logic                             valid_c;
  (* keep *) logic [4:0]            index_c;
  logic                             valid_d;
  (* keep *) logic [4:0]            index_d;
  logic [STATE_BITS-1:0]            plane_d2;
  logic [STATE_BITS-1:0]            plane_d3;

  always_ff @(posedge clk) begin
    if (reset[0]) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_a <= cycle_valid;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    if (reset[1])
      plane_d2 <= '0;
    else
      plane_d2 <= plane_load;
  end

  always_ff @(posedge clk) begin
    if (reset[2])
      plane_d3 <= '0;
    else
      plane_d3 <= plane_d2;
  end

  always_ff @(posedge clk) begin
    window_a <= cycle_window;
    first_a <= cycle_first;
    index_a <= cycle_index;
    first_b <= first_a;
    index_b <= index_a;
    index_c <= index_b;
    index_d <= index_c;
  end

  // Stage-2 window, fifteen loads in every lane: the old-state select and the sign
  for (genvar c = 0; c < WINDOW_COPIES; c++) begin : g_window
    (* keep *) logic [H-1:0] window;

    always_ff @(posedge clk)
      window <= window_a;

    assign window_b[c] = window;
  end

  // Clock gates, open during reset
  logic                  clk_window;
  logic                  clk_q;
  logic                  clk_new;
  logic [STATE_BITS-1:0] clk_old;

  ldpc_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (valid_b | reset[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  ldpc_clock_gate u_gate_q (
    .clk         (clk),
    .enable      (valid_c | reset[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  ldpc_clock_gate u_gate_new (
    .clk         (clk),
    .enable      (valid_d | reset[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_new)
  );

  for (genvar b = 0; b < STATE_BITS; b++) begin : g_gate_old
    ldpc_clock_gate u_gate_old (
      .clk         (clk),
      .enable      (plane_d3[b] | reset[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_old[b])
    );
  end

  // Stage 2 reads the old state, so a plane load must never meet a window there
  always_ff @(posedge clk) begin
    if (!reset[0])
      assert (!(valid_b && plane_d3 != '0))
        else $error("ldpc_lane_group_pass1: old-state plane load meets a window in stage 2");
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

    ldpc_lane_pass1 #(.LANES(LANES)) u_lane (
      .clk_window    (clk_window),
      .clk_q         (clk_q),
      .clk_new       (clk_new),
      .clk_old       (clk_old),
      .window_select (window_b[i * WINDOW_COPIES / COUNT]),
      .window_first  (first_b),
      .index_q       (index_b),
      .index_state   (index_d),
      .sign_bits     (sign_bits),
      .posterior     (posterior_bits),
      .old_state     (old_state[i]),
      .new_state     (new_state[i])
    );
  end

endmodule
