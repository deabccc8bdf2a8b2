# ----------------------------------------------------------------------------
# koel_rec_compact.toml    Sign-off configuration of the compact outline
# ----------------------------------------------------------------------------

include = "signoff/koel_rec_compact.limits.toml"
design  = "design.json"
name    = "koel_rec_compact"

[files]
synth = "build/compact/flow/synth/koel_rec.v"
def   = "build/compact/flow/final/koel_rec.def"
gds   = "build/compact/flow/final/koel_rec.gds"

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
committed = "views/compact/*.lef"
built     = "build/compact/handoff/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built     = "build/compact/handoff/*.lib"

# ============================================================================
# Pins of release 1.2
# ============================================================================

# The compact outline keeps release 1.2's ports, and each pin its edge and
# its order along it. Pin shapes move with the share of the edge, and the
# outline is smaller, so neither is kept.
[frozen]
start  = "signoff/release_1_2_pins.def"
keep   = ["ports", "pin_order"]
reason = "the compact outline is the same block in a smaller die, whose pins keep the side and order that the top takes from release 1.2"

# ============================================================================
# Goals of the compact outline at 1.40 GHz
# ============================================================================

# Setup at SS at least 30 ps at 714 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

# Power at TT on the workload at most 133.6 mW
[[goal]]
figure = "power_mw"
max    = 133.6

# Hold at FF at least 3 ps
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.003

# Clock power within the standard's aim at 714 ps
[[goal]]
figure = "clock_power_mw"
max    = 8.16

# Static drop no higher than the standard's share of the top's 3%
[[goal]]
figure = "ir_drop_pct"
max    = 2.56
