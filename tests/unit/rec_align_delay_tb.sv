// ----------------------------------------------------------------------------
// rec_align_delay_tb.sv    Unit testbench of rec_align_delay
// ----------------------------------------------------------------------------

module rec_align_delay_tb;

  localparam int MAX_ROWS = 1 << 18;
  localparam int GAP_PERCENT = 30;

  logic        clk = 1'b0;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic [15:0] fir_word;
  logic        fir_commit;
  logic [8:0]  cfg_delay;
  logic [15:0] lane_word;
  logic        lane_commit;
  logic [15:0] lookup_pos;
  logic        lookup_valid;

  logic [75:0] rows [MAX_ROWS];
  logic [31:0] count [1];
  string       folder;
  int          errors = 0;
  int          checks = 0;
  int          gaps   = 0;

  always #5 clk = ~clk;

  rec_align_delay dut (
    .clk          (clk),
    .rst          (rst),
    .run          (run),
    .scan_en      (scan_en),
    .fir_word     (fir_word),
    .fir_commit   (fir_commit),
    .cfg_delay    (cfg_delay),
    .lane_word    (lane_word),
    .lane_commit  (lane_commit),
    .lookup_pos   (lookup_pos),
    .lookup_valid (lookup_valid)
  );

  // Outputs against one row
  task automatic check(input int row);
    logic [39:0] expected;
    expected = rows[row][39:0];
    checks++;
    if ({lane_word, 3'd0, lane_commit, lookup_pos, 3'd0, lookup_valid} !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("row %0d: lane_word %h/%h lane_commit %b/%b lookup_pos %h/%h lookup_valid %b/%b",
                 row, lane_word, expected[39:24], lane_commit, expected[20],
                 lookup_pos, expected[19:4], lookup_valid, expected[0]);
      end
    end
  endtask

  // Inputs of a gap cycle carry no meaning
  task automatic drive_noise();
    fir_word   = 16'($urandom);
    fir_commit = 1'($urandom);
    cfg_delay  = 9'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("BENCH FAIL no +cases folder");
      $finish;
    end
    count[0] = 'x;
    $readmemh({folder, "/count.hex"}, count);
    $readmemh({folder, "/rows.hex"}, rows);
    if ($isunknown(count[0]) || count[0] == 0 || count[0] > MAX_ROWS) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end

    scan_en = 1'b0;
    rst = 1'b1;
    run = 1'b0;
    drive_noise();

    for (int row = 0; row < count[0]; row++) begin
      if ($isunknown(rows[row])) begin
        errors++;
        $display("row %0d unreadable", row);
        break;
      end

      // Reset before the row when it asks for one
      if (row == 0 || rows[row][75:72] != 4'd0) begin
        repeat (3) begin
          @(negedge clk);
          rst = 1'b1;
          run = 1'($urandom);
          drive_noise();
        end
        @(negedge clk);
        rst = 1'b0;
        run = 1'b0;
        drive_noise();
      end

      // Random gaps before the run cycle, of one to three cycles and now
      // and then up to forty
      if ($urandom_range(99, 0) < GAP_PERCENT) begin
        int length;
        length = ($urandom_range(19, 0) == 0) ? $urandom_range(40, 1) : $urandom_range(3, 1);
        repeat (length) begin
          check(row);
          @(negedge clk);
          run = 1'b0;
          drive_noise();
          gaps++;
        end
      end

      check(row);
      run        = 1'b1;
      fir_word   = rows[row][71:56];
      fir_commit = rows[row][52];
      cfg_delay  = rows[row][48:40];
      @(negedge clk);
      run = 1'b0;
      drive_noise();
    end

    $display("rows %0d, checks %0d, gap cycles %0d, errors %0d", count[0], checks, gaps, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
