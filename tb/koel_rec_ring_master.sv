// ----------------------------------------------------------------------------
// koel_rec_ring_master.sv    Ring neighbours of the recombiner under test
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module koel_rec_ring_master (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        judge,
  input  logic        traffic_enable,

  input  logic        command_toggle,
  input  logic [1:0]  command_mode,
  input  logic [1:0]  first_kind,
  input  logic [11:0] first_address,
  input  logic [31:0] first_data,
  input  logic [4:0]  first_mask,
  input  logic [31:0] first_expected,
  input  logic        first_either,
  input  logic [31:0] first_alternate,
  input  logic [1:0]  second_kind,
  input  logic [11:0] second_address,
  input  logic [31:0] second_data,
  input  logic [4:0]  second_mask,
  input  logic [7:0]  flood_length,
  input  int          command_line,

  output logic        ready,
  output logic        sent_toggle,
  output logic        done_toggle,
  output int          ring_cycle,
  output int          error_count,
  output int          forwarded_count,
  output int          answer_count,

  output logic        ring_in_valid,
  output logic [51:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [51:0] ring_out_data
);

  // --------------------------------------------------------------------------
  // Frame fields and answer codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_BUSY      = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;

  // Mask bit 4 allows the request to go unanswered
  localparam int MASK_NONE = 4;

  localparam int MODE_SINGLE = 1;
  localparam int MODE_PAIR   = 2;
  localparam int MODE_FLOOD  = 3;

  // Slot expectations
  localparam int SLOT_EMPTY   = 0;
  localparam int SLOT_EXACT   = 1;
  localparam int SLOT_REQUEST = 2;
  localparam int SLOT_LOOSE   = 3;

  localparam int ANSWER_TIMEOUT  = 400;
  localparam int SILENCE_TIMEOUT = 30;
  localparam int PROBE_TIMEOUT   = 8;

  function automatic logic [51:0] make_frame(logic [1:0] kind, logic [3:0] hop, logic [1:0] status,
                                             logic [11:0] address, logic [31:0] data);
    return {kind, hop, status, address, data};
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  int          slot_type [32];
  logic [51:0] slot_frame [32];
  int          slot_request [32];

  int          latency;
  logic        learned;
  int          probe_time;
  logic        command_seen;
  int          reset_quiet;

  // Own requests of the current command, index 0 and 1
  logic        pending [2];
  logic [1:0]  own_kind [2];
  logic [11:0] own_address [2];
  logic [31:0] own_data [2];
  logic [4:0]  own_mask [2];
  logic [31:0] own_expected [2];
  logic        own_either [2];
  logic [31:0] own_alternate [2];
  int          own_sent [2];
  logic        own_queued [2];

  int          mode;
  int          flood_left;
  int          flood_second_at;
  logic        flood_over;
  logic        busy_command;

  logic trace;

  initial begin
    trace           = $test$plusargs("trace");
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    ready           = 1'b0;
    sent_toggle     = 1'b0;
    done_toggle     = 1'b0;
    ring_cycle      = 0;
    error_count     = 0;
    forwarded_count = 0;
    answer_count    = 0;
    latency         = 0;
    learned         = 1'b0;
    probe_time      = -1;
    command_seen    = 1'b0;
    reset_quiet     = 0;
    busy_command    = 1'b0;
    mode            = 0;
    flood_left      = 0;
    flood_over      = 1'b0;
    for (int index = 0; index < 2; index++) begin
      pending[index]    = 1'b0;
      own_queued[index] = 1'b0;
    end
    for (int index = 0; index < 32; index++) begin
      slot_type[index]    = SLOT_EMPTY;
      slot_frame[index]   = '0;
      slot_request[index] = -1;
    end
  end

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20) $display("ERROR ring t=%0d line %0d: %s", ring_cycle, command_line, text);
  endtask

  // --------------------------------------------------------------------------
  // Answer checks
  // --------------------------------------------------------------------------

  task automatic take_answer(int index, logic [51:0] frame, int slot_owner);
    logic [1:0] status;
    status = frame[45:44];
    answer_count++;
    if (!own_mask[index][status]) begin
      fail($sformatf("address %03h answered status %0d, allowed mask %02h", own_address[index], status, own_mask[index]));
    end
    if (frame[49:46] != 4'd0) fail($sformatf("answer %013h has a hop other than 0", frame));
    if (own_kind[index] == KIND_READ && status == STATUS_DONE) begin
      if (own_either[index] && frame[31:0] !== own_expected[index] && frame[31:0] !== own_alternate[index]) begin
        fail($sformatf("read %03h gave %08h with done, expected %08h or %08h", own_address[index], frame[31:0],
                       own_expected[index], own_alternate[index]));
      end else if (!own_either[index] && frame[31:0] !== own_expected[index]) begin
        fail($sformatf("read %03h gave %08h with done, expected %08h", own_address[index], frame[31:0], own_expected[index]));
      end
    end else if (frame[31:0] != 32'd0) begin
      fail($sformatf("answer %013h carries data without a read done", frame));
    end
    // Refusals in the node come in the request's own slot, but a busy write during a switch crosses first
    if ((status == STATUS_NOT_READY || (status == STATUS_BUSY && index == 1)) && slot_owner != index) begin
      fail($sformatf("address %03h answered status %0d outside its own slot", own_address[index], status));
    end
    if (trace) $display("TRACE %0t ring answer %013h after %0d ring cycles", $realtime, frame, ring_cycle - own_sent[index]);
    pending[index]  = 1'b0;
  endtask

  task automatic check_output(int owner_slot, int expectation, logic [51:0] expected_frame);
    logic [1:0]  kind;
    logic [11:0] address;
    int          match;
    kind    = ring_out_data[51:50];
    address = ring_out_data[43:32];

    if (expectation == SLOT_EXACT) begin
      if (!ring_out_valid || ring_out_data !== expected_frame) begin
        fail($sformatf("forwarded frame %013h came out as valid %0b frame %013h", expected_frame, ring_out_valid, ring_out_data));
      end else begin
        forwarded_count++;
      end
      return;
    end

    // A taken request leaves an empty slot with every bit 0
    if (expectation == SLOT_REQUEST && !(ring_out_valid && kind == KIND_ANSWER)) begin
      if (!ring_out_valid || ring_out_data !== 52'd0) begin
        fail($sformatf("slot of the request to %03h came out as valid %0b frame %013h", own_address[owner_slot],
                       ring_out_valid, ring_out_data));
      end
      return;
    end

    if (!ring_out_valid || kind == KIND_UNUSED) begin
      if (flood_over && pending[0] && mode == MODE_FLOOD && own_queued[0]) begin
        fail($sformatf("answer to %03h missed the first empty slot after the flood", own_address[0]));
        own_queued[0] = 1'b0;
      end
      return;
    end

    if (kind != KIND_ANSWER) begin
      fail($sformatf("request frame %013h appeared in an empty slot", ring_out_data));
      return;
    end

    match = -1;
    for (int index = 0; index < 2; index++) begin
      if (match < 0 && pending[index] && own_address[index] == address) match = index;
    end
    if (match < 0) begin
      fail($sformatf("answer %013h has no request waiting for it", ring_out_data));
      return;
    end
    take_answer(match, ring_out_data, owner_slot);
  endtask

  // --------------------------------------------------------------------------
  // Output side, sampled mid-cycle
  // --------------------------------------------------------------------------

  always @(negedge clk_ring) begin
    int slot;
    ring_cycle = ring_cycle + 1;

    // Frames in flight when the ring reset starts may or may not come out
    if (!rst_ring_n) begin
      reset_quiet = 8;
      for (int index = 0; index < 32; index++) begin
        if (slot_type[index] == SLOT_EXACT || slot_type[index] == SLOT_LOOSE) slot_type[index] = SLOT_LOOSE;
        else slot_type[index] = SLOT_EMPTY;
        slot_request[index] = -1;
      end
    end else if (reset_quiet > 0) begin
      reset_quiet--;
    end

    if (judge && !learned) begin
      if (probe_time >= 0 && ring_out_valid &&
          ring_out_data == make_frame(KIND_WRITE, 4'd2, 2'd0, 12'hA5C, 32'h5A5A_0F0F)) begin
        latency = ring_cycle - probe_time;
        learned = 1'b1;
        ready   = 1'b1;
        $display("NOTE ring node latency %0d cycles", latency);
      end else if (probe_time >= 0 && ring_cycle - probe_time > PROBE_TIMEOUT) begin
        fail("probe frame was not forwarded with its hop less one");
        probe_time = -1;
        latency    = 3;
        learned    = 1'b1;
        ready      = 1'b1;
      end
    end else if (judge && learned) begin
      slot = (ring_cycle - latency) & 31;
      if (slot_type[slot] == SLOT_LOOSE && ring_out_valid && ring_out_data === slot_frame[slot]) begin
        forwarded_count++;
      end else if (reset_quiet > 0 || !rst_ring_n) begin
        if (ring_out_valid && ring_out_data[51:50] == KIND_ANSWER) check_output(slot_request[slot], SLOT_EMPTY, '0);
        else if (ring_out_valid && ring_out_data[51:50] != KIND_UNUSED) fail($sformatf("frame %013h left the node during its reset", ring_out_data));
      end else if (slot_type[slot] == SLOT_LOOSE) begin
        check_output(slot_request[slot], SLOT_EMPTY, '0);
      end else begin
        check_output(slot_request[slot], slot_type[slot], slot_frame[slot]);
      end
    end

    // Timeouts
    for (int index = 0; index < 2; index++) begin
      if (pending[index]) begin
        if (own_mask[index][MASK_NONE] && ring_cycle - own_sent[index] > SILENCE_TIMEOUT && reset_quiet == 0 && rst_ring_n) begin
          pending[index] = 1'b0;
        end else if (ring_cycle - own_sent[index] > ANSWER_TIMEOUT) begin
          fail($sformatf("no answer to %03h", own_address[index]));
          pending[index] = 1'b0;
        end
      end
    end

    if (busy_command && !pending[0] && !pending[1] && own_sent[1] >= 0 && flood_left == 0 && mode != 0) begin
      busy_command = 1'b0;
      mode         = 0;
      done_toggle  <= ~done_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Input side, driven just after the rising edge
  // --------------------------------------------------------------------------

  function automatic logic [51:0] random_forward(logic allow_unused);
    logic [3:0] choice;
    choice = 4'($urandom_range(0, 9));
    if (choice < 5) begin
      return make_frame(($urandom_range(0, 1) != 0) ? KIND_WRITE : KIND_READ, 4'($urandom_range(1, 15)),
                        2'($urandom), 12'($urandom), $urandom);
    end
    if (choice < 9 || !allow_unused) begin
      return make_frame(KIND_ANSWER, 4'($urandom), 2'($urandom), 12'($urandom), $urandom);
    end
    return make_frame(KIND_UNUSED, 4'($urandom), 2'($urandom), 12'($urandom), $urandom);
  endfunction

  function automatic logic [51:0] forwarded(logic [51:0] frame);
    if (frame[51:50] == KIND_WRITE || frame[51:50] == KIND_READ) return {frame[51:50], frame[49:46] - 4'd1, frame[45:0]};
    return frame;
  endfunction

  task automatic drive_slot(int slot, logic valid, logic [51:0] frame, int expectation, int owner);
    ring_in_valid      <= valid;
    ring_in_data       <= valid ? frame : 52'($urandom) << 20;
    slot_type[slot]    = expectation;
    slot_frame[slot]   = forwarded(frame);
    slot_request[slot] = owner;
  endtask

  task automatic send_own(int slot, int index);
    drive_slot(slot, 1'b1, make_frame(own_kind[index], 4'd0, 2'd0, own_address[index], own_data[index]), SLOT_REQUEST, index);
    pending[index]  = 1'b1;
    own_sent[index] = ring_cycle;
    if (trace) $display("TRACE %0t ring request %03h kind %0d sent in ring cycle %0d", $realtime, own_address[index], own_kind[index], ring_cycle);
    if (index == 0) sent_toggle <= ~sent_toggle;
  endtask

  // Frames are driven a tenth of the ring period after the edge, 1 ns at 100 MHz
  real last_edge;
  real drive_delay;

  initial begin
    last_edge   = -1.0;
    drive_delay = 1.0;
  end

  always @(posedge clk_ring) begin
    int   slot;
    logic idle_master;
    if (last_edge >= 0.0) drive_delay = ($realtime - last_edge) / 10.0;
    last_edge = $realtime;
    slot      = ring_cycle & 31;
    #(drive_delay);

    if (!rst_ring_n) begin
      drive_slot(slot, 1'b0, '0, SLOT_EMPTY, -1);
    end else if (judge && !learned && probe_time < 0) begin
      drive_slot(slot, 1'b1, make_frame(KIND_WRITE, 4'd3, 2'd0, 12'hA5C, 32'h5A5A_0F0F), SLOT_EMPTY, -1);
      probe_time = ring_cycle;
    end else if (command_toggle != command_seen && learned && !busy_command) begin
      command_seen      = command_toggle;
      busy_command      = 1'b1;
      mode              = command_mode;
      own_kind[0]       = first_kind;
      own_address[0]    = first_address;
      own_data[0]       = first_data;
      own_mask[0]       = first_mask;
      own_expected[0]   = first_expected;
      own_either[0]     = first_either;
      own_alternate[0]  = first_alternate;
      own_kind[1]       = second_kind;
      own_address[1]    = second_address;
      own_data[1]       = second_data;
      own_mask[1]       = second_mask;
      own_expected[1]   = '0;
      own_either[1]     = 1'b0;
      own_alternate[1]  = '0;
      own_queued[0]     = 1'b0;
      own_sent[1]       = (mode == MODE_SINGLE) ? 0 : -1;
      flood_over        = 1'b0;
      flood_left        = (mode == MODE_FLOOD) ? flood_length : 0;
      flood_second_at   = flood_length / 2;
      send_own(slot, 0);
    end else if (busy_command && mode == MODE_PAIR && own_sent[1] < 0) begin
      send_own(slot, 1);
    end else if (busy_command && mode == MODE_FLOOD && flood_left > 0) begin
      if (flood_left == flood_second_at && own_sent[1] < 0) begin
        send_own(slot, 1);
      end else begin
        drive_slot(slot, 1'b1, random_forward(1'b0), SLOT_EXACT, -1);
      end
      flood_left--;
      if (flood_left == 0) begin
        flood_over    = 1'b1;
        own_queued[0] = pending[0];
      end
    end else if (traffic_enable && learned && reset_quiet == 0 && $urandom_range(0, 3) == 0) begin
      idle_master = !busy_command && !pending[0] && !pending[1];
      drive_slot(slot, 1'b1, random_forward(idle_master), SLOT_EXACT, -1);
    end else begin
      drive_slot(slot, 1'b0, '0, SLOT_EMPTY, -1);
    end
  end

endmodule
