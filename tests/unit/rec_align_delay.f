../models/icg_cell.sv
../models/fakeregfile_128x64.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_sram_1r1w.sv
../../rtl/rec_align_delay.sv
rec_align_delay_tb.sv
