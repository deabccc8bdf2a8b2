# ----------------------------------------------------------------------------
# reports.tcl    Report settings
# ----------------------------------------------------------------------------

# Registers that start the two one-cycle paths of the architecture
set stall_registers     {run_*}
set broadcast_registers {port_word*}
