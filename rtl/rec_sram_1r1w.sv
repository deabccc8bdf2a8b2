// ----------------------------------------------------------------------------
// rec_sram_1r1w.sv    Wrapper of one 128x64 1R1W register file
// ----------------------------------------------------------------------------

module rec_sram_1r1w (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        macro_write;
  logic        macro_read;
  logic [63:0] macro_data;
  logic        read_pending;

  // Macro control
  assign macro_write = write_enable & ~rst;
  assign macro_read  = read_enable & ~rst;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (macro_data)
  );

  // Read data register
  // The macro output arrives 218 ps after the clock, so it is registered
  // before any logic and held until the next read.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
