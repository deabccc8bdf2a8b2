// ----------------------------------------------------------------------------
// rec_loop_tb.sv    Tracking unit against the model, with run gaps
// ----------------------------------------------------------------------------

module rec_loop_tb;

  localparam int LINE_BITS    = 352;
  localparam int MAX_VECTORS  = 65536;
  localparam int MAX_CYCLES   = 400000;
  localparam int REPORT_LIMIT = 10;
  localparam int MAX_CASES    = 16;

  logic clk;
  logic rst;
  logic run;
  logic scan_en;

  logic [15:0] fir_word;
  logic        fir_commit;
  logic [31:0] cfg_pilot0_freq;
  logic [31:0] cfg_pilot1_freq;
  logic [15:0] cfg_pilot0_ref;
  logic [15:0] cfg_pilot1_ref;
  logic [4:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic [8:0]  cfg_int_count;
  logic [15:0] cfg_lock_thresh;
  logic [7:0]  cfg_lock_count;
  logic [15:0] lookup_pos;
  logic        lookup_valid;

  logic [31:0] lookup_corr;
  logic        stat_lock;
  logic [15:0] stat_dump_count;
  logic [31:0] stat_correction;
  logic        hist_we;
  logic [7:0]  hist_addr;
  logic [31:0] hist_data0;
  logic [31:0] hist_data1;

  rec_loop dut (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .scan_en         (scan_en),
    .fir_word        (fir_word),
    .fir_commit      (fir_commit),
    .cfg_pilot0_freq (cfg_pilot0_freq),
    .cfg_pilot1_freq (cfg_pilot1_freq),
    .cfg_pilot0_ref  (cfg_pilot0_ref),
    .cfg_pilot1_ref  (cfg_pilot1_ref),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_int_count   (cfg_int_count),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_lock_count  (cfg_lock_count),
    .lookup_pos      (lookup_pos),
    .lookup_valid    (lookup_valid),
    .lookup_corr     (lookup_corr),
    .stat_lock       (stat_lock),
    .stat_dump_count (stat_dump_count),
    .stat_correction (stat_correction),
    .hist_we         (hist_we),
    .hist_addr       (hist_addr),
    .hist_data0      (hist_data0),
    .hist_data1      (hist_data1)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [LINE_BITS-1:0] vectors [MAX_VECTORS];
  logic [31:0]          count [1];
  string                folder;

  // Case names and their first vectors
  string case_name   [MAX_CASES];
  int    case_start  [MAX_CASES];
  int    case_errors [MAX_CASES];
  int    case_count;

  task automatic read_cases();
    int    handle;
    int    start;
    string name;
    handle = $fopen({folder, "/cases.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "BENCH FAIL: cannot open %s/cases.txt", folder);
    end
    case_count = 0;
    while ($fscanf(handle, "%s %d", name, start) == 2) begin
      if (case_count == MAX_CASES) begin
        $fatal(1, "BENCH FAIL: more than %0d cases", MAX_CASES);
      end
      case_name[case_count]   = name;
      case_start[case_count]  = start;
      case_errors[case_count] = 0;
      case_count++;
    end
    $fclose(handle);
    if (case_count == 0 || case_start[0] != 0) begin
      $fatal(1, "BENCH FAIL: %s/cases.txt is incomplete", folder);
    end
  endtask

  function automatic int case_of(input int vector);
    int index;
    index = 0;
    while (index + 1 < case_count && vector >= case_start[index + 1]) begin
      index++;
    end
    return index;
  endfunction

  // Field positions, first field in the top bits
  function automatic logic [31:0] field(input logic [LINE_BITS-1:0] line, input int first_digit, input int digits);
    logic [LINE_BITS-1:0] shifted;
    shifted = line >> (LINE_BITS - 4 * (first_digit + digits));
    return 32'(shifted & ((LINE_BITS'(1) << (4 * digits)) - 1));
  endfunction

  logic [31:0] expected_corr;
  logic        expected_lock;
  logic [15:0] expected_count;
  logic [31:0] expected_correction;
  logic        expected_we;
  logic [7:0]  expected_addr;
  logic [31:0] expected_data0;
  logic [31:0] expected_data1;

  task automatic apply_inputs(input logic [LINE_BITS-1:0] line);
    fir_word        = field(line, 1, 4);
    fir_commit      = field(line, 5, 1);
    cfg_pilot0_freq = field(line, 6, 8);
    cfg_pilot1_freq = field(line, 14, 8);
    cfg_pilot0_ref  = field(line, 22, 4);
    cfg_pilot1_ref  = field(line, 26, 4);
    cfg_kp          = field(line, 30, 2);
    cfg_ki          = field(line, 32, 2);
    cfg_int_count   = field(line, 34, 3);
    cfg_lock_thresh = field(line, 37, 4);
    cfg_lock_count  = field(line, 41, 2);
    lookup_pos      = field(line, 43, 4);
    lookup_valid    = field(line, 47, 1);
  endtask

  task automatic load_expected(input logic [LINE_BITS-1:0] line);
    expected_corr       = field(line, 48, 8);
    expected_lock       = field(line, 56, 1);
    expected_count      = field(line, 57, 4);
    expected_correction = field(line, 61, 8);
    expected_we         = field(line, 69, 1);
    expected_addr       = field(line, 70, 2);
    expected_data0      = field(line, 72, 8);
    expected_data1      = field(line, 80, 8);
  endtask

  task automatic apply_garbage();
    fir_word        = $urandom;
    fir_commit      = $urandom;
    cfg_pilot0_freq = $urandom;
    cfg_pilot1_freq = $urandom;
    cfg_pilot0_ref  = $urandom;
    cfg_pilot1_ref  = $urandom;
    cfg_kp          = $urandom;
    cfg_ki          = $urandom;
    cfg_int_count   = $urandom;
    cfg_lock_thresh = $urandom;
    cfg_lock_count  = $urandom;
    lookup_pos      = $urandom;
    lookup_valid    = $urandom;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  int cycles;
  int run_cycles;

  task automatic compare(input int vector);
    logic mismatch;
    mismatch = 1'b0;
    if (lookup_corr !== expected_corr) mismatch = 1'b1;
    if (stat_lock !== expected_lock) mismatch = 1'b1;
    if (stat_dump_count !== expected_count) mismatch = 1'b1;
    if (stat_correction !== expected_correction) mismatch = 1'b1;
    if (hist_we !== (expected_we & run)) mismatch = 1'b1;
    if (hist_addr !== expected_addr) mismatch = 1'b1;
    if (hist_data0 !== expected_data0) mismatch = 1'b1;
    if (hist_data1 !== expected_data1) mismatch = 1'b1;
    if (mismatch) begin
      errors++;
      case_errors[case_of(vector)]++;
      if (errors <= REPORT_LIMIT) begin
        $display("MISMATCH vector %0d run %0b: corr %h/%h lock %b/%b count %h/%h correction %h/%h we %b/%b addr %h/%h data0 %h/%h data1 %h/%h",
                 vector, run, lookup_corr, expected_corr, stat_lock, expected_lock, stat_dump_count, expected_count,
                 stat_correction, expected_correction, hist_we, expected_we & run, hist_addr, expected_addr,
                 hist_data0, expected_data0, hist_data1, expected_data1);
      end
    end
  endtask

  // Inputs change on the falling edge, outputs are checked before the rising edge
  task automatic gap_cycle(input int vector);
    @(negedge clk);
    run = 1'b0;
    apply_garbage();
    cycles++;
    #1;
    compare(vector);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    repeat (MAX_CYCLES) @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles", MAX_CYCLES);
  end

  initial begin : stimulus
    int total;
    int gap;

    errors     = 0;
    cycles     = 0;
    run_cycles = 0;
    scan_en    = 1'b0;
    rst        = 1'b1;
    run        = 1'b0;
    apply_garbage();

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "BENCH FAIL: no +cases folder");
    end
    read_cases();
    count[0] = '0;
    $readmemh({folder, "/count.hex"}, count);
    total = count[0];
    if (total == 0 || total > MAX_VECTORS || case_start[case_count - 1] >= total) begin
      $fatal(1, "BENCH FAIL: cannot read %0d vectors from %s", total, folder);
    end
    $readmemh({folder, "/vectors.hex"}, vectors, 0, total - 1);

    for (int vector = 0; vector < total; vector++) begin
      load_expected(vectors[vector]);

      // Reset of a new case, with and without run
      if (field(vectors[vector], 0, 1)) begin
        @(negedge clk);
        rst = 1'b1;
        repeat (1 + ($urandom % 4)) begin
          @(negedge clk);
          run = $urandom;
          apply_garbage();
        end
        @(negedge clk);
        rst = 1'b0;
        run = 1'b0;
      end

      // Random gaps, a few of them long
      gap = ($urandom % 4 == 0) ? ($urandom % 4) : 0;
      if ($urandom % 500 == 0) begin
        gap = 20 + ($urandom % 80);
      end
      repeat (gap) begin
        gap_cycle(vector);
      end

      @(negedge clk);
      run = 1'b1;
      apply_inputs(vectors[vector]);
      cycles++;
      run_cycles++;
      #1;
      compare(vector);
    end

    @(negedge clk);
    run = 1'b0;

    $display("rec_loop: %0d run cycles in %0d cycles, %0d mismatches", run_cycles, cycles, errors);
    for (int index = 0; index < case_count; index++) begin
      if (case_errors[index] > 0) begin
        $display("rec_loop: case %s failed with %0d mismatches", case_name[index], case_errors[index]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d mismatches", errors);
    end
    $display("BENCH PASS %0d cases, %0d run cycles", case_count, run_cycles);
    $finish;
  end

endmodule
