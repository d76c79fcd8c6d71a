// Left rotation of one posterior plane for one pass, in two registered stages.
// Stage A rotates the whole row by the upper four shift bits; stage B rotates by the lower
// four and hands one window of LANES values to the lanes in each lane cycle. Every select
// bit is copied so that no copy drives more than COPY_LOADS multiplexer inputs.
module ldpc_rotator
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Row read by this pass, valid two edges after the command
  input  logic [Z-1:0]     row,

  // Block command, at the edge before the macro read. The shift holds until the next command.
  input  logic             block_valid,
  input  logic [7:0]       block_shift,

  // Lane cycle j of the block, one edge after the command and on, as a one-hot window
  input  logic             cycle_valid,
  input  logic [Z/LANES-1:0] cycle_window,

  output logic [LANES-1:0] window
);

  localparam int H = Z / LANES;
  localparam int SHIFT_SPAN = copy_span(2);
  localparam int SHIFT_COPIES = copies_for(Z, 2);
  localparam int SEGMENT_COPIES = copies_for(LANES, 2);
  localparam int LOW_COPIES = H * SEGMENT_COPIES;
  localparam int SOURCE_COPIES = copies_for(SHIFT_COPIES, 1);
  localparam int WINDOW_SPAN = copy_span(1);
  localparam int WINDOW_COPIES = copies_for(LANES, 1);

  // Stage A controls
  logic       block_valid_d1;
  logic       stage_a_enable;
  logic [SOURCE_COPIES-1:0][3:0] shift_high_d1;
  logic [SHIFT_COPIES-1:0][3:0] shift_high;

  always_ff @(posedge clk) begin
    if (reset)
      block_valid_d1 <= 1'b0;
    else
      block_valid_d1 <= block_valid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_a_enable <= 1'b1;
    else
      stage_a_enable <= block_valid_d1;
  end

  // High shift bits, copied in two steps
  for (genvar c = 0; c < SOURCE_COPIES; c++) begin : g_high_d1
    (* keep *) logic [3:0] copy;

    always_ff @(posedge clk)
      copy <= block_shift[7:4];

    assign shift_high_d1[c] = copy;
  end

  for (genvar c = 0; c < SHIFT_COPIES; c++) begin : g_high
    (* keep *) logic [3:0] copy;

    always_ff @(posedge clk)
      copy <= shift_high_d1[c * SOURCE_COPIES / SHIFT_COPIES];

    assign shift_high[c] = copy;
  end

  // Stage A, four levels of 128, 64, 32 and 16 positions
  logic stage_a_clk;
  logic [Z-1:0] coarse [5];
  logic [Z-1:0] coarse_s1;

  ldpc_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (stage_a_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  assign coarse[0] = row;

  for (genvar k = 0; k < 4; k++) begin : g_coarse
    for (genvar i = 0; i < Z; i++) begin : g_bit
      assign coarse[k + 1][i] = shift_high[i / SHIFT_SPAN][3 - k] ? coarse[k][(i + (128 >> k)) % Z] : coarse[k][i];
    end
  end

  always_ff @(posedge stage_a_clk)
    coarse_s1 <= coarse[4];

  // Stage B controls
  logic       cycle_valid_d1;
  logic       stage_b_enable;
  (* keep *) logic [3:0] shift_low_d1;
  logic [SOURCE_COPIES-1:0][3:0] shift_low_d2;
  (* keep *) logic [H-1:0] window_d1;
  logic [LOW_COPIES-1:0][3:0] shift_low;
  logic [WINDOW_COPIES-1:0][H-1:0] window_select;

  always_ff @(posedge clk) begin
    if (reset)
      cycle_valid_d1 <= 1'b0;
    else
      cycle_valid_d1 <= cycle_valid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_b_enable <= 1'b1;
    else
      stage_b_enable <= cycle_valid_d1;
  end

  // The low shift bits reach stage B one edge after the high bits reach stage A
  always_ff @(posedge clk) begin
    shift_low_d1 <= block_shift[3:0];
    window_d1 <= cycle_window;
  end

  for (genvar c = 0; c < SOURCE_COPIES; c++) begin : g_low_d2
    (* keep *) logic [3:0] copy;

    always_ff @(posedge clk)
      copy <= shift_low_d1;

    assign shift_low_d2[c] = copy;
  end

  // Stage B spreads along the lane band, so each copy of the low bits serves
  // neighbouring lanes of one window and never lanes at both ends of the row.
  for (genvar c = 0; c < LOW_COPIES; c++) begin : g_low
    (* keep *) logic [3:0] copy;

    always_ff @(posedge clk)
      copy <= shift_low_d2[c * SOURCE_COPIES / LOW_COPIES];

    assign shift_low[c] = copy;
  end

  for (genvar c = 0; c < WINDOW_COPIES; c++) begin : g_window
    (* keep *) logic [H-1:0] copy;

    always_ff @(posedge clk)
      copy <= window_d1;

    assign window_select[c] = copy;
  end

  // Stage B
  logic stage_b_clk;
  ldpc_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (stage_b_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  // Stage B, four levels of 8, 4, 2 and 1 positions, then the window
  logic [Z-1:0] fine [5];

  assign fine[0] = coarse_s1;

  for (genvar k = 0; k < 4; k++) begin : g_fine
    for (genvar i = 0; i < Z; i++) begin : g_bit
      localparam int C = (i / LANES) * SEGMENT_COPIES + (i % LANES) * SEGMENT_COPIES / LANES;

      assign fine[k + 1][i] = shift_low[C][3 - k] ? fine[k][(i + (8 >> k)) % Z] : fine[k][i];
    end
  end

  logic [LANES-1:0] window_s2;

  assign window = window_s2;

  for (genvar i = 0; i < LANES; i++) begin : g_stage_b
    logic [H-1:0] taps;

    for (genvar j = 0; j < H; j++) begin : g_tap
      assign taps[j] = fine[4][i + j * LANES];
    end

    always_ff @(posedge stage_b_clk)
      window_s2[i] <= |(taps & window_select[i / WINDOW_SPAN]);
  end

endmodule
