// ----------------------------------------------------------------------------
// koel_rec_tb.sv    Self-checking top-level testbench of koel_rec
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module koel_rec_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real RING_PERIOD = 10.0;

  // The ring clock starts off the core grid so that the crossing sees every phase
  localparam real RING_OFFSET = 0.29;

  real  core_period;
  logic clk_core;
  logic clk_ring;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.714;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  real ring_half;

  initial begin
    ring_half = RING_PERIOD / 2.0;
    clk_ring  = 1'b0;
    #(RING_OFFSET);
    forever #(ring_half) clk_ring = ~clk_ring;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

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
  logic        scan_en;
  logic [16:0] scan_in;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Ring neighbours and output checks
  // --------------------------------------------------------------------------

  logic        judge;
  logic        closing;
  logic        traffic_enable;
  logic        command_toggle;
  logic [1:0]  command_mode;
  logic [1:0]  first_kind;
  logic [11:0] first_address;
  logic [31:0] first_data;
  logic [4:0]  first_mask;
  logic [31:0] first_expected;
  logic        first_either;
  logic [31:0] first_alternate;
  logic [1:0]  second_kind;
  logic [11:0] second_address;
  logic [31:0] second_data;
  logic [4:0]  second_mask;
  logic [7:0]  flood_length;
  int          line_number;
  logic        ring_ready;
  logic        sent_toggle;
  logic        done_toggle;
  int          ring_cycle;
  int          ring_errors;
  int          forwarded_count;
  int          answer_count;

  koel_rec_ring_master ring_master (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .judge           (judge),
    .traffic_enable  (traffic_enable),
    .command_toggle  (command_toggle),
    .command_mode    (command_mode),
    .first_kind      (first_kind),
    .first_address   (first_address),
    .first_data      (first_data),
    .first_mask      (first_mask),
    .first_expected  (first_expected),
    .first_either    (first_either),
    .first_alternate (first_alternate),
    .second_kind     (second_kind),
    .second_address  (second_address),
    .second_data     (second_data),
    .second_mask     (second_mask),
    .flood_length    (flood_length),
    .command_line    (line_number),
    .ready           (ring_ready),
    .sent_toggle     (sent_toggle),
    .done_toggle     (done_toggle),
    .ring_cycle      (ring_cycle),
    .error_count     (ring_errors),
    .forwarded_count (forwarded_count),
    .answer_count    (answer_count),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  logic word_accepted;
  logic impulse;
  logic window_open;
  int   delay;
  logic checks_closed;
  int   output_errors;
  int   output_count;
  int   run_count;

  koel_rec_output_checker output_checker (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .judge         (judge),
    .closing       (closing),
    .adc_valid     (adc_valid),
    .word_accepted (word_accepted),
    .impulse       (impulse),
    .window_open   (window_open),
    .delay         (delay),
    .adc_clip      (adc_clip),
    .rp_valid      (rp_valid),
    .rp_i          (rp_i),
    .rp_q          (rp_q),
    .closed        (checks_closed),
    .error_count   (output_errors),
    .output_count  (output_count),
    .run_count     (run_count)
  );

  // --------------------------------------------------------------------------
  // West port drive, just after the rising edge
  // --------------------------------------------------------------------------

  logic impulse_next;
  int   bench_errors;
  logic command_busy;

  task automatic drive_word(logic valid, logic iq, logic accepted, logic [11:0] data0, logic [11:0] data1);
    @(posedge clk_core);
    #(core_period / 8.0);
    adc_valid     = valid;
    adc_iq        = iq;
    adc_sb0_data  = data0;
    adc_sb1_data  = data1;
    word_accepted = accepted;
    impulse       = impulse_next;
    impulse_next  = 1'b0;
  endtask

  task automatic drive_idle();
    drive_word(1'b0, 1'($urandom), 1'b0, 12'($urandom), 12'($urandom));
  endtask

  task automatic wait_ring_cycles(int count);
    int target;
    target = ring_cycle + count;
    while (ring_cycle < target) drive_idle();
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) drive_idle();
  endtask

  task automatic set_resets(int which, logic level);
    if (which & 2) wait_ring_cycles(1);
    if (which & 1) rst_core_n = level;
    if (which & 2) rst_ring_n = level;
    if (trace) $display("TRACE %0t resets core %b ring %b", $realtime, rst_core_n, rst_ring_n);
  endtask

  // Core cycle count from time 0, for case lines that name an absolute cycle
  int core_cycle;

  initial core_cycle = 0;

  always @(posedge clk_core) core_cycle++;

  logic done_seen;

  task automatic start_command(int mode);
    done_seen      = done_toggle;
    command_mode   = 2'(mode);
    command_toggle = ~command_toggle;
  endtask

  task automatic wait_command();
    while (done_toggle == done_seen) drive_idle();
  endtask

  // An access in traffic is timed by the case file, which must leave the
  // master idle when it starts one
  function automatic logic command_open();
    return command_busy && done_toggle == done_seen;
  endfunction

  task automatic start_in_traffic();
    if (command_open()) begin
      bench_errors++;
      $display("ERROR line %0d starts an access while the previous one is still open", line_number);
    end
    start_command(1);
    command_busy = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  real watchdog_ns;

  initial begin
    watchdog_ns = 2.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("ERROR watchdog expired at line %0d of the case file", line_number);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  string test_name;
  int    case_file;
  string line;
  string operation;
  logic [31:0] field [12];
  logic  trace;

  initial begin
    rst_core_n     = 1'b0;
    rst_ring_n     = 1'b0;
    adc_valid      = 1'b0;
    adc_iq         = 1'b0;
    adc_sb0_data   = '0;
    adc_sb1_data   = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    judge          = 1'b0;
    closing        = 1'b0;
    traffic_enable = 1'b0;
    command_toggle = 1'b0;
    command_mode   = '0;
    first_kind     = '0;
    first_address  = '0;
    first_data     = '0;
    first_mask     = '0;
    first_expected = '0;
    first_either   = 1'b0;
    first_alternate = '0;
    command_busy   = 1'b0;
    second_kind    = '0;
    second_address = '0;
    second_data    = '0;
    second_mask    = '0;
    flood_length   = '0;
    line_number    = 0;
    word_accepted  = 1'b0;
    impulse        = 1'b0;
    impulse_next   = 1'b0;
    window_open    = 1'b0;
    delay          = 0;
    bench_errors   = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    case_file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (case_file == 0) begin
      $display("ERROR cannot open the case file of %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Start-up reset, both domains, ADC idle
    #(4 * RING_PERIOD);
    wait_ring_cycles(24);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_ring_cycles(8);
    judge = 1'b1;
    while (!ring_ready) drive_idle();

    while ($fgets(line, case_file) > 0) begin
      line_number++;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") continue;
      for (int index = 0; index < 12; index++) field[index] = '0;
      if (trace) $write("TRACE %0t %s", $realtime, line);
      void'($sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", operation,
                  field[0], field[1], field[2], field[3], field[4], field[5],
                  field[6], field[7], field[8], field[9], field[10], field[11]));

      case (operation)

        // Watchdog in nanoseconds
        "T": watchdog_ns = real'(field[0]);

        // One cycle at the west pins
        "D": drive_word(field[0][0], field[0][1], field[0][2], field[1][11:0], field[2][11:0]);

        "I": wait_core_cycles(field[0]);

        "J": wait_ring_cycles(field[0]);

        // Ring clock period in ps, from the next half cycle on
        "K": ring_half = real'(field[0]) / 2000.0;

        // Wait for an absolute core cycle, so that later lines have known clock phases
        "Y": begin
          if (core_cycle > int'(field[0])) begin
            bench_errors++;
            $display("ERROR line %0d waits for core cycle %0d, already at %0d", line_number, field[0], core_cycle);
          end
          while (core_cycle < int'(field[0])) drive_idle();
        end

        // Access in traffic, and the wait for its answer
        "N": begin
          first_kind      = field[0][1:0];
          first_address   = field[1][11:0];
          first_data      = field[2];
          first_mask      = field[3][4:0];
          first_expected  = field[4];
          first_either    = field[5][0];
          first_alternate = field[6];
          start_in_traffic();
        end

        "Q": begin
          while (command_open()) drive_idle();
          command_busy = 1'b0;
        end

        // Reset pins at once, without the ring cycle wait of "r"
        "R": begin
          if (field[0] & 1) rst_core_n = field[1][0];
          if (field[0] & 2) rst_ring_n = field[1][0];
        end

        "A", "P", "F", "X": begin
          first_either    = (operation == "A") ? field[5][0] : 1'b0;
          first_alternate = field[6];
          first_kind     = field[0][1:0];
          first_address  = field[1][11:0];
          first_data     = field[2];
          first_mask     = field[3][4:0];
          first_expected = field[4];
          if (operation == "P" || operation == "F") begin
            second_kind    = field[5][1:0];
            second_address = field[6][11:0];
            second_data    = field[7];
            second_mask    = field[8][4:0];
            flood_length   = field[9][7:0];
          end
          if (operation == "A") start_command(1);
          if (operation == "P") start_command(2);
          if (operation == "F") start_command(3);
          if (operation == "X") begin
            logic seen;
            seen = sent_toggle;
            start_command(1);
            while (sent_toggle == seen) drive_idle();
            if (field[6] == 0) wait_core_cycles(field[7]);
            else wait_ring_cycles(field[7]);
            if (field[5] & 1) rst_core_n = 1'b0;
            if (field[5] & 2) rst_ring_n = 1'b0;
            if (field[5] == 1) wait_core_cycles(field[8]);
            if (field[5] == 2) wait_ring_cycles(field[9]);
            if (field[5] == 3) begin
              wait_core_cycles(field[8]);
              wait_ring_cycles(field[9]);
            end
            rst_core_n = 1'b1;
            rst_ring_n = 1'b1;
          end
          wait_command();
        end

        "r": set_resets(field[0], field[1][0]);

        "U": traffic_enable = field[0][0];

        "M": begin
          delay        = field[0];
          impulse_next = 1'b1;
        end

        "W": window_open = field[0][0];

        "E": break;

        default: begin
          bench_errors++;
          $display("ERROR line %0d of the case file is not understood: %s", line_number, line);
        end

      endcase
    end

    // Let the last outputs and frames drain
    traffic_enable = 1'b0;
    wait_core_cycles(8);
    wait_ring_cycles(12);
    closing = 1'b1;
    wait_core_cycles(2);

    if (command_open()) begin
      bench_errors++;
      $display("ERROR the last access in traffic has no answer at the end of the case file");
    end

    $display("NOTE %0d ring answers checked, %0d frames forwarded", answer_count, forwarded_count);
    if (ring_errors + output_errors + bench_errors == 0 && checks_closed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d ring errors, %0d output errors, %0d bench errors",
               ring_errors, output_errors, bench_errors);
    end
    $finish;
  end

endmodule
