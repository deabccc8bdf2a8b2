../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_sine_table.sv
../../rtl/rec_nco.sv
../../rtl/rec_mixer.sv
rec_mixer_tb.sv
