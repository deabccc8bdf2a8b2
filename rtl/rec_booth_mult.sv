// ----------------------------------------------------------------------------
// rec_booth_mult.sv    Radix-4 Booth multiplier, 12 x 16 bits
// ----------------------------------------------------------------------------

module rec_booth_mult (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic signed [15:0] coefficient,
  input  logic signed [11:0] word,
  output logic signed [27:0] product
);

  localparam int DIGITS = 8;
  localparam int WIDTH  = 28;

  // Sign extension of the eight rows folds into this constant
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(10923) << 13;

  // ==========================================================================
  // Recoded coefficient
  // ==========================================================================

  logic [16:0]       coefficient_padded;
  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [DIGITS-1:0] next_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  assign coefficient_padded = {coefficient, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic high;
      logic middle;
      logic low;
      high             = coefficient_padded[2*i+2];
      middle           = coefficient_padded[2*i+1];
      low              = coefficient_padded[2*i];
      next_one[i]      = middle ^ low;
      next_two[i]      = (high & ~middle & ~low) | (~high & middle & low);
      next_negative[i] = high & ~(middle & low);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      digit_one      <= '0;
      digit_two      <= '0;
      digit_negative <= '0;
    end else if (load) begin
      digit_one      <= next_one;
      digit_two      <= next_two;
      digit_negative <= next_negative;
    end
  end

  // ==========================================================================
  // Booth selection
  // ==========================================================================

  logic [13:0]      word_single;
  logic [13:0]      word_double;
  logic [WIDTH-1:0] rows [DIGITS+1];

  assign word_single = 14'(word);
  assign word_double = {word[11], word, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [13:0] magnitude;
      logic [13:0] selected;
      magnitude = ({14{digit_one[i]}} & word_single) | ({14{digit_two[i]}} & word_double);
      selected  = magnitude ^ {14{digit_negative[i]}};
      rows[i]   = WIDTH'({~selected[13], selected[12:0]}) << (2 * i);
    end

    // Negation carry-ins sit in the free low bits of the next row
    for (int i = 1; i < DIGITS; i++) begin
      rows[i][2*i-2] = digit_negative[i-1];
    end
    rows[DIGITS] = SIGN_OFFSET + (WIDTH'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2));
  end

  // ==========================================================================
  // Compression to two rows
  // ==========================================================================

  function automatic logic [WIDTH-1:0] carry_save_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry_save_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [WIDTH-1:0] level1_sum   [3];
  logic [WIDTH-1:0] level1_carry [3];
  logic [WIDTH-1:0] level2_sum   [2];
  logic [WIDTH-1:0] level2_carry [2];
  logic [WIDTH-1:0] level3_sum;
  logic [WIDTH-1:0] level3_carry;
  logic [WIDTH-1:0] next_sum_row;
  logic [WIDTH-1:0] next_carry_row;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1_sum[i]   = carry_save_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1_carry[i] = carry_save_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end

    level2_sum[0]   = carry_save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = carry_save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1]   = carry_save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    level2_carry[1] = carry_save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

    level3_sum   = carry_save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry = carry_save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

    next_sum_row   = carry_save_sum(level3_sum, level3_carry, level2_carry[1]);
    next_carry_row = carry_save_carry(level3_sum, level3_carry, level2_carry[1]);
  end

  // ==========================================================================
  // Row registers and final add
  // ==========================================================================

  // The tree leaves no carry below bit 4, so those bits get no register
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:4] carry_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_row   <= '0;
      carry_row <= '0;
    end else begin
      sum_row   <= next_sum_row;
      carry_row <= next_carry_row[WIDTH-1:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= signed'(sum_row + {carry_row, 4'b0});
    end
  end

endmodule
