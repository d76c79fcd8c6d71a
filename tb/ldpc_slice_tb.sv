// Self-checking top-level testbench of ldpc_slice, driven by the vectors in tests/cases
`timescale 1ns/1ps

module ldpc_slice_tb;

  // Program operations
  localparam int OP_BEAT = 0;
  localparam int OP_IDLE = 1;
  localparam int OP_SEGMENT = 2;
  localparam int OP_RESET = 3;
  localparam int OP_WAIT_BYTE = 4;
  localparam int OP_WAIT_TARGET = 5;
  localparam int OP_WAIT_AFTER_LAST = 6;
  localparam int OP_WAIT_DUE = 7;
  localparam int OP_LIMIT = 8;
  localparam int OP_WAIT_HANDOVER = 9;
  localparam int OP_END = 15;

  // Beat flags
  localparam int FLAG_KIND = 0;
  localparam int FLAG_LAST = 1;
  localparam int FLAG_ENDS_CODEWORD = 2;
  localparam int FLAG_STARTS_CODEWORD = 3;
  localparam int FLAG_LONG_LIMIT = 4;
  localparam int FLAG_READ = 5;

  localparam int PROGRAM_WORDS = 65536;
  localparam int BYTE_WORDS = 32768;
  localparam int REPLY_WORDS = 256;
  localparam int TARGET_WORDS = 1024;
  localparam int CODEWORDS = 64;
  localparam int SEGMENTS = 16;

  localparam int CODEWORD_BYTES = 1824;
  localparam int REPLY_BYTES = 5;
  localparam int LEVELS = 8;
  localparam int THROTTLE_HOLD = 3840;
  localparam int LATENCY_LIMIT = 6200;
  localparam int SWEEP_LIMIT = 9000;
  localparam int SET_DELAY = 3;
  localparam int RELEASE_LIMIT = 64;
  localparam int STALL_LIMIT = 25000;
  localparam int QUIET_TAIL = 256;
  localparam int RESET_DEPTH = 3;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [31:0] ID_BASE = 32'h4C44_0000;
  localparam int PRINTED_ERRORS = 20;
  localparam int ERROR_LIMIT = 200;

  localparam int OUT_IDLE = 0;
  localparam int OUT_CODEWORD = 1;
  localparam int OUT_REPLY = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic        smp_kind;
  logic        smp_last;
  logic [63:0] smp_data;
  logic        smp_ready;
  logic        tgt_valid;
  logic [2:0]  tgt_index;
  logic [15:0] tgt_mean;
  logic        dec_valid;
  logic        dec_kind;
  logic        dec_last;
  logic [7:0]  dec_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ldpc_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_kind  (smp_kind),
    .smp_last  (smp_last),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .tgt_valid (tgt_valid),
    .tgt_index (tgt_index),
    .tgt_mean  (tgt_mean),
    .dec_valid (dec_valid),
    .dec_kind  (dec_kind),
    .dec_last  (dec_last),
    .dec_data  (dec_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Vectors: a program word is operation [75:72], flags [71:64] and data [63:0], and a reply word is
  // two-value flag [72], address [71:64], second value [63:32] and first value [31:0]
  logic [75:0] program_words [PROGRAM_WORDS];
  logic [7:0]  expected_bytes [BYTE_WORDS];
  logic [79:0] expected_replies [REPLY_WORDS];
  logic [31:0] expected_targets [TARGET_WORDS];

  string test_name;
  real   period_ns;

  // Segments between resets
  int segment_count;
  int segment_codewords [SEGMENTS];
  int segment_replies [SEGMENTS];
  int segment_windows [SEGMENTS];
  int segment_codeword_base [SEGMENTS];
  int segment_reply_base [SEGMENTS];
  int segment_window_base [SEGMENTS];
  int segment;
  int cycle_limit;

  // Verdict
  bit    running;
  int    cycle;
  int    errors;
  string first_error;
  int    progress_cycle;

  // Reset observation
  bit in_reset;
  int reset_edge;
  int reset_high_edge;
  int reset_depth;
  int reset_count;
  int last_output_in_reset;
  int planned_reset_edge;
  int first_beat_edge;
  bit first_beat_offered;

  // Input observation
  bit          transferred;
  logic [7:0]  bus_flags;
  bit          bus_filler;
  int codeword_captured;
  int capture_edge [CODEWORDS];
  int reads_transferred;
  bit throttle_active;
  int throttle_edge;
  bit throttle_error_seen;
  int hold_exception_edge;
  bit segment_has_last;
  int segment_last_edge;
  int last_decoded_edge;
  int interval_max;
  int interval_count;

  // Decoded stream observation
  int out_state;
  int out_byte;
  int next_codeword;
  int next_reply;
  int codeword_bytes_seen;
  int codeword_mismatches;
  bit reply_match_first;
  bit reply_match_second;
  int latency;
  int latency_min;
  int latency_max;
  int codewords_checked;
  int late_codeword;
  int replies_checked;
  logic [31:0] reply_value;
  int lanes_seen;

  // Target observation
  bit tgt_busy;
  int tgt_pulse;
  int next_window;
  int windows_checked;
  int target_offset;

  // Driver
  int  pc;
  bit  presenting;
  int  idle_left;
  int  reset_left;
  bit  reset_traffic;
  bit  trigger_armed;
  int  trigger_codeword;
  int  trigger_byte;
  int  trigger_cycles;
  bit  trigger_traffic;
  bit  trigger_hit;
  bit  ending;
  int  quiet_left;

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic int op_of(logic [75:0] word);
    return int'(word[75:72]);
  endfunction

  function automatic logic [7:0] flags_of(logic [75:0] word);
    return word[71:64];
  endfunction

  task automatic report_error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR edge %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    int spread;

    $display("run %s: %0d codewords, %0d replies, %0d target updates checked, reset depth %0d, targets %0d edges after the last beat",
             test_name, codewords_checked, replies_checked, windows_checked, reset_depth, target_offset);
    if (codewords_checked > 0) begin
      spread = latency_max - latency_min;
      $display("FIGURE codeword_latency_cycles %0d", latency_max);
      $display("FIGURE codeword_latency_spread_cycles %0d", spread);
    end
    if (interval_count > 0 && test_name.len() >= 8) begin
      for (int i = 0; i + 8 <= test_name.len(); i++)
        if (test_name.substr(i, i + 7) == "workload")
          $display("FIGURE codeword_interval_cycles %0d", interval_max);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first at %s", errors, first_error);
    running = 1'b0;
    $finish;
  endtask

  // Vectors and start
  initial begin
    logic [75:0] word;
    int codeword_total;
    int reply_total;
    int window_total;
    bit program_ends;
    bit segments_over;

    running = 1'b0;
    errors = 0;
    first_error = "";
    cycle = 0;
    progress_cycle = 0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_kind = 1'b0;
    smp_last = 1'b0;
    smp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int i = 0; i < PROGRAM_WORDS; i++)
      program_words[i] = {4'(OP_END), 72'd0};
    for (int i = 0; i < BYTE_WORDS; i++)
      expected_bytes[i] = '0;
    for (int i = 0; i < REPLY_WORDS; i++)
      expected_replies[i] = '0;
    for (int i = 0; i < TARGET_WORDS; i++)
      expected_targets[i] = '0;
    program_words[0] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      report_error("no +test= plusarg");
    end
    $readmemh({"tests/cases/", test_name, ".program.hex"}, program_words);
    $readmemh({"tests/cases/", test_name, ".bytes.hex"}, expected_bytes);
    $readmemh({"tests/cases/", test_name, ".replies.hex"}, expected_replies);
    $readmemh({"tests/cases/", test_name, ".targets.hex"}, expected_targets);

    // Segment table
    if (op_of(program_words[0]) != OP_LIMIT)
      report_error($sformatf("tests/cases/%s.program.hex does not start with its cycle limit", test_name));
    cycle_limit = int'(program_words[0][31:0]);
    segment_count = 0;
    codeword_total = 0;
    reply_total = 0;
    window_total = 0;
    program_ends = 1'b0;
    segments_over = 1'b0;
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      word = program_words[i];
      if (op_of(word) == OP_SEGMENT && segment_count == SEGMENTS)
        segments_over = 1'b1;
      if (op_of(word) == OP_SEGMENT && segment_count < SEGMENTS) begin
        segment_codeword_base[segment_count] = codeword_total;
        segment_reply_base[segment_count] = reply_total;
        segment_window_base[segment_count] = window_total;
        segment_codewords[segment_count] = int'(word[15:0]);
        segment_replies[segment_count] = int'(word[31:16]);
        segment_windows[segment_count] = int'(word[47:32]);
        codeword_total += segment_codewords[segment_count];
        reply_total += segment_replies[segment_count];
        window_total += segment_windows[segment_count];
        segment_count++;
      end
      if (op_of(word) == OP_END) begin
        program_ends = 1'b1;
        break;
      end
    end
    if (segment_count == 0)
      report_error("the program has no segment");
    if (!program_ends || segments_over
        || codeword_total > CODEWORDS || codeword_total * CODEWORD_BYTES > BYTE_WORDS
        || reply_total > REPLY_WORDS || window_total * LEVELS > TARGET_WORDS)
      report_error("the vectors exceed the bench's arrays");

    segment = 0;
    in_reset = 1'b0;
    reset_edge = 0;
    reset_high_edge = -1;
    reset_depth = -1;
    reset_count = 0;
    last_output_in_reset = -1;
    planned_reset_edge = -1;
    first_beat_edge = -1;
    first_beat_offered = 1'b0;
    lanes_seen = 0;
    transferred = 1'b0;
    bus_flags = '0;
    bus_filler = 1'b0;
    latency = -1;
    target_offset = -1;
    late_codeword = -1;
    latency_min = 0;
    latency_max = 0;
    codewords_checked = 0;
    replies_checked = 0;
    windows_checked = 0;
    interval_max = 0;
    interval_count = 0;
    last_decoded_edge = 0;
    pc = 1;
    presenting = 1'b0;
    idle_left = 0;
    reset_left = 16;
    reset_traffic = 1'b0;
    trigger_armed = 1'b0;
    trigger_codeword = 0;
    trigger_byte = 0;
    trigger_cycles = 0;
    trigger_traffic = 1'b0;
    trigger_hit = 1'b0;
    ending = 1'b0;
    quiet_left = -1;
    start_segment(0);
    running = 1'b1;
  end

  task automatic start_segment(input int index);
    segment = index;
    codeword_captured = segment_codeword_base[index];
    next_codeword = codeword_captured;
    reads_transferred = segment_reply_base[index];
    next_reply = reads_transferred;
    next_window = segment_window_base[index];
    codeword_bytes_seen = codeword_captured * CODEWORD_BYTES;
    out_state = OUT_IDLE;
    out_byte = 0;
    tgt_busy = 1'b0;
    tgt_pulse = 0;
    throttle_active = 1'b0;
    throttle_edge = 0;
    throttle_error_seen = 1'b0;
    hold_exception_edge = -1;
    segment_has_last = 1'b0;
    segment_last_edge = 0;
  endtask

  // Reset and smp_ready around it
  task automatic observe_reset();
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = cycle;
        last_output_in_reset = -1;
        reset_count++;
        if (planned_reset_edge >= 0 && cycle != planned_reset_edge)
          report_error($sformatf("rst_n was captured 0 at edge %0d, not at the planned edge %0d", cycle, planned_reset_edge));
        planned_reset_edge = -1;
      end
      reset_high_edge = -1;
      first_beat_edge = -1;
    end else if (in_reset && reset_high_edge < 0) begin
      reset_high_edge = cycle;
      first_beat_edge = cycle + RESET_DEPTH + 1;
    end

    // First beat after a reset, offered from the edge after rst_n rose
    if (first_beat_edge >= 0 && cycle == reset_high_edge + 1)
      first_beat_offered = smp_valid;
    if (first_beat_edge >= 0 && cycle == first_beat_edge) begin
      if (first_beat_offered && !(smp_valid && smp_ready))
        report_error($sformatf("the beat offered from edge %0d was not captured at edge %0d, %0d edges after rst_n was captured 1",
                               reset_high_edge + 1, cycle, RESET_DEPTH + 1));
      first_beat_edge = -1;
    end

    if (!in_reset)
      return;

    if (smp_ready && cycle >= reset_edge + 2 && (reset_high_edge < 0 || cycle <= reset_high_edge || cycle == reset_edge + 2)) begin
      report_error($sformatf("smp_ready is 1 for edge %0d, while rst_n was captured 0 at edge %0d", cycle, reset_edge));
    end else if (smp_ready && reset_high_edge >= 0 && cycle > reset_high_edge) begin
      release_reset(cycle - reset_high_edge - 1);
    end else if (reset_high_edge >= 0 && cycle > reset_high_edge + RELEASE_LIMIT) begin
      report_error($sformatf("smp_ready still 0 %0d edges after rst_n was captured 1 at edge %0d", RELEASE_LIMIT, reset_high_edge));
      release_reset(RELEASE_LIMIT);
    end
  endtask

  task automatic release_reset(input int depth);
    if (depth != RESET_DEPTH)
      report_error($sformatf("smp_ready rose for edge %0d, %0d edges after rst_n was captured 1 at edge %0d, not %0d",
                             cycle, depth + 1, reset_high_edge, RESET_DEPTH + 1));
    if (reset_depth < 0)
      reset_depth = depth;
    if (reset_count > 1)
      $display("- reset: rst_n 0 at edge %0d, last beat + %0d, 1 at edge %0d, smp_ready 1 for edge %0d",
               reset_edge, reset_edge - last_decoded_edge, reset_high_edge, cycle);
    if (last_output_in_reset > reset_edge + depth)
      report_error($sformatf("dec_valid or tgt_valid changed to 1 at edge %0d, after the reset took effect at edge %0d",
                             last_output_in_reset, reset_edge + depth + 1));
    in_reset = 1'b0;
    if (reset_count > 1) begin
      if (segment + 1 >= segment_count)
        report_error("a reset with no segment of vectors after it");
      else
        start_segment(segment + 1);
    end
  endtask

  // Sample stream and the throttle
  task automatic observe_input();
    transferred = smp_valid && smp_ready;
    if (in_reset || !rst_n)
      return;

    if (transferred) begin
      progress_cycle = cycle;
      if (bus_filler)
        report_error("a reset filler beat was transferred outside reset");
      if (bus_flags[FLAG_READ])
        reads_transferred++;
      if (bus_flags[FLAG_STARTS_CODEWORD])
        check_target_deadline(codeword_captured);
      if (bus_flags[FLAG_LONG_LIMIT])
        hold_exception_edge = cycle + 1;
      if (bus_flags[FLAG_ENDS_CODEWORD]) begin
        if (codeword_captured >= segment_codeword_base[segment] + segment_codewords[segment]) begin
          report_error("more codeword ends than the segment lists");
        end else begin
          capture_edge[codeword_captured] = cycle;
          codeword_captured++;
        end
        if (segment_has_last) begin
          interval_count++;
          if (cycle - segment_last_edge > interval_max)
            interval_max = cycle - segment_last_edge;
        end
        segment_has_last = 1'b1;
        segment_last_edge = cycle;
        last_decoded_edge = cycle;
        throttle_active = 1'b1;
        throttle_edge = cycle;
        throttle_error_seen = 1'b0;
      end
    end

    if (throttle_active && cycle > throttle_edge && cycle <= throttle_edge + THROTTLE_HOLD) begin
      if (smp_ready && !throttle_error_seen) begin
        throttle_error_seen = 1'b1;
        report_error($sformatf("smp_ready is 1 for edge %0d, %0d edges after the last beat captured at edge %0d (hold until %0d)",
                               cycle, cycle - throttle_edge, throttle_edge, throttle_edge + THROTTLE_HOLD + 1));
      end
    end else if (throttle_active && cycle == throttle_edge + THROTTLE_HOLD + 1) begin
      if (!smp_ready)
        report_error($sformatf("smp_ready is 0 for edge %0d, where the throttle after the last beat at edge %0d ends",
                               cycle, throttle_edge));
    end else if (smp_valid && !smp_ready && cycle != hold_exception_edge) begin
      report_error($sformatf("a beat was held at edge %0d outside reset and the throttle", cycle));
    end
  endtask

  task automatic check_target_deadline(input int codeword);
    if (next_window < segment_window_base[segment] + segment_windows[segment]) begin
      if (int'(expected_targets[next_window * LEVELS][31:24]) + SET_DELAY <= codeword)
        report_error($sformatf("codeword %0d starts before the targets of window %0d were sent", codeword, next_window));
    end
  endtask

  // Decoded stream
  task automatic observe_decoded();
    int output_edge;
    int due_edge;

    output_edge = cycle - 1;
    if (in_reset) begin
      if (dec_valid || tgt_valid)
        last_output_in_reset = output_edge;
      if (out_state == OUT_CODEWORD && dec_valid && !dec_kind)
        check_codeword_byte();
      else if (out_state == OUT_REPLY && dec_valid && dec_kind)
        check_reply_byte();
      else
        out_state = OUT_IDLE;
      return;
    end

    if (dec_valid)
      progress_cycle = cycle;

    case (out_state)
      OUT_IDLE: begin
        if (dec_valid && !dec_kind)
          start_codeword(output_edge);
        else if (dec_valid && dec_kind)
          start_reply();
        else if (next_codeword < codeword_captured && late_codeword != next_codeword) begin
          due_edge = capture_edge[next_codeword] + (latency >= 0 ? latency : LATENCY_LIMIT);
          if (latency >= 0 && output_edge >= due_edge || latency < 0 && output_edge > due_edge) begin
            report_error($sformatf("codeword %0d has no first byte at edge %0d, %0d edges after its last beat",
                                   next_codeword, due_edge, due_edge - capture_edge[next_codeword]));
            late_codeword = next_codeword;
          end
        end
      end
      OUT_CODEWORD: begin
        if (!dec_valid) begin
          report_error($sformatf("gap in codeword %0d after byte %0d", next_codeword, out_byte - 1));
          end_codeword();
        end else if (dec_kind) begin
          report_error($sformatf("reply byte inside codeword %0d at byte %0d", next_codeword, out_byte));
          end_codeword();
        end else begin
          check_codeword_byte();
        end
      end
      OUT_REPLY: begin
        if (!dec_valid) begin
          report_error($sformatf("gap in reply %0d after byte %0d", next_reply, out_byte - 1));
          out_state = OUT_IDLE;
          next_reply++;
        end else if (!dec_kind) begin
          report_error($sformatf("decoded byte inside reply %0d at byte %0d", next_reply, out_byte));
          out_state = OUT_IDLE;
          next_reply++;
          start_codeword(output_edge);
        end else begin
          check_reply_byte();
        end
      end
      default: out_state = OUT_IDLE;
    endcase
  endtask

  task automatic start_codeword(input int output_edge);
    int measured;

    if (next_codeword >= codeword_captured) begin
      report_error($sformatf("decoded byte at edge %0d with no codeword due", output_edge));
      return;
    end
    measured = output_edge - capture_edge[next_codeword];
    if (latency < 0) begin
      latency = measured;
      latency_min = measured;
      latency_max = measured;
      if (measured > LATENCY_LIMIT)
        report_error($sformatf("codeword latency %0d exceeds %0d", measured, LATENCY_LIMIT));
    end else begin
      if (measured != latency)
        report_error($sformatf("codeword %0d latency %0d, expected %0d as for the first codeword", next_codeword, measured, latency));
      if (measured < latency_min)
        latency_min = measured;
      if (measured > latency_max)
        latency_max = measured;
    end
    out_state = OUT_CODEWORD;
    out_byte = 0;
    codeword_mismatches = 0;
    check_codeword_byte();
  endtask

  task automatic check_codeword_byte();
    logic [7:0] expected;

    expected = expected_bytes[next_codeword * CODEWORD_BYTES + out_byte];
    if (dec_data !== expected) begin
      codeword_mismatches++;
      if (codeword_mismatches <= 4)
        report_error($sformatf("codeword %0d byte %0d is %02h, expected %02h", next_codeword, out_byte, dec_data, expected));
    end
    if (dec_last !== (out_byte == CODEWORD_BYTES - 1))
      report_error($sformatf("dec_last is %0b on byte %0d of codeword %0d", dec_last, out_byte, next_codeword));
    if (trigger_armed && next_codeword == segment_codeword_base[segment] + trigger_codeword && out_byte == trigger_byte)
      trigger_hit = 1'b1;
    out_byte++;
    codeword_bytes_seen = next_codeword * CODEWORD_BYTES + out_byte;
    if (out_byte == CODEWORD_BYTES) begin
      if (codeword_mismatches > 4)
        report_error($sformatf("codeword %0d has %0d wrong bytes in all", next_codeword, codeword_mismatches));
      codewords_checked++;
      end_codeword();
    end
  endtask

  task automatic end_codeword();
    out_state = OUT_IDLE;
    next_codeword++;
    codeword_bytes_seen = next_codeword * CODEWORD_BYTES;
  endtask

  task automatic start_reply();
    if (next_reply >= reads_transferred) begin
      report_error($sformatf("reply byte %02h with no read outstanding", dec_data));
      return;
    end
    out_state = OUT_REPLY;
    out_byte = 0;
    reply_match_first = 1'b1;
    reply_match_second = expected_replies[next_reply][72];
    check_reply_byte();
  endtask

  task automatic check_reply_byte();
    logic [79:0] reply;
    logic [7:0] first_value;
    logic [7:0] second_value;

    reply = expected_replies[next_reply];
    if (out_byte == 0) begin
      if (dec_data !== reply[71:64])
        report_error($sformatf("reply %0d address is %02h, expected %02h", next_reply, dec_data, reply[71:64]));
    end else begin
      first_value = reply[8 * (out_byte - 1) +: 8];
      second_value = reply[32 + 8 * (out_byte - 1) +: 8];
      reply_match_first &= dec_data === first_value;
      reply_match_second &= dec_data === second_value;
      reply_value[8 * (out_byte - 1) +: 8] = dec_data;
    end
    if (dec_last !== (out_byte == REPLY_BYTES - 1))
      report_error($sformatf("dec_last is %0b on byte %0d of reply %0d", dec_last, out_byte, next_reply));
    out_byte++;
    if (out_byte == REPLY_BYTES) begin
      if (!reply_match_first && !reply_match_second) begin
        if (reply[72])
          report_error($sformatf("reply %0d to address %02h is wrong, expected %08h or %08h",
                                 next_reply, reply[71:64], reply[31:0], reply[63:32]));
        else
          report_error($sformatf("reply %0d to address %02h is wrong, expected %08h", next_reply, reply[71:64], reply[31:0]));
      end else if (reply[71:64] == ID_ADDRESS) begin
        lanes_seen = int'(reply_value - ID_BASE);
      end
      replies_checked++;
      out_state = OUT_IDLE;
      next_reply++;
    end
  endtask

  // Level targets
  task automatic observe_targets();
    logic [31:0] expected;
    int last_codeword;
    int offset;

    if (in_reset)
      return;

    if (tgt_valid) begin
      progress_cycle = cycle;
      if (!tgt_busy) begin
        if (next_window >= segment_window_base[segment] + segment_windows[segment]) begin
          report_error($sformatf("tgt_valid at edge %0d with no window due", cycle - 1));
          return;
        end
        last_codeword = int'(expected_targets[next_window * LEVELS][31:24]);
        if (last_codeword >= codeword_captured) begin
          report_error($sformatf("targets of window %0d before the last beat of its last codeword", next_window));
        end else begin
          offset = cycle - 1 - capture_edge[last_codeword];
          if (target_offset < 0) begin
            target_offset = offset;
            if (offset > SWEEP_LIMIT)
              report_error($sformatf("targets of window %0d start %0d edges after its last beat, over %0d", next_window, offset, SWEEP_LIMIT));
          end else if (offset != target_offset) begin
            report_error($sformatf("targets of window %0d start %0d edges after its last beat, not %0d as for the first window",
                                   next_window, offset, target_offset));
          end
        end
        tgt_busy = 1'b1;
        tgt_pulse = 0;
      end
      expected = expected_targets[next_window * LEVELS + tgt_pulse];
      if (tgt_index !== expected[18:16] || tgt_mean !== expected[15:0])
        report_error($sformatf("window %0d target pulse %0d is index %0d mean %04h, expected index %0d mean %04h",
                               next_window, tgt_pulse, tgt_index, tgt_mean, expected[18:16], expected[15:0]));
      tgt_pulse++;
      if (tgt_pulse == LEVELS) begin
        tgt_busy = 1'b0;
        windows_checked++;
        next_window++;
      end
    end else if (tgt_busy) begin
      report_error($sformatf("tgt_valid fell after %0d pulses of window %0d", tgt_pulse, next_window));
      tgt_busy = 1'b0;
      next_window++;
    end
  endtask

  // Driver
  task automatic present_beat(input logic [75:0] word);
    smp_valid <= 1'b1;
    smp_kind <= word[64 + FLAG_KIND];
    smp_last <= word[64 + FLAG_LAST];
    smp_data <= word[63:0];
    bus_flags = flags_of(word);
    bus_filler = 1'b0;
    presenting = 1'b1;
  endtask

  task automatic present_nothing();
    smp_valid <= 1'b0;
    bus_flags = '0;
    bus_filler = 1'b0;
  endtask

  task automatic present_filler();
    smp_valid <= 1'b1;
    smp_kind <= 1'b0;
    smp_last <= 1'b0;
    smp_data <= {$urandom, $urandom};
    bus_flags = '0;
    bus_filler = 1'b1;
  endtask

  task automatic start_reset(input int cycles, input bit traffic);
    rst_n <= 1'b0;
    reset_left = cycles;
    reset_traffic = traffic;
    presenting = 1'b0;
    idle_left = 0;
    if (traffic)
      present_filler();
    else
      present_nothing();
  endtask

  task automatic skip_to_segment();
    while (pc < PROGRAM_WORDS - 1 && op_of(program_words[pc]) != OP_SEGMENT && op_of(program_words[pc]) != OP_END)
      pc++;
    if (op_of(program_words[pc]) != OP_SEGMENT)
      report_error("a reset with no segment of vectors after it");
  endtask

  // Edges from a last beat to its first held-sample hand-over: decode_start is sampled 100 edges after
  // the last beat ("Fixed latency" in the design plan), and the first held sample follows by the
  // figure of "Decoder schedule" there. Held samples then go over on every fourth edge.
  function automatic int first_handover_edges(input int lanes);
    case (lanes)
      64: return 100 + 5283;
      128: return 100 + 4207;
      default: return -1;
    endcase
  endfunction

  task automatic wait_handover(input logic [75:0] word, output bit done);
    int offset;
    int first;
    int planned;

    done = 1'b0;
    offset = int'(signed'(word[31:0]));
    first = first_handover_edges(lanes_seen);
    if (first < 0 || !segment_has_last) begin
      report_error($sformatf("no hand-over edges for LANES %0d from the ID reply, or no last beat before them", lanes_seen));
      done = 1'b1;
      return;
    end
    planned = last_decoded_edge + first + offset;
    if (cycle + 1 < planned)
      return;
    if (cycle + 1 > planned)
      report_error($sformatf("the program reached the reset planned for edge %0d late", planned));
    if (next_reply != reads_transferred)
      report_error($sformatf("%0d replies still due at the reset planned for edge %0d", reads_transferred - next_reply, planned));
    $display("- reset planned at edge %0d: last beat + %0d, first hand-over %s %0d (LANES %0d)",
             planned, first + offset, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, lanes_seen);
    planned_reset_edge = planned;
    done = 1'b1;
  endtask

  function automatic bit wait_done(input logic [75:0] word);
    int codeword;

    case (op_of(word))
      OP_WAIT_BYTE: begin
        codeword = segment_codeword_base[segment] + int'(word[15:0]);
        return codeword_bytes_seen > codeword * CODEWORD_BYTES + int'(word[31:16]);
      end
      OP_WAIT_TARGET:
        return next_window > segment_window_base[segment] + int'(word[15:0]);
      OP_WAIT_AFTER_LAST:
        return segment_has_last && cycle + 1 >= last_decoded_edge + int'(word[31:0]);
      OP_WAIT_DUE: begin
        codeword = segment_codeword_base[segment] + int'(word[15:0]);
        if (latency < 0 || codeword >= codeword_captured)
          return 1'b0;
        return cycle + 1 >= capture_edge[codeword] + latency - int'(word[31:16]);
      end
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic drive();
    logic [75:0] word;
    int steps;
    bit done;

    if (trigger_hit) begin
      trigger_hit = 1'b0;
      trigger_armed = 1'b0;
      skip_to_segment();
      start_reset(trigger_cycles, trigger_traffic);
      return;
    end

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left > 0) begin
        if (reset_traffic)
          present_filler();
        return;
      end
      rst_n <= 1'b1;
      present_nothing();
    end

    if (presenting) begin
      if (!transferred)
        return;
      presenting = 1'b0;
      present_nothing();
    end

    if (idle_left > 0) begin
      idle_left--;
      if (idle_left > 0)
        return;
    end

    if (ending)
      return;

    for (steps = 0; steps < 16; steps++) begin
      word = program_words[pc];
      case (op_of(word))
        OP_BEAT: begin
          present_beat(word);
          pc++;
          return;
        end
        OP_IDLE: begin
          present_nothing();
          idle_left = int'(word[31:0]);
          pc++;
          return;
        end
        OP_SEGMENT, OP_LIMIT: begin
          pc++;
        end
        OP_RESET: begin
          pc++;
          if (word[17]) begin
            trigger_armed = 1'b1;
            trigger_cycles = int'(word[15:0]);
            trigger_traffic = word[16];
            trigger_codeword = int'(word[27:20]);
            trigger_byte = int'(word[43:32]);
          end else begin
            start_reset(int'(word[15:0]), word[16]);
            return;
          end
        end
        OP_WAIT_BYTE, OP_WAIT_TARGET, OP_WAIT_AFTER_LAST, OP_WAIT_DUE: begin
          if (!wait_done(word)) begin
            present_nothing();
            return;
          end
          pc++;
        end
        OP_WAIT_HANDOVER: begin
          wait_handover(word, done);
          if (!done) begin
            present_nothing();
            return;
          end
          pc++;
        end
        OP_END: begin
          present_nothing();
          if (trigger_armed)
            report_error("the reset trigger was armed but never reached");
          ending = 1'b1;
          return;
        end
        default: begin
          report_error($sformatf("unknown program operation %0d at word %0d", op_of(word), pc));
          pc++;
        end
      endcase
    end
  endtask

  // End of run
  task automatic check_end();
    bit done;

    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: the run passed its limit of %0d edges", cycle_limit));
      finish_run();
      return;
    end
    if (cycle - progress_cycle > STALL_LIMIT) begin
      report_error($sformatf("watchdog: no transfer, byte or target for %0d edges (codeword %0d, reply %0d, window %0d due)",
                             STALL_LIMIT, next_codeword, next_reply, next_window));
      finish_run();
      return;
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
      return;
    end
    if (!ending)
      return;

    done = !in_reset && out_state == OUT_IDLE && !tgt_busy
           && codeword_captured == segment_codeword_base[segment] + segment_codewords[segment]
           && next_codeword == codeword_captured
           && reads_transferred == segment_reply_base[segment] + segment_replies[segment]
           && next_reply == reads_transferred
           && next_window == segment_window_base[segment] + segment_windows[segment];
    if (quiet_left < 0 && done)
      quiet_left = QUIET_TAIL;
    if (quiet_left > 0)
      quiet_left--;
    if (quiet_left == 0) begin
      if (segment != segment_count - 1)
        report_error($sformatf("the run ended in segment %0d of %0d", segment + 1, segment_count));
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      observe_reset();
      observe_input();
      observe_decoded();
      observe_targets();
      drive();
      check_end();
    end
  end

endmodule
