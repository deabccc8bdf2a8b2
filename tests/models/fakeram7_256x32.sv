// ----------------------------------------------------------------------------
// fakeram7_256x32.sv    Behavioural model of the 256x32 single-port RAM
// ----------------------------------------------------------------------------

// Enables are active high. A write replaces the whole word and leaves the read
// output unchanged, which holds the data of the last read.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
