// ----------------------------------------------------------------------------
// rec_handshake.sv    Ring to core access crossing
// ----------------------------------------------------------------------------

module rec_handshake (
  // Ring side
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic [11:0] ring_address,
  input  logic [31:0] ring_write_data,
  output logic        ring_core_ready,
  output logic        ring_idle,
  output logic        ring_finish,
  output logic [1:0]  ring_status,
  output logic [31:0] ring_read_data,
  output logic [11:0] ring_held_address,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        bus_request,
  output logic        bus_write,
  output logic [11:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_read_data
);

  localparam logic [1:0] STATUS_FAILED = 2'd3;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  localparam logic [1:0] RING_IDLE    = 2'd0;
  localparam logic [1:0] RING_REQUEST = 2'd1;
  localparam logic [1:0] RING_RELEASE = 2'd2;

  logic [1:0]  ring_state;
  logic        request;
  logic        ring_in_reset;
  logic        acknowledge_sync;
  logic        core_in_reset_sync;

  // Access hold registers, read by the core side
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_write_data;

  // Answer registers, loaded from the core side hold registers
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  // Core side registers read by the ring side
  logic        acknowledge;
  logic        core_in_reset;
  logic [1:0]  core_hold_status;
  logic [31:0] core_hold_data;

  rec_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_ring),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  rec_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_ring),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  assign ring_core_ready   = ~core_in_reset_sync;
  assign ring_idle         = (ring_state == RING_IDLE) & ~acknowledge_sync;
  assign ring_status       = answer_status;
  assign ring_read_data    = answer_data;
  assign ring_held_address = hold_address;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_in_reset <= 1'b1;
    end else begin
      ring_in_reset <= 1'b0;
    end
  end

  // Handshake control
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_state  <= RING_IDLE;
      request     <= 1'b0;
      ring_finish <= 1'b0;
    end else begin
      ring_finish <= 1'b0;
      case (ring_state)
        RING_IDLE: begin
          if (ring_start) begin
            request    <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_sync | core_in_reset_sync) begin
            request    <= 1'b0;
            ring_state <= RING_RELEASE;
          end
        end
        RING_RELEASE: begin
          if (!acknowledge_sync) begin
            ring_finish <= 1'b1;
            ring_state  <= RING_IDLE;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Hold registers load only on a new access
  always_ff @(posedge clk_ring) begin
    if (ring_state == RING_IDLE && ring_start) begin
      hold_write      <= ring_write;
      hold_address    <= ring_address;
      hold_write_data <= ring_write_data;
    end
  end

  // An acknowledge seen together with the core reset flag still carries good
  // data, because the core hold registers have no reset.
  always_ff @(posedge clk_ring) begin
    if (ring_state == RING_REQUEST) begin
      if (acknowledge_sync) begin
        answer_status <= core_hold_status;
        answer_data   <= core_hold_data;
      end else if (core_in_reset_sync) begin
        answer_status <= STATUS_FAILED;
        answer_data   <= 32'd0;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  localparam logic [1:0] CORE_IDLE    = 2'd0;
  localparam logic [1:0] CORE_EXECUTE = 2'd1;
  localparam logic [1:0] CORE_WAIT    = 2'd2;

  logic [1:0]  core_state;
  logic        request_sync;
  logic        ring_in_reset_sync;
  logic        abandoned;
  logic        abandon_now;

  rec_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  rec_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (clk_core),
    .d   (ring_in_reset),
    .q   (ring_in_reset_sync)
  );

  assign abandon_now = ~request_sync | ring_in_reset_sync;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // Handshake control
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_state  <= CORE_IDLE;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      bus_request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync && !ring_in_reset_sync) begin
            abandoned   <= 1'b0;
            bus_request <= 1'b1;
            core_state  <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (bus_done) begin
            if (abandoned || abandon_now) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state  <= CORE_WAIT;
            end
          end else if (abandon_now) begin
            abandoned <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Access capture, stable for the whole access
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_sync && !ring_in_reset_sync) begin
      bus_write      <= hold_write;
      bus_address    <= hold_address;
      bus_write_data <= hold_write_data;
    end
  end

  // Read-data hold registers load only on an acknowledged access
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_EXECUTE && bus_done && !abandoned && !abandon_now) begin
      core_hold_status <= bus_status;
      core_hold_data   <= bus_read_data;
    end
  end

endmodule
