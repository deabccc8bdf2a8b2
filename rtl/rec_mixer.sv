// ----------------------------------------------------------------------------
// rec_mixer.sv    Complex mixer, rounded and saturated
// ----------------------------------------------------------------------------

module rec_mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,
  input  logic signed [15:0] hb_i,
  input  logic signed [15:0] hb_q,
  input  logic signed [15:0] nco_sin,
  input  logic signed [15:0] nco_cos,
  output logic signed [15:0] mix_i,
  output logic signed [15:0] mix_q
);

  localparam logic signed [32:0] ROUND_HALF = 33'sd16384;

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sample delay
  // ==========================================================================

  // hb_* waits two run cycles for the NCO outputs of the same sample
  logic signed [15:0] delay_i [2];
  logic signed [15:0] delay_q [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delay_i[0] <= '0;
      delay_q[0] <= '0;
      delay_i[1] <= '0;
      delay_q[1] <= '0;
    end else begin
      delay_i[0] <= hb_i;
      delay_q[0] <= hb_q;
      delay_i[1] <= delay_i[0];
      delay_q[1] <= delay_q[0];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Products are split at bit 8 of the NCO word and joined in the sum stage,
  // because a whole 16 x 16 product here left too little timing margin.
  typedef struct packed {
    logic signed [23:0] high;
    logic signed [23:0] low;
  } split_product_t;

  split_product_t i_cos;
  split_product_t q_sin;
  split_product_t i_sin;
  split_product_t q_cos;

  function automatic split_product_t split_multiply(input logic signed [15:0] sample, input logic signed [15:0] factor);
    split_multiply.high = sample * $signed(factor[15:8]);
    split_multiply.low  = sample * $signed({1'b0, factor[7:0]});
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      i_cos <= '0;
      q_sin <= '0;
      i_sin <= '0;
      q_cos <= '0;
    end else begin
      i_cos <= split_multiply(delay_i[1], nco_cos);
      q_sin <= split_multiply(delay_q[1], nco_sin);
      i_sin <= split_multiply(delay_i[1], nco_sin);
      q_cos <= split_multiply(delay_q[1], nco_cos);
    end
  end

  // ==========================================================================
  // Sum, rounding and saturation
  // ==========================================================================

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign sum_i    = (33'(i_cos.high) <<< 8) + 33'(i_cos.low) - (33'(q_sin.high) <<< 8) - 33'(q_sin.low) + ROUND_HALF;
  assign sum_q    = (33'(i_sin.high) <<< 8) + 33'(i_sin.low) + (33'(q_cos.high) <<< 8) + 33'(q_cos.low) + ROUND_HALF;
  assign scaled_i = sum_i[32:15];
  assign scaled_q = sum_q[32:15];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      mix_i <= saturate(scaled_i);
      mix_q <= saturate(scaled_q);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7FFF;
    if (value < -18'sd32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

endmodule
