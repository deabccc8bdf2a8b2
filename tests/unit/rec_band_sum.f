../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_band_sum.sv
rec_band_sum_tb.sv
