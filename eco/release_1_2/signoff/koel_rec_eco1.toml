# ----------------------------------------------------------------------------
# koel_rec_eco1.toml    Sign-off of the loss-of-lock ECO on release 1.1
# ----------------------------------------------------------------------------

include = "signoff/koel_rec.limits.toml"
name    = "koel_rec-eco1"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/synth/koel_rec.v"
def   = "build/eco1/flow/final/koel_rec.def"
gds   = "build/eco1/flow/final/koel_rec.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/koel_rec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/koel_rec_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

# In shift mode scan_en is timed, not held, so each reset synchronizer's
# first stage shows its scan mux there.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift"]
reason = "asynchronous reset pins, each reaching only the two-flop synchronizer of its own clock, whose first stage shifts through its scan mux in this mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_handshake/request*", "u_handshake/ring_in_reset*", "u_handshake/acknowledge*", "u_handshake/core_in_reset*"]
reason = "four-phase handshake lines and in-reset flags, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake/hold_write*", "u_handshake/hold_address*", "u_handshake/hold_write_data*", "u_handshake/core_hold_status*", "u_handshake/core_hold_data*"]
reason = "held from before the request or acknowledge toggles until it is answered, and taken only after the synchronized toggle, as the assertions hold_write_stable, hold_address_stable, hold_write_data_stable, core_hold_status_stable and core_hold_data_stable of the checker koel_rec_hold_checker require in every bench run"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan ports get 30% of their clock's period in every mode, and the
# functional ports the same while the tester shifts.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

# ============================================================================
# Hand-off views
# ============================================================================

[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/eco1/build/handoff/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/eco1/build/handoff/*.lib"

# ============================================================================
# Start of the ECO
# ============================================================================

[frozen]
start  = "build/flow/final/koel_rec.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hold9205"]
reason = "the loss-of-lock flag is added on release 1.1's routed database, with no cell of it moved; hold9205, the hold buffer on the core reset register's scan link, is taken out, since the new gates on that register's output slow the link enough that it meets hold without the buffer"

# ============================================================================
# ECO goals
# ============================================================================

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 500

# Setup at SS at least 30 ps, release 1.1's goal
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

# Power and clock power at TT on the workload, release 1.1's 132.31 mW and
# 8.06 mW plus 0.5%
[[goal]]
figure = "power_mw"
max    = 132.97

[[goal]]
figure = "clock_power_mw"
max    = 8.10
