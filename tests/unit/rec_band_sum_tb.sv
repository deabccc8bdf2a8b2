// ----------------------------------------------------------------------------
// rec_band_sum_tb.sv    Band sum unit testbench
// ----------------------------------------------------------------------------

module rec_band_sum_tb;

  localparam int MAX_CYCLES   = 8192;
  localparam int LATENCY_FILL = 18;
  localparam int WATCHDOG     = 400000;

  logic clk = 1'b0;
  logic rst;
  logic run;

  always #1 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic        vector_reset [MAX_CYCLES];
  logic [15:0] vector_lane  [MAX_CYCLES][4];
  logic [8:0]  vector_delay [MAX_CYCLES][2];
  logic        expect_valid [MAX_CYCLES];
  logic [15:0] expect_i     [MAX_CYCLES];
  logic [15:0] expect_q     [MAX_CYCLES];
  int          cycle_count;

  task automatic read_vectors(input string path);
    int handle;
    int fields;
    int fill;
    logic [31:0] reset_flag;
    logic [31:0] valid_flag;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    fields = $fscanf(handle, "%h %h", cycle_count, fill);
    if (fields != 2 || fill != LATENCY_FILL) begin
      $display("BENCH FAIL vector header does not match LATENCY_FILL %0d", LATENCY_FILL);
      $finish;
    end
    for (int cycle = 0; cycle <= cycle_count; cycle++) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h\n", reset_flag, vector_lane[cycle][0],
                       vector_lane[cycle][1], vector_lane[cycle][2], vector_lane[cycle][3],
                       vector_delay[cycle][0], vector_delay[cycle][1], valid_flag, expect_i[cycle],
                       expect_q[cycle]);
      if (fields != 10) begin
        $display("BENCH FAIL short vector file at line %0d", cycle);
        $finish;
      end
      vector_reset[cycle] = reset_flag[0];
      expect_valid[cycle] = valid_flag[0];
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [15:0] lane [4];
  logic [8:0]  delay [2];
  logic        rp_valid;
  logic [15:0] rp_i;
  logic [15:0] rp_q;

  rec_band_sum #(.LATENCY_FILL(LATENCY_FILL)) u_band_sum (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (1'b0),
    .lane0_mix_i (lane[0]),
    .lane0_mix_q (lane[1]),
    .lane1_mix_i (lane[2]),
    .lane1_mix_q (lane[3]),
    .delay0      (delay[0]),
    .delay1      (delay[1]),
    .rp_valid    (rp_valid),
    .rp_i        (rp_i),
    .rp_q        (rp_q)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int   errors = 0;
  int   checks = 0;
  int   valid_cycles = 0;
  logic last_run;

  // Valid is expected only in the cycle right after a run cycle
  task automatic check_outputs(input int cycle, input logic after_reset);
    logic [15:0] want_i;
    logic [15:0] want_q;
    logic        want_valid;
    want_i     = after_reset ? 16'd0 : expect_i[cycle];
    want_q     = after_reset ? 16'd0 : expect_q[cycle];
    want_valid = (after_reset || !last_run) ? 1'b0 : expect_valid[cycle];
    checks++;
    if (rp_valid === 1'b1) begin
      valid_cycles++;
    end
    if (rp_i !== want_i || rp_q !== want_q || rp_valid !== want_valid) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch run cycle %0d: valid %b i %h q %h, expected %b %h %h", cycle, rp_valid, rp_i, rp_q,
                 want_valid, want_i, want_q);
      end
    end
  endtask

  task automatic drive_noise();
    for (int index = 0; index < 4; index++) begin
      lane[index] = 16'($urandom);
    end
    delay[0] = 9'($urandom);
    delay[1] = 9'($urandom);
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    for (int count = 0; count < length; count++) begin
      run = 1'($urandom);
      drive_noise();
      @(negedge clk);
    end
    rst = 1'b0;
    run = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus with random gaps
  // ==========================================================================

  string folder;
  int    cycle;
  int    gap;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("BENCH FAIL no +cases folder");
      $finish;
    end
    read_vectors({folder, "/band_sum.vec"});

    @(negedge clk);
    apply_reset(4);
    last_run = 1'b0;

    cycle = 0;
    while (cycle <= cycle_count) begin
      check_outputs(cycle, 1'b0);
      if (cycle == cycle_count) begin
        break;
      end

      if (vector_reset[cycle]) begin
        apply_reset(1 + $urandom_range(0, 3));
        last_run = 1'b0;
        check_outputs(cycle, 1'b1);
      end

      // Mostly short gaps, now and then a long one
      gap = 0;
      if ($urandom_range(0, 99) < 25) begin
        gap = ($urandom_range(0, 99) < 5) ? $urandom_range(20, 200) : $urandom_range(1, 3);
      end
      for (int count = 0; count < gap; count++) begin
        run = 1'b0;
        drive_noise();
        @(negedge clk);
        last_run = 1'b0;
        check_outputs(cycle, vector_reset[cycle]);
      end

      run = 1'b1;
      for (int index = 0; index < 4; index++) begin
        lane[index] = vector_lane[cycle][index];
      end
      delay[0] = vector_delay[cycle][0];
      delay[1] = vector_delay[cycle][1];
      @(negedge clk);
      last_run = 1'b1;
      cycle++;
    end

    if (errors == 0 && checks > 0 && valid_cycles > 0) begin
      $display("BENCH PASS %0d run cycles, %0d checks, valid in %0d", cycle, checks, valid_cycles);
    end else begin
      $display("BENCH FAIL %0d mismatches in %0d checks, valid in %0d", errors, checks, valid_cycles);
    end
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
