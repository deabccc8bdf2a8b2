../models/icg_cell.sv
../../rtl/rec_clock_gate.sv
../../rtl/rec_sync.sv
../../rtl/rec_reset_sync.sv
../../rtl/rec_ring_node.sv
../../rtl/rec_handshake.sv
../../rtl/rec_regs.sv
rec_ring_tb.sv
