// Bench model of the estimator for the front-end bench: window ends by the stream rule, sets from a file, fixed levels
module ldpc_estimator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic [7:0]   sample_value,
  input  logic         codeword_end,
  input  logic         codeword_drop,
  input  logic         held_valid,
  input  logic [7:0]   held_index,
  input  logic [2:0]   held_bits,
  input  logic [2:0]   window_log2,
  input  logic [15:0]  llr_scale,
  output logic         window_end,
  output logic         set_valid,
  output logic [15:0]  set_coefficient [12],
  output logic         target_valid,
  output logic [2:0]   target_index,
  output logic [15:0]  target_mean,
  output logic [15:0]  level_mean [8],
  output logic [15:0]  level_variance [8]
);

  logic [15:0] sets [64 * 12];
  logic        leaf;
  int codewords = 0;
  int windows = 0;
  longint cycle = 0;
  longint set_due [$];
  int set_number [$];
  int target_step = 8;
  int target_window = 0;

  // Held samples of the codeword being received, checked by the bench
  logic [7:0] held [$];
  logic [7:0] last_held [$];
  int held_counts [$];

  initial begin
    string path;
    if (!$value$plusargs("sets=%s", path))
      $fatal(1, "estimator model: no +sets file");
    $readmemh(path, sets);
  end

  assign window_end = codeword_end & ((codewords + 1) % (1 << window_log2) == 0);

  for (genvar e = 0; e < 8; e++) begin : g_level
    assign level_mean[e] = 16'(16'h1000 + e);
    assign level_variance[e] = 16'(16'h2000 + e);
  end

  // Reset leaf, one register below the unit register, as in the estimator
  always @(posedge clk)
    leaf <= reset;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    set_valid <= 1'b0;
    target_valid <= 1'b0;

    if (leaf) begin
      codewords <= 0;
      windows <= 0;
      set_due.delete();
      set_number.delete();
      held.delete();
      target_step <= 8;
    end else begin
      if (sample_valid)
        held.push_back(sample_value);
      if (codeword_drop)
        held.delete();
      if (codeword_end) begin
        held_counts.push_back(held.size());
        last_held = held;
        held.delete();
        codewords <= codewords + 1;
        if (window_end) begin
          set_due.push_back(cycle + 2000 + 500 * (windows % 8));
          set_number.push_back(windows);
          windows <= windows + 1;
        end
      end

      if (set_due.size() > 0 && cycle == set_due[0]) begin
        set_valid <= 1'b1;
        for (int k = 0; k < 12; k++)
          set_coefficient[k] <= sets[12 * set_number[0] + k];
        target_window <= set_number[0];
        target_step <= 0;
        void'(set_due.pop_front());
        void'(set_number.pop_front());
      end

      if (target_step < 8) begin
        target_valid <= 1'b1;
        target_index <= 3'(target_step);
        target_mean <= 16'(target_window * 8 + target_step);
        target_step <= target_step + 1;
      end
    end
  end

endmodule
