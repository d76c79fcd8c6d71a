// One mapper evaluation, from the sliced sample to its saturated 4-bit LLR.
// Stage 2 selects the context's coefficients, forms the radix-4 Booth partial products of A y^2 and
// B y 2^8 beside C 2^12, and reduces these 13 rows in carry-save form to four. Stage 3 reduces them
// to two, adds them into the 32-bit accumulator (units of 2^-20 LLR, offset by the rounding half)
// and registers the LLR, rounded to nearest with ties away from zero and saturated to -7..7.
module ldpc_mapper_lane (
  input  logic               clk,
  input  logic signed [7:0]  sample_s1,
  input  logic [14:0]        square_s1,
  input  logic [3:0]         select_a_s1,
  input  logic [3:0]         select_b_s1,
  input  logic [3:0]         select_c_s1,
  input  logic [15:0]        coefficient [12],
  output logic signed [3:0]  llr
);

  localparam int ROWS = 13;
  localparam int KEPT = 4;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  // Rows 1 to 12 enter with their sign bit inverted, and row 0 with its sign extended as ~s s s.
  // The constant that pays back 2^msb of each and adds the rounding half has no bit below 20, so
  // it fills the free upper bits of row 0 and needs no row of its own.
  function automatic logic [31:0] constant_bits();
    logic [31:0] total;
    total = (32'd1 << 19) - (32'd1 << 18);
    for (int j = 1; j < 8; j++)
      total = total - (32'd1 << (16 + 2 * j));
    for (int j = 0; j < 4; j++)
      total = total - (32'd1 << (24 + 2 * j));
    total = total - (32'd1 << 27);
    return total;
  endfunction

  localparam logic [31:0] CONSTANT_BITS = constant_bits();

  function automatic digit_t booth(logic high, logic middle, logic low);
    digit_t digit;
    digit.negative = high;
    digit.one = middle ^ low;
    digit.two = (high & ~middle & ~low) | (~high & middle & low);
    return digit;
  endfunction

  // d M as 17 bits, complemented when d is negative
  function automatic logic [16:0] partial(digit_t digit, logic [15:0] multiplicand);
    logic [16:0] wide;
    logic [16:0] magnitude;
    wide = {multiplicand[15], multiplicand};
    magnitude = ({17{digit.one}} & wide) | ({17{digit.two}} & (wide << 1));
    return magnitude ^ {17{digit.negative}};
  endfunction

  logic [15:0] coefficient_a;
  logic [15:0] coefficient_b;
  logic [15:0] coefficient_c;
  logic [15:0] square_extended;
  logic [8:0]  sample_extended;
  digit_t      square_digit [8];
  digit_t      sample_digit [4];

  logic [ROWS-1:0][31:0] row;
  logic [KEPT-1:0][31:0] partial_rows;
  logic [KEPT-1:0][31:0] partial_rows_s2;
  logic [1:0][31:0]      final_rows;
  logic [31:0]           accumulator;

  logic signed [11:0]    whole;
  logic                  tie_down;
  logic signed [3:0]     rounded;

  // Kept so that its flops take the stage name and not that of the slice's LLR wire
  (* keep *) logic signed [3:0] llr_s3;

  // Context select, one-hot
  always_comb begin
    coefficient_a = '0;
    coefficient_b = '0;
    coefficient_c = '0;
    for (int c = 0; c < 4; c++) begin
      coefficient_a |= {16{select_a_s1[c]}} & coefficient[3 * c];
      coefficient_b |= {16{select_b_s1[c]}} & coefficient[3 * c + 1];
      coefficient_c |= {16{select_c_s1[c]}} & coefficient[3 * c + 2];
    end
  end

  // Booth digits of y^2 (unsigned, 15 bits) and of y (signed, 8 bits)
  assign square_extended = {1'b0, square_s1};
  assign sample_extended = {sample_s1, 1'b0};

  for (genvar j = 0; j < 8; j++) begin : g_square_digit
    if (j == 0) begin : g_first
      assign square_digit[j] = booth(square_extended[1], square_extended[0], 1'b0);
    end else begin : g_next
      assign square_digit[j] = booth(square_extended[2 * j + 1], square_extended[2 * j], square_extended[2 * j - 1]);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_sample_digit
    assign sample_digit[j] = booth(sample_extended[2 * j + 2], sample_extended[2 * j + 1], sample_extended[2 * j]);
  end

  // Rows of A y^2 + B y 2^8 + C 2^12 + 2^19
  // The +1 that completes the negation of a row goes into the empty low bits of the next row of
  // its product. The top digit of y^2 is never negative, and the one of the last B row is added
  // as two halves at bit 13, where rows 7 and 11 are still empty.
  always_comb begin
    logic [16:0] term;
    logic [3:0]  negative_b;
    term = partial(square_digit[0], coefficient_a);
    row[0] = CONSTANT_BITS | 32'({~term[16], term[16], term});
    for (int j = 1; j < 8; j++) begin
      term = partial(square_digit[j], coefficient_a);
      row[j] = (32'({~term[16], term[15:0]}) << (2 * j)) | (32'(square_digit[j - 1].negative) << (2 * j - 2));
    end
    for (int j = 0; j < 4; j++) begin
      term = partial(sample_digit[j], coefficient_b);
      negative_b[j] = sample_digit[j].negative;
      row[8 + j] = 32'({~term[16], term[15:0]}) << (8 + 2 * j);
      if (j > 0)
        row[8 + j][6 + 2 * j] = negative_b[j - 1];
    end
    row[7][13] = negative_b[3];
    row[11][13] = negative_b[3];
    row[12] = 32'({~coefficient_c[15], coefficient_c[14:0]}) << 12;
  end

  // Stage 2: reduce to four rows
  ldpc_carry_save #(
    .WIDTH    (32),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (KEPT)
  ) u_reduce (
    .rows_in  (row),
    .rows_out (partial_rows)
  );

  always_ff @(posedge clk)
    partial_rows_s2 <= partial_rows;

  // Stage 3: reduce to two rows, add and round
  ldpc_carry_save #(
    .WIDTH    (32),
    .ROWS_IN  (KEPT),
    .ROWS_OUT (2)
  ) u_final (
    .rows_in  (partial_rows_s2),
    .rows_out (final_rows)
  );

  assign accumulator = final_rows[0] + final_rows[1];

  // The accumulator holds acc + 2^19, so its top bits are the rounded value except at a negative
  // tie, which must round down to move away from zero
  assign whole = accumulator[31:20];
  assign tie_down = (accumulator[19:0] == '0) & (whole <= 12'sd0);

  always_comb begin
    if (whole >= 12'sd7)
      rounded = 4'sd7;
    else if (whole <= -12'sd7)
      rounded = -4'sd7;
    else
      rounded = whole[3:0] - 4'(tie_down);
  end

  always_ff @(posedge clk)
    llr_s3 <= rounded;

  assign llr = llr_s3;

endmodule
