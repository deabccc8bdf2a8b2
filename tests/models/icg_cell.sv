// ----------------------------------------------------------------------------
// icg_cell.sv    Behavioural clock gate for unit simulations
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch opens while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
