// ----------------------------------------------------------------------------
// rec_mixer_tb.sv    NCO and mixer lane stage unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rec_mixer_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int REPORT_LIMIT = 10;

  logic               clk = 1'b0;
  logic               rst;
  logic               run;
  logic               scan_en = 1'b0;
  logic signed [15:0] hb_i;
  logic signed [15:0] hb_q;
  logic        [31:0] hb_corr;
  logic               hb_commit;
  logic        [31:0] cfg_nco_freq;
  logic        [31:0] cfg_nco_offset;
  logic signed [15:0] nco_sin;
  logic signed [15:0] nco_cos;
  logic signed [15:0] mix_i;
  logic signed [15:0] mix_q;

  rec_nco u_nco (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .scan_en        (scan_en),
    .cfg_nco_freq   (cfg_nco_freq),
    .cfg_nco_offset (cfg_nco_offset),
    .hb_corr        (hb_corr),
    .hb_commit      (hb_commit),
    .nco_sin        (nco_sin),
    .nco_cos        (nco_cos)
  );

  rec_mixer u_mixer (
    .clk     (clk),
    .rst     (rst),
    .run     (run),
    .scan_en (scan_en),
    .hb_i    (hb_i),
    .hb_q    (hb_q),
    .nco_sin (nco_sin),
    .nco_cos (nco_cos),
    .mix_i   (mix_i),
    .mix_q   (mix_q)
  );

  always #0.357 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [15:0] stim_i      [MAX_CYCLES];
  logic [15:0] stim_q      [MAX_CYCLES];
  logic [31:0] stim_corr   [MAX_CYCLES];
  logic        stim_commit [MAX_CYCLES];
  logic [31:0] stim_freq   [MAX_CYCLES];
  logic [31:0] stim_offset [MAX_CYCLES];
  logic [15:0] exp_sin     [MAX_CYCLES];
  logic [15:0] exp_cos     [MAX_CYCLES];
  logic [15:0] exp_i       [MAX_CYCLES];
  logic [15:0] exp_q       [MAX_CYCLES];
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
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h\n",
                       stim_i[count], stim_q[count], stim_corr[count], stim_commit[count],
                       stim_freq[count], stim_offset[count],
                       exp_sin[count], exp_cos[count], exp_i[count], exp_q[count]);
      if (fields != 10)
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

  task automatic drive_junk();
    hb_i           = $urandom;
    hb_q           = $urandom;
    hb_corr        = $urandom;
    hb_commit      = $urandom;
    cfg_nco_freq   = $urandom;
    cfg_nco_offset = $urandom;
  endtask

  initial begin
    read_vectors();

    // Reset with run low, from an unknown state
    rst = 1'b1;
    run = 1'b0;
    drive_junk();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (run_cycles < count) begin
      @(negedge clk);

      checks++;
      if ({nco_sin, nco_cos, mix_i, mix_q} !== {exp_sin[run_cycles], exp_cos[run_cycles], exp_i[run_cycles], exp_q[run_cycles]}) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("mismatch at run cycle %0d: nco_sin %h/%h nco_cos %h/%h mix_i %h/%h mix_q %h/%h (got/expected)",
                   run_cycles, nco_sin, exp_sin[run_cycles], nco_cos, exp_cos[run_cycles],
                   mix_i, exp_i[run_cycles], mix_q, exp_q[run_cycles]);
      end

      // Gaps carry junk that must not reach any register
      run = !gap_now();
      if (run) begin
        hb_i           = stim_i[run_cycles];
        hb_q           = stim_q[run_cycles];
        hb_corr        = stim_corr[run_cycles];
        hb_commit      = stim_commit[run_cycles];
        cfg_nco_freq   = stim_freq[run_cycles];
        cfg_nco_offset = stim_offset[run_cycles];
      end else
        drive_junk();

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
