// Chip enables of the ten SRAM macros, bound into ldpc_slice.
// In every cycle a macro must be enabled exactly when it is read or written. Each decode opens one
// count window per macro, at the edge where that macro's first access for the codeword can come, and
// the enabled cycles of a window must match the counts that the schedule fixes. A reset discards the
// windows in progress.
module ldpc_sram_enable_check
  import ldpc_schedule_pkg::*;
#(
  parameter int LANES = 64
) (
  input logic       clk,
  input logic       reset_root,
  input logic       decode_start,
  input logic       decode_bank,
  input logic       sweep_accept,
  input logic [9:0] chip_enable,
  input logic [9:0] read_enable,
  input logic [9:0] write_enable,
  input logic [9:0] address_high
);

  localparam int MACROS = 10;
  localparam int P5 = 5;
  localparam int C0 = 6;
  localparam int C1 = 7;
  localparam int H = 8;
  localparam int D = 9;

  // Enabled cycles of one codeword
  localparam int BLOCKS = 275;
  localparam int ITERATIONS = 4;
  localparam int COLUMNS = 69;
  localparam int POSTERIOR_CYCLES = 3 * BLOCKS * ITERATIONS;
  localparam int C0_CYCLES = 828 + 252 + 414 + 252;
  localparam int C1_CYCLES = 822 + 252 + 411 + 252;
  localparam int HELD_CYCLES = 2 * 135;
  localparam int SWEEP_CYCLES = 2 * 256;
  localparam int CLEAR_CYCLES = 256;
  localparam int BITS_CYCLES = 2 * 228;

  // Enables driven by unit registers keep their reset values for three edges after reset_root falls
  localparam int RESET_TAIL = 3;

  int edge_count;
  int quiet;
  bit window_open [MACROS];
  int window_start [MACROS];
  bit window_bank [MACROS];
  int window_count [MACROS];
  int window_sweeps;
  int due_edge [MACROS];
  int due_start [MACROS];
  bit due_bank;
  int windows_checked [MACROS];
  bit idle_reported [MACROS];
  bit lost_reported [MACROS];
  string messages [$];

  function automatic string name_of(input int macro);
    case (macro)
      C0: return "C0";
      C1: return "C1";
      H: return "H";
      D: return "D";
      default: return $sformatf("P%0d", macro);
    endcase
  endfunction

  function automatic int offset_of(input int macro);
    case (macro)
      H: return first_held_cycles(LANES);
      D: return first_bits_row_cycles(LANES);
      default: return 0;
    endcase
  endfunction

  function automatic int expected_of(input int macro, input int sweeps);
    case (macro)
      P5: return POSTERIOR_CYCLES + COLUMNS;
      C0: return C0_CYCLES;
      C1: return C1_CYCLES;
      H: return HELD_CYCLES + sweeps * SWEEP_CYCLES;
      D: return BITS_CYCLES;
      default: return POSTERIOR_CYCLES;
    endcase
  endfunction

  // Errors go to the bench at the next falling edge, where its edge count has moved on and
  // matches ours. After its verdict only $error can still fail the run.
  task automatic fail(input string message);
    if (ldpc_slice_tb.running)
      messages.push_back(message);
    else
      $error("%s", message);
  endtask

  always @(negedge clk)
    while (messages.size() > 0)
      ldpc_slice_tb.report_error(messages.pop_front());

  task automatic discard();
    for (int m = 0; m < MACROS; m++) begin
      window_open[m] = 1'b0;
      window_count[m] = 0;
      due_edge[m] = -1;
    end
    window_sweeps = 0;
  endtask

  task automatic close_window(input int macro);
    int expected;

    if (window_open[macro]) begin
      expected = expected_of(macro, window_sweeps);
      if (window_count[macro] != expected)
        fail($sformatf("%s was enabled in %0d cycles for the decode started at edge %0d, expected %0d",
                       name_of(macro), window_count[macro], window_start[macro], expected));
      windows_checked[macro]++;
    end else if (macro >= C0) begin
      // Before the first window after a reset, C0, C1 and D stay idle and H only clears
      expected = macro == H ? CLEAR_CYCLES : 0;
      if (window_count[macro] != expected)
        fail($sformatf("%s was enabled in %0d cycles between the reset and the first decode, expected %0d",
                       name_of(macro), window_count[macro], expected));
    end
  endtask

  initial begin
    edge_count = 0;
    quiet = 0;
    for (int m = 0; m < MACROS; m++) begin
      windows_checked[m] = 0;
      idle_reported[m] = 1'b0;
      lost_reported[m] = 1'b0;
    end
    discard();
  end

  always @(posedge clk) begin
    edge_count++;

    // Enables against accesses
    for (int m = 0; m < MACROS; m++) begin
      if (chip_enable[m] && !read_enable[m] && !write_enable[m] && !idle_reported[m]) begin
        idle_reported[m] = 1'b1;
        fail($sformatf("%s is enabled with neither a read nor a write (first such cycle)", name_of(m)));
      end
      if (!chip_enable[m] && (read_enable[m] || write_enable[m]) && !lost_reported[m]) begin
        lost_reported[m] = 1'b1;
        fail($sformatf("%s is read or written without its chip enable (first such cycle)", name_of(m)));
      end
    end

    // Reset
    if (reset_root) begin
      quiet = RESET_TAIL;
      discard();
    end else if (quiet > 0) begin
      quiet--;
      discard();
    end else begin
      // Windows
      if (decode_start) begin
        for (int m = 0; m < MACROS; m++) begin
          if (due_edge[m] >= 0)
            fail($sformatf("decode started at edge %0d before the window of %s for edge %0d opened",
                           edge_count, name_of(m), due_start[m]));
          due_edge[m] = edge_count + offset_of(m);
          due_start[m] = edge_count;
        end
        due_bank = decode_bank;
      end

      for (int m = 0; m < MACROS; m++) begin
        if (due_edge[m] == edge_count) begin
          close_window(m);
          window_open[m] = 1'b1;
          window_start[m] = due_start[m];
          window_bank[m] = due_bank;
          window_count[m] = 0;
          due_edge[m] = -1;
          if (m == H)
            window_sweeps = 0;
        end
      end

      // Counts
      // A posterior window counts only its own bank, because loading writes go to the other one.
      for (int m = 0; m < MACROS; m++)
        if (chip_enable[m] && (m >= C0 || !window_open[m] || address_high[m] == window_bank[m]))
          window_count[m]++;
      if (sweep_accept)
        window_sweeps++;
    end
  end

  final begin
    while (messages.size() > 0)
      $error("%s", messages.pop_front());
    for (int m = 0; m < MACROS; m++) begin
      close_window(m);
      if (windows_checked[m] == 0)
        $error("%s: no decode window was checked", name_of(m));
    end
  end

