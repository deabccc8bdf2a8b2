// ----------------------------------------------------------------------------
// rec_xover_fir.sv    Transposed symmetric crossover FIR
// ----------------------------------------------------------------------------

module rec_xover_fir #(
  parameter int TAPS = 24
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   run,
  input  logic                   scan_en,
  input  logic signed [11:0]     port_word,
  input  logic                   port_commit,
  input  logic [TAPS/2*16-1:0]   coef_shadow,
  output logic signed [15:0]     fir_word,
  output logic                   fir_clip,
  output logic                   fir_commit
);

  localparam int HALF          = TAPS / 2;
  localparam int PRODUCT_WIDTH = 28;
  localparam int CHAIN_WIDTH   = 33;
  localparam int ACC_WIDTH     = 27 + $clog2(TAPS + 1);

  initial begin
    assert (TAPS % 2 == 0 && TAPS >= 8 && TAPS <= 32);
  end

  // ==========================================================================
  // Run-cycle clock
  // ==========================================================================

  logic run_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic signed [PRODUCT_WIDTH-1:0] products [HALF];

  for (genvar j = 0; j < HALF; j++) begin : g_mult
    rec_booth_mult u_mult (
      .clk         (run_clk),
      .rst         (rst),
      .load        (port_commit),
      .coefficient (coef_shadow[16*j +: 16]),
      .word        (port_word),
      .product     (products[j])
    );
  end

  // ==========================================================================
  // Transposed adder chain
  // ==========================================================================

  // Tap k adds its product to tap k+1 delayed by two words, so each node
  // keeps a sum register and one delay register. Node k holds the sum of
  // TAPS-k products and is sized for it.
  logic signed [CHAIN_WIDTH-1:0] chain_delayed [TAPS+1];

  assign chain_delayed[TAPS] = '0;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    localparam int WIDTH      = 27 + $clog2(TAPS - k + 1);
    localparam int MULTIPLIER = (k < HALF) ? k : TAPS - 1 - k;

    logic signed [WIDTH-1:0] node_sum;
    logic signed [WIDTH-1:0] node_delayed;

    always_ff @(posedge run_clk) begin
      if (rst) begin
        node_sum     <= '0;
        node_delayed <= '0;
      end else begin
        node_sum     <= WIDTH'(products[MULTIPLIER]) + WIDTH'(chain_delayed[k+1]);
        node_delayed <= node_sum;
      end
    end

    assign chain_delayed[k] = CHAIN_WIDTH'(node_delayed);
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  logic signed [ACC_WIDTH-1:0]  acc;
  logic signed [ACC_WIDTH:0]    acc_offset;
  logic signed [ACC_WIDTH-15:0] rounded;
  logic                         overflow;
  logic signed [15:0]           saturated;

  assign acc        = g_tap[0].node_sum;
  assign acc_offset = (ACC_WIDTH + 1)'(acc) + (ACC_WIDTH + 1)'(1 << 14);
  assign rounded    = acc_offset[ACC_WIDTH:15];
  assign overflow   = (rounded > 32767) || (rounded < -32768);
  assign saturated  = overflow ? {rounded[ACC_WIDTH-15], {15{~rounded[ACC_WIDTH-15]}}} : rounded[15:0];

  always_ff @(posedge run_clk) begin
    if (rst) begin
      fir_word <= '0;
      fir_clip <= 1'b0;
    end else begin
      fir_word <= saturated;
      fir_clip <= overflow;
    end
  end

  // ==========================================================================
  // Commit marker
  // ==========================================================================

  logic [2:0] commit_pipe;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      commit_pipe <= '0;
      fir_commit  <= 1'b0;
    end else begin
      commit_pipe <= {commit_pipe[1:0], port_commit};
      fir_commit  <= commit_pipe[2];
    end
  end

endmodule
