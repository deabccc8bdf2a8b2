../models/fakeram7_256x32.sv
../../rtl/rec_sram_sp.sv
../../rtl/rec_history.sv
rec_history_tb.sv
