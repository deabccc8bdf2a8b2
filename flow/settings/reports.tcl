# ----------------------------------------------------------------------------
# reports.tcl    Report settings
# ----------------------------------------------------------------------------

# Registers that start the two one-cycle paths of the architecture
set stall_registers     {*run*_reg*}
set broadcast_registers {*port_word*_reg*}
