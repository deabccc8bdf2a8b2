// ----------------------------------------------------------------------------
// koel_rec_output_checker.sv    East and clip outputs against the model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module koel_rec_output_checker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        judge,
  input  logic        closing,

  input  logic        adc_valid,
  input  logic        word_accepted,
  input  logic        impulse,
  input  logic        window_open,
  input  int          delay,

  input  logic [1:0]  adc_clip,
  input  logic        rp_valid,
  input  logic [15:0] rp_i,
  input  logic [15:0] rp_q,

  output logic        closed,
  output int          error_count,
  output int          output_count,
  output int          run_count
);

  // Outputs of a reset may settle for this many cycles after the pin rises
  localparam int RESET_SETTLE = 16;

  string       test_name;
  int          output_file;
  int          clip_file;
  string       title;

  int          cycle;
  logic [1:0]  accepted_last;
  logic        after_run;
  int          reset_window;
  logic        started;
  logic [1:0]  held_clip;
  logic [15:0] held_i;
  logic [15:0] held_q;

  int          impulse_port_cycle;
  logic        impulse_waiting;
  int          latency;
  int          input_cycles;
  int          output_cycles;

  initial begin
    closed             = 1'b0;
    error_count        = 0;
    output_count       = 0;
    run_count          = 0;
    cycle              = 0;
    accepted_last      = 2'b00;
    after_run          = 1'b0;
    reset_window       = 0;
    started            = 1'b0;
    held_clip          = 2'b00;
    held_i             = '0;
    held_q             = '0;
    impulse_waiting    = 1'b0;
    impulse_port_cycle = 0;
    latency            = -1;
    input_cycles       = 0;
    output_cycles      = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    output_file = $fopen({"tests/cases/", test_name, ".rp"}, "r");
    clip_file   = $fopen({"tests/cases/", test_name, ".clip"}, "r");
    if (output_file == 0 || clip_file == 0) begin
      error_count++;
      $display("ERROR cannot open the expected outputs of %s", test_name);
    end else begin
      // Title line of each file
      void'($fgets(title, output_file));
      void'($fgets(title, clip_file));
    end
  end

  task automatic fail(string text);
    error_count++;
    if (error_count <= 20) $display("ERROR core cycle %0d: %s", cycle, text);
  endtask

  // --------------------------------------------------------------------------
  // Compare in the middle of each cycle
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin
    int          count;
    logic        expected_valid;
    logic [15:0] expected_i;
    logic [15:0] expected_q;
    logic [1:0]  expected_clip;

    cycle++;

    // A word presented in cycle n is in the port register in n+1 and shows at the outputs in n+2
    after_run     = accepted_last[1];
    accepted_last = {accepted_last[0], word_accepted};

    // A core reset clears the output registers until the next run cycle
    if (!rst_core_n) begin
      reset_window = RESET_SETTLE;
      held_clip    = 2'b00;
      held_i       = '0;
      held_q       = '0;
    end else if (reset_window > 0) begin
      reset_window--;
    end

    if (judge) started = 1'b1;

    if (started && !closed) begin
      if (rp_valid && !after_run) fail("rp_valid is high in a cycle that follows no run cycle");

      // Output register and flags after every run cycle, valid or not
      if (after_run) begin
        count = $fscanf(output_file, "%h %h %h\n", expected_valid, expected_i, expected_q);
        if (count != 3) begin
          fail($sformatf("run cycle %0d (%04h %04h) is beyond the model's last output line", run_count, rp_i, rp_q));
        end else begin
          if (rp_valid !== expected_valid) begin
            fail($sformatf("rp_valid after run cycle %0d is %b, model gives %b", run_count, rp_valid, expected_valid));
          end
          if (rp_i !== expected_i || rp_q !== expected_q) begin
            fail($sformatf("output register after run cycle %0d is (%04h %04h), model gives (%04h %04h)%s",
                           run_count, rp_i, rp_q, expected_i, expected_q, expected_valid ? "" : ", not valid"));
          end
          held_i = expected_i;
          held_q = expected_q;
        end
        output_count += int'(rp_valid === 1'b1);

        count = $fscanf(clip_file, "%h\n", expected_clip);
        if (count != 1) begin
          fail($sformatf("run cycle %0d is beyond the model's last", run_count));
        end else begin
          if (adc_clip !== expected_clip) begin
            fail($sformatf("adc_clip after run cycle %0d is %0d, model gives %0d", run_count, adc_clip, expected_clip));
          end
          held_clip = expected_clip;
        end
        run_count++;
      end else if (reset_window == 0) begin
        if (adc_clip !== held_clip) begin
          fail($sformatf("adc_clip is %0d after run cycle %0d, model holds %0d", adc_clip, run_count, held_clip));
        end
        if (rp_i !== held_i || rp_q !== held_q) begin
          fail($sformatf("output register is (%04h %04h) after run cycle %0d, model holds (%04h %04h)",
                         rp_i, rp_q, run_count, held_i, held_q));
        end
      end

      // Latency of an impulse in a zero stream
      if (impulse) begin
        impulse_port_cycle = cycle + 1;
        impulse_waiting    = 1'b1;
      end
      if (impulse_waiting && rp_valid && (rp_i != 0 || rp_q != 0)) begin
        latency         = cycle - impulse_port_cycle;
        impulse_waiting = 1'b0;
      end

      // Throughput window
      if (window_open) begin
        input_cycles  += int'(adc_valid);
        output_cycles += int'(rp_valid);
      end
    end

    if (closing && !closed) begin
      count = 0;
      while ($fscanf(output_file, "%h %h %h\n", expected_valid, expected_i, expected_q) == 3) count++;
      if (count > 0) fail($sformatf("the model has %0d more output lines after run cycle %0d", count, run_count));
      count = 0;
      while ($fscanf(clip_file, "%h\n", expected_clip) == 1) count++;
      if (count > 0) fail($sformatf("the model has %0d more run cycles after run cycle %0d", count, run_count));
      if (latency >= 0) begin
        $display("FIGURE fixed_latency_cycles %0d", latency - 2 * delay);
      end else if (delay > 0) begin
        fail("the latency impulse never reached the output");
      end
      if (input_cycles > 0) begin
        $display("FIGURE throughput_pct %0d", (100 * output_cycles) / input_cycles);
      end
      $display("NOTE %0d outputs and %0d run cycles compared", output_count, run_count);
      closed = 1'b1;
    end
  end

endmodule
