../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_booth_mult.sv
../../rtl/rec_xover_fir.sv
rec_xover_fir_tb.sv
