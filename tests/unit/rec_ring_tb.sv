// ----------------------------------------------------------------------------
// rec_ring_tb.sv    Ring node, crossing and register block testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module rec_ring_tb;

  localparam int CORE_HALF    = 357;
  localparam int RING_HALF    = 5000;
  localparam int RING_PERIOD  = 2 * RING_HALF;
  localparam int CORE_PERIOD  = 2 * CORE_HALF;
  localparam int RESET_LENGTH = 5 * RING_PERIOD + 8 * CORE_PERIOD;

  localparam int MAX_OPS        = 2048;
  localparam int MAX_SETS       = 256;
  localparam int MAX_IDS        = 4096;
  localparam int SET_WORDS      = 24;
  localparam int ANSWER_TIMEOUT = 100;
  localparam int COMMIT_TIMEOUT = 2000;
  localparam int COMMIT_SPACING = 64;
  localparam longint WATCHDOG   = 64'd400_000_000;

  localparam int OP_ACCESS         = 1;
  localparam int OP_BUSY_PAIR      = 2;
  localparam int OP_CORE_RESET     = 3;
  localparam int OP_RING_RESET     = 4;
  localparam int OP_BOTH_RESET     = 5;
  localparam int OP_NOT_READY      = 6;
  localparam int OP_RELEASE_ACCESS = 7;
  localparam int OP_COMMIT         = 8;

  localparam logic [1:0] KIND_WRITE  = 2'd1;
  localparam logic [1:0] KIND_READ   = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  localparam int STATUS_DONE      = 0;
  localparam int STATUS_BUSY      = 1;
  localparam int STATUS_NOT_READY = 2;
  localparam int NO_ANSWER        = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core;
  logic rst_ring;

  always #CORE_HALF clk_core = ~clk_core;

  initial begin
    #1234;
    forever #RING_HALF clk_ring = ~clk_ring;
  end

  rec_reset_sync #(
    .COPIES (1)
  ) u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .rst     (rst_core)
  );

  rec_reset_sync #(
    .COPIES (1)
  ) u_ring_reset (
    .clk     (clk_ring),
    .reset_n (rst_ring_n),
    .rst     (rst_ring)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] op_fields [MAX_OPS][7];
  logic [31:0] set_words [MAX_SETS][SET_WORDS];
  logic [31:0] coef_init [512];
  logic [31:0] history   [2][512];
  logic [31:0] stat_words [2][3];
  int          op_count;
  int          set_count;

  task automatic read_vectors(input string folder);
    int handle;
    int fields;
    logic [31:0] words [512];
    logic [31:0] both [1024];
    handle = $fopen({folder, "/ops.hex"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s/ops.hex", folder);
      $finish;
    end
    op_count = 0;
    while (!$feof(handle) && op_count < MAX_OPS) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h\n", op_fields[op_count][0], op_fields[op_count][1],
                       op_fields[op_count][2], op_fields[op_count][3], op_fields[op_count][4],
                       op_fields[op_count][5], op_fields[op_count][6]);
      if (fields == 7) begin
        op_count++;
      end
    end
    $fclose(handle);

    handle = $fopen({folder, "/sets.hex"}, "r");
    set_count = 0;
    while (handle != 0 && !$feof(handle) && set_count < MAX_SETS) begin
      fields = 0;
      for (int word = 0; word < SET_WORDS; word++) begin
        fields += $fscanf(handle, "%h", set_words[set_count][word]);
      end
      if (fields == SET_WORDS) begin
        set_count++;
      end
    end
    $fclose(handle);

    handle = $fopen({folder, "/stat.hex"}, "r");
    for (int lane = 0; lane < 2; lane++) begin
      fields = $fscanf(handle, "%h %h %h\n", stat_words[lane][0], stat_words[lane][1], stat_words[lane][2]);
    end
    $fclose(handle);

    $readmemh({folder, "/coef.hex"}, coef_init);
    $readmemh({folder, "/history.hex"}, both);
    for (int index = 0; index < 512; index++) begin
      history[0][index] = both[index];
      history[1][index] = both[512 + index];
    end
    if (op_count == 0 || set_count == 0) begin
      $display("BENCH FAIL empty vectors in %s", folder);
      $finish;
    end
  endtask

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic        ring_in_valid;
  logic [51:0] ring_in_data;
  logic        ring_out_valid;
  logic [51:0] ring_out_data;

  logic        access_start;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        access_core_ready;
  logic        access_idle;
  logic        access_finish;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic [11:0] access_held_address;

  logic        bus_request;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [1:0]  bus_status;
  logic [31:0] bus_read_data;

  logic        run;
  logic        port_commit;
  logic        commit_ready;

  logic [31:0] cfg [2][12];
  logic        stat_lock       [2];
  logic [15:0] stat_dump_count [2];
  logic [31:0] stat_correction [2];
  logic        coef_mem_req    [2];
  logic        coef_mem_write  [2];
  logic [7:0]  coef_mem_addr   [2];
  logic [31:0] coef_mem_wdata  [2];
  logic        coef_mem_ack    [2];
  logic [31:0] coef_mem_rdata  [2];
  logic        coef_load_start [2];
  logic [3:0]  coef_profile    [2];
  logic        coef_load_done  [2];
  logic        hist_mem_req    [2];
  logic [8:0]  hist_mem_addr   [2];
  logic        hist_mem_ack    [2];
  logic [31:0] hist_mem_rdata  [2];

  rec_ring_node u_ring_node (
    .clk                 (clk_ring),
    .rst                 (rst_ring),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_core_ready   (access_core_ready),
    .access_idle         (access_idle),
    .access_finish       (access_finish),
    .access_status       (access_status),
    .access_read_data    (access_read_data),
    .access_held_address (access_held_address)
  );

  rec_handshake u_handshake (
    .clk_ring          (clk_ring),
    .rst_ring          (rst_ring),
    .ring_start        (access_start),
    .ring_write        (access_write),
    .ring_address      (access_address),
    .ring_write_data   (access_write_data),
    .ring_core_ready   (access_core_ready),
    .ring_idle         (access_idle),
    .ring_finish       (access_finish),
    .ring_status       (access_status),
    .ring_read_data    (access_read_data),
    .ring_held_address (access_held_address),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_status        (bus_status),
    .bus_read_data     (bus_read_data)
  );

  rec_regs u_regs (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .run                   (run),
    .scan_en               (1'b0),
    .port_commit           (port_commit),
    .commit_ready          (commit_ready),
    .bus_request           (bus_request),
    .bus_write             (bus_write),
    .bus_address           (bus_address),
    .bus_write_data        (bus_write_data),
    .bus_done              (bus_done),
    .bus_status            (bus_status),
    .bus_read_data         (bus_read_data),
    .lane0_cfg_nco_freq    (cfg[0][0]),
    .lane0_cfg_nco_offset  (cfg[0][1]),
    .lane0_cfg_pilot0_freq (cfg[0][2]),
    .lane0_cfg_pilot1_freq (cfg[0][3]),
    .lane0_cfg_pilot0_ref  (cfg[0][4][15:0]),
    .lane0_cfg_pilot1_ref  (cfg[0][5][15:0]),
    .lane0_cfg_kp          (cfg[0][6][4:0]),
    .lane0_cfg_ki          (cfg[0][7][4:0]),
    .lane0_cfg_int_count   (cfg[0][8][8:0]),
    .lane0_cfg_delay       (cfg[0][9][8:0]),
    .lane0_cfg_lock_thresh (cfg[0][10][15:0]),
    .lane0_cfg_lock_count  (cfg[0][11][7:0]),
    .lane0_fir_clip        (1'b0),
    .lane0_stat_lock       (stat_lock[0]),
    .lane0_stat_dump_count (stat_dump_count[0]),
    .lane0_stat_correction (stat_correction[0]),
    .lane0_coef_mem_req    (coef_mem_req[0]),
    .lane0_coef_mem_write  (coef_mem_write[0]),
    .lane0_coef_mem_addr   (coef_mem_addr[0]),
    .lane0_coef_mem_wdata  (coef_mem_wdata[0]),
    .lane0_coef_mem_ack    (coef_mem_ack[0]),
    .lane0_coef_mem_rdata  (coef_mem_rdata[0]),
    .lane0_coef_load_start (coef_load_start[0]),
    .lane0_coef_profile    (coef_profile[0]),
    .lane0_coef_load_done  (coef_load_done[0]),
    .lane0_hist_mem_req    (hist_mem_req[0]),
    .lane0_hist_mem_addr   (hist_mem_addr[0]),
    .lane0_hist_mem_ack    (hist_mem_ack[0]),
    .lane0_hist_mem_rdata  (hist_mem_rdata[0]),
    .lane1_cfg_nco_freq    (cfg[1][0]),
    .lane1_cfg_nco_offset  (cfg[1][1]),
    .lane1_cfg_pilot0_freq (cfg[1][2]),
    .lane1_cfg_pilot1_freq (cfg[1][3]),
    .lane1_cfg_pilot0_ref  (cfg[1][4][15:0]),
    .lane1_cfg_pilot1_ref  (cfg[1][5][15:0]),
    .lane1_cfg_kp          (cfg[1][6][4:0]),
    .lane1_cfg_ki          (cfg[1][7][4:0]),
    .lane1_cfg_int_count   (cfg[1][8][8:0]),
    .lane1_cfg_delay       (cfg[1][9][8:0]),
    .lane1_cfg_lock_thresh (cfg[1][10][15:0]),
    .lane1_cfg_lock_count  (cfg[1][11][7:0]),
    .lane1_fir_clip        (1'b0),
    .lane1_stat_lock       (stat_lock[1]),
    .lane1_stat_dump_count (stat_dump_count[1]),
    .lane1_stat_correction (stat_correction[1]),
    .lane1_coef_mem_req    (coef_mem_req[1]),
    .lane1_coef_mem_write  (coef_mem_write[1]),
    .lane1_coef_mem_addr   (coef_mem_addr[1]),
    .lane1_coef_mem_wdata  (coef_mem_wdata[1]),
    .lane1_coef_mem_ack    (coef_mem_ack[1]),
    .lane1_coef_mem_rdata  (coef_mem_rdata[1]),
    .lane1_coef_load_start (coef_load_start[1]),
    .lane1_coef_profile    (coef_profile[1]),
    .lane1_coef_load_done  (coef_load_done[1]),
    .lane1_hist_mem_req    (hist_mem_req[1]),
    .lane1_hist_mem_addr   (hist_mem_addr[1]),
    .lane1_hist_mem_ack    (hist_mem_ack[1]),
    .lane1_hist_mem_rdata  (hist_mem_rdata[1])
  );

  // Unused upper bits of the narrow settings
  for (genvar lane = 0; lane < 2; lane++) begin : g_cfg_fill
    assign cfg[lane][4][31:16]  = 16'd0;
    assign cfg[lane][5][31:16]  = 16'd0;
    assign cfg[lane][6][31:5]   = 27'd0;
    assign cfg[lane][7][31:5]   = 27'd0;
    assign cfg[lane][8][31:9]   = 23'd0;
    assign cfg[lane][9][31:9]   = 23'd0;
    assign cfg[lane][10][31:16] = 16'd0;
    assign cfg[lane][11][31:8]  = 24'd0;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at %0t ps: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Memories and core stimulus
  // ==========================================================================

  logic [31:0] coef_memory [2][256];
  int          coef_wait   [2];
  int          hist_wait   [2];
  int          load_left   [2];
  logic [3:0]  load_profile [2];
  int          load_starts [2];
  logic        commit_allowed = 1'b0;
  int          commit_total = 0;
  int          set_index = 0;
  int          runs_since_commit = 0;
  int          quiet_cycles = 0;
  int          settings_checks = 0;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      coef_mem_ack[lane]   = 1'b0;
      hist_mem_ack[lane]   = 1'b0;
      coef_load_done[lane] = 1'b1;
      coef_wait[lane]      = 0;
      hist_wait[lane]      = 0;
      load_left[lane]      = 0;
      load_starts[lane]    = 0;
    end
    run         = 1'b0;
    port_commit = 1'b0;
  end

  // Coefficient store: a ring access waits for a running load
  task automatic step_coef(input int lane);
    coef_mem_ack[lane] = 1'b0;
    if (rst_core) begin
      coef_wait[lane]      = 0;
      load_left[lane]      = 0;
      coef_load_done[lane] = 1'b1;
      return;
    end
    if (coef_load_start[lane]) begin
      load_profile[lane]   = coef_profile[lane];
      load_starts[lane]++;
      load_left[lane]      = 12 + $urandom_range(0, 8);
      coef_load_done[lane] = 1'b0;
    end else if (load_left[lane] > 0) begin
      load_left[lane]--;
      if (load_left[lane] == 0) begin
        coef_load_done[lane] = 1'b1;
      end
    end
    if (coef_mem_req[lane]) begin
      if (coef_wait[lane] != 0) begin
        fail("second coefficient request before the answer");
      end
      coef_wait[lane] = 1 + $urandom_range(0, 3);
    end else if (coef_wait[lane] > 0 && load_left[lane] == 0) begin
      coef_wait[lane]--;
      if (coef_wait[lane] == 0) begin
        coef_mem_ack[lane] = 1'b1;
        if (coef_mem_write[lane]) begin
          coef_memory[lane][coef_mem_addr[lane]] = coef_mem_wdata[lane];
          coef_mem_rdata[lane] = 32'hDEAD_BEEF;
        end else begin
          coef_mem_rdata[lane] = coef_memory[lane][coef_mem_addr[lane]];
        end
      end
    end
  endtask

  task automatic step_history(input int lane);
    hist_mem_ack[lane] = 1'b0;
    if (rst_core) begin
      hist_wait[lane] = 0;
      return;
    end
    if (hist_mem_req[lane]) begin
      hist_wait[lane] = 1 + $urandom_range(0, 2);
    end else if (hist_wait[lane] > 0) begin
      hist_wait[lane]--;
      if (hist_wait[lane] == 0) begin
        hist_mem_ack[lane]   = 1'b1;
        hist_mem_rdata[lane] = history[lane][hist_mem_addr[lane]];
      end
    end
  endtask

  task automatic check_settings();
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < 12; word++) begin
        if (cfg[lane][word] !== set_words[set_index][12 * lane + word]) begin
          fail($sformatf("lane %0d setting %0d is %h, expected %h (set %0d)", lane, word, cfg[lane][word],
                         set_words[set_index][12 * lane + word], set_index));
        end
      end
    end
  endtask

  // Everything on clk_core is sampled just after the edge and driven for the
  // cycle that follows it.
  logic commit_this_cycle = 1'b0;
  logic load_done_last    = 1'b1;
  logic core_reset_seen   = 1'b1;

  always @(posedge clk_core) begin
    #1;
    if (commit_this_cycle) begin
      commit_total++;
      set_index++;
      if (runs_since_commit < COMMIT_SPACING) begin
        fail($sformatf("commit after only %0d run cycles", runs_since_commit));
      end
      runs_since_commit = 0;
    end else if (run) begin
      runs_since_commit++;
    end
    if (rst_core !== 1'b0) begin
      if (!core_reset_seen) begin
        set_index++;
      end
      core_reset_seen   = 1'b1;
      runs_since_commit = 0;
      quiet_cycles      = 0;
    end else begin
      core_reset_seen = 1'b0;
      quiet_cycles++;
    end

    if (commit_ready === 1'b1 && !load_done_last) begin
      fail("commit_ready while a coefficient load runs");
    end

    if (quiet_cycles > 2) begin
      check_settings();
      settings_checks++;
      if (commit_ready !== 1'b0 && commit_ready !== 1'b1) begin
        fail("commit_ready unknown");
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      step_coef(lane);
      step_history(lane);
    end
    load_done_last = coef_load_done[0] & coef_load_done[1];

    run               = ($urandom_range(0, 99) < 70);
    port_commit       = commit_allowed && run && (commit_ready === 1'b1) && ($urandom_range(0, 1) == 1);
    commit_this_cycle = port_commit;
  end

  // ==========================================================================
  // Ring stimulus and slot checks
  // ==========================================================================

  // Frames sent by the operations carry an identifier, background frames 0
  logic        queued = 1'b0;
  logic [51:0] queued_frame;
  int          queued_id;

  logic        drive_valid = 1'b0;
  logic [51:0] drive_frame;
  int          drive_id = 0;
  logic        held_valid = 1'b0;
  logic [51:0] held_frame;
  int          held_id = 0;
  logic        reset_last = 1'b1;
  int          taken_id = 0;
  logic [11:0] taken_address;
  int          ring_cycles = 0;
  int          answers_seen = 0;

  int          answer_status [MAX_IDS];
  logic [31:0] answer_data   [MAX_IDS];
  logic        answer_seen   [MAX_IDS];

  function automatic logic [51:0] background_frame();
    logic [51:0] frame;
    int          choice;
    frame  = {$urandom, $urandom};
    choice = $urandom_range(0, 2);
    if (choice == 0) begin
      frame[51:50] = 2'd0;
    end else if (choice == 1) begin
      frame[51:50] = 2'($urandom_range(1, 2));
      frame[49:46] = 4'($urandom_range(1, 15));
    end else begin
      frame[51:50] = KIND_ANSWER;
    end
    return frame;
  endfunction

  task automatic record_answer(input int id, input logic [51:0] frame);
    if (id == 0) begin
      fail("answer for a request that the testbench did not send");
      return;
    end
    if (answer_seen[id]) begin
      fail($sformatf("second answer for request %0d", id));
    end
    answer_seen[id]   = 1'b1;
    answer_status[id] = int'(frame[45:44]);
    answer_data[id]   = frame[31:0];
    answers_seen++;
  endtask

  task automatic check_slot();
    logic [1:0]  kind;
    logic [3:0]  hop;
    logic        request;
    logic        empty;
    kind    = held_frame[51:50];
    hop     = held_frame[49:46];
    request = held_valid && (kind == KIND_WRITE || kind == KIND_READ);
    empty   = !held_valid || kind == 2'd0;
    if (reset_last) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring output valid while the ring logic is in reset");
      end
      taken_id = 0;
    end else if (request && hop == 4'd0) begin
      if (ring_out_valid !== 1'b1) begin
        fail("addressed request dropped");
      end else if (ring_out_data === 52'd0) begin
        if (taken_id != 0) begin
          fail("request taken while another is outstanding");
        end
        taken_id      = held_id;
        taken_address = held_frame[43:32];
      end else if (ring_out_data[51:50] !== KIND_ANSWER || ring_out_data[49:46] !== 4'd0
                   || (ring_out_data[45:44] !== 2'(STATUS_BUSY) && ring_out_data[45:44] !== 2'(STATUS_NOT_READY))
                   || ring_out_data[43:32] !== held_frame[43:32] || ring_out_data[31:0] !== 32'd0) begin
        fail($sformatf("bad answer %h in the slot of request %h", ring_out_data, held_frame));
      end else begin
        record_answer(held_id, ring_out_data);
      end
    end else if (request) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== {kind, hop - 4'd1, held_frame[45:0]}) begin
        fail($sformatf("request %h forwarded as %b %h", held_frame, ring_out_valid, ring_out_data));
      end
    end else if (empty && ring_out_valid === 1'b1 && ring_out_data[51:50] === KIND_ANSWER) begin
      if (taken_id == 0) begin
        fail($sformatf("answer %h with no request outstanding", ring_out_data));
      end else begin
        if (ring_out_data[43:32] !== taken_address || ring_out_data[49:46] !== 4'd0) begin
          fail($sformatf("answer %h does not match address %h", ring_out_data, taken_address));
        end
        record_answer(taken_id, ring_out_data);
        taken_id = 0;
      end
    end else if (ring_out_valid !== held_valid || (held_valid && ring_out_data !== held_frame)) begin
      fail($sformatf("frame %b %h passed as %b %h", held_valid, held_frame, ring_out_valid, ring_out_data));
    end
  endtask

  always @(posedge clk_ring) begin
    #1;
    ring_cycles++;
    if (ring_cycles > 4) begin
      check_slot();
    end

    // Input register as the node took it at this edge
    held_valid = drive_valid && !reset_last;
    held_frame = drive_frame;
    held_id    = drive_id;
    reset_last = rst_ring;

    if (queued) begin
      drive_valid = 1'b1;
      drive_frame = queued_frame;
      drive_id    = queued_id;
      queued      = 1'b0;
    end else if ($urandom_range(0, 99) < 40) begin
      drive_valid = 1'b1;
      drive_frame = background_frame();
      drive_id    = 0;
    end else begin
      drive_valid = 1'b0;
      drive_frame = {$urandom, $urandom};
      drive_id    = 0;
    end
    ring_in_valid = drive_valid;
    ring_in_data  = drive_frame;
  end

  // ==========================================================================
  // Operations
  // ==========================================================================

  int next_id = 1;

  task automatic send(input int kind, input logic [11:0] address, input logic [31:0] data, output int id);
    id = next_id;
    next_id++;
    answer_seen[id] = 1'b0;
    @(posedge clk_ring);
    queued_frame = {2'(kind), 4'd0, 2'd0, address, data};
    queued_id    = id;
    queued       = 1'b1;
    @(posedge clk_ring);
    #2;
  endtask

  task automatic wait_answer(input int id, input int limit, output int status, output logic [31:0] data);
    int cycles;
    cycles = 0;
    while (!answer_seen[id] && cycles < limit) begin
      @(posedge clk_ring);
      #2;
      cycles++;
    end
    status = answer_seen[id] ? answer_status[id] : NO_ANSWER;
    data   = answer_data[id];
  endtask

  // Outcome of each kind of operation, for the summary
  int outcome [9][5];

  task automatic check_answer(input int index, input int kind, input int status, input logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] expected;
    outcome[op_fields[index][0]][status]++;
    mask     = op_fields[index][4];
    expected = op_fields[index][5];
    if (!mask[status]) begin
      fail($sformatf("op %0d at %h: status %0d, allowed mask %b", index, op_fields[index][2], status, mask[4:0]));
    end else if (status == STATUS_DONE && data !== ((kind == KIND_READ) ? expected : 32'd0)) begin
      fail($sformatf("op %0d at %h: data %h, expected %h", index, op_fields[index][2], data, expected));
    end
  endtask

  task automatic pulse_reset(input bit core, input bit ring);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (ring) begin
      rst_ring_n = 1'b0;
    end
    #RESET_LENGTH;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  // Lets the ring see the released core before the next access
  task automatic recover();
    wait (rst_core === 1'b0 && rst_ring === 1'b0);
    repeat (8) @(posedge clk_ring);
    if (access_core_ready !== 1'b1 || access_idle !== 1'b1) begin
      fail("crossing not idle after a reset");
    end
  endtask

  task automatic run_op(input int index);
    int          code;
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    int          parameter_value;
    int          id;
    int          second;
    int          status;
    logic [31:0] answer;
    code            = op_fields[index][0];
    kind            = op_fields[index][1];
    address         = op_fields[index][2][11:0];
    data            = op_fields[index][3];
    parameter_value = op_fields[index][6];
    case (code)
      OP_ACCESS: begin
        send(kind, address, data, id);
        wait_answer(id, ANSWER_TIMEOUT, status, answer);
        check_answer(index, kind, status, answer);
      end
      OP_BUSY_PAIR: begin
        send(kind, address, data, id);
        send(KIND_READ, parameter_value[11:0], 32'd0, second);
        wait_answer(second, 4, status, answer);
        if (status != STATUS_BUSY) begin
          fail($sformatf("op %0d: second request answered %0d, not busy", index, status));
        end
        wait_answer(id, ANSWER_TIMEOUT, status, answer);
        check_answer(index, kind, status, answer);
      end
      OP_CORE_RESET, OP_RING_RESET, OP_BOTH_RESET: begin
        send(kind, address, data, id);
        repeat (parameter_value) @(posedge clk_core);
        pulse_reset(code != OP_RING_RESET, code != OP_CORE_RESET);
        recover();
        wait_answer(id, 1, status, answer);
        check_answer(index, kind, status, answer);
      end
      OP_NOT_READY: begin
        rst_core_n = 1'b0;
        repeat (6) @(posedge clk_ring);
        send(kind, address, data, id);
        wait_answer(id, 4, status, answer);
        check_answer(index, kind, status, answer);
        #RESET_LENGTH;
        rst_core_n = 1'b1;
        recover();
      end
      OP_RELEASE_ACCESS: begin
        pulse_reset(parameter_value == 0, parameter_value == 1);
        if (parameter_value == 0) begin
          wait (rst_core === 1'b0);
        end else begin
          wait (rst_ring === 1'b0);
        end
        send(kind, address, data, id);
        wait_answer(id, ANSWER_TIMEOUT, status, answer);
        check_answer(index, kind, status, answer);
        recover();
      end
      OP_COMMIT: begin
        load_starts[0] = 0;
        load_starts[1] = 0;
        commit_allowed = 1'b1;
        status = commit_total;
        for (int cycle = 0; cycle < COMMIT_TIMEOUT && commit_total == status; cycle++) begin
          @(posedge clk_core);
        end
        commit_allowed = 1'b0;
        if (commit_total == status) begin
          fail($sformatf("op %0d: no commit", index));
        end
        if (load_profile[0] !== data[3:0] || load_profile[1] !== data[7:4]) begin
          fail($sformatf("op %0d: loaded profiles %h %h, expected %h", index, load_profile[0], load_profile[1],
                         data[7:0]));
        end
        repeat (3) @(posedge clk_core);
      end
      default: begin
        fail($sformatf("op %0d: unknown code %0d", index, code));
      end
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string folder;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("BENCH FAIL no +cases folder");
      $finish;
    end
    read_vectors(folder);
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < 256; word++) begin
        coef_memory[lane][word] = coef_init[256 * lane + word];
      end
      stat_lock[lane]       = stat_words[lane][0][0];
      stat_dump_count[lane] = stat_words[lane][1][15:0];
      stat_correction[lane] = stat_words[lane][2];
    end

    #(RESET_LENGTH + 3 * RING_PERIOD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    recover();

    for (int index = 0; index < op_count; index++) begin
      run_op(index);
    end
    repeat (10) @(posedge clk_ring);

    if (set_index != set_count - 1) begin
      fail($sformatf("reached active set %0d of %0d", set_index, set_count));
    end
    $display("rec_ring: %0d operations, %0d answers, %0d commits, %0d ring cycles, %0d settings checks", op_count,
             answers_seen, commit_total, ring_cycles, settings_checks);
    for (int code = OP_ACCESS; code <= OP_RELEASE_ACCESS; code++) begin
      $display("rec_ring: operation %0d answered done %0d, busy %0d, not ready %0d, failed %0d, none %0d", code,
               outcome[code][0], outcome[code][1], outcome[code][2], outcome[code][3], outcome[code][4]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #WATCHDOG;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
