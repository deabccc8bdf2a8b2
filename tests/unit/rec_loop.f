../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_sine_table_pilot.sv
../../rtl/rec_pilot_corr.sv
../../rtl/rec_cordic.sv
../../rtl/rec_loop.sv
rec_loop_tb.sv
