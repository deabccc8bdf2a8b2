// ----------------------------------------------------------------------------
// rec_sync.sv    Two-flop synchronizer
// ----------------------------------------------------------------------------

module rec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on either stage, because the clock runs through every reset and
  // the output settles two edges after the reset ends.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
