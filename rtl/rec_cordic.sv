// ----------------------------------------------------------------------------
// rec_cordic.sv    Sequential vectoring CORDIC, one iteration per cycle
// ----------------------------------------------------------------------------

module rec_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [25:0] vector_x,
  input  logic signed [25:0] vector_y,
  output logic               done,
  output logic        [15:0] phase
);

  logic gated_clk;

  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Arctangent table
  // ==========================================================================

  logic [3:0]  iteration;
  logic [15:0] arctangent;

  always_comb begin
    case (iteration)
      4'd0    : arctangent = 16'd8192;
      4'd1    : arctangent = 16'd4836;
      4'd2    : arctangent = 16'd2555;
      4'd3    : arctangent = 16'd1297;
      4'd4    : arctangent = 16'd651;
      4'd5    : arctangent = 16'd326;
      4'd6    : arctangent = 16'd163;
      4'd7    : arctangent = 16'd81;
      4'd8    : arctangent = 16'd41;
      4'd9    : arctangent = 16'd20;
      4'd10   : arctangent = 16'd10;
      4'd11   : arctangent = 16'd5;
      4'd12   : arctangent = 16'd3;
      4'd13   : arctangent = 16'd1;
      4'd14   : arctangent = 16'd1;
      default : arctangent = 16'd0;
    endcase
  end

  // ==========================================================================
  // Iteration
  // ==========================================================================

  logic signed [27:0] x;
  logic signed [27:0] y;
  logic signed [27:0] x_start;
  logic signed [27:0] y_start;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic               busy;

  // Left half-plane vectors are turned by 180 degrees first
  assign x_start = vector_x[25] ? -28'(vector_x) : 28'(vector_x);
  assign y_start = vector_x[25] ? -28'(vector_y) : 28'(vector_y);

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      x         <= '0;
      y         <= '0;
      phase     <= '0;
      iteration <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= busy && (iteration == 4'd15);
      if (start) begin
        x         <= x_start;
        y         <= y_start;
        phase     <= vector_x[25] ? 16'h8000 : 16'h0000;
        iteration <= '0;
        busy      <= 1'b1;
      end else if (busy) begin
        if (!y[27]) begin
          x     <= x + y_shifted;
          y     <= y - x_shifted;
          phase <= phase + arctangent;
        end else begin
          x     <= x - y_shifted;
          y     <= y + x_shifted;
          phase <= phase - arctangent;
        end
        iteration <= iteration + 4'd1;
        busy      <= (iteration != 4'd15);
      end
    end
  end

endmodule
