../models/fakeram7_256x32.sv
../../rtl/rec_sram_sp.sv
../../rtl/rec_coef_store.sv
rec_coef_store_tb.sv
