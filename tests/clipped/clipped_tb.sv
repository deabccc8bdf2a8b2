// ----------------------------------------------------------------------------
// clipped_tb.sv    CLIPPED flag and ID runs of koel_rec
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clipped_tb;

  // ==========================================================================
  // Register map, frames and stimulus values
  // ==========================================================================

  localparam logic [11:0] ID_ADDRESS      = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h001;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h002;
  localparam int          LOOP_GAIN       = 'h06;
  localparam int          LOCK_COUNT      = 'h0A;
  localparam int          LOCK            = 'h10;

  localparam logic [31:0] ID_VALUE = 32'h4B52_0002;

  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam logic [1:0] DONE      = 2'd0;
  localparam logic [1:0] FAILED    = 2'd3;

  localparam int TAPS        = 24;
  localparam int COEFFICIENT = 32767;

  // With every tap at 32767 the FIR is a moving sum of 24 words of one part.
  // Over a base of 64, 24 raised I words of 1400 sum to 33600 and clip, and
  // 23 of them sum to 32264 and do not, so the burst clips exactly one word.
  localparam int BASE_I  = 64;
  localparam int BURST_I = 1400;
  localparam int FULL    = 2047;

  // The 24th raised word is plan word 46. Its clip loads at the end of the
  // run cycle of plan word 50, two edges after that word is driven.
  localparam int BURST_WORDS      = 56;
  localparam int BURST_CLIP_EDGE  = 52;

  // Clock phases in ps, as in the top-level testbench
  localparam int RING_PS        = 10000;
  localparam int RING_FIRST_PS  = 5290;
  localparam int RING_DRIVE_PS  = 1000;
  localparam int EDGE_CLEARANCE = 20;

  localparam int ANSWER_TIMEOUT = 300;
  localparam int NEVER          = 32'h7FFF_FFFF;

  function automatic logic [11:0] lane_register(int lane, int offset);
    return 12'(256 * (lane + 1) + offset);
  endfunction

  function automatic logic [11:0] coefficient_address(int lane, int tap);
    return 12'(1024 * (lane + 1) + tap);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int   core_ps;
  real  period_ns;
  logic clk_core;
  logic clk_ring;

  initial begin
    core_ps = 714;
    if ($value$plusargs("period_ns=%f", period_ns)) core_ps = 2 * int'(period_ns * 500.0);
    clk_core = 1'b0;
    forever #(core_ps / 2000.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_FIRST_PS / 1000.0 - RING_PS / 2000.0);
    forever #(RING_PS / 2000.0) clk_ring = ~clk_ring;
  end

  int core_edge = -1;
  int ring_edge = -1;

  // A product with $realtime reads 0 in Verilator, so the time is taken
  // into a variable first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
    if (now_ps() != core_time(core_edge))
      $fatal(1, "BENCH FAIL: core edge %0d at %0t, expected at %0d ps", core_edge, $realtime, core_time(core_edge));
  end

  always @(posedge clk_ring) begin
    ring_edge++;
    if (now_ps() != ring_time(ring_edge))
      $fatal(1, "BENCH FAIL: ring edge %0d at %0t, expected at %0d ps", ring_edge, $realtime, ring_time(ring_edge));
  end

  function automatic longint core_time(int index);
    return longint'(core_ps / 2) + longint'(core_ps) * index;
  endfunction

  function automatic longint ring_time(int index);
    return longint'(RING_FIRST_PS) + longint'(RING_PS) * index;
  endfunction

  function automatic int core_edge_after(longint time_ps);
    if (time_ps < core_ps / 2) return 0;
    return int'((time_ps - core_ps / 2) / core_ps) + 1;
  endfunction

  // A request driven after ring edge send is taken at send + 1 and raised at
  // send + 2 (edge R). The first core edge after R is edge 1, and the access
  // is performed at edge 4 (edge E).
  function automatic int perform_edge(int send);
    return core_edge_after(ring_time(send + 2)) + 3;
  endfunction

  // No raise may fall on a core edge, where the order of the two is the
  // simulator's choice.
  function automatic bit raise_clear(int send);
    longint raised;
    int     next;
    raised = ring_time(send + 2);
    next   = core_edge_after(raised);
    return core_time(next) - raised >= EDGE_CLEARANCE && raised - core_time(next - 1) >= EDGE_CLEARANCE;
  endfunction

  function automatic int clear_send_edge(int earliest);
    int send;
    send = earliest;
    while (!raise_clear(send)) send++;
    return send;
  endfunction

  function automatic string offset_text(int offset);
    if (offset == 0) return "C = E";
    return $sformatf("C = E %s %0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        rst_core_n;
  logic        rst_ring_n;
  logic        adc_valid;
  logic        adc_iq;
  logic [11:0] adc_sb0_data;
  logic [11:0] adc_sb1_data;
  logic [1:0]  adc_clip;
  logic        rp_valid;
  logic [15:0] rp_i;
  logic [15:0] rp_q;
  logic        ring_in_valid;
  logic [51:0] ring_in_data;
  logic        ring_out_valid;
  logic [51:0] ring_out_data;
  logic [16:0] scan_out;

  koel_rec dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .adc_valid      (adc_valid),
    .adc_iq         (adc_iq),
    .adc_sb0_data   (adc_sb0_data),
    .adc_sb1_data   (adc_sb1_data),
    .adc_clip       (adc_clip),
    .rp_valid       (rp_valid),
    .rp_i           (rp_i),
    .rp_q           (rp_q),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    checks;
  int    misses;
  string test_name;
  bit    trace;

  task automatic check(bit good, string text);
    checks++;
    if (!good) begin
      misses++;
      if (misses <= 40) $display("ERROR %0t %s: %s", $realtime, test_name, text);
    end
  endtask

  // ==========================================================================
  // West port drive
  // ==========================================================================

  typedef struct packed {
    bit valid;
    bit wrong;
    int data0;
    int data1;
  } word_t;

  localparam int MODE_IDLE    = 0;
  localparam int MODE_TRAFFIC = 1;
  localparam int MODE_RANDOM  = 2;
  localparam int MODE_WRONG   = 3;

  localparam int CORE_RUN      = 0;
  localparam int CORE_HELD     = 1;
  localparam int CORE_RELEASED = 2;

  // Words and resets
  int    mode;
  int    base_i [2];
  int    base_q [2];
  word_t plan [$];
  word_t next_words [$];
  int    plan_start;
  int    core_state;
  int    core_fall;
  int    core_hold;
  int    core_rise;
  int    core_reset_edge;
  bit    core_ok;
  bit    core_quiet;

  // Acceptance and the FIR words
  bit    part;
  int    word_count;
  int    trust_from;
  int    history [2][64];
  bit    word_clip [2][64];
  int    accepted_total;

  typedef struct packed {
    bit       run;
    bit       trusted;
    bit [1:0] clip;
  } load_t;

  load_t loads [256];

  initial begin
    rst_core_n      = 1'b0;
    adc_valid       = 1'b0;
    adc_iq          = 1'b0;
    adc_sb0_data    = '0;
    adc_sb1_data    = '0;
    mode            = MODE_IDLE;
    base_i          = '{BASE_I, BASE_I};
    base_q          = '{0, 0};
    plan_start      = -1;
    core_state      = CORE_HELD;
    core_fall       = 0;
    core_hold       = 340;
    core_rise       = -1;
    core_reset_edge = -1;
    core_ok         = 1'b0;
    core_quiet      = 1'b1;
    part            = 1'b0;
    word_count      = 0;
    trust_from      = NEVER;
    accepted_total  = 0;
    for (int index = 0; index < 256; index++) loads[index] = '0;
  end

  function automatic bit fir_clip(int lane, int word_index);
    longint sum;
    longint rounded;
    int     source;
    sum = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      source = word_index - 2 * tap;
      if (source >= 0) sum += history[lane][source % 64];
    end
    rounded = (sum * COEFFICIENT + 16384) >>> 15;
    return rounded > 32767 || rounded < -32768;
  endfunction

  function automatic word_t base_word();
    return '{valid: 1'b1, wrong: 1'b0, data0: part ? base_q[0] : base_i[0], data1: part ? base_q[1] : base_i[1]};
  endfunction

  function automatic word_t idle_word();
    return '{valid: 1'b0, wrong: 1'b0, data0: $urandom_range(0, 4095), data1: $urandom_range(0, 4095)};
  endfunction

  function automatic word_t default_word();
    word_t word;
    int    draw;
    case (mode)
      MODE_IDLE:    word = idle_word();
      MODE_WRONG:   word = '{valid: 1'b1, wrong: 1'b1, data0: FULL, data1: FULL};
      MODE_RANDOM: begin
        draw = $urandom_range(0, 99);
        if (draw < 10)      word = idle_word();
        else if (draw < 15) word = '{valid: 1'b1, wrong: 1'b1, data0: FULL, data1: -FULL};
        else                word = base_word();
      end
      default:      word = base_word();
    endcase
    return word;
  endfunction

  // Core reset pin
  task automatic step_core_reset(int now);
    if (core_state == CORE_RUN && now == core_reset_edge) begin
      rst_core_n      = 1'b0;
      core_state      = CORE_HELD;
      core_fall       = now;
      core_ok         = 1'b0;
      core_quiet      = 1'b1;
      part            = 1'b0;
      core_reset_edge = -1;
    end else if (core_state == CORE_HELD && now == core_fall + core_hold) begin
      rst_core_n = 1'b1;
      core_state = CORE_RELEASED;
      core_rise  = now;
    end else if (core_state == CORE_RELEASED && now == core_rise + 5) begin
      core_state = CORE_RUN;
      core_ok    = 1'b1;
      core_quiet = 1'b0;
      word_count = 0;
      trust_from = NEVER;
    end
  endtask

  // The logic behind the pin enters and leaves reset two to three cycles
  // after it changes. The port idles for five cycles after each change, so
  // that no word falls where its acceptance is open.
  function automatic word_t choose_word(int now);
    word_t word;
    if (core_state == CORE_HELD && now > core_fall + 4) return '{valid: 1'b1, wrong: 1'($urandom_range(0, 1)), data0: FULL, data1: FULL};
    if (core_state != CORE_RUN) return idle_word();
    if (plan_start >= 0 && now == plan_start - 1) return part ? base_word() : idle_word();
    if (plan_start >= 0 && now >= plan_start && plan.size() > 0) begin
      word = plan.pop_front();
      if (plan.size() == 0) plan_start = -1;
      return word;
    end
    return default_word();
  endfunction

  always @(posedge clk_core) begin
    int    now;
    word_t word;
    bit    iq;
    bit    accepted;
    int    index;
    load_t load;

    #(core_ps / 8000.0);
    now = core_edge;
    step_core_reset(now);
    word     = choose_word(now);
    iq       = word.wrong ? ~part : part;
    accepted = word.valid && iq == part && core_ok;

    adc_valid    = word.valid;
    adc_iq       = iq;
    adc_sb0_data = 12'(word.data0);
    adc_sb1_data = 12'(word.data1);

    // The word is sampled at now + 1, and its run cycle ends at now + 2
    load = '0;
    if (accepted) begin
      index = word_count;
      history[0][index % 64]   = word.data0;
      history[1][index % 64]   = word.data1;
      word_clip[0][index % 64] = fir_clip(0, index);
      word_clip[1][index % 64] = fir_clip(1, index);
      load.run = 1'b1;
      if (index >= 4) begin
        load.trusted = index - 4 >= trust_from;
        load.clip    = {word_clip[1][(index - 4) % 64], word_clip[0][(index - 4) % 64]};
      end
      word_count++;
      accepted_total++;
      part = ~part;
    end
    loads[(now + 2) % 256] = load;
  end

  // ==========================================================================
  // CLIPPED and LOST expected by the bench
  // ==========================================================================

  bit          judging;
  bit          lost_checked;
  bit          clipped_model [2];
  bit          lost_model [2];
  logic [1:0]  last_clip;
  int          clip_loads [2][$];
  int          run_cycles;

  // Open access, performed at access_edge
  bit          access_open;
  bit          access_performed;
  int          access_edge;
  logic [1:0]  access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  bit [1:0]    access_lock_bits;
  logic [1:0]  access_clip_port;

  // Coverage of the exact cases
  int          clears_effective [2];
  int          clears_met [2];
  int          reads_set [2];
  int          reads_clear [2];

  initial begin
    judging       = 1'b0;
    lost_checked  = 1'b0;
    clipped_model = '{1'b0, 1'b0};
    lost_model    = '{1'b0, 1'b0};
    access_open   = 1'b0;
    run_cycles    = 0;
    for (int lane = 0; lane < 2; lane++) begin
      clears_effective[lane] = 0;
      clears_met[lane]       = 0;
      reads_set[lane]        = 0;
      reads_clear[lane]      = 0;
    end
  end

  function automatic int lock_lane(logic [11:0] address);
    for (int lane = 0; lane < 2; lane++) if (address == lane_register(lane, LOCK)) return lane;
    return -1;
  endfunction

  // Sampled mid-cycle, after the outputs of edge now have settled
  always @(negedge clk_core) begin
    int    now;
    load_t load;
    bit    clip_load [2];
    bit    clear_clip [2];
    bit    clear_lost [2];
    int    lane;

    now  = core_edge;
    load = now >= 0 ? loads[now % 256] : '0;

    // Port against the run cycles and the FIR words
    if (judging && !core_quiet) begin
      if (load.run) begin
        run_cycles++;
        if ($isunknown(adc_clip)) check(1'b0, $sformatf("adc_clip is %b after the run cycle ending at edge %0d", adc_clip, now));
        else if (load.trusted) check(adc_clip === load.clip, $sformatf("adc_clip %b after the run cycle ending at edge %0d, the FIR words give %b",
                                                                       adc_clip, now, load.clip));
      end else if (adc_clip !== last_clip) begin
        check(1'b0, $sformatf("adc_clip went from %b to %b at edge %0d, which ends no run cycle", last_clip, adc_clip, now));
      end
    end

    for (int index = 0; index < 2; index++) begin
      clip_load[index]  = load.run && !core_quiet && adc_clip[index] === 1'b1;
      clear_clip[index] = 1'b0;
      clear_lost[index] = 1'b0;
      if (clip_load[index] && judging) clip_loads[index].push_back(now);
    end

    // Access at its edge E
    if (access_open && !access_performed && now == access_edge) begin
      access_performed = 1'b1;
      access_clip_port = adc_clip;
      lane = lock_lane(access_address);
      if (lane >= 0) begin
        access_lock_bits = {clipped_model[lane], lost_model[lane]};
        if (access_kind == KIND_WRITE) begin
          clear_clip[lane] = access_data[2];
          clear_lost[lane] = access_data[1];
        end
      end
      if (trace) $display("TRACE %0t access %03h performed at edge %0d, adc_clip %b", $realtime, access_address, now, adc_clip);
    end

    for (int index = 0; index < 2; index++) begin
      if (clear_clip[index] && clip_load[index]) clears_met[index]++;
      else if (clear_clip[index] && clipped_model[index]) clears_effective[index]++;
      if (clip_load[index])        clipped_model[index] = 1'b1;
      else if (clear_clip[index])  clipped_model[index] = 1'b0;
      if (clear_lost[index])       lost_model[index]    = 1'b0;
      if (core_quiet) begin
        clipped_model[index] = 1'b0;
        lost_model[index]    = 1'b0;
      end
    end
    last_clip = adc_clip;
  end

  // ==========================================================================
  // Ring drive and answers
  // ==========================================================================

  localparam int RING_RUN      = 0;
  localparam int RING_HELD     = 1;
  localparam int RING_RELEASED = 2;

  bit          background;
  int          ring_state;
  int          ring_fall;
  int          ring_hold;
  int          ring_rise;
  int          ring_reset_edge;
  int          request_send;
  logic [51:0] request_frame;
  bit          answer_wait;
  logic [51:0] answer_frame;
  int          answer_count;
  int          forwarded_count;

  typedef struct packed {
    bit          valid;
    logic [51:0] frame;
  } slot_t;

  slot_t       forward_slots [8];

  initial begin
    rst_ring_n      = 1'b0;
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    background      = 1'b1;
    ring_state      = RING_HELD;
    ring_fall       = 0;
    ring_hold       = 24;
    ring_rise       = -1;
    ring_reset_edge = -1;
    request_send    = -1;
    answer_wait     = 1'b0;
    answer_count    = 0;
    forwarded_count = 0;
    for (int index = 0; index < 8; index++) forward_slots[index] = '0;
  end

  // Frames of other nodes. Their answers use addresses 0xC00 and above,
  // which map to nothing here, so they cannot be taken for this node's own.
  function automatic logic [51:0] background_frame();
    int draw;
    draw = $urandom_range(0, 9);
    if (draw < 5) return {($urandom_range(0, 1) != 0) ? KIND_WRITE : KIND_READ, 4'($urandom_range(1, 15)), 2'($urandom), 12'($urandom), 32'($urandom)};
    if (draw < 9) return {KIND_ANSWER, 4'($urandom), 2'($urandom), 2'b11, 10'($urandom), 32'($urandom)};
    return {2'b00, 18'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [51:0] forwarded(logic [51:0] frame);
    if (frame[51:50] == KIND_WRITE || frame[51:50] == KIND_READ) return {frame[51:50], frame[49:46] - 4'd1, frame[45:0]};
    return frame;
  endfunction

  task automatic step_ring_reset(int now);
    if (ring_state == RING_RUN && now == ring_reset_edge) begin
      rst_ring_n      = 1'b0;
      ring_state      = RING_HELD;
      ring_fall       = now;
      ring_reset_edge = -1;
      for (int index = 0; index < 8; index++) forward_slots[index] = '0;
    end else if (ring_state == RING_HELD && now == ring_fall + ring_hold) begin
      rst_ring_n = 1'b1;
      ring_state = RING_RELEASED;
      ring_rise  = now;
    end else if (ring_state == RING_RELEASED && now == ring_rise + 6) begin
      ring_state = RING_RUN;
    end
  endtask

  always @(posedge clk_ring) begin
    int          now;
    logic [51:0] frame;

    #(RING_DRIVE_PS / 1000.0);
    now = ring_edge;
    step_ring_reset(now);
    forward_slots[(now + 2) % 8] = '0;

    if (now == request_send) begin
      if (ring_state == RING_HELD) check(1'b0, $sformatf("request %013h falls in a ring reset", request_frame));
      ring_in_valid = 1'b1;
      ring_in_data  = request_frame;
      forward_slots[(now + 2) % 8] = '{valid: 1'b1, frame: 52'd0};
      if (trace) $display("TRACE %0t request %013h after ring edge %0d", $realtime, request_frame, now);
    end else if (ring_state == RING_RUN && background && $urandom_range(0, 3) == 0) begin
      frame         = background_frame();
      ring_in_valid = 1'b1;
      ring_in_data  = frame;
      if (frame[51:50] != 2'b00) forward_slots[(now + 2) % 8] = '{valid: 1'b1, frame: forwarded(frame)};
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 52'($urandom) << 20;
    end
  end

  // A frame passes the node in two ring cycles. A taken request leaves an
  // empty slot with every bit 0.
  always @(negedge clk_ring) begin
    slot_t slot;
    slot = ring_edge >= 0 ? forward_slots[ring_edge % 8] : '0;
    if (judging && slot.valid) begin
      check(ring_out_valid === 1'b1 && ring_out_data === slot.frame,
            $sformatf("slot of %013h left as valid %b frame %013h", slot.frame, ring_out_valid, ring_out_data));
      forwarded_count++;
    end else if (judging && ring_out_valid === 1'b1 && ring_out_data[51:50] == KIND_ANSWER && ring_out_data[43:42] != 2'b11) begin
      if (answer_wait && ring_out_data[43:32] == request_frame[43:32]) begin
        answer_frame = ring_out_data;
        answer_wait  = 1'b0;
        answer_count++;
      end else begin
        check(1'b0, $sformatf("answer %013h with no request waiting", ring_out_data));
      end
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // Drives one request after ring edge send, or after the next edge whose
  // raise is clear of the core clock when send is negative, and waits for
  // its answer.
  task automatic access(logic [1:0] kind, logic [11:0] address, logic [31:0] data, int send,
                        output logic [1:0] status, output logic [31:0] value, output int edge_e);
    @(negedge clk_ring);
    if (send < 0) send = clear_send_edge(ring_edge + 1);
    if (send <= ring_edge) $fatal(1, "BENCH FAIL: request to %03h placed at passed ring edge %0d", address, send);
    edge_e           = perform_edge(send);
    access_kind      = kind;
    access_address   = address;
    access_data      = data;
    access_edge      = edge_e;
    access_performed = 1'b0;
    access_open      = 1'b1;
    request_frame    = {kind, 4'd0, 2'd0, address, data};
    answer_wait      = 1'b1;
    request_send     = send;

    while (answer_wait && ring_edge < send + ANSWER_TIMEOUT) @(negedge clk_ring);
    access_open = 1'b0;
    if (answer_wait) begin
      answer_wait = 1'b0;
      check(1'b0, $sformatf("no answer to %03h sent after ring edge %0d", address, send));
      status = FAILED;
      value  = 'x;
      return;
    end
    status = answer_frame[45:44];
    value  = answer_frame[31:0];
    check(answer_frame[49:46] == 4'd0, $sformatf("answer %013h has a hop other than 0", answer_frame));
    check(access_performed, $sformatf("answer to %03h came before its edge E %0d", address, edge_e));
    if (kind == KIND_WRITE || status != DONE)
      check(value == 32'd0, $sformatf("answer %013h carries data without a read done", answer_frame));
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [1:0] wanted = DONE);
    logic [1:0]  status;
    logic [31:0] value;
    int          edge_e;
    access(KIND_WRITE, address, data, -1, status, value, edge_e);
    check(status == wanted, $sformatf("write %08h to %03h answered %0d, expected %0d", data, address, status, wanted));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] wanted, string why);
    logic [1:0]  status;
    logic [31:0] value;
    int          edge_e;
    access(KIND_READ, address, 0, -1, status, value, edge_e);
    check(status == DONE && value === wanted,
          $sformatf("read %03h answered %0d with %08h, expected %08h (%s)", address, status, value, wanted, why));
  endtask

  // Reads a lane's LOCK at the edge of send, checks it against the flags
  // that the bench holds at that edge, and returns CLIPPED
  task automatic read_lock(int lane, string why, int send = -1, output bit clipped);
    logic [1:0]  status;
    logic [31:0] value;
    logic [31:0] wanted;
    logic [31:0] mask;
    int          edge_e;
    access(KIND_READ, lane_register(lane, LOCK), 0, send, status, value, edge_e);
    wanted  = {29'd0, access_lock_bits, 1'b0};
    mask    = lost_checked ? 32'hFFFF_FFFE : 32'hFFFF_FFFC;
    clipped = value[2];
    check(status == DONE && (value & mask) === (wanted & mask),
          $sformatf("lane %0d LOCK read at edge %0d answered %0d with %08h, expected %08h under mask %08h (%s)",
                    lane, edge_e, status, value, wanted, mask, why));
    if (access_lock_bits[1]) reads_set[lane]++;
    else                     reads_clear[lane]++;
  endtask

  task automatic check_lock(int lane, string why);
    bit clipped;
    read_lock(lane, why, -1, clipped);
  endtask

  task automatic write_lock(int lane, logic [31:0] data, int send = -1, output int edge_e);
    logic [1:0]  status;
    logic [31:0] value;
    access(KIND_WRITE, lane_register(lane, LOCK), data, send, status, value, edge_e);
    check(status == DONE, $sformatf("write %08h to lane %0d LOCK answered %0d", data, lane, status));
  endtask

  task automatic clear_lock(int lane, logic [31:0] data);
    int edge_e;
    write_lock(lane, data, -1, edge_e);
  endtask

  // ==========================================================================
  // Word plans
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_words(int count);
    int target;
    target = word_count + count;
    while (word_count < target) @(negedge clk_core);
  endtask

  task automatic wait_plan();
    while (plan_start >= 0) @(negedge clk_core);
    wait_core(4);
  endtask

  // The plan's first word is an I word driven after edge start. The driver
  // idles or sends a Q word at start - 1 to get there.
  task automatic start_plan(int start);
    if (plan_start >= 0) $fatal(1, "BENCH FAIL: a word plan is still running at edge %0d", core_edge);
    if (start <= core_edge + 2) $fatal(1, "BENCH FAIL: a word plan for edge %0d is set at edge %0d", start, core_edge);
    plan       = next_words;
    plan_start = start;
    next_words.delete();
  endtask

  task automatic add_word(int data0, int data1, bit valid = 1'b1, bit wrong = 1'b0);
    next_words.push_back('{valid: valid, wrong: wrong, data0: data0, data1: data1});
  endtask

  // One clipping I word in each lane of lanes, and continuous words after it
  task automatic add_burst(bit [1:0] lanes);
    for (int index = 0; index < BURST_WORDS; index++) begin
      if (index % 2 == 1 || index > 46) add_word(index % 2 ? base_q[0] : base_i[0], index % 2 ? base_q[1] : base_i[1]);
      else add_word(lanes[0] ? BURST_I : base_i[0], lanes[1] ? BURST_I : base_i[1]);
    end
  endtask

  task automatic check_single_load(int lane, int planned, int from, int to);
    int seen [$];
    seen = clip_loads[lane].find(edge_index) with (edge_index >= from && edge_index <= to);
    check(seen.size() == 1 && seen[0] == planned,
          $sformatf("lane %0d: clip planned at edge %0d, adc_clip loaded a 1 at %0d edges between %0d and %0d, first %0d",
                    lane, planned, seen.size(), from, to, seen.size() > 0 ? seen[0] : -1));
  endtask

  // An isolated clip in the lanes given, about 60 cycles from now
  task automatic clip_now(bit [1:0] lanes);
    int start;
    start = core_edge + 8;
    add_burst(lanes);
    start_plan(start);
    wait_plan();
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane]) check_single_load(lane, start + BURST_CLIP_EDGE, start, start + BURST_WORDS + 4);
  endtask

  // A lane whose input stays 0 loses lock and sets LOST, then regains lock.
  // Zero words give empty dumps, whose phase is far outside LOCK_THRESH.
  task automatic lose_lock(int lane);
    base_i[lane] = 0;
    wait_words(520);
    base_i[lane] = BASE_I;
    wait_words(400);
    lost_model[lane] = 1'b1;
  endtask

  // ==========================================================================
  // Set-up shared by every run
  // ==========================================================================

  task automatic wait_commit();
    logic [1:0]  status;
    logic [31:0] value;
    int          edge_e;
    int          polls;
    polls = 0;
    do begin
      access(KIND_READ, STATUS_ADDRESS, 0, -1, status, value, edge_e);
      polls++;
    end while (status == DONE && value[0] && polls < 40);
    check(status == DONE && value[1:0] == 2'b00, $sformatf("switch not committed after %0d STATUS reads, last %08h", polls, value));
    trust_from = word_count + 48;
  endtask

  task automatic commit();
    write(CONTROL_ADDRESS, 32'h1);
    wait_commit();
  endtask

  // Every programmed tap at 32767, open loop, lock after one dump. The ADC
  // idles until the switch, because the default loop gain would wind the
  // integrator up on the empty dumps and turn the pilots out of lock.
  task automatic start_up();
    while (!(core_ok && ring_state == RING_RUN)) @(negedge clk_ring);
    judging = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      check_lock(lane, "reset value");
      for (int tap = 0; tap < TAPS / 2; tap++) write(coefficient_address(lane, tap), COEFFICIENT);
      write(lane_register(lane, LOOP_GAIN), 32'h1F1F);
      write(lane_register(lane, LOCK_COUNT), 32'h1);
    end
    mode = MODE_TRAFFIC;
    commit();
    wait_words(400);
  endtask

  // ==========================================================================
  // a. Clips in traffic on both lanes
  // ==========================================================================

  task automatic add_saturation(int length);
    int level [2];
    for (int lane = 0; lane < 2; lane++) level[lane] = $urandom_range(0, 1) ? FULL : -FULL - 1;
    for (int index = 0; index < length; index++) begin
      case ($urandom_range(0, 19))
        0:       add_word(0, 0, 1'b0);
        1:       add_word(FULL, FULL, 1'b1, 1'b1);
        2:       add_word($urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048);
        default: add_word(level[0], level[1]);
      endcase
    end
  endtask

  task automatic run_traffic();
    int lane;
    int draw;
    mode = MODE_RANDOM;
    for (int step = 0; step < 160; step++) begin
      draw = $urandom_range(0, 99);
      lane = $urandom_range(0, 1);
      if (draw < 25 && plan_start < 0) begin
        if (draw < 15) add_burst(2'($urandom_range(1, 3)));
        else add_saturation($urandom_range(30, 160));
        start_plan(core_edge + $urandom_range(4, 40));
      end else if (draw < 60) begin
        check_lock(lane, "in traffic");
      end else if (draw < 85) begin
        case ($urandom_range(0, 5))
          0, 1:    clear_lock(lane, 32'h4);
          2:       clear_lock(lane, 32'h6);
          3:       clear_lock(lane, 32'h2);
          4:       clear_lock(lane, 32'h1);
          default: clear_lock(lane, 32'hFFFF_FFFF);
        endcase
      end else if (draw < 90) begin
        read_expect(ID_ADDRESS, ID_VALUE, "in traffic");
      end else begin
        wait_core($urandom_range(0, 400));
      end
    end
    wait_plan();
    for (lane = 0; lane < 2; lane++) begin
      check_lock(lane, "after the traffic");
      $display("NOTE lane %0d: %0d reads with CLIPPED set, %0d clear, %0d clears taken, %0d met by a saturation",
               lane, reads_set[lane], reads_clear[lane], clears_effective[lane], clears_met[lane]);
      check(reads_set[lane] >= 5 && reads_clear[lane] >= 5 && clears_effective[lane] >= 3,
            $sformatf("lane %0d: too few reads or clears of CLIPPED in the traffic", lane));
    end
  endtask

  // ==========================================================================
  // b. A clip, then an ADC gap with a clear and reads
  // ==========================================================================

  task automatic gap_clears(string gap);
    int edge_e;
    check_lock(0, {gap, ", before the clear"});
    write_lock(0, 32'h4, -1, edge_e);
    check(access_clip_port === 2'b11, $sformatf("adc_clip %b at the clearing write of lane 0 in the %s", access_clip_port, gap));
    check_lock(0, {gap, ", lane 0 cleared"});
    check_lock(1, {gap, ", lane 1 kept"});
    write_lock(1, 32'h4, -1, edge_e);
    check(access_clip_port === 2'b11, $sformatf("adc_clip %b at the clearing write of lane 1 in the %s", access_clip_port, gap));
    check_lock(1, {gap, ", lane 1 cleared"});
    check_lock(0, {gap, ", lane 0 still clear"});
    check(!clipped_model[0] && !clipped_model[1], $sformatf("CLIPPED expected set after the clears in the %s", gap));
  endtask

  task automatic run_gap();
    bit clipped;

    // Idle gap
    for (int index = 0; index < 60; index++) add_word(FULL, FULL);
    mode = MODE_IDLE;
    start_plan(core_edge + 8);
    wait_plan();
    check(adc_clip === 2'b11, $sformatf("adc_clip %b at the start of the idle gap", adc_clip));
    gap_clears("idle gap");
    wait_core(1500);

    // Gap of wrong-part words with full-scale data
    mode = MODE_TRAFFIC;
    wait_words(100);
    for (int index = 0; index < 60; index++) add_word(FULL, FULL);
    mode = MODE_WRONG;
    start_plan(core_edge + 8);
    wait_plan();
    gap_clears("gap of wrong-part words");

    // The first run cycle after the gap loads the saturated word in the pipeline
    mode = MODE_TRAFFIC;
    wait_words(8);
    for (int lane = 0; lane < 2; lane++) begin
      read_lock(lane, "first words after the gap", -1, clipped);
      check(clipped, $sformatf("lane %0d CLIPPED clear after the words that follow the gap", lane));
    end
  endtask

  // ==========================================================================
  // c. Clears of either bit in each lane
  // ==========================================================================

  task automatic both_lanes(string why);
    check_lock(0, why);
    check_lock(1, why);
  endtask

  task automatic run_lanes();
    logic [31:0] no_effect [3] = '{32'h0, 32'h1, 32'hFFFF_FFF9};
    int          other;
    lost_checked = 1'b1;
    both_lanes("locked, nothing recorded");
    lose_lock(0);
    lose_lock(1);
    clip_now(2'b11);
    both_lanes("LOST and CLIPPED set in both lanes");

    for (int lane = 0; lane < 2; lane++) begin
      other = 1 - lane;
      clear_lock(lane, 32'h4);
      both_lanes($sformatf("0x4 written to lane %0d", lane));
      clip_now(2'(1 << lane));
      check_lock(lane, "clipped again");
      clear_lock(lane, 32'h2);
      both_lanes($sformatf("0x2 written to lane %0d", lane));
      lose_lock(lane);
      check_lock(lane, "LOST again");
      clear_lock(lane, 32'h6);
      both_lanes($sformatf("0x6 written to lane %0d", lane));
      check(!clipped_model[lane] && !lost_model[lane] && clipped_model[other] && lost_model[other],
            $sformatf("bench flags after 0x6 to lane %0d", lane));
      lose_lock(lane);
      clip_now(2'(1 << lane));
    end

    // Writes with bits 1 and 2 clear
    foreach (no_effect[index]) begin
      clear_lock(index % 2, no_effect[index]);
      both_lanes($sformatf("%08h written to lane %0d", no_effect[index], index % 2));
    end
    clear_lock(0, 32'hFFFF_FFFF);
    both_lanes("all ones written to lane 0");

    // A clip long after a clear
    clear_lock(1, 32'h6);
    both_lanes("lane 1 cleared");
    wait_core(3000);
    check_lock(1, "3000 cycles after the clear");
    clip_now(2'b10);
    both_lanes("a clip long after the clear");

    // Commits keep both flags. The ADC idles after the first, so the second
    // switch stays pending for want of the run cycles of the commit spacing.
    clip_now(2'b11);
    both_lanes("both clipped before a commit");
    commit();
    mode = MODE_IDLE;
    write(CONTROL_ADDRESS, 32'h1);
    clear_lock(0, 32'h4);
    read_expect(STATUS_ADDRESS, 32'h1, "switch pending after the clear");
    both_lanes("0x4 written to lane 0 with a switch pending");
    mode = MODE_TRAFFIC;
    wait_commit();
    both_lanes("after two commits");
  endtask

  // ==========================================================================
  // d and g. Exact edges
  // ==========================================================================

  // Places the request of an access and an isolated clip so that the clip
  // loads at C = E + offset, and returns both edges
  task automatic place(int lane_mask, int offset, output int send, output int edge_c);
    int edge_e;
    send = clear_send_edge(ring_edge + 6);
    while (perform_edge(send) + offset - BURST_CLIP_EDGE <= core_edge + 3) send = clear_send_edge(send + 1);
    edge_e = perform_edge(send);
    edge_c = edge_e + offset;
    add_burst(2'(lane_mask));
    start_plan(edge_c - BURST_CLIP_EDGE);
  endtask

  task automatic clear_trial(int lane, int offset, bit initial_set);
    int send;
    int edge_c;
    int edge_e;
    bit clipped;
    bit wanted;
    bit placed;

    if (initial_set) clip_now(2'(1 << lane));
    else if (clipped_model[lane]) clear_lock(lane, 32'h4);
    wait_core(20);

    place(1 << lane, offset, send, edge_c);
    write_lock(lane, 32'h4, send, edge_e);
    wait_plan();
    placed = clip_loads[lane].size() > 0 && clip_loads[lane][$] == edge_c;
    check_single_load(lane, edge_c, edge_c - BURST_CLIP_EDGE, edge_c + 8);

    // A clear at E = C or earlier meets or precedes the saturation, and one
    // after it clears the flag.
    wanted = offset >= 0;
    if (placed && clipped_model[lane] != wanted)
      $fatal(1, "BENCH FAIL: the bench holds CLIPPED %0d where the interface gives %0d, %s", clipped_model[lane], wanted, offset_text(offset));
    read_lock(lane, $sformatf("clear at E = %0d, %s", edge_e, offset_text(offset)), -1, clipped);
    check(clipped == wanted, $sformatf("lane %0d: clear at E = %0d with %s left CLIPPED %0d", lane, edge_e, offset_text(offset), clipped));
    $display("NOTE lane %0d clear sent after ring edge %0d, E = %0d, clip at %0d (%s), CLIPPED %0d before: reads %0d",
             lane, send, edge_e, edge_c, offset_text(offset), initial_set, clipped);
  endtask

  task automatic run_clear_edge();
    int offsets [6] = '{0, 0, -1, 1, -2, 2};
    int send;
    int edge_c;
    int edge_e;
    for (int lane = 0; lane < 2; lane++)
      foreach (offsets[index]) clear_trial(lane, offsets[index], index == 1);

    // Both lanes clip at E, the write goes to lane 0
    clear_lock(0, 32'h6);
    clear_lock(1, 32'h6);
    place(3, 0, send, edge_c);
    write_lock(0, 32'h4, send, edge_e);
    wait_plan();
    both_lanes("both lanes clip at the edge of a clear of lane 0");
  endtask

  task automatic read_trial(int lane, int offset);
    int send;
    int edge_c;
    bit clipped;
    bit wanted;

    if (clipped_model[lane]) clear_lock(lane, 32'h4);
    wait_core(20);
    place(1 << lane, offset, send, edge_c);
    read_lock(lane, $sformatf("read with %s", offset_text(offset)), send, clipped);
    wanted = offset < 0;
    check(clipped == wanted, $sformatf("lane %0d: read at E = %0d with %s returned CLIPPED %0d", lane, edge_c - offset, offset_text(offset), clipped));
    $display("NOTE lane %0d read sent after ring edge %0d, E = %0d, clip at %0d (%s): reads %0d",
             lane, send, edge_c - offset, edge_c, offset_text(offset), clipped);
    wait_plan();
    check_single_load(lane, edge_c, edge_c - BURST_CLIP_EDGE, edge_c + 8);
    read_lock(lane, "after the clip", -1, clipped);
    check(clipped, $sformatf("lane %0d: CLIPPED clear after the clip at %0d", lane, edge_c));
  endtask

  task automatic run_read_edge();
    int offsets [4] = '{0, -1, 1, -2};
    for (int lane = 0; lane < 2; lane++)
      foreach (offsets[index]) read_trial(lane, offsets[index]);
  endtask

  // ==========================================================================
  // e. Each reset alone in traffic
  // ==========================================================================

  function automatic int core_reset_cycles();
    return int'((5 * longint'(RING_PS) + 8 * longint'(core_ps) + core_ps - 1) / core_ps);
  endfunction

  // The core logic leaves reset at most three core cycles after the pin
  // rises, and the ring sees it at most three ring cycles later.
  function automatic int first_send_after_core_reset(int fall, int hold);
    longint seen;
    int     send;
    seen = core_time(fall + hold + 3) + 3 * longint'(RING_PS);
    send = 0;
    while (ring_time(send) < seen) send++;
    return send;
  endfunction

  task automatic run_resets();
    int          fall;
    int          hold;
    int          send;
    int          edge_c;
    bit          clipped;
    logic [1:0]  status;
    logic [31:0] value;
    int          edge_e;

    // Core reset alone, both flags set before it
    clip_now(2'b11);
    both_lanes("both set before the core reset");
    hold = core_reset_cycles();
    fall = core_edge + 20;
    while (!raise_clear(first_send_after_core_reset(fall, hold))) fall++;
    core_hold       = hold;
    core_reset_edge = fall;
    send            = first_send_after_core_reset(fall, hold);
    $display("NOTE core reset from edge %0d for %0d cycles, first access after ring edge %0d", fall, hold, send);
    while (ring_edge < send - 2) @(negedge clk_ring);
    check(core_ok && !core_quiet, "core logic not out of reset at the first access");
    read_lock(0, "first access after a core reset", send, clipped);
    check(!clipped, "lane 0 CLIPPED kept by a core reset");
    check_lock(1, "after a core reset");
    read_expect(ID_ADDRESS, ID_VALUE, "after a core reset");

    // The flag sets again once a new switch loads the coefficients
    commit();
    wait_words(100);
    clip_now(2'b11);
    both_lanes("clipped after the core reset");

    // Ring reset alone, lane 0 set, lane 1 clipping during the reset
    clear_lock(1, 32'h4);
    both_lanes("lane 1 cleared before the ring reset");
    send = clear_send_edge(ring_edge + 4 + 6 + 3);
    ring_hold       = 6;
    ring_reset_edge = send - 3 - ring_hold;
    edge_c          = core_edge_after(ring_time(ring_reset_edge + 3));
    add_burst(2'b10);
    start_plan(edge_c - BURST_CLIP_EDGE);
    $display("NOTE ring reset from ring edge %0d for %0d cycles, lane 1 clip at core edge %0d, first access after ring edge %0d",
             ring_reset_edge, ring_hold, edge_c, send);
    while (ring_edge < send - 2) @(negedge clk_ring);
    read_lock(0, "first ring cycle out of a ring reset", send, clipped);
    check(clipped, "lane 0 CLIPPED lost in a ring reset");
    wait_plan();
    check_single_load(1, edge_c, edge_c - BURST_CLIP_EDGE, edge_c + 8);
    check(ring_time(ring_fall) < core_time(edge_c) && core_time(edge_c) < ring_time(ring_rise),
          $sformatf("lane 1 clip at core edge %0d outside the ring reset", edge_c));
    read_lock(1, "clip during a ring reset", -1, clipped);
    check(clipped, "lane 1 CLIPPED not set by a clip during a ring reset");
    clear_lock(0, 32'h6);
    clear_lock(1, 32'h6);
    both_lanes("cleared after the ring reset");
  endtask

  // ==========================================================================
  // f. ID
  // ==========================================================================

  task automatic run_id();
    read_expect(ID_ADDRESS, ID_VALUE, "ID");
    write(ID_ADDRESS, 32'h1234_5678, FAILED);
    read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");
    clip_now(2'b01);
    read_expect(ID_ADDRESS, ID_VALUE, "ID after a clip");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_ps;

  initial begin
    watchdog_ps = 400_000_000;
    forever begin
      #1000;
      if (now_ps() > watchdog_ps) begin
        $display("BENCH FAIL: watchdog at %0t in %s", $realtime, test_name);
        $fatal(1, "watchdog");
      end
    end
  end

  initial begin
    checks = 0;
    misses = 0;
    trace  = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!(test_name inside {"traffic", "gap", "lanes", "clear_edge", "resets", "id", "read_edge"})) begin
      $display("BENCH FAIL: no run named '%s'", test_name);
      $fatal(1, "unknown run");
    end

    start_up();
    case (test_name)
      "traffic":    run_traffic();
      "gap":        run_gap();
      "lanes":      run_lanes();
      "clear_edge": run_clear_edge();
      "resets":     run_resets();
      "id":         run_id();
      "read_edge":  run_read_edge();
    endcase
    wait_plan();

    $display("NOTE %0d ring answers, %0d frames forwarded, %0d run cycles, %0d words accepted",
             answer_count, forwarded_count, run_cycles, accepted_total);
    if (misses == 0) begin
      $display("BENCH PASS: %0d checks in %s", checks, test_name);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d misses in %0d checks in %s", misses, checks, test_name);
      $fatal(1, "%0d misses", misses);
    end
  end

endmodule
