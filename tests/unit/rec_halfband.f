../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_halfband.sv
rec_halfband_tb.sv
