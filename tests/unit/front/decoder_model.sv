// Bench model of the decoder for the front-end bench: takes columns in worst-case slots and writes known rows into D
module ldpc_decoder
  import ldpc_schedule_pkg::*;
#(
  parameter int LANES = 128
) (
  input  logic          clk,
  input  logic [ldpc_decoder_pkg::reset_branches(LANES)-1:0] reset,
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

  // Reset leaf, one register below the unit registers, as in the decoder
  logic leaf;

  always_ff @(posedge clk)
    leaf <= reset[0];

  localparam int COLUMNS = 69;
  localparam int SLOT_SPACING = 31;

  logic [1023:0] expected [COLUMNS * 64];
  logic [1023:0] stored [2][COLUMNS];
  logic [COLUMNS-1:0] loaded [2];
  int decoded = 0;
  int errors = 0;
  longint cycle = 0;
  longint busy_until = -1;
  longint start_edge [$];
  int start_number [$];
  logic [1023:0] offered_llr;
  logic offered = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("columns=%s", path))
      $fatal(1, "decoder model: no +columns file");
    $readmemh(path, expected);
  end

  // Row contents of codeword k, known to the bench
  function automatic logic [63:0] row_data(int k, int row);
    return (64'(k + 1) * 64'h9E37_79B9_7F4A_7C15) ^ (64'(row) * 64'hC2B2_AE3D_27D4_EB4F);
  endfunction

  // While decoding, a load slot comes once every 31 edges; when idle, at once
  assign load_accept = load_valid & ((cycle <= busy_until) ? (cycle % SLOT_SPACING == 0) : 1'b1);

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Offered data stays still until it is taken
    if (offered & load_valid & (load_llr !== offered_llr)) begin
      errors++;
      $display("BENCH FAIL load_llr changed before load_accept (column %0d)", load_column);
    end
    offered <= load_valid & ~load_accept;
    offered_llr <= load_llr;

    if (leaf) begin
      loaded[0] <= '0;
      loaded[1] <= '0;
      busy_until <= -1;
    end else begin
      if (load_accept) begin
        stored[load_bank][load_column] <= load_llr;
        loaded[load_bank][load_column] <= 1'b1;
      end

      if (decode_start) begin
        busy_until <= cycle + longint'(busy_cycles(LANES));
        if (loaded[decode_bank] != '1) begin
          errors++;
          $display("BENCH FAIL decode %0d starts with columns missing: %h", decoded, ~loaded[decode_bank]);
        end
        for (int c = 0; c < COLUMNS; c++) begin
          if (stored[decode_bank][c] !== expected[COLUMNS * decoded + c]) begin
            errors++;
            if (errors < 8)
              $display("BENCH FAIL codeword %0d column %0d\n  got      %h\n  expected %h", decoded, c,
                       stored[decode_bank][c], expected[COLUMNS * decoded + c]);
          end
        end
        loaded[decode_bank] <= '0;
        start_edge.push_back(cycle);
        start_number.push_back(decoded);
        decoded <= decoded + 1;
      end
    end
  end

  // Rows of D from the first to the last bits-row edge after the edge that sampled decode_start
  always @(posedge clk) begin
    bits_write <= 1'b0;
    if (start_edge.size() > 0) begin
      longint offset;
      int row;
      offset = cycle + 1 - start_edge[0];
      for (row = 0; row < 228; row++) begin
        if (offset == longint'(first_bits_row_cycles(LANES) + row * (last_bits_row_cycles(LANES) - first_bits_row_cycles(LANES)) / 227)) begin
          bits_write <= 1'b1;
          bits_row <= 8'(row);
          bits_data <= row_data(start_number[0], row);
          if (row == 227) begin
            void'(start_edge.pop_front());
            void'(start_number.pop_front());
          end
        end
      end
    end
    if (leaf) begin
      start_edge.delete();
      start_number.delete();
    end
  end

  assign held_valid = 1'b0;
  assign held_index = '0;
  assign held_bits = '0;

endmodule
