// ----------------------------------------------------------------------------
// rec_ring_node.sv    Register ring node
// ----------------------------------------------------------------------------

module rec_ring_node (
  input  logic        clk,
  input  logic        rst,

  // Ring
  input  logic        ring_in_valid,
  input  logic [51:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [51:0] ring_out_data,

  // Crossing
  output logic        access_start,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_core_ready,
  input  logic        access_idle,
  input  logic        access_finish,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  input  logic [11:0] access_held_address
);

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [1:0] STATUS_BUSY      = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;

  // Input register
  logic        in_valid;
  logic [51:0] in_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_frame <= ring_in_data;
  end

  // Frame decode
  logic [1:0]  in_kind;
  logic [3:0]  in_hop;
  logic [11:0] in_address;
  logic        in_request;
  logic        in_addressed;
  logic        in_empty;

  assign in_kind      = in_frame[51:50];
  assign in_hop       = in_frame[49:46];
  assign in_address   = in_frame[43:32];
  assign in_request   = in_valid & ((in_kind == KIND_WRITE) | (in_kind == KIND_READ));
  assign in_addressed = in_request & (in_hop == 4'd0);
  assign in_empty     = ~in_valid | (in_kind == KIND_UNUSED);

  // Access state
  logic outstanding;
  logic answer_ready;
  logic busy;
  logic send_answer;

  assign busy        = outstanding | ~access_idle;
  assign send_answer = ~in_request & in_empty & answer_ready;

  assign access_start      = in_addressed & access_core_ready & ~busy;
  assign access_write      = (in_kind == KIND_WRITE);
  assign access_address    = in_address;
  assign access_write_data = in_frame[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding  <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (access_start) begin
        outstanding <= 1'b1;
      end else if (send_answer) begin
        outstanding <= 1'b0;
      end
      if (access_finish) begin
        answer_ready <= 1'b1;
      end else if (send_answer) begin
        answer_ready <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 52'd0;
    end else if (in_addressed) begin
      ring_out_valid <= 1'b1;
      if (!access_core_ready) begin
        ring_out_data <= {KIND_ANSWER, 4'd0, STATUS_NOT_READY, in_address, 32'd0};
      end else if (busy) begin
        ring_out_data <= {KIND_ANSWER, 4'd0, STATUS_BUSY, in_address, 32'd0};
      end else begin
        ring_out_data <= 52'd0;
      end
    end else if (in_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {in_kind, in_hop - 4'd1, in_frame[45:0]};
    end else if (send_answer) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {KIND_ANSWER, 4'd0, access_status, access_held_address, access_read_data};
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data  <= in_frame;
    end
  end

endmodule
