../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_regs.sv
rec_regs_tb.sv
