// ----------------------------------------------------------------------------
// rec_xover_fir_tb.sv    Crossover FIR unit testbench at 24 and 8 taps
// ----------------------------------------------------------------------------

module rec_xover_fir_tb;

  localparam int MAX_CYCLES  = 4096;
  localparam int DUTS        = 2;
  localparam int TAPS_WIDE   = 24;
  localparam int TAPS_NARROW = 8;
  localparam int WATCHDOG    = 200000;

  logic clk = 1'b0;
  logic rst;
  logic run;

  always #1 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic         vector_reset  [DUTS][MAX_CYCLES];
  logic [11:0]  vector_word   [DUTS][MAX_CYCLES];
  logic         vector_commit [DUTS][MAX_CYCLES];
  logic [255:0] vector_shadow [DUTS][MAX_CYCLES];
  logic [15:0]  expect_word   [DUTS][MAX_CYCLES];
  logic         expect_clip   [DUTS][MAX_CYCLES];
  logic         expect_commit [DUTS][MAX_CYCLES];
  int           cycle_count   [DUTS];

  task automatic read_vectors(input int dut, input string path);
    int handle;
    int fields;
    logic [31:0] reset_flag;
    logic [31:0] commit_flag;
    logic [31:0] clip_flag;
    logic [31:0] marker_flag;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    fields = $fscanf(handle, "%h", cycle_count[dut]);
    for (int cycle = 0; cycle <= cycle_count[dut]; cycle++) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h\n", reset_flag, vector_word[dut][cycle], commit_flag,
                       vector_shadow[dut][cycle], expect_word[dut][cycle], clip_flag, marker_flag);
      if (fields != 7) begin
        $display("BENCH FAIL short vector file %s at line %0d", path, cycle);
        $finish;
      end
      vector_reset[dut][cycle]  = reset_flag[0];
      vector_commit[dut][cycle] = commit_flag[0];
      expect_clip[dut][cycle]   = clip_flag[0];
      expect_commit[dut][cycle] = marker_flag[0];
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic [11:0]  port_word   [DUTS];
  logic         port_commit [DUTS];
  logic [255:0] coef_shadow [DUTS];
  logic [15:0]  fir_word    [DUTS];
  logic         fir_clip    [DUTS];
  logic         fir_commit  [DUTS];

  rec_xover_fir #(.TAPS(TAPS_WIDE)) u_fir_wide (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (1'b0),
    .port_word   (port_word[0]),
    .port_commit (port_commit[0]),
    .coef_shadow (coef_shadow[0][TAPS_WIDE*8-1:0]),
    .fir_word    (fir_word[0]),
    .fir_clip    (fir_clip[0]),
    .fir_commit  (fir_commit[0])
  );

  rec_xover_fir #(.TAPS(TAPS_NARROW)) u_fir_narrow (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .scan_en     (1'b0),
    .port_word   (port_word[1]),
    .port_commit (port_commit[1]),
    .coef_shadow (coef_shadow[1][TAPS_NARROW*8-1:0]),
    .fir_word    (fir_word[1]),
    .fir_clip    (fir_clip[1]),
    .fir_commit  (fir_commit[1])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check_outputs(input int cycle, input logic after_reset);
    for (int dut = 0; dut < DUTS; dut++) begin
      logic [15:0] want_word;
      logic        want_clip;
      logic        want_commit;
      want_word   = after_reset ? 16'd0 : expect_word[dut][cycle];
      want_clip   = after_reset ? 1'b0 : expect_clip[dut][cycle];
      want_commit = after_reset ? 1'b0 : expect_commit[dut][cycle];
      checks++;
      if (fir_word[dut] !== want_word || fir_clip[dut] !== want_clip || fir_commit[dut] !== want_commit) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch dut %0d run cycle %0d: word %h clip %b commit %b, expected %h %b %b", dut, cycle,
                   fir_word[dut], fir_clip[dut], fir_commit[dut], want_word, want_clip, want_commit);
        end
      end
    end
  endtask

  task automatic drive_noise();
    for (int dut = 0; dut < DUTS; dut++) begin
      port_word[dut]   = 12'($urandom);
      port_commit[dut] = 1'($urandom);
      coef_shadow[dut] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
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
    read_vectors(0, {folder, "/fir24.vec"});
    read_vectors(1, {folder, "/fir8.vec"});
    if (cycle_count[0] != cycle_count[1]) begin
      $display("BENCH FAIL vector lengths differ");
      $finish;
    end

    @(negedge clk);
    apply_reset(4);

    cycle = 0;
    while (cycle <= cycle_count[0]) begin
      check_outputs(cycle, 1'b0);
      if (cycle == cycle_count[0]) begin
        break;
      end

      if (vector_reset[0][cycle]) begin
        apply_reset(1 + $urandom_range(0, 3));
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
        check_outputs(cycle, vector_reset[0][cycle]);
      end

      run = 1'b1;
      for (int dut = 0; dut < DUTS; dut++) begin
        port_word[dut]   = vector_word[dut][cycle];
        port_commit[dut] = vector_commit[dut][cycle];
        coef_shadow[dut] = vector_shadow[dut][cycle];
      end
      @(negedge clk);
      cycle++;
    end

    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS %0d run cycles, %0d checks", cycle, checks);
    end else begin
      $display("BENCH FAIL %0d mismatches in %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #(2 * WATCHDOG);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
