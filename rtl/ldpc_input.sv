// Input interface of the sample stream.
// It qualifies each captured beat, separates control packets from sample beats and counts the
// sample beats of a codeword, dropping a codeword whose smp_last is not on its last beat. Around
// the last beat it lowers smp_ready so that nothing follows that beat, then holds smp_ready low for
// the throttle period, and it taps every 128th sample of the codeword for the estimator.
module ldpc_input
  import ldpc_code_pkg::TRANSMITTED_BITS;
(
  input  logic        clk,
  input  logic        reset,

  // port capture registers
  input  logic        capture_valid,
  input  logic        capture_accept,
  input  logic        capture_kind,
  input  logic        capture_last,
  input  logic [7:0]  capture_sample,
  input  logic        ready,

  // beat in the capture registers
  output logic        beat_mapped,
  output logic        beat_first,
  output logic        beat_final,
  output logic        beat_drop,
  output logic [6:0]  beat_column,
  output logic [4:0]  beat_offset,
  output logic        beat_bank,
  output logic        packet_valid,

  output logic        ready_hold,

  // held samples and codeword events
  output logic        sample_valid,
  output logic [7:0]  sample_value,
  output logic        codeword_end,
  output logic        codeword_drop,
  output logic        codeword_bank
);

  localparam int BEATS = TRANSMITTED_BITS / 8;
  localparam int THROTTLE_CYCLES = 3840;

  logic [1:0]  leaf;
  logic [11:0] beat_count;
  logic        count_final;
  logic        discarding;
  logic        bank;
  logic        sample_beat;
  logic [11:0] throttle_count;

  ldpc_reset_buffer #(.LEAVES(2)) u_reset (
    .clk       (clk),
    .reset_in  (reset),
    .reset_out (leaf)
  );

  // Beat classification
  assign sample_beat = capture_valid & capture_accept & ~capture_kind;
  assign packet_valid = capture_valid & capture_accept & capture_kind;
  assign count_final = beat_count == 12'(BEATS - 1);

  assign beat_mapped = sample_beat & ~discarding;
  assign beat_first = beat_count == '0;
  assign beat_final = beat_mapped & capture_last & count_final;
  assign beat_drop = beat_mapped & (capture_last ^ count_final);
  assign beat_column = beat_count[11:5];
  assign beat_offset = beat_count[4:0];
  assign beat_bank = bank;

  // Codeword framing
  always_ff @(posedge clk) begin
    if (leaf[0]) begin
      beat_count <= '0;
      discarding <= 1'b0;
      bank <= 1'b0;
    end else if (sample_beat) begin
      if (discarding) begin
        if (capture_last)
          discarding <= 1'b0;
      end else if (capture_last | count_final) begin
        beat_count <= '0;
        discarding <= ~capture_last;
        if (capture_last)
          bank <= bank ^ count_final;
      end else begin
        beat_count <= beat_count + 12'd1;
      end
    end
  end

  // Hold around the last beat and throttle after a good codeword. The registered smp_ready cannot
  // react to a last beat in time, so after beat 2,159 it is lowered for one edge and then offered
  // only on every second edge until the last beat comes. Each offer is followed by a low edge,
  // which is the first throttle edge when the offer was taken. While the leaves are asserted the
  // framing and throttle state is about to be cleared, so it holds nothing back: smp_ready, loaded
  // on the leaves' last edge, then reads the state that the leaves leave behind.
  assign ready_hold = ~leaf[0] & ~leaf[1]
                      & (beat_final | (beat_mapped & (beat_count == 12'(BEATS - 2)))
                         | (count_final & ~discarding & ready) | (throttle_count != '0));

  always_ff @(posedge clk) begin
    if (leaf[1])
      throttle_count <= '0;
    else if (beat_final)
      throttle_count <= 12'(THROTTLE_CYCLES - 2);
    else if (throttle_count != '0)
      throttle_count <= throttle_count - 12'd1;
  end

  // Held samples and codeword events
  always_ff @(posedge clk) begin
    if (leaf[1]) begin
      sample_valid <= 1'b0;
      codeword_end <= 1'b0;
      codeword_drop <= 1'b0;
    end else begin
      sample_valid <= beat_mapped & ~beat_drop & (beat_count[3:0] == 4'd0);
      codeword_end <= beat_final;
      codeword_drop <= beat_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_mapped)
      sample_value <= capture_sample;
    if (beat_final)
      codeword_bank <= bank;
  end

endmodule
