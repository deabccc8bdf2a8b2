// ----------------------------------------------------------------------------
// rec_regs_tb.sv    LOCK flag and commit testbench of the register block
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module rec_regs_tb;

  localparam int CORE_HALF  = 357;
  localparam int MAX_CASES  = 128;
  localparam int MAX_LINES  = 2048;
  localparam int DONE_LIMIT = 9;
  localparam int LOAD_EDGES = 14;
  localparam longint WATCHDOG = 64'd50_000_000;

  localparam int LINE_RESET  = 1;
  localparam int LINE_QUIET  = 2;
  localparam int LINE_LOCK   = 3;
  localparam int LINE_COMMIT = 4;
  localparam int LINE_ACCESS = 5;
  localparam int LINE_CLIP   = 6;
  localparam int LINE_GAP    = 7;

  localparam int RUN_IDLE   = 0;
  localparam int RUN_EVERY  = 1;
  localparam int RUN_GAPS   = 2;
  localparam int RUN_STREAM = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk = 1'b0;

  always #CORE_HALF clk = ~clk;

  // ==========================================================================
  // Cases
  // ==========================================================================

  string       case_name  [MAX_CASES];
  string       case_group [MAX_CASES];
  int          case_mode  [MAX_CASES];
  int          case_end   [MAX_CASES];
  int          case_first [MAX_CASES];
  int          case_lines [MAX_CASES];
  int          case_count = 0;

  int          line_kind  [MAX_LINES];
  int          line_edge  [MAX_LINES];
  logic [31:0] line_field [MAX_LINES][6];
  int          line_count = 0;

  task automatic unparsed(input string text);
    $fatal(1, "BENCH FAIL: unparsed case line: %s", text);
  endtask

  task automatic add_line(input int kind, input int cycle, input logic [31:0] fields [6], input string text);
    if (case_count == 0 || line_count == MAX_LINES) begin
      unparsed(text);
    end
    line_kind[line_count]  = kind;
    line_edge[line_count]  = cycle;
    line_field[line_count] = fields;
    line_count++;
    case_lines[case_count - 1]++;
  endtask

  task automatic read_cases(input string folder);
    int          handle;
    int          fields;
    int          total;
    int          cycle;
    int          mode;
    int          last;
    string       text;
    string       word;
    string       name;
    string       group;
    logic [31:0] values [6];
    handle = $fopen({folder, "/cases.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "BENCH FAIL: cannot open %s/cases.txt", folder);
    end
    total = -1;
    while ($fgets(text, handle) > 0) begin
      if (total >= 0) begin
        unparsed(text);
      end
      values = '{default: 32'd0};
      fields = $sscanf(text, "%s", word);
      if (word == "case") begin
        if (case_count == MAX_CASES || $sscanf(text, "%s %s %s %d %d", word, name, group, mode, last) != 5) begin
          unparsed(text);
        end
        case_name[case_count]  = name;
        case_group[case_count] = group;
        case_mode[case_count]  = mode;
        case_end[case_count]   = last;
        case_first[case_count] = line_count;
        case_lines[case_count] = 0;
        case_count++;
      end else if (word == "reset" || word == "quiet" || word == "gap") begin
        if ($sscanf(text, "%s %d %d", word, cycle, values[0]) != 3) begin
          unparsed(text);
        end
        add_line((word == "reset") ? LINE_RESET : (word == "quiet") ? LINE_QUIET : LINE_GAP, cycle, values, text);
      end else if (word == "lock") begin
        if ($sscanf(text, "%s %d %d %d", word, cycle, values[0], values[1]) != 4 || values[0] > 1) begin
          unparsed(text);
        end
        add_line(LINE_LOCK, cycle, values, text);
      end else if (word == "clip") begin
        if ($sscanf(text, "%s %d %d %d", word, cycle, values[0], values[1]) != 4 || values[0] > 1 || values[1] == 0) begin
          unparsed(text);
        end
        add_line(LINE_CLIP, cycle, values, text);
      end else if (word == "commit") begin
        if ($sscanf(text, "%s %d %d %h %h", word, cycle, values[2], values[0], values[1]) != 5 || values[2] < cycle) begin
          unparsed(text);
        end
        add_line(LINE_COMMIT, cycle, values, text);
      end else if (word == "access") begin
        if ($sscanf(text, "%s %d %d %h %h %d %h %h", word, cycle, values[0], values[1], values[2], values[3],
                    values[4], values[5]) != 8) begin
          unparsed(text);
        end
        add_line(LINE_ACCESS, cycle, values, text);
      end else if (word == "total") begin
        if ($sscanf(text, "%s %d", word, total) != 2 || total != case_count) begin
          $fatal(1, "BENCH FAIL: %0d cases read, the file lists %s", case_count, text);
        end
      end else begin
        unparsed(text);
      end
    end
    $fclose(handle);
    if (total < 0 || case_count == 0) begin
      $fatal(1, "BENCH FAIL: %s/cases.txt is incomplete", folder);
    end
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst = 1'b1;
  logic        run = 1'b0;
  logic        port_commit = 1'b0;
  logic        commit_ready;

  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [11:0] bus_address = 12'd0;
  logic [31:0] bus_write_data = 32'd0;
  logic        bus_done;
  logic [1:0]  bus_status;
  logic [31:0] bus_read_data;

  logic [31:0] cfg [2][12];
  logic        stat_lock       [2];
  logic        fir_clip        [2] = '{1'b0, 1'b0};
  logic [15:0] stat_dump_count [2];
  logic [31:0] stat_correction [2];
  logic        coef_mem_req    [2];
  logic        coef_mem_write  [2];
  logic [7:0]  coef_mem_addr   [2];
  logic [31:0] coef_mem_wdata  [2];
  logic        coef_load_start [2];
  logic [3:0]  coef_profile    [2];
  logic        coef_load_done  [2];
  logic        hist_mem_req    [2];
  logic [8:0]  hist_mem_addr   [2];

  rec_regs u_regs (
    .clk                   (clk),
    .rst                   (rst),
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
    .lane0_stat_lock       (stat_lock[0]),
    .lane0_fir_clip        (fir_clip[0]),
    .lane0_stat_dump_count (stat_dump_count[0]),
    .lane0_stat_correction (stat_correction[0]),
    .lane0_coef_mem_req    (coef_mem_req[0]),
    .lane0_coef_mem_write  (coef_mem_write[0]),
    .lane0_coef_mem_addr   (coef_mem_addr[0]),
    .lane0_coef_mem_wdata  (coef_mem_wdata[0]),
    .lane0_coef_mem_ack    (1'b0),
    .lane0_coef_mem_rdata  (32'd0),
    .lane0_coef_load_start (coef_load_start[0]),
    .lane0_coef_profile    (coef_profile[0]),
    .lane0_coef_load_done  (coef_load_done[0]),
    .lane0_hist_mem_req    (hist_mem_req[0]),
    .lane0_hist_mem_addr   (hist_mem_addr[0]),
    .lane0_hist_mem_ack    (1'b0),
    .lane0_hist_mem_rdata  (32'd0),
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
    .lane1_stat_lock       (stat_lock[1]),
    .lane1_fir_clip        (fir_clip[1]),
    .lane1_stat_dump_count (stat_dump_count[1]),
    .lane1_stat_correction (stat_correction[1]),
    .lane1_coef_mem_req    (coef_mem_req[1]),
    .lane1_coef_mem_write  (coef_mem_write[1]),
    .lane1_coef_mem_addr   (coef_mem_addr[1]),
    .lane1_coef_mem_wdata  (coef_mem_wdata[1]),
    .lane1_coef_mem_ack    (1'b0),
    .lane1_coef_mem_rdata  (32'd0),
    .lane1_coef_load_start (coef_load_start[1]),
    .lane1_coef_profile    (coef_profile[1]),
    .lane1_coef_load_done  (coef_load_done[1]),
    .lane1_hist_mem_req    (hist_mem_req[1]),
    .lane1_hist_mem_addr   (hist_mem_addr[1]),
    .lane1_hist_mem_ack    (1'b0),
    .lane1_hist_mem_rdata  (32'd0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors      = 0;
  int case_errors = 0;
  int checks      = 0;
  int current     = 0;

  task automatic miss(input int cycle, input string message);
    errors++;
    case_errors++;
    $error("case %s, edge %0d: %s", case_name[current], cycle, message);
  endtask

  // Outstanding access
  logic waiting = 1'b0;
  int   wait_line;
  int   wait_edge;

  task automatic check_answer(input int cycle);
    logic [1:0]  status;
    logic [31:0] mask;
    logic [31:0] expected;
    if (bus_done === 1'b1) begin
      if (!waiting) begin
        miss(cycle, "answer with no access");
      end else begin
        status   = line_field[wait_line][3][1:0];
        mask     = line_field[wait_line][4];
        expected = line_field[wait_line][5];
        checks++;
        assert (bus_status === status && ((bus_read_data ^ expected) & mask) === 32'd0)
        else miss(cycle, $sformatf("%s %03h at E = %0d answered %0d with %h, expected %0d with %h",
                                  line_field[wait_line][0] ? "write" : "read", line_field[wait_line][1][11:0],
                                  wait_edge, bus_status, bus_read_data, status, expected & mask));
        waiting = 1'b0;
      end
    end else if (bus_done !== 1'b0) begin
      miss(cycle, "bus_done unknown");
    end
    if (waiting && cycle >= wait_edge + DONE_LIMIT) begin
      miss(cycle, $sformatf("no answer to the access at E = %0d", wait_edge));
      waiting = 1'b0;
    end
  endtask

  // The active DELAY holds its old value before the commit window and its
  // new value from the window's last edge
  task automatic check_commit(input int cycle);
    int first;
    int last;
    first = case_first[current];
    for (int line = first; line < first + case_lines[current]; line++) begin
      last = line_field[line][2];
      if (line_kind[line] == LINE_COMMIT && (cycle == line_edge[line] - 1 || cycle == last)) begin
        checks++;
        assert (cfg[0][9][8:0] === line_field[line][(cycle == last) ? 1 : 0][8:0])
        else miss(cycle, $sformatf("active DELAY %0d around the commit at %0d", cfg[0][9][8:0], line_edge[line]));
      end
    end
  endtask

  // Commits that a stream took in each commit window
  int commit_hits [MAX_LINES] = '{default: 0};

  task automatic take_commit(input int cycle);
    int   first;
    logic expected;
    first    = case_first[current];
    expected = 1'b0;
    for (int line = first; line < first + case_lines[current]; line++) begin
      if (line_kind[line] == LINE_COMMIT && cycle >= line_edge[line] && cycle <= line_field[line][2]) begin
        commit_hits[line]++;
        expected = 1'b1;
      end
    end
    if (!expected) begin
      miss(cycle, "commit marker where no commit is expected");
    end
  endtask

  task automatic check_commit_hits();
    int first;
    first = case_first[current];
    for (int line = first; line < first + case_lines[current]; line++) begin
      if (line_kind[line] == LINE_COMMIT) begin
        checks++;
        assert (commit_hits[line] == 1)
        else miss(line_edge[line], $sformatf("%0d commit markers in edges %0d to %0d, expected one", commit_hits[line],
                                             line_edge[line], line_field[line][2]));
      end
    end
  endtask

  // ==========================================================================
  // Lanes and coefficient loads
  // ==========================================================================

  int load_left [2] = '{0, 0};

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      stat_lock[lane]       = 1'b0;
      stat_dump_count[lane] = 16'd0;
      stat_correction[lane] = 32'd0;
      coef_load_done[lane]  = 1'b1;
    end
  end

  task automatic step_lanes(input int cycle);
    int first;
    first = case_first[current];
    for (int lane = 0; lane < 2; lane++) begin
      if (coef_mem_req[lane] !== 1'b0 || hist_mem_req[lane] !== 1'b0) begin
        miss(cycle, $sformatf("memory request in lane %0d", lane));
      end
      if (rst) begin
        load_left[lane]      = 0;
        coef_load_done[lane] = 1'b1;
      end else if (coef_load_start[lane] === 1'b1) begin
        load_left[lane]      = LOAD_EDGES;
        coef_load_done[lane] = 1'b0;
      end else if (load_left[lane] > 0) begin
        load_left[lane]--;
        coef_load_done[lane] = (load_left[lane] == 0);
      end
    end

    // Lane status changes just after its dump edge, and clears with the reset
    for (int line = first; line < first + case_lines[current]; line++) begin
      if (line_kind[line] == LINE_RESET && line_edge[line] == cycle) begin
        for (int lane = 0; lane < 2; lane++) begin
          stat_lock[lane]       = 1'b0;
          stat_dump_count[lane] = 16'd0;
          stat_correction[lane] = 32'd0;
        end
      end
      if (line_kind[line] == LINE_LOCK && line_edge[line] == cycle) begin
        stat_lock[line_field[line][0]]       = line_field[line][1][0];
        stat_dump_count[line_field[line][0]] = stat_dump_count[line_field[line][0]] + 16'd1;
        stat_correction[line_field[line][0]] = {15'd0, line_field[line][0][0], stat_dump_count[line_field[line][0]]};
      end
    end
  endtask

  // ==========================================================================
  // Drive for the next edge
  // ==========================================================================

  logic ready_last = 1'b0;
  int   word_count = 0;

  function automatic logic covered(input int kind, input int cycle);
    int first;
    first = case_first[current];
    for (int line = first; line < first + case_lines[current]; line++) begin
      if (line_kind[line] == kind && cycle >= line_edge[line] && cycle < line_edge[line] + line_field[line][0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic clipping(input int lane, input int cycle);
    int first;
    first = case_first[current];
    for (int line = first; line < first + case_lines[current]; line++) begin
      if (line_kind[line] == LINE_CLIP && line_field[line][0] == lane && cycle >= line_edge[line]
          && cycle < line_edge[line] + line_field[line][1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive(input int cycle);
    int   first;
    logic request;
    logic marker;
    first   = case_first[current];
    request = 1'b0;
    marker  = 1'b0;
    rst     = covered(LINE_RESET, cycle);
    for (int line = first; line < first + case_lines[current]; line++) begin
      // The block performs the access at the edge that samples the request
      if (line_kind[line] == LINE_ACCESS && line_edge[line] == cycle) begin
        if (waiting) begin
          miss(cycle, "access while another is outstanding");
        end
        if (covered(LINE_QUIET, cycle)) begin
          miss(cycle, "access during the ring reset");
        end
        request        = 1'b1;
        bus_write      = line_field[line][0][0];
        bus_address    = line_field[line][1][11:0];
        bus_write_data = line_field[line][2];
        waiting        = 1'b1;
        wait_line      = line;
        wait_edge      = cycle;
      end
      if (line_kind[line] == LINE_COMMIT && line_edge[line] == cycle && case_mode[current] != RUN_STREAM) begin
        marker = 1'b1;
      end
    end

    // A stream takes the marker with a Q word whose pins cycle saw commit_ready
    case (case_mode[current])
      RUN_EVERY:  run = 1'b1;
      RUN_GAPS:   run = marker || (cycle % 3 != 0);
      RUN_STREAM: run = !rst && !covered(LINE_GAP, cycle);
      default:    run = marker;
    endcase
    if (case_mode[current] == RUN_STREAM) begin
      marker = run && word_count[0] && ready_last === 1'b1;
    end

    // The crossing keeps the access fields until the next access
    bus_request = request;
    port_commit = marker;
    fir_clip[0] = clipping(0, cycle);
    fir_clip[1] = clipping(1, cycle);

    // commit_ready takes this cycle's run through the spacing term, so it is
    // sampled once run has settled
    #1;
    if (marker) begin
      assert (commit_ready === 1'b1 && ready_last === 1'b1)
      else miss(cycle, "commit marker without commit_ready");
      if (case_mode[current] == RUN_STREAM) begin
        take_commit(cycle);
      end
    end
    ready_last = commit_ready;
    if (rst) begin
      word_count = 0;
    end else if (run) begin
      word_count++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string folder;
  int    edge_total = 0;
  int    failed_cases = 0;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "BENCH FAIL: no +cases folder");
    end
    read_cases(folder);

    for (current = 0; current < case_count; current++) begin
      case_errors = 0;
      for (int cycle = 0; cycle <= case_end[current]; cycle++) begin
        @(posedge clk);
        #1;
        edge_total++;
        check_answer(cycle);
        check_commit(cycle);
        if (!rst && commit_ready !== 1'b0 && commit_ready !== 1'b1) begin
          miss(cycle, "commit_ready unknown");
        end
        step_lanes(cycle);
        drive(cycle + 1);
      end
      if (waiting) begin
        miss(case_end[current], "access still outstanding at the end of the case");
        waiting = 1'b0;
      end
      if (case_mode[current] == RUN_STREAM) begin
        check_commit_hits();
      end
      if (case_errors > 0) begin
        failed_cases++;
        $display("rec_regs: case %s (%s) failed with %0d misses", case_name[current], case_group[current],
                 case_errors);
      end
    end

    $display("rec_regs: %0d cases, %0d checks, %0d clk_core edges", case_count, checks, edge_total);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d misses in %0d of %0d cases", errors, failed_cases, case_count);
    end
    $display("BENCH PASS %0d cases, %0d checks", case_count, checks);
    $finish;
  end

  initial begin
    #WATCHDOG;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
