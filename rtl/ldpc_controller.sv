// Decoder schedule controller.
// Pass 1 of layer g and pass 2 of layer g-1 share fixed port slots of a pass-1 read, a
// pass-2 read and a pass-2 write, with loading cycles between them. A layer switch hands the
// pass-1 state to pass 2 once both passes have drained their lanes. A 69-bit scoreboard marks
// a column from its pass-1 read to its pass-2 write, and a pass-1 read of a marked column waits.
module ldpc_controller
  import ldpc_decoder_pkg::*;
#(
  parameter int LANES = 128,
  parameter int WRITE_COPIES = 144,
  parameter int CHECK_COPIES = 24
) (
  input  logic        clk,
  // Reset leaves, one for each group of registers
  input  logic [7:0]  reset,

  input  logic        decode_start,
  input  logic        decode_bank,

  // Posterior port, for the next edge
  output logic        post_read,
  output logic        post_read_sign,
  output logic        post_write,
  output logic [WRITE_COPIES-1:0] post_write_copies,
  output logic [7:0]  post_address,
  output logic        port_free,

  // Check-state macros, for the next edge
  output logic [1:0]  check_read,
  output logic [1:0]  check_write,
  output logic [1:0][7:0] check_address,
  output logic [1:0][CHECK_COPIES-1:0] check_write_state,

  // Pass-1 block, read at the next edge. Shift, index and first flag hold until the next block.
  output logic        pass1_valid,
  output logic        pass1_lanes,
  output logic [7:0]  pass1_shift,
  output logic [4:0]  pass1_index,
  output logic        pass1_first,
  output logic        pass1_sign,
  output logic        pass1_parity,

  // Pass-2 block, read at the next edge. Shift and index hold until the next block.
  output logic        pass2_valid,
  output logic [7:0]  pass2_shift,
  output logic [4:0]  pass2_index,
  output logic        pass2_sign,
  output logic        pass2_parity,

  // Check state hand-over and state rows
  output logic        state_load,
  output logic [3:0]  state_load_plane,
  output logic        state_zero,
  output logic        state_copy,
  output logic [3:0]  store_plane,

  // Extraction
  output logic        extract_start
);

  localparam int H = Z / LANES;
  localparam int LAST_INDEX = BLOCKS - 1;
  localparam int LAST_LAYER = ITERATIONS * LAYERS - 1;

  // Schedule state
  logic       decoding;
  logic       extracting;
  logic [1:0] phase;
  logic [3:0] slot;
  logic       bank;

  logic       p1_active;
  logic       p1_open;
  logic [5:0] p1_global;
  logic [8:0] p1_index;
  logic [2:0] p1_wait;
  logic       p2_active;
  logic       p2_open;
  logic [5:0] p2_global;
  logic [8:0] p2_index;
  logic [2:0] p2_wait;

  logic       load_active;
  logic [3:0] load_count;
  logic       store_active;
  logic [3:0] store_count;
  logic [1:0] store_hold;

  logic [68:0] scoreboard;

  logic [2:0] pipe_valid;
  logic [6:0] pipe_column [3];
  logic [7:0] pipe_sign_row [3];
  logic [2:0] pipe_parity;
  logic [2:0] pipe_sign_write;

  logic [6:0] extract_column;
  logic [1:0] extract_step;

  schedule_entry p1_rom;
  schedule_entry p2_rom;
  schedule_entry p1_entry;
  schedule_entry p2_entry;

  ldpc_schedule_rom u_rom (
    .pass1_address (p1_index),
    .pass2_address (p2_index),
    .pass1_entry   (p1_rom),
    .pass2_entry   (p2_rom)
  );

  always_ff @(posedge clk) begin
    p1_entry <= p1_rom;
    p2_entry <= p2_rom;
  end

  // Decisions for the next edge
  logic p1_iterating;
  logic p2_iterating;
  logic p2_signs_out;
  logic p1_parity;
  logic p2_parity;
  logic end_decode;
  logic switch_layers;
  logic issue1;
  logic issue2;
  logic write_back;
  logic load_row;
  logic store_row;
  logic extract_read;
  logic start;
  logic next_in_first;
  logic p1_global_parity;

  // Parity of the pass-1 layer while its state loads, before its first entry is current
  assign p1_global_parity = p1_global[0];

  assign p1_iterating = p1_global >= 6'(LAYERS);
  assign p2_iterating = p2_global >= 6'(LAYERS);
  assign p2_signs_out = p2_global < 6'(LAYERS * (ITERATIONS - 1));
  assign p1_parity = p1_entry.layer[0];
  assign p2_parity = p2_entry.layer[0];
  assign start = decode_start && !decoding && !extracting;
  assign next_in_first = p1_global + 6'd1 < 6'(LAYERS);

  assign end_decode = decoding && !p1_active && p2_active && !p2_open && pipe_valid == 3'b000;
  assign switch_layers = decoding && p1_active && !p1_open && !load_active && !store_active
                         && (!p2_active || !p2_open) && p1_wait == 3'd0 && p2_wait == 3'd0;
  assign issue1 = decoding && phase == PHASE_READ1 && p1_active && p1_open && !scoreboard[p1_entry.column];
  assign issue2 = decoding && phase == PHASE_READ2 && p2_active && p2_open;
  assign write_back = decoding && phase == PHASE_WRITE && pipe_valid[2];
  assign load_row = decoding && load_active
                    && !(phase == PHASE_WRITE && pipe_valid[2] && pipe_sign_write[2] && pipe_parity[2] == p1_global_parity);
  assign store_row = decoding && store_active && store_hold == 2'd0 && phase == PHASE_READ1;
  assign extract_read = extracting && extract_step == 2'd0;

  // Layer within its iteration, for the state rows
  logic [5:0] p1_layer_in_iteration;
  logic [5:0] p2_layer_in_iteration;

  always_comb begin
    p1_layer_in_iteration = p1_global;
    if (p1_layer_in_iteration >= 6'd36)
      p1_layer_in_iteration = p1_layer_in_iteration - 6'd36;
    else if (p1_layer_in_iteration >= 6'd24)
      p1_layer_in_iteration = p1_layer_in_iteration - 6'd24;
    else if (p1_layer_in_iteration >= 6'd12)
      p1_layer_in_iteration = p1_layer_in_iteration - 6'd12;
  end

  always_comb begin
    p2_layer_in_iteration = p2_global;
    if (p2_layer_in_iteration >= 6'd36)
      p2_layer_in_iteration = p2_layer_in_iteration - 6'd36;
    else if (p2_layer_in_iteration >= 6'd24)
      p2_layer_in_iteration = p2_layer_in_iteration - 6'd24;
    else if (p2_layer_in_iteration >= 6'd12)
      p2_layer_in_iteration = p2_layer_in_iteration - 6'd12;
  end

  // Phase sequence
  logic [1:0] phase_next;
  logic [3:0] slot_next;

  always_comb begin
    phase_next = phase + 2'd1;
    slot_next = slot;
    if (LANES == 128) begin
      case (phase)
        PHASE_READ1: phase_next = PHASE_READ2;
        PHASE_READ2: phase_next = PHASE_WRITE;
        PHASE_WRITE: begin
          phase_next = slot == 4'd9 ? PHASE_LOAD : PHASE_READ1;
          slot_next = slot == 4'd9 ? 4'd0 : slot + 4'd1;
        end
        default: phase_next = PHASE_READ1;
      endcase
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (reset[0]) begin
      decoding <= 1'b0;
      extracting <= 1'b0;
      phase <= PHASE_READ1;
      slot <= 4'd0;
      bank <= 1'b0;
    end else begin
      if (decoding) begin
        phase <= phase_next;
        slot <= slot_next;
      end
      if (start) begin
        decoding <= 1'b1;
        phase <= PHASE_READ1;
        slot <= 4'd0;
        bank <= decode_bank;
      end
      if (end_decode) begin
        decoding <= 1'b0;
        extracting <= 1'b1;
      end
      if (extracting && extract_step == 2'd3 && extract_column == 7'(ldpc_code_pkg::COLUMNS - 1))
        extracting <= 1'b0;
    end
  end

  // Extraction reads, one column every four cycles. They share the reset leaf of the
  // state rows, because the sequencing leaf is full at 128 lanes.
  always_ff @(posedge clk) begin
    if (reset[3] || end_decode) begin
      extract_column <= 7'd0;
      extract_step <= 2'd0;
    end else if (extracting) begin
      extract_step <= extract_step + 2'd1;
      if (extract_step == 2'd3)
        extract_column <= extract_column + 7'd1;
    end
  end

  // Pass 1
  always_ff @(posedge clk) begin
    if (reset[1]) begin
      p1_active <= 1'b0;
      p1_open <= 1'b0;
      p1_global <= 6'd0;
      p1_index <= 9'd0;
      p1_wait <= 3'd0;
    end else begin
      if (issue1) begin
        p1_index <= p1_index == 9'(LAST_INDEX) ? 9'd0 : p1_index + 9'd1;
        if (p1_entry.last) begin
          p1_open <= 1'b0;
          p1_wait <= 3'(2 + H);
        end
      end else if (p1_wait != 3'd0) begin
        p1_wait <= p1_wait - 3'd1;
      end
      if (load_row && load_count == 4'(STATE_BITS - 1))
        p1_open <= 1'b1;
      if (switch_layers) begin
        if (p1_global == 6'(LAST_LAYER)) begin
          p1_active <= 1'b0;
        end else begin
          p1_global <= p1_global + 6'd1;
          if (next_in_first)
            p1_open <= 1'b1;
        end
      end
      if (start) begin
        p1_active <= 1'b1;
        p1_open <= 1'b1;
        p1_global <= 6'd0;
      end
    end
  end

  // Pass 2 and its write-back two slots after the read
  always_ff @(posedge clk) begin
    if (reset[2]) begin
      p2_active <= 1'b0;
      p2_open <= 1'b0;
      p2_global <= 6'd0;
      p2_index <= 9'd0;
      p2_wait <= 3'd0;
      pipe_valid <= 3'b000;
    end else begin
      if (issue2) begin
        p2_index <= p2_index == 9'(LAST_INDEX) ? 9'd0 : p2_index + 9'd1;
        if (p2_entry.last) begin
          p2_open <= 1'b0;
          p2_wait <= 3'(H);
        end
      end else if (p2_wait != 3'd0) begin
        p2_wait <= p2_wait - 3'd1;
      end
      if (write_back)
        pipe_valid[2] <= 1'b0;
      if (decoding && phase == PHASE_READ2)
        pipe_valid <= {pipe_valid[1:0], issue2};
      if (switch_layers) begin
        p2_active <= 1'b1;
        p2_open <= 1'b1;
        p2_global <= p1_global;
      end
      if (start) begin
        p2_active <= 1'b0;
        p2_open <= 1'b0;
      end
      if (end_decode)
        p2_active <= 1'b0;
    end
  end

  // Old state of the pass-1 layer, new state of the pass-2 layer
  always_ff @(posedge clk) begin
    if (reset[3]) begin
      load_active <= 1'b0;
      load_count <= 4'd0;
      store_active <= 1'b0;
      store_count <= 4'd0;
      store_hold <= 2'd0;
    end else begin
      if (load_row) begin
        load_count <= load_count + 4'd1;
        if (load_count == 4'(STATE_BITS - 1))
          load_active <= 1'b0;
      end
      if (store_row) begin
        store_count <= store_count + 4'd1;
        if (store_count == 4'(STATE_BITS - 1))
          store_active <= 1'b0;
      end else if (store_hold != 2'd0) begin
        store_hold <= store_hold - 2'd1;
      end
      if (switch_layers) begin
        if (p1_global < 6'(LAYERS * (ITERATIONS - 1))) begin
          store_active <= 1'b1;
          store_count <= 4'd0;
          store_hold <= 2'd3;
        end
        if (p1_global != 6'(LAST_LAYER) && !next_in_first) begin
          load_active <= 1'b1;
          load_count <= 4'd0;
        end
      end
    end
  end

  // Scoreboard, three parts on their own reset leaves
  for (genvar part = 0; part < 3; part++) begin : g_scoreboard
    for (genvar c = 23 * part; c < 23 * part + 23; c++) begin : g_column
      always_ff @(posedge clk) begin
        if (reset[4 + part])
          scoreboard[c] <= 1'b0;
        else if (issue1 && p1_entry.column == 7'(c))
          scoreboard[c] <= 1'b1;
        else if (write_back && pipe_column[2] == 7'(c))
          scoreboard[c] <= 1'b0;
      end
    end
  end

  // Write-back pipeline data
  logic [6:0] issue2_column;
  assign issue2_column = p2_entry.column;

  always_ff @(posedge clk) begin
    if (decoding && phase == PHASE_READ2) begin
      pipe_column[0] <= issue2_column;
      pipe_column[1] <= pipe_column[0];
      pipe_column[2] <= pipe_column[1];
      pipe_sign_row[0] <= p2_entry.sign_row;
      pipe_sign_row[1] <= pipe_sign_row[0];
      pipe_sign_row[2] <= pipe_sign_row[1];
      pipe_parity <= {pipe_parity[1:0], p2_parity};
      pipe_sign_write <= {pipe_sign_write[1:0], p2_signs_out};
    end
  end

  // Posterior port command
  logic [6:0] column_next;
  logic [7:0] extract_shift;

  always_comb begin
    column_next = extract_column;
    if (issue1)
      column_next = p1_entry.column;
    else if (issue2)
      column_next = p2_entry.column;
    else if (write_back)
      column_next = pipe_column[2];
  end

  assign extract_shift = 8'(9'd256 - 9'(ldpc_code_pkg::stored_shift(int'(extract_column))));

  always_ff @(posedge clk) begin
    if (reset[7]) begin
      post_read <= 1'b0;
      post_read_sign <= 1'b0;
      post_write <= 1'b0;
      port_free <= 1'b1;
      check_read <= 2'b00;
      check_write <= 2'b00;
      pass1_valid <= 1'b0;
      pass1_lanes <= 1'b0;
      pass1_sign <= 1'b0;
      pass2_valid <= 1'b0;
      pass2_sign <= 1'b0;
      state_load <= 1'b0;
      state_zero <= 1'b0;
      state_copy <= 1'b0;
      extract_start <= 1'b0;
    end else begin
      post_read <= issue1 || issue2;
      post_read_sign <= extract_read;
      post_write <= write_back;
      port_free <= !(issue1 || issue2 || write_back || extract_read);
      pass1_valid <= issue1 || extract_read;
      pass1_lanes <= issue1;
      pass1_sign <= (issue1 && p1_iterating) || load_row || start || (switch_layers && next_in_first);
      pass2_valid <= issue2;
      pass2_sign <= issue2 && p2_iterating;
      state_load <= load_row;
      state_zero <= start || (switch_layers && next_in_first);
      state_copy <= switch_layers;
      extract_start <= extract_read && extract_column == 7'd0;

      for (int x = 0; x < 2; x++) begin
        check_read[x] <= (issue1 && p1_iterating && p1_parity == x[0])
                      || (issue2 && p2_iterating && p2_parity == x[0])
                      || (load_row && p1_global_parity == x[0]);
        check_write[x] <= (write_back && pipe_sign_write[2] && pipe_parity[2] == x[0])
                       || (store_row && p2_global[0] == x[0]);
      end
    end
  end

  // Datapath fields, no reset
  logic [7:0] load_address;
  logic [7:0] store_address;

  assign load_address = 8'(STATE_ROW_BASE) + 8'(STATE_BITS) * 8'(p1_layer_in_iteration[3:1]) + 8'(load_count);
  assign store_address = 8'(STATE_ROW_BASE) + 8'(STATE_BITS) * 8'(p2_layer_in_iteration[3:1]) + 8'(store_count);

  always_ff @(posedge clk) begin
    post_address <= {bank, column_next};
    if (issue1 || extract_read)
      pass1_shift <= extract_read ? extract_shift : p1_entry.shift;
    if (issue1) begin
      pass1_index <= p1_entry.index;
      pass1_first <= p1_entry.first;
    end
    pass1_parity <= load_row ? p1_global_parity : p1_parity;
    if (issue2) begin
      pass2_shift <= p2_entry.shift;
      pass2_index <= p2_entry.index;
    end
    pass2_parity <= p2_parity;
    state_load_plane <= load_count;
    for (int x = 0; x < 2; x++) begin
      if (write_back && pipe_sign_write[2] && pipe_parity[2] == x[0])
        check_address[x] <= pipe_sign_row[2];
      else if (store_row && p2_global[0] == x[0])
        check_address[x] <= store_address;
      else if (load_row && p1_global_parity == x[0])
        check_address[x] <= load_address;
      else if (issue1 && p1_parity == x[0])
        check_address[x] <= p1_entry.sign_row;
      else
        check_address[x] <= p2_entry.sign_row;
    end
  end

  assign store_plane = store_count;

  // Copies of the data selects of the macro write ports
  ldpc_decoder_replica #(.WIDTH(1), .COPIES(WRITE_COPIES)) u_write_select (
    .clk (clk),
    .d   (write_back),
    .q   (post_write_copies)
  );

  for (genvar x = 0; x < 2; x++) begin : g_check_select
    logic store_here;

    assign store_here = store_row && p2_global[0] == x[0];

    ldpc_decoder_replica #(.WIDTH(1), .COPIES(CHECK_COPIES)) u_state_select (
      .clk (clk),
      .d   (store_here),
      .q   (check_write_state[x])
    );
  end

  // Pass 2 opens every layer at the first block of its order
  logic p2_fresh;

  always_ff @(posedge clk) begin
    if (reset[2])
      p2_fresh <= 1'b0;
    else if (switch_layers)
      p2_fresh <= 1'b1;
    else if (issue2)
      p2_fresh <= 1'b0;
  end

  // Scoreboard rule: a pass-1 read never meets a marked column, a write always clears one
  always_ff @(posedge clk) begin
    if (!reset[0]) begin
      assert (!issue2 || p2_entry.first == p2_fresh)
        else $error("ldpc_controller: pass 2 out of step with its layer at column %0d", p2_entry.column);
      assert (!(issue1 && scoreboard[p1_entry.column]))
        else $error("ldpc_controller: pass-1 read of marked column %0d", p1_entry.column);
      assert (!write_back || scoreboard[pipe_column[2]])
        else $error("ldpc_controller: write of column %0d clears no mark", pipe_column[2]);
      assert (!(load_row && issue1))
        else $error("ldpc_controller: state load meets a pass-1 read");
      assert (!(decode_start && (decoding || extracting)))
        else $error("ldpc_controller: decode_start while busy");
    end
  end

endmodule
