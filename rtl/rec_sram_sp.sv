// ----------------------------------------------------------------------------
// rec_sram_sp.sv    Wrapper of one 256x32 single-port RAM
// ----------------------------------------------------------------------------

module rec_sram_sp (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  output logic        read_valid
);

  logic        macro_enable;
  logic [31:0] macro_data;
  logic        read_pending;

  // Macro control
  assign macro_enable = enable & ~rst;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data register
  // The macro output arrives 218 ps after the clock, so it is registered
  // before any logic. The word is held until the next read.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= macro_enable & ~write;
      read_valid   <= read_pending;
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
