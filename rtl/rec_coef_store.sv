// ----------------------------------------------------------------------------
// rec_coef_store.sv    Coefficient profile memory and shadow set
// ----------------------------------------------------------------------------

module rec_coef_store #(
  parameter int TAPS = 24
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   mem_req,
  input  logic                   mem_write,
  input  logic [7:0]             mem_addr,
  input  logic [31:0]            mem_wdata,
  output logic                   mem_ack,
  output logic [31:0]            mem_rdata,
  input  logic                   load_start,
  input  logic [3:0]             profile,
  output logic                   load_done,
  output logic [TAPS/2*16-1:0]   coef_shadow
);

  localparam int          COUNT = TAPS / 2;
  localparam logic [3:0]  LAST  = 4'(COUNT - 1);

  // ==========================================================================
  // Profile loader
  // ==========================================================================

  logic       loading;
  logic [3:0] load_profile;
  logic [3:0] load_index;
  logic       load_last;

  assign load_last = load_index == LAST;

  // A new load_start restarts the load from h[0]
  always_ff @(posedge clk) begin
    if (rst) begin
      loading      <= 1'b0;
      load_profile <= '0;
      load_index   <= '0;
    end else if (load_start) begin
      loading      <= 1'b1;
      load_profile <= profile;
      load_index   <= '0;
    end else if (loading) begin
      loading      <= ~load_last;
      load_index   <= load_index + 4'd1;
    end
  end

  // ==========================================================================
  // Ring request
  // ==========================================================================

  logic        request_pending;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        ring_issue;

  // The loader takes every cycle of a load, and the ring access waits
  assign ring_issue = request_pending & ~loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (mem_req) begin
      request_pending <= 1'b1;
    end else if (ring_issue) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (mem_req) begin
      request_write   <= mem_write;
      request_address <= mem_addr;
      request_data    <= mem_wdata;
    end
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic [31:0] read_data;

  rec_sram_sp u_sram (
    .clk        (clk),
    .rst        (rst),
    .enable     (loading | ring_issue),
    .write      (~loading & request_write),
    .address    (loading ? {load_profile, load_index} : request_address),
    .write_data (request_data),
    .read_data  (read_data),
    .read_valid ()
  );

  // ==========================================================================
  // Access tags, two cycles to the read data register
  // ==========================================================================

  logic [1:0] tag_load;
  logic [1:0] tag_last;
  logic [3:0] tag_index [2];
  logic [1:0] tag_ring;
  logic [1:0] tag_ring_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_load      <= '0;
      tag_last      <= '0;
      tag_index[0]  <= '0;
      tag_index[1]  <= '0;
      tag_ring      <= '0;
      tag_ring_read <= '0;
    end else begin
      tag_load      <= {tag_load[0], loading};
      tag_last      <= {tag_last[0], loading & load_last};
      tag_index[0]  <= load_index;
      tag_index[1]  <= tag_index[0];
      tag_ring      <= {tag_ring[0], ring_issue};
      tag_ring_read <= {tag_ring_read[0], ring_issue & ~request_write};
    end
  end

  // ==========================================================================
  // Shadow set and ring answer
  // ==========================================================================

  // One decoded enable per tap; a variable part-select on the shadow was
  // read with a different width by synthesis than by the simulator
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS / 2; tap++) begin
      if (rst) begin
        coef_shadow[16 * tap +: 16] <= '0;
      end else if (tag_load[1] && tag_index[1] == 4'(tap)) begin
        coef_shadow[16 * tap +: 16] <= read_data[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b1;
    end else if (load_start) begin
      load_done <= 1'b0;
    end else if (tag_last[1] & ~loading) begin
      load_done <= 1'b1;
    end
  end

  assign mem_ack   = tag_ring[1];
  assign mem_rdata = {32{tag_ring_read[1]}} & read_data;

endmodule
