// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv    Four-state check of outputs and lock flags after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.714;
  localparam real RING_PERIOD = 10.0;

  // Minimum reset length of the Koel-REC interface, section 3.1, in whole cycles of the own clock
  localparam int CORE_RESET_CYCLES = 79;
  localparam int RING_RESET_CYCLES = 6;

  localparam int CHECK_RING_CYCLES = 40;

  logic clk_core;
  logic clk_ring;

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #0.29;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // --------------------------------------------------------------------------
  // Design under test, ADC and ring idle
  // --------------------------------------------------------------------------

  logic        rst_core_n;
  logic        rst_ring_n;
  logic [1:0]  adc_clip;
  logic        rp_valid;
  logic [15:0] rp_i;
  logic [15:0] rp_q;
  logic        ring_out_valid;
  logic [51:0] ring_out_data;
  logic [16:0] scan_out;

  koel_rec dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .adc_valid      (1'b0),
    .adc_iq         (1'b0),
    .adc_sb0_data   (12'd0),
    .adc_sb1_data   (12'd0),
    .adc_clip       (adc_clip),
    .rp_valid       (rp_valid),
    .rp_i           (rp_i),
    .rp_q           (rp_q),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (52'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets, each held for its own count of rising edges
  // --------------------------------------------------------------------------

  int   core_cycles;
  int   ring_cycles;
  int   errors;
  logic core_checking;
  logic ring_checking;
  logic core_done;
  logic ring_done;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) core_cycles = CORE_RESET_CYCLES;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_cycles)) ring_cycles = RING_RESET_CYCLES;
    rst_core_n    = 1'b0;
    rst_ring_n    = 1'b0;
    errors        = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    core_done     = 1'b0;
    ring_done     = 1'b0;
  end

  initial begin
    repeat (core_cycles) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    rst_core_n    = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (ring_cycles) @(posedge clk_ring);
    #1.0;
    rst_ring_n    = 1'b1;
    ring_checking = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks, mid-cycle from each release on
  // --------------------------------------------------------------------------

  always @(negedge clk_core) begin
    if (core_checking && !core_done) begin
      if ($isunknown(adc_clip) || $isunknown(rp_valid)) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: adc_clip %b rp_valid %b", $realtime, adc_clip, rp_valid);
      end
    end
  end

  // LOST of each lane and the lock status it compares against
  logic [1:0] lock_lost;
  logic [1:0] lock_previous;

  assign lock_lost     = {dut.u_regs.lock_lost[1], dut.u_regs.lock_lost[0]};
  assign lock_previous = {dut.u_regs.lock_previous[1], dut.u_regs.lock_previous[0]};

  always @(negedge clk_core) begin
    if (core_checking && !core_done) begin
      if ($isunknown(lock_lost) || $isunknown(lock_previous)) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: lock_lost %b lock_previous %b", $realtime, lock_lost, lock_previous);
      end
    end
  end

  // CLIPPED of each lane, which the idle ADC never sets
  logic [1:0] lock_clipped;

  assign lock_clipped = {dut.u_regs.lock_clipped[1], dut.u_regs.lock_clipped[0]};

  always @(negedge clk_core) begin
    if (core_checking && !core_done) begin
      if (lock_clipped !== 2'b00) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: lock_clipped %b", $realtime, lock_clipped);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking && !ring_done) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        errors++;
        if (errors <= 10) $display("ERROR %0t: ring_out_valid %b ring_out_data %h", $realtime, ring_out_valid, ring_out_data);
      end
    end
  end

  initial begin
    wait (core_checking && ring_checking);
    repeat (CHECK_RING_CYCLES) @(posedge clk_ring);
    core_done = 1'b1;
    ring_done = 1'b1;
    $display("NOTE resets held %0d core and %0d ring cycles", core_cycles, ring_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses in the control outputs and lock flags", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