endmodule

bind ldpc_slice ldpc_sram_enable_check #(.LANES(LANES)) u_sram_enable_check (
  .clk          (clk),
  .reset_root   (reset_root),
  .decode_start (decode_start),
  .decode_bank  (decode_bank),
  .sweep_accept (u_estimator.sweep_accept),
  .chip_enable  ({u_output.u_d.chip_enable, u_estimator.u_h.chip_enable,
                  u_decoder.u_c1.chip_enable, u_decoder.u_c0.chip_enable,
                  u_decoder.u_p5.chip_enable, u_decoder.u_p4.chip_enable, u_decoder.u_p3.chip_enable,
                  u_decoder.u_p2.chip_enable, u_decoder.u_p1.chip_enable, u_decoder.u_p0.chip_enable}),
  .read_enable  ({u_output.u_d.read_enable, u_estimator.u_h.read_enable,
                  u_decoder.u_c1.read_enable, u_decoder.u_c0.read_enable,
                  u_decoder.u_p5.read_enable, u_decoder.u_p4.read_enable, u_decoder.u_p3.read_enable,
                  u_decoder.u_p2.read_enable, u_decoder.u_p1.read_enable, u_decoder.u_p0.read_enable}),
  .write_enable ({u_output.u_d.write_enable, u_estimator.u_h.write_enable,
                  u_decoder.u_c1.write_enable, u_decoder.u_c0.write_enable,
                  u_decoder.u_p5.write_enable, u_decoder.u_p4.write_enable, u_decoder.u_p3.write_enable,
                  u_decoder.u_p2.write_enable, u_decoder.u_p1.write_enable, u_decoder.u_p0.write_enable}),
  .address_high ({u_output.u_d.address[7], u_estimator.u_h.address[7],
                  u_decoder.u_c1.address[7], u_decoder.u_c0.address[7],
                  u_decoder.u_p5.address[7], u_decoder.u_p4.address[7], u_decoder.u_p3.address[7],
                  u_decoder.u_p2.address[7], u_decoder.u_p1.address[7], u_decoder.u_p0.address[7]})
);
