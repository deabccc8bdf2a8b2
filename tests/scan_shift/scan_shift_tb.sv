// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 17;
  localparam int CHECKED = 64;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic [16:0] scan_in  = '0;
  wire  [16:0] scan_out;

  int length  [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][CHECKED];
  int errors  [CHAINS];

  always #5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  // Functional inputs rest and both resets are held while scan_en is high.
  koel_rec dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b0),
    .adc_valid      (1'b0),
    .adc_iq         (1'b0),
    .adc_sb0_data   ('0),
    .adc_sb1_data   ('0),
    .adc_clip       (),
    .rp_valid       (),
    .rp_i           (),
    .rp_q           (),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  task automatic read_chains(output int longest);
    string path;
    int    file;
    int    chain, flops, inverted;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inverted) != 3 || chain != k || flops < 1)
        $fatal(1, "%s: row %0d is not a chain", path, k);
      length[k]  = flops;
      inverts[k] = inverted[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit i enters before rising edge i and leaves after edge i + length - 1,
  // so it is compared at the falling edge before edge i + length.
  initial begin
    int longest;
    int index;
    int failed;

    failed = 0;
    read_chains(longest);
    foreach (pattern[k, i]) pattern[k][i] = $urandom_range(1, 0);

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        index = cycle - length[k];
        if (index >= 0 && index < CHECKED && scan_out[k] !== (pattern[k][index] ^ inverts[k])) begin
          if (errors[k] == 0)
            $display("chain %0d: bit %0d out as %b after %0d clocks, expected %b",
                     k, index, scan_out[k], length[k], pattern[k][index] ^ inverts[k]);
          errors[k]++;
        end
        scan_in[k] = cycle < CHECKED ? pattern[k][cycle] : 1'b0;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %4d flops, inverted %0d, %2d of %0d bits wrong",
               k, length[k], inverts[k], errors[k], CHECKED);
      if (errors[k] > 0) failed++;
    end
    if (failed > 0) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
