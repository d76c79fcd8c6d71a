// LDPC decoder slice with its LLR front end, port registers and reset tree.
// Every port is registered on the ungated clock with no logic on the pin side. The input interface
// and mapper turn sample beats into channel LLRs in the write buffer, the decoder decodes each
// codeword at a fixed offset after its last beat, and the output scheduler sends the decoded bytes
// and the register replies. The estimator refits the mapper coefficients and the FFE level targets.
module ldpc_slice #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_kind,
  input  logic        smp_last,
  input  logic [63:0] smp_data,
  output logic        smp_ready,

  output logic        tgt_valid,
  output logic [2:0]  tgt_index,
  output logic [15:0] tgt_mean,

  output logic        dec_valid,
  output logic        dec_kind,
  output logic        dec_last,
  output logic [7:0]  dec_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The last column is loaded and the decode starts this many edges after the last beat's capture
  localparam int DECODE_START_DELAY = 100;

  localparam int UNIT_INPUT = 0;
  localparam int UNIT_MAPPER = 1;
  localparam int UNIT_WRITE_BUFFER = 2;
  localparam int UNIT_CONFIG = 3;
  localparam int UNIT_OUTPUT = 4;
  localparam int UNIT_ESTIMATOR = 5;
  localparam int UNIT_PORTS = 6;
  // The decoder takes one unit register for each branch of its leaves
  localparam int UNIT_DECODER = 7;
  localparam int DECODER_BRANCHES = ldpc_decoder_pkg::reset_branches(LANES);
  localparam int UNITS = UNIT_DECODER + DECODER_BRANCHES;

  // port capture registers
  logic        rst_n_q;
  logic        smp_valid_q;
  logic        smp_kind_q;
  logic        smp_last_q;
  logic [63:0] smp_data_q;
  logic [15:0] packet_header_q;
  logic [15:0] packet_data_q;
  logic        accept_q;

  // reset tree
  logic             reset_root;
  logic [UNITS-1:0] reset_unit;
  logic [1:0]       port_leaf;

  // input interface
  logic        beat_mapped;
  logic        beat_first;
  logic        beat_final;
  logic        beat_drop;
  logic [6:0]  beat_column;
  logic [4:0]  beat_offset;
  logic        beat_bank;
  logic        packet_valid;
  logic        ready_hold;
  logic        sample_valid;
  logic [7:0]  sample_value;
  logic        codeword_end;
  logic        codeword_drop;
  logic        codeword_bank;

  // mapper
  logic              map_valid;
  logic              map_final;
  logic              map_drop;
  logic              map_bank;
  logic              map_decision;
  logic [6:0]        map_column;
  logic [4:0]        map_offset;
  logic [7:0]        map_base;
  logic signed [3:0] map_llr [9];

  // loading and decode
  logic          load_valid;
  logic          load_bank;
  logic [6:0]    load_column;
  logic [1023:0] load_llr;
  logic          load_accept;
  logic          decode_start;
  logic          decode_bank;
  logic          bits_write;
  logic [7:0]    bits_row;
  logic [63:0]   bits_data;
  logic          held_valid;
  logic [7:0]    held_index;
  logic [2:0]    held_bits;

  // configuration and estimator
  logic [15:0] coefficient [12];
  logic [2:0]  window_log2;
  logic [15:0] llr_scale;
  logic        window_end;
  logic        set_valid;
  logic [15:0] set_coefficient [12];
  logic        target_valid;
  logic [2:0]  target_index;
  logic [15:0] target_mean;
  logic [15:0] level_mean [8];
  logic [15:0] level_variance [8];

  // output
  logic        reply_valid;
  logic [7:0]  reply_address;
  logic [31:0] reply_value;
  logic        reply_full;
  logic        output_valid;
  logic        output_kind;
  logic        output_last;
  logic [7:0]  output_data;

  // Input port registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    smp_valid_q <= smp_valid;
    smp_kind_q <= smp_kind;
    smp_last_q <= smp_last;
    smp_data_q <= smp_data;
    packet_header_q <= smp_data[63:48];
    packet_data_q <= smp_data[15:0];
  end

  // A beat counts only if smp_ready was 1 in the cycle before its capture
  always_ff @(posedge clk)
    accept_q <= smp_ready;

  // Reset tree
  ldpc_reset_tree #(.UNITS(UNITS)) u_reset_tree (
    .clk        (clk),
    .reset_port (~rst_n_q),
    .reset_root (reset_root),
    .reset_unit (reset_unit)
  );

  ldpc_reset_buffer #(.LEAVES(2)) u_port_reset (
    .clk       (clk),
    .reset_in  (reset_unit[UNIT_PORTS]),
    .reset_out (port_leaf)
  );

  // Output port registers. smp_ready stays low from the reset capture until the edge on which the
  // leaves release, so that a beat captured one edge later finds every unit out of reset.
  always_ff @(posedge clk) begin
    smp_ready <= rst_n_q & ~reset_root & ~reset_unit[UNIT_PORTS] & ~ready_hold;

    if (port_leaf[0]) begin
      dec_valid <= 1'b0;
      dec_kind <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= '0;
    end else begin
      dec_valid <= output_valid;
      dec_kind <= output_kind;
      dec_last <= output_last;
      dec_data <= output_data;
    end

    if (port_leaf[1]) begin
      tgt_valid <= 1'b0;
      tgt_index <= '0;
      tgt_mean <= '0;
    end else begin
      tgt_valid <= target_valid;
      tgt_index <= target_index;
      tgt_mean <= target_mean;
    end
  end

  // Mapper latency monitor
  // Nothing but the assertions reads these registers, so synthesis removes them. The capture edge of
  // every mapped beat is queued, and the edge on which the write buffer takes the beat's LLRs, one
  // edge after map_valid, must come at most MAPPER_LATENCY_LIMIT edges after it.
  localparam int MAPPER_LATENCY_LIMIT = 9;

  logic [15:0] monitor_edge;
  logic [15:0] monitor_capture [16];
  logic [3:0]  monitor_head;
  logic [3:0]  monitor_tail;
  logic [15:0] monitor_latency;
  logic [15:0] monitor_worst;
  logic        monitor_pending;

  logic        monitor_reset;

  // The queue is cleared on the edges on which the units' leaves clear the beats in flight
  always_ff @(posedge clk) begin
    monitor_edge <= monitor_edge + 16'd1;
    monitor_reset <= reset_unit[UNIT_INPUT];
  end

  always_ff @(posedge clk) begin
    if (monitor_reset) begin
      monitor_head <= '0;
      monitor_tail <= '0;
      monitor_worst <= '0;
    end else begin
      if (beat_mapped) begin
        monitor_capture[monitor_tail] <= monitor_edge;
        monitor_tail <= monitor_tail + 4'd1;
      end
      if (map_valid && monitor_pending) begin
        monitor_head <= monitor_head + 4'd1;
        monitor_worst <= monitor_latency > monitor_worst ? monitor_latency : monitor_worst;
      end
    end
  end

  // A beat in flight when the queue is cleared reaches the write buffer with no entry, and is not timed
  assign monitor_pending = monitor_head != monitor_tail;
  assign monitor_latency = monitor_edge + 16'd1 - monitor_capture[monitor_head];

  always_ff @(posedge clk) begin
    if (!monitor_reset && map_valid && monitor_pending)
      assert (monitor_latency <= 16'(MAPPER_LATENCY_LIMIT)) else $error("beat reached the write buffer %0d edges after its capture", monitor_latency);
    if (!monitor_reset && map_valid && monitor_pending && map_final)
      assert (monitor_worst <= 16'(MAPPER_LATENCY_LIMIT)) $display("FIGURE mapper_latency_cycles %0d", monitor_latency > monitor_worst ? monitor_latency : monitor_worst); else $error("mapper latency over its limit");
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Input interface
  ldpc_input u_input (
    .clk            (clk),
    .reset          (reset_unit[UNIT_INPUT]),
    .capture_valid  (smp_valid_q),
    .capture_accept (accept_q),
    .capture_kind   (smp_kind_q),
    .capture_last   (smp_last_q),
    .capture_sample (smp_data_q[7:0]),
    .ready          (smp_ready),
    .beat_mapped    (beat_mapped),
    .beat_first     (beat_first),
    .beat_final     (beat_final),
    .beat_drop      (beat_drop),
    .beat_column    (beat_column),
    .beat_offset    (beat_offset),
    .beat_bank      (beat_bank),
    .packet_valid   (packet_valid),
    .ready_hold     (ready_hold),
    .sample_valid   (sample_valid),
    .sample_value   (sample_value),
    .codeword_end   (codeword_end),
    .codeword_drop  (codeword_drop),
    .codeword_bank  (codeword_bank)
  );

  // Context slicer and mapper lanes
  ldpc_mapper u_mapper (
    .clk          (clk),
    .reset        (reset_unit[UNIT_MAPPER]),
    .scan_en      (scan_en),
    .capture_data (smp_data_q),
    .beat_mapped  (beat_mapped),
    .beat_first   (beat_first),
    .beat_final   (beat_final),
    .beat_drop    (beat_drop),
    .beat_column  (beat_column),
    .beat_offset  (beat_offset),
    .beat_bank    (beat_bank),
    .coefficient  (coefficient),
    .valid_s3     (map_valid),
    .final_s3     (map_final),
    .drop_s3      (map_drop),
    .bank_s3      (map_bank),
    .decision_s3  (map_decision),
    .column_s3    (map_column),
    .offset_s3    (map_offset),
    .base_s3      (map_base),
    .llr          (map_llr)
  );

  // Channel write buffer
  ldpc_write_buffer #(.DECODE_START_DELAY(DECODE_START_DELAY)) u_write_buffer (
    .clk           (clk),
    .reset         (reset_unit[UNIT_WRITE_BUFFER]),
    .scan_en       (scan_en),
    .beat_valid    (map_valid),
    .beat_final    (map_final),
    .beat_drop     (map_drop),
    .beat_bank     (map_bank),
    .beat_decision (map_decision),
    .beat_column   (map_column),
    .beat_offset   (map_offset),
    .beat_base     (map_base),
    .beat_llr      (map_llr),
    .codeword_end  (codeword_end),
    .codeword_bank (codeword_bank),
    .load_valid    (load_valid),
    .load_bank     (load_bank),
    .load_column   (load_column),
    .load_llr      (load_llr),
    .load_accept   (load_accept),
    .decode_start  (decode_start),
    .decode_bank   (decode_bank)
  );

  // Decoder
  ldpc_decoder #(.LANES(LANES)) u_decoder (
    .clk          (clk),
    .reset        (reset_unit[UNIT_DECODER +: DECODER_BRANCHES]),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_bank    (load_bank),
    .load_column  (load_column),
    .load_llr     (load_llr),
    .load_accept  (load_accept),
    .decode_start (decode_start),
    .decode_bank  (decode_bank),
    .bits_write   (bits_write),
    .bits_row     (bits_row),
    .bits_data    (bits_data),
    .held_valid   (held_valid),
    .held_index   (held_index),
    .held_bits    (held_bits)
  );

  // Estimator
  ldpc_estimator u_estimator (
    .clk             (clk),
    .reset           (reset_unit[UNIT_ESTIMATOR]),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_value    (sample_value),
    .codeword_end    (codeword_end),
    .codeword_drop   (codeword_drop),
    .held_valid      (held_valid),
    .held_index      (held_index),
    .held_bits       (held_bits),
    .window_log2     (window_log2),
    .llr_scale       (llr_scale),
    .window_end      (window_end),
    .set_valid       (set_valid),
    .set_coefficient (set_coefficient),
    .target_valid    (target_valid),
    .target_index    (target_index),
    .target_mean     (target_mean),
    .level_mean      (level_mean),
    .level_variance  (level_variance)
  );

  // Configuration and status
  ldpc_config #(.LANES(LANES)) u_config (
    .clk             (clk),
    .reset           (reset_unit[UNIT_CONFIG]),
    .scan_en         (scan_en),
    .packet_valid    (packet_valid),
    .packet_opcode   (packet_header_q[15:8]),
    .packet_address  (packet_header_q[7:0]),
    .packet_data     (packet_data_q),
    .codeword_start  (beat_mapped & beat_first),
    .codeword_final  (beat_final),
    .codeword_drop   (beat_drop),
    .window_end      (window_end),
    .set_valid       (set_valid),
    .set_coefficient (set_coefficient),
    .level_mean      (level_mean),
    .level_variance  (level_variance),
    .reply_full      (reply_full),
    .coefficient     (coefficient),
    .window_log2     (window_log2),
    .llr_scale       (llr_scale),
    .reply_valid     (reply_valid),
    .reply_address   (reply_address),
    .reply_value     (reply_value)
  );

  // Output scheduler
  ldpc_output #(
    .LANES              (LANES),
    .DECODE_START_DELAY (DECODE_START_DELAY)
  ) u_output (
    .clk           (clk),
    .reset         (reset_unit[UNIT_OUTPUT]),
    .scan_en       (scan_en),
    .bits_write    (bits_write),
    .bits_row      (bits_row),
    .bits_data     (bits_data),
    .codeword_end  (codeword_end),
    .reply_valid   (reply_valid),
    .reply_address (reply_address),
    .reply_value   (reply_value),
    .reply_full    (reply_full),
    .dec_valid     (output_valid),
    .dec_kind      (output_kind),
    .dec_last      (output_last),
    .dec_data      (output_data)
  );

endmodule
