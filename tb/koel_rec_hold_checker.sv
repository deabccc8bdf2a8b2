// ----------------------------------------------------------------------------
// koel_rec_hold_checker.sv    Held words of the clock crossing
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The held words of the crossing have no hold check and one clk_core period
// of delay to the register that takes them, so a word may change only while
// no transfer that reads it is in flight.
//
// A transfer is in flight from the edge that raises its toggle until the
// toggle and both stages of the other clock's synchronizer are low again. The
// take itself does not end it, since the sending side cannot see it. A reset
// does not end it either. A ring reset drops the request at once, but the core
// can take the word until its synchronizer has seen the drop. A core reset
// drops the acknowledge, but the ring's synchronizer holds it for two more
// clk_ring edges, and a read answered done then returns the held data. The
// edge that raises the toggle may load the word.
//
// The words and the synchronizers have no reset, so each direction is checked
// from the first edge at which its sending side is in reset. Resets shorter
// than their minimum length are outside the specification.

module koel_rec_hold_checker (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        clk_core,
  input  logic        rst_core,

  // Ring to core
  input  logic        request,
  input  logic        request_sync,
  input  logic        hold_write,
  input  logic [11:0] hold_address,
  input  logic [31:0] hold_write_data,

  // Core to ring
  input  logic        acknowledge,
  input  logic        acknowledge_sync,
  input  logic [1:0]  core_hold_status,
  input  logic [31:0] core_hold_data
);

  // --------------------------------------------------------------------------
  // Start of checking
  // --------------------------------------------------------------------------

  logic ring_armed;
  logic core_armed;

  initial begin
    ring_armed = 1'b0;
    core_armed = 1'b0;
  end

  always @(posedge clk_ring) begin
    if (rst_ring === 1'b1) ring_armed <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (rst_core === 1'b1) core_armed <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // First synchronizer stages
  // --------------------------------------------------------------------------

  // A reference into the synchronizers would cross a module boundary, which
  // the design's readers refuse where hierarchy is kept. Each copy samples
  // the same toggle on the same clock edge as the first stage it copies, and
  // neither has a reset.
  logic request_stage1;
  logic acknowledge_stage1;

  always @(posedge clk_core) request_stage1 <= request;
  always @(posedge clk_ring) acknowledge_stage1 <= acknowledge;

  // --------------------------------------------------------------------------
  // No toggle up or in flight
  // --------------------------------------------------------------------------

  logic request_clear;
  logic acknowledge_clear;

  assign request_clear     = {request, request_stage1, request_sync} === 3'b000;
  assign acknowledge_clear = {acknowledge, acknowledge_stage1, acknowledge_sync} === 3'b000;

  // --------------------------------------------------------------------------
  // Ring to core words, loaded on clk_ring
  // --------------------------------------------------------------------------

  // A change is seen one edge after the edge that made it
  hold_write_stable: assert property (@(posedge clk_ring)
      $past(ring_armed) && hold_write !== $past(hold_write) |-> $past(request_clear))
    else $error("hold_write_stable: hold_write loaded with %b while a request was in flight", $sampled(hold_write));

  hold_address_stable: assert property (@(posedge clk_ring)
      $past(ring_armed) && hold_address !== $past(hold_address) |-> $past(request_clear))
    else $error("hold_address_stable: hold_address loaded with %h while a request was in flight", $sampled(hold_address));

  hold_write_data_stable: assert property (@(posedge clk_ring)
      $past(ring_armed) && hold_write_data !== $past(hold_write_data) |-> $past(request_clear))
    else $error("hold_write_data_stable: hold_write_data loaded with %h while a request was in flight",
                $sampled(hold_write_data));

  // --------------------------------------------------------------------------
  // Core to ring words, loaded on clk_core
  // --------------------------------------------------------------------------

  core_hold_status_stable: assert property (@(posedge clk_core)
      $past(core_armed) && core_hold_status !== $past(core_hold_status) |-> $past(acknowledge_clear))
    else $error("core_hold_status_stable: core_hold_status loaded with %0d while an acknowledge was in flight",
                $sampled(core_hold_status));

  core_hold_data_stable: assert property (@(posedge clk_core)
      $past(core_armed) && core_hold_data !== $past(core_hold_data) |-> $past(acknowledge_clear))
    else $error("core_hold_data_stable: core_hold_data loaded with %h while an acknowledge was in flight",
                $sampled(core_hold_data));

endmodule

// ----------------------------------------------------------------------------
// Attachment
// ----------------------------------------------------------------------------

// Gate netlists are flat and hold no rec_handshake, so nothing is attached there
bind rec_handshake koel_rec_hold_checker u_hold_checker (
  .clk_ring           (clk_ring),
  .rst_ring           (rst_ring),
  .clk_core           (clk_core),
  .rst_core           (rst_core),
  .request            (request),
  .request_sync       (request_sync),
  .hold_write         (hold_write),
  .hold_address       (hold_address),
  .hold_write_data    (hold_write_data),
  .acknowledge        (acknowledge),
  .acknowledge_sync   (acknowledge_sync),
  .core_hold_status   (core_hold_status),
  .core_hold_data     (core_hold_data)
);
