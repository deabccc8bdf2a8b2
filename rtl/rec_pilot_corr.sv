// ----------------------------------------------------------------------------
// rec_pilot_corr.sv    Pilot NCO, rotation and integrate-and-dump
// ----------------------------------------------------------------------------

module rec_pilot_corr (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,
  input  logic        [15:0] fir_word,
  input  logic               word_is_q,
  input  logic               commit,
  input  logic        [31:0] cfg_freq,
  input  logic        [31:0] correction,
  input  logic               window_end,
  input  logic               window_dump,
  output logic               dump_valid,
  output logic signed [25:0] dump_real,
  output logic signed [25:0] dump_imag
);

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Pilot NCO
  // ==========================================================================

  logic [31:0] freq;
  logic [31:0] step_freq;
  logic [31:0] base;
  logic [31:0] phase;
  logic [9:0]  phase_top;

  // The commit sample already steps with the new frequency
  assign step_freq = commit ? cfg_freq : freq;
  assign phase     = base + correction;

  // Phase of sample s is formed with the I word of sample s - 1
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      freq      <= '0;
      base      <= '0;
      phase_top <= '0;
    end else begin
      if (commit) begin
        freq <= cfg_freq;
      end
      if (word_is_q) begin
        base <= base + step_freq;
      end else begin
        phase_top <= phase[31:22];
      end
    end
  end

  // ==========================================================================
  // Sine and cosine
  // ==========================================================================

  logic [1:0]         quadrant;
  logic [7:0]         address_forward;
  logic [7:0]         address_mirror;
  logic [7:0]         address;
  logic               negative;
  logic [14:0]        magnitude;
  logic signed [15:0] table_value;
  logic signed [15:0] sine_early;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign quadrant        = phase_top[9:8];
  assign address_forward = phase_top[7:0];
  assign address_mirror  = ~phase_top[7:0];

  // One table serves both values: sine in the Q cycle, cosine in the I cycle
  always_comb begin
    if (word_is_q) begin
      address  = quadrant[0] ? address_mirror : address_forward;
      negative = quadrant[1];
    end else begin
      address  = quadrant[0] ? address_forward : address_mirror;
      negative = quadrant[1] ^ quadrant[0];
    end
  end

  rec_sine_table_pilot u_table (
    .address   (address),
    .magnitude (magnitude)
  );

  assign table_value = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sine_early <= '0;
      sine       <= '0;
      cosine     <= '0;
    end else if (word_is_q) begin
      sine_early <= table_value;
    end else begin
      sine   <= sine_early;
      cosine <= table_value;
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Radix-4 Booth rows of a 16 x 16 product, compressed to a sum row and a
  // carry row. The final add waits for the next stage to meet 714 ps.
  function automatic logic [63:0] product_rows(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier
  );
    logic [31:0] rows [9];
    logic [31:0] extended;
    logic [2:0]  digit;
    logic [31:0] level1 [6];
    logic [31:0] level2 [4];
    logic [31:0] level3 [3];
    logic [31:0] sum_row;
    logic [31:0] carry_row;

    extended = 32'(signed'(multiplicand));
    rows[8]  = '0;
    for (int index = 0; index < 8; index++) begin
      digit = {multiplier[2 * index + 1], multiplier[2 * index], (index == 0) ? 1'b0 : multiplier[2 * index - 1]};
      case (digit)
        3'b001, 3'b010 : rows[index] = extended;
        3'b011         : rows[index] = extended << 1;
        3'b100         : rows[index] = ~(extended << 1);
        3'b101, 3'b110 : rows[index] = ~extended;
        default        : rows[index] = '0;
      endcase
      rows[index] = rows[index] << (2 * index);
      rows[8][2 * index] = (digit == 3'b100) || (digit == 3'b101) || (digit == 3'b110);
    end

    for (int group = 0; group < 3; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = carry_save(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {carry_row, sum_row} = carry_save(level3[0], level3[1], level3[2]);

    return {carry_row, sum_row};
  endfunction

  function automatic logic [63:0] carry_save(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    logic [31:0] sum_row;
    logic [31:0] carry_row;

    sum_row   = first ^ second ^ third;
    carry_row = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry_row, sum_row};
  endfunction

  logic signed [15:0] word;
  logic [63:0]        rows_cos;
  logic [63:0]        rows_sin;
  logic [31:0]        held_cos;
  logic [31:0]        held_sin;
  logic [63:0]        real_rows;
  logic [63:0]        imag_rows;
  logic [31:0]        sum_real_full;
  logic [31:0]        sum_imag_full;
  logic signed [16:0] rotated_real;
  logic signed [16:0] rotated_imag;

  // I products wait one cycle for the Q products of the same sample
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word     <= '0;
      rows_cos <= '0;
      rows_sin <= '0;
      held_cos <= '0;
      held_sin <= '0;
    end else begin
      word     <= fir_word;
      rows_cos <= product_rows(word, cosine);
      rows_sin <= product_rows(word, sine);
      if (!word_is_q) begin
        held_cos <= rows_cos[63:32] + rows_cos[31:0];
        held_sin <= rows_sin[63:32] + rows_sin[31:0];
      end
    end
  end

  // Real: I cos + Q sin. Imaginary: Q cos - I sin, with the negation as
  // an inverted row and a carry in.
  assign real_rows     = carry_save(held_cos, rows_sin[31:0], rows_sin[63:32]);
  assign imag_rows     = carry_save(~held_sin, rows_cos[31:0], rows_cos[63:32]);
  assign sum_real_full = real_rows[63:32] + real_rows[31:0] + 32'd16384;
  assign sum_imag_full = imag_rows[63:32] + imag_rows[31:0] + 32'd16385;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rotated_real <= '0;
      rotated_imag <= '0;
    end else if (word_is_q) begin
      rotated_real <= sum_real_full[31:15];
      rotated_imag <= sum_imag_full[31:15];
    end
  end

  // ==========================================================================
  // Integrate and dump
  // ==========================================================================

  logic [2:0]         end_delay;
  logic [2:0]         dump_delay;
  logic signed [25:0] sum_real;
  logic signed [25:0] sum_imag;
  logic signed [25:0] next_real;
  logic signed [25:0] next_imag;

  assign next_real = sum_real + 26'(rotated_real);
  assign next_imag = sum_imag + 26'(rotated_imag);

  // Window flags follow the sample down the rotation pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      end_delay  <= '0;
      dump_delay <= '0;
    end else begin
      end_delay  <= {end_delay[1:0], window_end};
      dump_delay <= {dump_delay[1:0], window_dump};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_real   <= '0;
      sum_imag   <= '0;
      dump_valid <= 1'b0;
      dump_real  <= '0;
      dump_imag  <= '0;
    end else begin
      dump_valid <= dump_delay[2];
      if (!word_is_q) begin
        sum_real <= end_delay[2] ? '0 : next_real;
        sum_imag <= end_delay[2] ? '0 : next_imag;
      end
      if (dump_delay[2]) begin
        dump_real <= next_real;
        dump_imag <= next_imag;
      end
    end
  end

endmodule
