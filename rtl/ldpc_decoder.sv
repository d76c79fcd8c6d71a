// Layered offset min-sum decoder core with its posterior and check-state memories.
// Six macros hold the posteriors bit-sliced, one circulant column a row, each column in the
// rotation of its last layer. Pass 1 of a layer reads its columns through the pass-1
// rotators into the pass-1 lanes, which build the new check state; pass 2 of the previous
// layer reads them again, adds the new messages and writes them back unrotated. Channel
// columns of the next codeword are written in the port cycles that the schedule leaves free.
module ldpc_decoder
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128
) (
  input  logic          clk,
  input  logic [reset_branches(LANES)-1:0] reset,
  input  logic          scan_en,

  input  logic          load_valid,
  input  logic          load_bank,
  input  logic [6:0]    load_column,
  input  logic [1023:0] load_llr,
  output logic          load_accept,

  input  logic          decode_start,
  input  logic          decode_bank,

  output logic          bits_write,
  output logic [7:0]    bits_row,
  output logic [63:0]   bits_data,

  output logic          held_valid,
  output logic [7:0]    held_index,
  output logic [2:0]    held_bits
);

  localparam int H = Z / LANES;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int MUX_SPAN = copy_span(2);
  localparam int MUX_COPIES = copies_for(Z, 2);
  localparam int WRITE_COPIES = 6 * MUX_COPIES;
  localparam int CHECK_COPIES = MUX_COPIES;
  localparam int SIGN_SPAN = copy_span(1);
  localparam int SIGN_COPIES = copies_for(Z, 1);
  localparam int LEAVES_PER_BRANCH = RESET_LEAVES_PER_BRANCH;
  localparam int FIRST_GROUP_LEAF = RESET_FIRST_GROUP_LEAF;
  localparam int LEAVES_PER_GROUP = RESET_LEAVES_PER_GROUP;
  localparam int BRANCHES = reset_branches(LANES);

  // Reset leaves, one register below the branch's unit register in the reset tree
  logic [LEAVES_PER_BRANCH-1:0] reset_leaf [BRANCHES];
  logic [BRANCHES*LEAVES_PER_BRANCH-1:0] leaf;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_reset_branch
    ldpc_reset_buffer #(.LEAVES(LEAVES_PER_BRANCH)) u_reset_leaves (
      .clk       (clk),
      .reset_in  (reset[b]),
      .reset_out (reset_leaf[b])
    );

    assign leaf[b * LEAVES_PER_BRANCH +: LEAVES_PER_BRANCH] = reset_leaf[b];
  end

  // Leaves of the controller, port, check-state path, extractor, lane cycles and rotators, then four for each lane group
  logic [7:0]  reset_controller;
  logic        reset_ports;
  logic        reset_check;
  logic        reset_extractor;
  logic        reset_cycles;
  logic [11:0] reset_rotator;

  assign reset_controller = leaf[7:0];
  assign reset_ports = leaf[8];
  assign reset_check = leaf[9];
  assign reset_extractor = leaf[10];
  assign reset_cycles = leaf[11];
  assign reset_rotator = leaf[23:12];

  // Controller
  logic                    post_read;
  logic                    post_read_sign;
  logic                    post_write;
  logic [WRITE_COPIES-1:0] post_write_copies;
  logic [7:0]              post_address;
  logic                    port_free;
  logic [1:0]              check_read;
  logic [1:0]              check_write;
  logic [1:0][7:0]              check_address;
  logic [1:0][CHECK_COPIES-1:0] check_write_state;
  logic                    pass1_valid;
  logic                    pass1_lanes;
  logic [7:0]              pass1_shift;
  logic [4:0]              pass1_index;
  logic                    pass1_first;
  logic                    pass1_sign;
  logic                    pass1_parity;
  logic                    pass2_valid;
  logic [7:0]              pass2_shift;
  logic [4:0]              pass2_index;
  logic                    pass2_sign;
  logic                    pass2_parity;
  logic                    state_load;
  logic [3:0]              state_load_plane;
  logic                    state_zero;
  logic                    state_copy;
  logic [3:0]              store_plane;
  logic                    extract_start;

  ldpc_controller #(
    .LANES        (LANES),
    .WRITE_COPIES (WRITE_COPIES),
    .CHECK_COPIES (CHECK_COPIES)
  ) u_controller (
    .clk               (clk),
    .reset             (reset_controller),
    .decode_start      (decode_start),
    .decode_bank       (decode_bank),
    .post_read         (post_read),
    .post_read_sign    (post_read_sign),
    .post_write        (post_write),
    .post_write_copies (post_write_copies),
    .post_address      (post_address),
    .port_free         (port_free),
    .check_read        (check_read),
    .check_write       (check_write),
    .check_address     (check_address),
    .check_write_state (check_write_state),
    .pass1_valid       (pass1_valid),
    .pass1_lanes       (pass1_lanes),
    .pass1_shift       (pass1_shift),
    .pass1_index       (pass1_index),
    .pass1_first       (pass1_first),
    .pass1_sign        (pass1_sign),
    .pass1_parity      (pass1_parity),
    .pass2_valid       (pass2_valid),
    .pass2_shift       (pass2_shift),
    .pass2_index       (pass2_index),
    .pass2_sign        (pass2_sign),
    .pass2_parity      (pass2_parity),
    .state_load        (state_load),
    .state_load_plane  (state_load_plane),
    .state_zero        (state_zero),
    .state_copy        (state_copy),
    .store_plane       (store_plane),
    .extract_start     (extract_start)
  );

  // Posterior macros
  logic          load_take;
  logic [5:0][Z-1:0] plane_read;
  logic [5:0][Z-1:0] plane_write;
  logic [5:0][Z-1:0] load_plane;
  logic [5:0][Z-1:0] row_plane;
  logic [7:0]    plane_address;

  assign load_take = port_free && load_valid && !reset_ports;
  assign load_accept = load_take;
  assign plane_address = load_take ? {load_bank, load_column} : post_address;

  for (genvar k = 0; k < 6; k++) begin : g_plane
    for (genvar i = 0; i < Z; i++) begin : g_bit
      assign load_plane[k][i] = load_llr[4 * i + (k < 4 ? k : 3)];
      assign plane_write[k][i] = post_write_copies[k * MUX_COPIES + i / MUX_SPAN] ? row_plane[k][i] : load_plane[k][i];
    end
  end

  ldpc_sram_256x256 u_p0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (post_read),
    .write_enable (post_write || load_take),
    .address      (plane_address),
    .write_data   (plane_write[0]),
    .read_data    (plane_read[0])
  );

  ldpc_sram_256x256 u_p1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (post_read),
    .write_enable (post_write || load_take),
    .address      (plane_address),
    .write_data   (plane_write[1]),
    .read_data    (plane_read[1])
  );

  ldpc_sram_256x256 u_p2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (post_read),
    .write_enable (post_write || load_take),
    .address      (plane_address),
    .write_data   (plane_write[2]),
    .read_data    (plane_read[2])
  );

  ldpc_sram_256x256 u_p3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (post_read),
    .write_enable (post_write || load_take),
    .address      (plane_address),
    .write_data   (plane_write[3]),
    .read_data    (plane_read[3])
  );

  ldpc_sram_256x256 u_p4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (post_read),
    .write_enable (post_write || load_take),
    .address      (plane_address),
    .write_data   (plane_write[4]),
    .read_data    (plane_read[4])
  );

  ldpc_sram_256x256 u_p5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (post_read || post_read_sign),
    .write_enable (post_write || load_take),
    .address      (plane_address),
    .write_data   (plane_write[5]),
    .read_data    (plane_read[5])
  );

  // Check-state macros
  logic [1:0][Z-1:0] check_read_data;
  logic [1:0][Z-1:0] check_write_data;
  logic [Z-1:0] state_row;
  logic [Z-1:0] row_sign_all;

  for (genvar x = 0; x < 2; x++) begin : g_check_data
    for (genvar i = 0; i < Z; i++) begin : g_bit
      assign check_write_data[x][i] = check_write_state[x][i / MUX_SPAN] ? state_row[i] : row_sign_all[i];
    end
  end

  ldpc_sram_256x256 u_c0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (check_read[0]),
    .write_enable (check_write[0]),
    .address      (check_address[0]),
    .write_data   (check_write_data[0]),
    .read_data    (check_read_data[0])
  );

  ldpc_sram_256x256 u_c1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (check_read[1]),
    .write_enable (check_write[1]),
    .address      (check_address[1]),
    .write_data   (check_write_data[1]),
    .read_data    (check_read_data[1])
  );

  // Sign and state rows from the check-state macros, two edges after the command.
  // Each row comes through a one-hot macro select, all zero for the zero state load.
  logic         sign1_d1;
  logic         sign1_enable;
  logic [1:0]   macro1_d1;
  logic         sign2_d1;
  logic         sign2_enable;
  logic [1:0]   macro2_d1;
  logic [SIGN_COPIES-1:0][1:0] macro1_d2;
  logic [SIGN_COPIES-1:0][1:0] macro2_d2;
  logic [Z-1:0] sign1_s1;
  logic [Z-1:0] sign2_s1;
  logic         sign1_clk;
  logic         sign2_clk;

  always_ff @(posedge clk) begin
    if (reset_check) begin
      sign1_d1 <= 1'b0;
      sign1_enable <= 1'b1;
      sign2_d1 <= 1'b0;
      sign2_enable <= 1'b1;
    end else begin
      sign1_d1 <= pass1_sign;
      sign1_enable <= sign1_d1;
      sign2_d1 <= pass2_sign;
      sign2_enable <= sign2_d1;
    end
  end

  always_ff @(posedge clk) begin
    macro1_d1 <= state_zero ? 2'b00 : (pass1_parity ? 2'b10 : 2'b01);
    macro2_d1 <= pass2_parity ? 2'b10 : 2'b01;
  end

  ldpc_decoder_replica #(.WIDTH(2), .COPIES(SIGN_COPIES)) u_macro1_select (
    .clk (clk),
    .d   (macro1_d1),
    .q   (macro1_d2)
  );

  ldpc_decoder_replica #(.WIDTH(2), .COPIES(SIGN_COPIES)) u_macro2_select (
    .clk (clk),
    .d   (macro2_d1),
    .q   (macro2_d2)
  );

  ldpc_clock_gate u_gate_sign1 (
    .clk         (clk),
    .enable      (sign1_enable),
    .test_enable (scan_en),
    .gated_clk   (sign1_clk)
  );

  ldpc_clock_gate u_gate_sign2 (
    .clk         (clk),
    .enable      (sign2_enable),
    .test_enable (scan_en),
    .gated_clk   (sign2_clk)
  );

  for (genvar i = 0; i < Z; i++) begin : g_sign_row
    localparam int C = i / SIGN_SPAN;

    always_ff @(posedge sign1_clk)
      sign1_s1[i] <= (macro1_d2[C][1] && check_read_data[1][i]) || (macro1_d2[C][0] && check_read_data[0][i]);

    always_ff @(posedge sign2_clk)
      sign2_s1[i] <= (macro2_d2[C][1] && check_read_data[1][i]) || (macro2_d2[C][0] && check_read_data[0][i]);
  end

  // Lane cycles: each block takes H of them, one edge after its command. The window
  // is one-hot, with one copy for the rotators and one for the lane groups.
  logic         cycle1_valid;
  logic         cycle1_lanes;
  logic [H-1:0] window1_next;
  logic [1:0][H-1:0] cycle1_window;
  logic         cycle1_first;
  logic [4:0]   cycle1_index;
  logic         valid2_next;
  logic [H-1:0] window2_next;
  logic [1:0][H:0] cycle2;
  logic         cycle2_valid;
  logic [4:0]   cycle2_index;

  always_ff @(posedge clk) begin
    if (reset_cycles) begin
      cycle1_valid <= 1'b0;
      cycle1_lanes <= 1'b0;
    end else if (pass1_valid) begin
      cycle1_valid <= 1'b1;
      cycle1_lanes <= pass1_lanes;
    end else if (!cycle1_valid || cycle1_window[0][H-1]) begin
      cycle1_valid <= 1'b0;
      cycle1_lanes <= 1'b0;
    end
  end

  always_comb begin
    window1_next = cycle1_window[0];
    if (reset_cycles)
      window1_next = '0;
    else if (pass1_valid)
      window1_next = H'(1);
    else if (cycle1_valid && !cycle1_window[0][H-1])
      window1_next = cycle1_window[0] << 1;
  end

  ldpc_decoder_replica #(.WIDTH(H), .COPIES(2)) u_cycle1_window (
    .clk (clk),
    .d   (window1_next),
    .q   (cycle1_window)
  );

  assign cycle2_valid = cycle2[0][H];

  always_comb begin
    valid2_next = cycle2_valid;
    window2_next = cycle2[0][H-1:0];
    if (reset_cycles) begin
      valid2_next = 1'b0;
      window2_next = '0;
    end else if (pass2_valid) begin
      valid2_next = 1'b1;
      window2_next = H'(1);
    end else if (cycle2_valid && !cycle2[0][H-1]) begin
      window2_next = cycle2[0][H-1:0] << 1;
    end else begin
      valid2_next = 1'b0;
    end
  end

  ldpc_decoder_replica #(.WIDTH(H + 1), .COPIES(2)) u_cycle2 (
    .clk (clk),
    .d   ({valid2_next, window2_next}),
    .q   (cycle2)
  );

  always_ff @(posedge clk) begin
    cycle1_first <= pass1_first;
    cycle1_index <= pass1_index;
    cycle2_index <= pass2_index;
  end

  // Rotators
  logic [5:0][LANES-1:0] window1;
  logic [5:0][LANES-1:0] window2;

  for (genvar k = 0; k < 6; k++) begin : g_rotator
    ldpc_rotator #(.LANES(LANES)) u_pass1 (
      .clk          (clk),
      .reset        (reset_rotator[2 * k]),
      .scan_en      (scan_en),
      .row          (plane_read[k]),
      .block_valid  (pass1_valid),
      .block_shift  (pass1_shift),
      .cycle_valid  (cycle1_valid),
      .cycle_window (cycle1_window[0]),
      .window       (window1[k])
    );

    ldpc_rotator #(.LANES(LANES)) u_pass2 (
      .clk          (clk),
      .reset        (reset_rotator[2 * k + 1]),
      .scan_en      (scan_en),
      .row          (plane_read[k]),
      .block_valid  (pass2_valid),
      .block_shift  (pass2_shift),
      .cycle_valid  (cycle2_valid),
      .cycle_window (cycle2[0][H-1:0]),
      .window       (window2[k])
    );
  end

  // State-plane loads, layer switch and store plane for the lane groups
  logic [STATE_BITS-1:0] plane_load_d1;
  logic                  copy_d1;
  logic [STATE_BITS-1:0] store_select;

  always_ff @(posedge clk) begin
    if (reset_check) begin
      plane_load_d1 <= '0;
      copy_d1 <= 1'b0;
    end else begin
      plane_load_d1 <= state_zero ? '1 : (state_load ? STATE_BITS'(1) << state_load_plane : '0);
      copy_d1 <= state_copy;
    end
  end

  always_ff @(posedge clk)
    store_select <= STATE_BITS'(1) << store_plane;

  // Lane groups
  check_state [LANES-1:0][H-1:0]    old1;
  check_state [LANES-1:0][H-1:0]    new1;
  logic [LANES-1:0][H-1:0][5:0]     row_posterior;
  logic [LANES-1:0][H-1:0]          row_sign;
  logic [LANES-1:0][H-1:0]          state_bit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_LANES;

    localparam int GROUP_LEAF = FIRST_GROUP_LEAF + LEAVES_PER_GROUP * g;

    ldpc_lane_group_pass1 #(
      .LANES (LANES),
      .FIRST (FIRST),
      .COUNT (GROUP_LANES)
    ) u_pass1 (
      .clk          (clk),
      .reset        (leaf[GROUP_LEAF +: 3]),
      .scan_en      (scan_en),
      .cycle_valid  (cycle1_lanes),
      .cycle_window (cycle1_window[1]),
      .cycle_first  (cycle1_first),
      .cycle_index  (cycle1_index),
      .plane_load   (plane_load_d1),
      .sign_row     (sign1_s1),
      .posterior    (window1),
      .old_state    (old1[FIRST +: GROUP_LANES]),
      .new_state    (new1[FIRST +: GROUP_LANES])
    );

    ldpc_lane_group_pass2 #(
      .LANES (LANES),
      .FIRST (FIRST),
      .COUNT (GROUP_LANES)
    ) u_pass2 (
      .clk           (clk),
      .reset         (leaf[GROUP_LEAF + 3]),
      .scan_en       (scan_en),
      .cycle_valid   (cycle2[1][H]),
      .cycle_window  (cycle2[1][H-1:0]),
      .cycle_index   (cycle2_index),
      .copy          (copy_d1),
      .store_select  (store_select),
      .pass1_old     (old1[FIRST +: GROUP_LANES]),
      .pass1_new     (new1[FIRST +: GROUP_LANES]),
      .sign_row      (sign2_s1),
      .posterior     (window2),
      .row_posterior (row_posterior[FIRST +: GROUP_LANES]),
      .row_sign      (row_sign[FIRST +: GROUP_LANES]),
      .state_bit     (state_bit[FIRST +: GROUP_LANES])
    );
  end

  // Written row and state row in check order
  for (genvar q = 0; q < H; q++) begin : g_row
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      for (genvar k = 0; k < 6; k++) begin : g_plane
        assign row_plane[k][q * LANES + i] = row_posterior[i][q][k];
      end
      assign row_sign_all[q * LANES + i] = row_sign[i][q];

      always_ff @(posedge clk)
        state_row[q * LANES + i] <= state_bit[i][q];
    end
  end

  // Extractor
  ldpc_extractor #(.LANES(LANES)) u_extractor (
    .clk        (clk),
    .reset      (reset_extractor),
    .start      (extract_start),
    .window     (window1[5]),
    .bits_write (bits_write),
    .bits_row   (bits_row),
    .bits_data  (bits_data),
    .held_valid (held_valid),
    .held_index (held_index),
    .held_bits  (held_bits)
  );

endmodule
