// ----------------------------------------------------------------------------
// rec_halfband_tb.sv    Halfband interpolator unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rec_halfband_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int REPORT_LIMIT = 10;

  logic               clk = 1'b0;
  logic               rst;
  logic               run;
  logic               scan_en = 1'b0;
  logic signed [15:0] lane_word;
  logic               lane_commit;
  logic        [31:0] lookup_corr;
  logic signed [15:0] hb_i;
  logic signed [15:0] hb_q;
  logic        [31:0] hb_corr;
  logic               hb_commit;

  rec_halfband dut (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .lane_word   (lane_word),
    .lane_commit (lane_commit),
    .lookup_corr (lookup_corr),
    .hb_i        (hb_i),
    .hb_q        (hb_q),
    .hb_corr     (hb_corr),
    .hb_commit   (hb_commit)
  );

  always #0.357 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0] stim_word   [MAX_CYCLES];
  logic        stim_commit [MAX_CYCLES];
  logic [31:0] stim_corr   [MAX_CYCLES];
  logic [15:0] exp_i       [MAX_CYCLES];
  logic [15:0] exp_q       [MAX_CYCLES];
  logic [31:0] exp_corr    [MAX_CYCLES];
  logic        exp_commit  [MAX_CYCLES];
  int          count;

  task automatic read_vectors();
    string folder;
    int    handle;
    int    fields;
    if (!$value$plusargs("cases=%s", folder)) begin
      $display("BENCH FAIL: no +cases folder");
      $fatal(1);
    end
    handle = $fopen({folder, "/vectors.txt"}, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot open %s/vectors.txt", folder);
      $fatal(1);
    end
    count = 0;
    while (count < MAX_CYCLES) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h\n", stim_word[count], stim_commit[count], stim_corr[count],
                       exp_i[count], exp_q[count], exp_corr[count], exp_commit[count]);
      if (fields != 7)
        break;
      count++;
    end
    $fclose(handle);
    if (count == 0) begin
      $display("BENCH FAIL: no vectors");
      $fatal(1);
    end
  endtask

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  int run_cycles = 0;
  int clock_cycles = 0;
  int checks = 0;
  int errors = 0;

  function automatic bit gap_now();
    int draw;
    draw = $urandom_range(99);
    return draw < 25;
  endfunction

  initial begin
    read_vectors();

    // Reset with run low, from an unknown state
    rst         = 1'b1;
    run         = 1'b0;
    lane_word   = $urandom;
    lane_commit = 1'b0;
    lookup_corr = $urandom;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (run_cycles < count) begin
      @(negedge clk);

      checks++;
      if ({hb_i, hb_q, hb_corr, hb_commit} !== {exp_i[run_cycles], exp_q[run_cycles], exp_corr[run_cycles], exp_commit[run_cycles]}) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("mismatch at run cycle %0d: hb_i %h/%h hb_q %h/%h hb_corr %h/%h hb_commit %b/%b (got/expected)",
                   run_cycles, hb_i, exp_i[run_cycles], hb_q, exp_q[run_cycles],
                   hb_corr, exp_corr[run_cycles], hb_commit, exp_commit[run_cycles]);
      end

      // Gaps carry junk that must not reach any register
      run = !gap_now();
      if (run) begin
        lane_word   = stim_word[run_cycles];
        lane_commit = stim_commit[run_cycles];
        lookup_corr = stim_corr[run_cycles];
      end else begin
        lane_word   = $urandom;
        lane_commit = $urandom;
        lookup_corr = $urandom;
      end

      @(posedge clk);
      if (run)
        run_cycles++;
    end

    if (errors == 0)
      $display("BENCH PASS: %0d run cycles, %0d checks in %0d clock cycles", count, checks, clock_cycles);
    else begin
      $display("BENCH FAIL: %0d of %0d checks wrong", errors, checks);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    clock_cycles++;
    if (clock_cycles > 4 * MAX_CYCLES + 100) begin
      $display("BENCH FAIL: watchdog after %0d clock cycles", clock_cycles);
      $fatal(1);
    end
  end

endmodule
