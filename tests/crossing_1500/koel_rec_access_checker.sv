// ----------------------------------------------------------------------------
// koel_rec_access_checker.sv    Ring access time through an idle crossing
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module koel_rec_access_checker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [51:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [51:0] ring_out_data
);

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  // Cycle 0 holds the request on ring_in, and edge N ends cycle N - 1. The
  // node takes the request at edge 1 and raises it at edge 2. The acknowledge
  // rise passes two flip-flops at edges 3 and 4, the request falls at 5, and
  // the acknowledge fall passes edges 6 and 7, so the handshake is idle at
  // edge 8. The first slot taken after that edge is on ring_in in cycle 8 and
  // leaves with the answer two cycles later.
  localparam int IDLE_CYCLES   = 8;
  localparam int PASS_CYCLES   = 2;
  localparam int ACCESS_CYCLES = IDLE_CYCLES + PASS_CYCLES;

  // The acknowledge rises within nine clk_core periods of edge 2 and falls
  // within four of the request's fall. The count holds while both fit in one
  // clk_ring period, and ten clk_core periods are asked for to keep one spare.
  localparam int RING_CORE_RATIO = 10;

  localparam int SHOWN_ERRORS = 10;

  // --------------------------------------------------------------------------
  // Clock periods
  // --------------------------------------------------------------------------

  realtime core_edge;
  realtime core_period;
  realtime ring_edge;
  realtime ring_period;

  initial begin
    core_edge   = -1.0;
    core_period = 0.0;
    ring_edge   = -1.0;
    ring_period = 0.0;
  end

  always @(posedge clk_core) begin
    if (core_edge >= 0.0) core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A pulse between two clk_ring edges must still be seen
  logic reset_seen;

  initial reset_seen = 1'b1;

  always @(negedge rst_core_n or negedge rst_ring_n) reset_seen = 1'b1;

  // --------------------------------------------------------------------------
  // Slots and accesses
  // --------------------------------------------------------------------------

  int          cycle;
  int          reset_cycle;
  int          fast_cycle;
  logic        slot_empty [4];
  logic        slot_request [4];
  logic [11:0] slot_address [4];

  logic        tracking;
  int          request_cycle;
  logic [11:0] request_address;

  int checked;
  int first_slot;
  int longest;
  int skipped_reset;
  int skipped_fast;
  int errors;

  initial begin
    cycle         = 0;
    reset_cycle   = 0;
    fast_cycle    = 0;
    tracking      = 1'b0;
    checked       = 0;
    first_slot    = 0;
    longest       = 0;
    skipped_reset = 0;
    skipped_fast  = 0;
    errors        = 0;
    for (int index = 0; index < 4; index++) begin
      slot_empty[index]   = 1'b0;
      slot_request[index] = 1'b0;
      slot_address[index] = '0;
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) $error("access_time: %s", text);
  endtask

  // Both ports are sampled before this edge's updates, so each holds the
  // frame of the cycle that the edge ends.
  always @(posedge clk_ring) begin
    int         slot;
    int         elapsed;
    logic [1:0] in_kind;
    logic       out_taken;
    logic       out_answer;

    cycle++;
    if (ring_edge >= 0.0) ring_period = $realtime - ring_edge;
    ring_edge = $realtime;

    if (reset_seen || rst_core_n !== 1'b1 || rst_ring_n !== 1'b1) reset_cycle = cycle;
    reset_seen = 1'b0;
    if (ring_period <= RING_CORE_RATIO * core_period) fast_cycle = cycle;

    // Frame arriving in this cycle
    in_kind = ring_in_data[51:50];
    slot    = cycle % 4;
    slot_empty[slot]   = ring_in_valid === 1'b0 || (ring_in_valid === 1'b1 && in_kind === KIND_UNUSED);
    slot_request[slot] = ring_in_valid === 1'b1 && (in_kind === KIND_WRITE || in_kind === KIND_READ) &&
                         ring_in_data[49:46] === 4'd0;
    slot_address[slot] = ring_in_data[43:32];

    // Frame leaving in this cycle, from the slot two cycles back. A taken
    // request leaves an empty slot with every bit 0.
    slot       = (cycle + 2) % 4;
    out_taken  = slot_request[slot] && ring_out_valid === 1'b1 && ring_out_data === 52'd0;
    out_answer = slot_empty[slot] && ring_out_valid === 1'b1 && ring_out_data[51:50] === KIND_ANSWER;

    // Accesses near a reset or under a fast ring clock are not judged
    if (tracking && reset_cycle >= request_cycle) begin
      tracking = 1'b0;
      skipped_reset++;
    end else if (tracking && fast_cycle >= request_cycle) begin
      tracking = 1'b0;
      skipped_fast++;
    end

    if (tracking) begin
      elapsed = cycle - request_cycle;
      if (out_answer) begin
        tracking = 1'b0;
        if (elapsed < ACCESS_CYCLES) begin
          fail($sformatf("answer to %03h left %0d ring cycles after its request, expected %0d", request_address,
                         elapsed, ACCESS_CYCLES));
        end else begin
          checked++;
          if (elapsed == ACCESS_CYCLES) first_slot++;
          if (elapsed > longest) longest = elapsed;
        end
      end else if (elapsed >= ACCESS_CYCLES && slot_empty[slot]) begin
        tracking = 1'b0;
        fail($sformatf("answer to %03h missed the empty slot %0d ring cycles after its request", request_address,
                       elapsed));
      end
    end

    if (out_taken) begin
      if (tracking) fail($sformatf("request to %03h taken while the access to %03h is outstanding",
                                   slot_address[slot], request_address));
      tracking        = 1'b1;
      request_cycle   = cycle - PASS_CYCLES;
      request_address = slot_address[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  final begin
    $write("NOTE access time checked on %0d accesses, %0d of them %0d ring cycles, longest %0d, ", checked, first_slot,
           ACCESS_CYCLES, longest);
    $display("%0d skipped near a reset, %0d under a fast ring clock, %0d errors", skipped_reset, skipped_fast, errors);
    if (tracking) $display("NOTE access time of the last access to %03h not judged, no answer yet", request_address);
    if (checked == 0) $error("access_time: no access was checked");
  end

endmodule

// ----------------------------------------------------------------------------
// Attachment
// ----------------------------------------------------------------------------

bind koel_rec koel_rec_access_checker u_access_checker (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .clk_ring       (clk_ring),
  .rst_ring_n     (rst_ring_n),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data)
);
