// Level estimator. Held samples of the codeword being received are stored as their bins, and
// once the decoder returns their decoded bits they are binned into the histogram memory, one
// every four cycles. At the end of a window the histogram is swept and cleared context by
// context, the derivation turns each context into a mean and variance, the means leave as
// eight targets and the mapper coefficients follow as one set.
module ldpc_estimator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sample_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  sample_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        codeword_end,
  input  logic        codeword_drop,
  input  logic        held_valid,
  input  logic [7:0]  held_index,
  input  logic [2:0]  held_bits,
  input  logic [2:0]  window_log2,
  input  logic [15:0] llr_scale,
  output logic        window_end,
  output logic        set_valid,
  output logic [15:0] set_coefficient [12],
  output logic        target_valid,
  output logic [2:0]  target_index,
  output logic [15:0] target_mean,
  output logic [15:0] level_mean [8],
  output logic [15:0] level_variance [8]
);

  localparam logic [7:0] HELD = 8'd135;

  logic [21:0] reset_leaf;
  logic        store_clk;
  logic        datapath_clk;
  logic        store_enable;
  logic        datapath_enable;

  logic        receive_slot;
  logic [7:0]  receive_count;
  logic [1:0]  slot_full;
  logic [1:0]  slot_window;
  logic [6:0]  codeword_count;
  logic        bin_slot;
  logic [7:0]  bin_index;
  logic [7:0]  bits_count;
  logic        sweep_request;
  logic        target_active;
  logic [2:0]  target_count;

  logic [15:0] slot_scale [2];
  logic [2:0]  decoded_bits [135];
  logic [15:0] window_scale;

  logic [6:0]  window_mask;
  logic        window_last;
  logic        store_write;
  logic [6:0]  stored_bin;
  logic [6:0]  stored_bin_out;
  logic        bin_valid;
  logic        bin_accept;
  logic        codeword_binned;
  logic        sweep_accept;
  logic        histogram_busy;
  logic        level_ready;
  logic        level_start;
  logic [2:0]  level_context;
  logic [22:0] level_count;
  logic [29:0] level_first;
  logic [34:0] level_second;
  logic        derivation_busy;
  logic        levels_done;
  logic        memory_read;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  ldpc_reset_buffer #(
    .LEAVES (22)
  ) u_reset (
    .clk       (clk),
    .reset_in  (reset),
    .reset_out (reset_leaf)
  );

  // Clock gates, open throughout reset
  assign store_enable = sample_valid || codeword_end || reset_leaf[0];
  assign datapath_enable = histogram_busy || derivation_busy || held_valid || codeword_binned || reset_leaf[0];

  ldpc_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  ldpc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Window end with the codeword whose count has its low WINDOW_LOG2 bits all ones
  assign window_mask = 7'((8'd1 << window_log2) - 8'd1);
  assign window_last = (codeword_count & window_mask) == window_mask;
  assign window_end = codeword_end && window_last;

  // Receiving side
  assign store_write = sample_valid && receive_count < HELD;
  assign stored_bin = {!sample_value[7], sample_value[6:1]};

  always_ff @(posedge clk) begin
    if (reset_leaf[0]) begin
      receive_slot <= 1'b0;
      receive_count <= '0;
      slot_window <= '0;
      codeword_count <= '0;
    end else begin
      if (store_write)
        receive_count <= receive_count + 8'd1;
      if (codeword_end || codeword_drop)
        receive_count <= '0;
      if (codeword_end) begin
        receive_slot <= !receive_slot;
        slot_window[receive_slot] <= window_last;
        codeword_count <= codeword_count + 7'd1;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (codeword_end)
      slot_scale[receive_slot] <= llr_scale;
  end

  ldpc_estimator_store u_store (
    .clk         (store_clk),
    .write       (store_write),
    .write_slot  (receive_slot),
    .write_index (receive_count),
    .write_bin   (stored_bin),
    .read_slot   (bin_slot),
    .read_index  (bin_index),
    .read_bin    (stored_bin_out)
  );

  // Binning side: a sample waits for its decoded bits
  assign bin_valid = slot_full[bin_slot] && bin_index < bits_count && bin_index < HELD;
  assign codeword_binned = slot_full[bin_slot] && bin_index == HELD;

  always_ff @(posedge clk) begin
    if (reset_leaf[1]) begin
      slot_full <= '0;
      bin_slot <= 1'b0;
      bin_index <= '0;
      bits_count <= '0;
      sweep_request <= 1'b0;
    end else begin
      if (held_valid)
        bits_count <= held_index + 8'd1;
      if (bin_accept)
        bin_index <= bin_index + 8'd1;
      if (codeword_binned) begin
        slot_full[bin_slot] <= 1'b0;
        bin_slot <= !bin_slot;
        bin_index <= '0;
        bits_count <= '0;
        if (slot_window[bin_slot])
          sweep_request <= 1'b1;
      end
      if (codeword_end)
        slot_full[receive_slot] <= 1'b1;
      if (sweep_accept)
        sweep_request <= 1'b0;
    end
  end

  // The throttle keeps a codeword's bits away from the previous codeword's binning
  // Each rule is masked by the leaves that reset the state that it reads.
  always_ff @(posedge clk) begin
    assert (reset_leaf[0] || reset_leaf[1] || !(codeword_end && slot_full[receive_slot]))
      else $error("ldpc_estimator: codeword end with both held-sample slots full");
    assert (reset_leaf[1] || !(held_valid && (codeword_binned || !slot_full[bin_slot])))
      else $error("ldpc_estimator: decoded bits with no codeword waiting for them");
    assert (reset_leaf[1] || !(held_valid && held_index == '0 && bits_count != '0))
      else $error("ldpc_estimator: decoded bits of a codeword before the previous one is binned");
  end

  always_ff @(posedge datapath_clk) begin
    if (held_valid)
      decoded_bits[held_index] <= held_bits;
    if (codeword_binned && slot_window[bin_slot])
      window_scale <= slot_scale[bin_slot];
  end

  ldpc_estimator_histogram u_histogram (
    .clk               (clk),
    .datapath_clk      (datapath_clk),
    .reset             (reset_leaf[2]),
    .bin_valid         (bin_valid),
    .bin_value         (stored_bin_out),
    .bin_context       (decoded_bits[bin_index]),
    .bin_accept        (bin_accept),
    .sweep_request     (sweep_request),
    .sweep_accept      (sweep_accept),
    .level_ready       (level_ready),
    .level_start       (level_start),
    .level_context     (level_context),
    .level_count       (level_count),
    .level_first       (level_first),
    .level_second      (level_second),
    .busy              (histogram_busy),
    .memory_read       (memory_read),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data)
  );

  ldpc_sram_256x64 u_h (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (memory_read),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  ldpc_estimator_derivation u_derivation (
    .clk             (clk),
    .datapath_clk    (datapath_clk),
    .reset_control   (reset_leaf[5:4]),
    .reset_level     (reset_leaf[21:6]),
    .level_start     (level_start),
    .level_context   (level_context),
    .level_count     (level_count),
    .level_first     (level_first),
    .level_second    (level_second),
    .llr_scale       (window_scale),
    .level_ready     (level_ready),
    .busy            (derivation_busy),
    .levels_done     (levels_done),
    .set_valid       (set_valid),
    .set_coefficient (set_coefficient),
    .level_mean      (level_mean),
    .level_variance  (level_variance)
  );

  // Targets on consecutive edges once every level is in
  always_ff @(posedge clk) begin
    if (reset_leaf[3]) begin
      target_active <= 1'b0;
      target_count <= '0;
      target_valid <= 1'b0;
    end else begin
      target_valid <= target_active;
      if (levels_done)
        target_active <= 1'b1;
      if (target_active) begin
        target_count <= target_count + 3'd1;
        if (target_count == 3'd7)
          target_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (target_active) begin
      target_index <= target_count;
      target_mean <= level_mean[target_count];
    end
  end

endmodule
