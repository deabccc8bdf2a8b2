// ----------------------------------------------------------------------------
// rec_history.sv    Pilot history memories of one lane
// ----------------------------------------------------------------------------

module rec_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        hist_we,
  input  logic [7:0]  hist_addr,
  input  logic [31:0] hist_data0,
  input  logic [31:0] hist_data1,
  input  logic        mem_req,
  input  logic [8:0]  mem_addr,
  output logic        mem_ack,
  output logic [31:0] mem_rdata
);

  // ==========================================================================
  // Ring request
  // ==========================================================================

  logic       request_pending;
  logic [8:0] request_address;
  logic       read_issue;

  // A dump write takes the cycle, and the ring read goes in the next free one
  assign read_issue = request_pending & ~hist_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (mem_req) begin
      request_pending <= 1'b1;
    end else if (read_issue) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_address <= '0;
    end else if (mem_req) begin
      request_address <= mem_addr;
    end
  end

  // ==========================================================================
  // Memories, pilot 0 and pilot 1
  // ==========================================================================

  logic [7:0]  access_address;
  logic [31:0] write_data [2];
  logic [31:0] read_data [2];
  logic [1:0]  read_valid;

  assign access_address = hist_we ? hist_addr : request_address[7:0];
  assign write_data[0]  = hist_data0;
  assign write_data[1]  = hist_data1;

  for (genvar pilot = 0; pilot < 2; pilot++) begin : g_pilot
    rec_sram_sp u_sram (
      .clk        (clk),
      .rst        (rst),
      .enable     (hist_we | (read_issue & (request_address[8] == pilot[0]))),
      .write      (hist_we),
      .address    (access_address),
      .write_data (write_data[pilot]),
      .read_data  (read_data[pilot]),
      .read_valid (read_valid[pilot])
    );
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  assign mem_ack   = |read_valid;
  assign mem_rdata = ({32{read_valid[0]}} & read_data[0]) | ({32{read_valid[1]}} & read_data[1]);

endmodule
