// Unit bench of ldpc_decoder: two codewords against the model, the second loaded during the first decode
`timescale 1ps/1ps

module decoder_tb;

  parameter int LANES = 128;

  localparam int COLUMNS = 69;
  localparam int ROWS = 228;
  localparam int HELD = 135;
  localparam int DECODE_CYCLES = ldpc_schedule_pkg::decode_cycles(LANES);
  localparam int FIRST_BITS_ROW_CYCLES = ldpc_schedule_pkg::first_bits_row_cycles(LANES);
  localparam int LAST_BITS_ROW_CYCLES = ldpc_schedule_pkg::last_bits_row_cycles(LANES);
  localparam int FIRST_HELD_CYCLES = ldpc_schedule_pkg::first_held_cycles(LANES);
  localparam int LAST_HELD_CYCLES = ldpc_schedule_pkg::last_held_cycles(LANES);
  localparam int BUSY_CYCLES = ldpc_schedule_pkg::busy_cycles(LANES);
  localparam int LOAD_GAP = 31;

  logic          clk = 1'b0;
  logic [ldpc_decoder_pkg::reset_branches(LANES)-1:0] reset = '1;
  logic          scan_en = 1'b0;
  logic          load_valid = 1'b0;
  logic          load_bank = 1'b0;
  logic [6:0]    load_column = 7'd0;
  logic [1023:0] load_llr = '0;
  logic          load_accept;
  logic          decode_start = 1'b0;
  logic          decode_bank = 1'b0;
  logic          bits_write;
  logic [7:0]    bits_row;
  logic [63:0]   bits_data;
  logic          held_valid;
  logic [7:0]    held_index;
  logic [2:0]    held_bits;

  ldpc_decoder #(.LANES(LANES)) dut (.*);

  always #444 clk = ~clk;

  // Vectors
  logic [1023:0] load_first [COLUMNS];
  logic [1023:0] load_second [COLUMNS];
  logic [63:0]   rows_first [ROWS];
  logic [63:0]   rows_second [ROWS];
  logic [3:0]    held_first [HELD];
  logic [3:0]    held_second [HELD];
  logic [1535:0] column_first [24];
  logic [6:0]    column_index [1];
  string         folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/decoder/vectors";
    $readmemh({folder, "/first_load.hex"}, load_first);
    $readmemh({folder, "/second_load.hex"}, load_second);
    $readmemh({folder, "/first_rows.hex"}, rows_first);
    $readmemh({folder, "/second_rows.hex"}, rows_second);
    $readmemh({folder, "/first_held.hex"}, held_first);
    $readmemh({folder, "/second_held.hex"}, held_second);
    $readmemh({folder, "/first_column.hex"}, column_first);
    $readmemh({folder, "/first_column_index.hex"}, column_index);
  end

  function automatic logic [63:0] expected_row(input int number, input int row);
    return number == 0 ? rows_first[row] : rows_second[row];
  endfunction

  function automatic logic [3:0] expected_held(input int number, input int index);
    return number == 0 ? held_first[index] : held_second[index];
  endfunction

  // Edge counter and observed events
  int edge_count = 0;
  int start_edge = -1;
  int word = 0;
  int errors = 0;
  int rows_seen = 0;
  int held_seen = 0;
  int first_row_edge = -1;
  int last_row_edge = -1;
  int first_held_edge = -1;
  int last_held_edge = -1;
  int last_write_edge = -1;
  int last_free_edge = -1;
  int longest_gap = 0;
  logic decoding = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (decode_start)
      start_edge <= edge_count;

    // Decode writes of the posterior macros reach the macro at this edge
    if (dut.u_p0.write_enable && !load_accept && decoding)
      last_write_edge <= edge_count;

    // Posterior port cycles left for loading
    if (decoding && dut.port_free) begin
      if (last_free_edge >= 0 && edge_count - last_free_edge > longest_gap)
        longest_gap <= edge_count - last_free_edge;
      last_free_edge <= edge_count;
    end

    // Rows and held samples are registered outputs, loaded at the edge before
    if (bits_write) begin
      if (bits_row != 8'(rows_seen)) begin
        $display("word %0d: row %0d out of order, expected %0d", word, bits_row, rows_seen);
        errors <= errors + 1;
      end else if (bits_data !== expected_row(word, int'(bits_row))) begin
        if (errors < 10)
          $display("word %0d: row %0d is %h, expected %h", word, bits_row, bits_data, expected_row(word, int'(bits_row)));
        errors <= errors + 1;
      end
      if (rows_seen == 0)
        first_row_edge <= edge_count - 1;
      last_row_edge <= edge_count - 1;
      rows_seen <= rows_seen + 1;
    end

    if (held_valid) begin
      if (held_index != 8'(held_seen)) begin
        $display("word %0d: held sample %0d out of order, expected %0d", word, held_index, held_seen);
        errors <= errors + 1;
      end else if ({1'b0, held_bits} !== expected_held(word, int'(held_index))) begin
        if (errors < 10)
          $display("word %0d: held sample %0d is %b, expected %b", word, held_index, held_bits,
                   expected_held(word, int'(held_index)));
        errors <= errors + 1;
      end
      if (held_seen == 0)
        first_held_edge <= edge_count - 1;
      last_held_edge <= edge_count - 1;
      held_seen <= held_seen + 1;
    end
  end

  // Pass-1 rotator output for the weight-12 column in iterations 1 and 2 of the first word
  localparam int H = 256 / LANES;
  int column_reads = 0;
  int column_checks = 0;
  int column_read_edge = -100;

  always @(posedge clk) begin
    if (word == 0 && dut.pass1_valid && dut.pass1_lanes && dut.post_address[6:0] == column_index[0]) begin
      column_read_edge <= edge_count;
      column_reads <= column_reads + 1;
    end
    if (word == 0 && column_reads >= 1 && column_reads <= 24
        && edge_count >= column_read_edge + 4 && edge_count < column_read_edge + 4 + H) begin
      for (int k = 0; k < 6; k++) begin
        for (int i = 0; i < LANES; i++) begin
          if (dut.window1[k][i] !== column_first[column_reads - 1][6 * ((edge_count - column_read_edge - 4) * LANES + i) + k]) begin
            if (errors < 10)
              $display("column %0d read %0d: rotator plane %0d lane %0d differs", column_index[0], column_reads, k, i);
            errors <= errors + 1;
          end
        end
      end
      column_checks <= column_checks + 1;
    end
  end

  // Loads one codeword into a bank, a column at each load_accept
  task automatic load_word(input int number, input logic bank);
    for (int c = 0; c < COLUMNS; c++) begin
      load_valid <= 1'b1;
      load_bank <= bank;
      load_column <= 7'(c);
      load_llr <= number == 0 ? load_first[c] : load_second[c];
      @(posedge clk);
      while (!load_accept)
        @(posedge clk);
    end
    load_valid <= 1'b0;
  endtask

  task automatic check_figure(input string name, input int seen, input int expected);
    if (seen != expected) begin
      $display("word %0d: %s is %0d, expected %0d", word, name, seen, expected);
      errors++;
    end else begin
      $display("word %0d: %s %0d", word, name, seen);
    end
  endtask

  task automatic decode_word(input int number, input logic bank, input logic load_next);
    word = number;
    rows_seen = 0;
    held_seen = 0;
    last_free_edge = -1;
    longest_gap = 0;
    decode_start <= 1'b1;
    decode_bank <= bank;
    @(posedge clk);
    decoding = 1'b1;
    decode_start <= 1'b0;
    if (load_next)
      load_word(number + 1, !bank);
    wait (held_seen == HELD);
    repeat (20) @(posedge clk);
    decoding = 1'b0;

    check_figure("decode cycles", last_write_edge - start_edge, DECODE_CYCLES);
    check_figure("first row", first_row_edge - start_edge, FIRST_BITS_ROW_CYCLES);
    check_figure("last row", last_row_edge - start_edge, LAST_BITS_ROW_CYCLES);
    check_figure("first held sample", first_held_edge - start_edge, FIRST_HELD_CYCLES);
    check_figure("last held sample", last_held_edge - start_edge, LAST_HELD_CYCLES);
    check_figure("rows", rows_seen, ROWS);
    if (longest_gap > LOAD_GAP) begin
      $display("word %0d: %0d edges without a loading slot", word, longest_gap);
      errors++;
    end
    if (last_held_edge - start_edge + 1 > BUSY_CYCLES) begin
      $display("word %0d: busy beyond BUSY_CYCLES", word);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    reset <= '0;
    repeat (8) @(posedge clk);

    load_word(0, 1'b0);
    repeat (4) @(posedge clk);
    decode_word(0, 1'b0, 1'b1);
    decode_word(1, 1'b1, 1'b0);
    check_figure("weight-12 column windows checked", column_checks, 24 * H);

    if (errors == 0)
      $display("DECODER PASS (LANES = %0d)", LANES);
    else
      $display("DECODER FAIL (LANES = %0d): %0d errors", LANES, errors);
    $finish;
  end

  initial begin
    #(888 * 20000);
    $display("DECODER FAIL (LANES = %0d): watchdog", LANES);
    $finish;
  end

endmodule
