// ----------------------------------------------------------------------------
// rec_reset_sync.sv    Reset pin synchronizer and distribution
// ----------------------------------------------------------------------------

module rec_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] rst
);

  logic reset_n_sync;

  // Pin synchronizer
  rec_sync #(
    .WIDTH (1)
  ) u_pin_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  // Distribution registers, one for each region of the domain. They carry no
  // reset of their own and must be kept apart by synthesis.
  always_ff @(posedge clk) begin
    rst <= {COPIES{~reset_n_sync}};
  end

endmodule
