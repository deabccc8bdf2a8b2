// ----------------------------------------------------------------------------
// rec_band_sum.sv    Band sum, output register and output valid
// ----------------------------------------------------------------------------

module rec_band_sum #(
  parameter int LATENCY_FILL = 18
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,
  input  logic signed [15:0] lane0_mix_i,
  input  logic signed [15:0] lane0_mix_q,
  input  logic signed [15:0] lane1_mix_i,
  input  logic signed [15:0] lane1_mix_q,
  input  logic [8:0]         delay0,
  input  logic [8:0]         delay1,
  output logic               rp_valid,
  output logic signed [15:0] rp_i,
  output logic signed [15:0] rp_q
);

  localparam int FILL_MAX    = LATENCY_FILL + 2 * 511;
  localparam int COUNT_WIDTH = $clog2(FILL_MAX + 1) + 1;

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
  // Sum and output registers
  // ==========================================================================

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic signed [16:0] total_i;
  logic signed [16:0] total_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  assign total_i = 17'(lane0_mix_i) + 17'(lane1_mix_i);
  assign total_q = 17'(lane0_mix_q) + 17'(lane1_mix_q);

  always_ff @(posedge run_clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
      rp_i  <= '0;
      rp_q  <= '0;
    end else begin
      sum_i <= saturate(total_i);
      sum_q <= saturate(total_q);
      rp_i  <= sum_i;
      rp_q  <= sum_q;
    end
  end

  // ==========================================================================
  // Pipeline fill
  // ==========================================================================

  // The count includes the current run cycle and stops once the pipeline
  // is full, because the flag is sticky until reset.
  logic [COUNT_WIDTH-1:0] run_count;
  logic [COUNT_WIDTH-1:0] fill_needed;
  logic [8:0]             delay_max;
  logic                   filled;
  logic                   reached;

  assign delay_max   = (delay0 > delay1) ? delay0 : delay1;
  assign fill_needed = COUNT_WIDTH'(LATENCY_FILL) + COUNT_WIDTH'({delay_max, 1'b0});
  assign reached     = filled || (run_count + 1'b1 >= fill_needed);

  always_ff @(posedge run_clk) begin
    if (rst) begin
      run_count <= '0;
      filled    <= 1'b0;
    end else if (!filled) begin
      run_count <= run_count + 1'b1;
      filled    <= reached;
    end
  end

  // Valid runs on the free clock so that it drops in the first gap cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= 1'b0;
    end else begin
      rp_valid <= run && reached;
    end
  end

endmodule
