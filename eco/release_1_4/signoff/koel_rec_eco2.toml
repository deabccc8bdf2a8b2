# ----------------------------------------------------------------------------
# koel_rec_eco2.toml    Sign-off of the saturation record ECO at 1.40 GHz
# ----------------------------------------------------------------------------

include = "signoff/koel_rec.limits.toml"
name    = "koel_rec_eco2"
design  = "build/eco2/design.json"

[files]
synth = "build/eco2/flow/synth/koel_rec.v"
def   = "build/eco2/flow/final/koel_rec.def"
gds   = "build/eco2/flow/final/koel_rec.gds"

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
# Hand-off views of the ECO
# ============================================================================

[[rebuilt]]
committed = "views/eco2/*.lef"
built     = "build/eco2/build/handoff/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built     = "build/eco2/build/handoff/*.lib"

# ============================================================================
# Start of the ECO
# ============================================================================

# Release 1.3's final layout, which make rebuilds and checks by its
# checksum before the ECO starts. Only new wiring on M1 to M5 may differ.
[frozen]
start  = "build/flow/final/koel_rec.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the saturation record is a metal-only change on release 1.3's routed layout, made with its spare cells, so that only the masks M1 to M5 and V1 to V4 change"

# ============================================================================
# Release 1.4 goals at 1.40 GHz
# ============================================================================

# Setup at SS at least 30 ps and hold at FF at least 3 ps, as release 1.3
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.003

# Power and clock power at TT on the workload, release 1.3's 132.91 mW and
# 8.11 mW plus 0.5%
[[goal]]
figure = "power_mw"
max    = 133.6

[[goal]]
figure = "clock_power_mw"
max    = 8.16

# Latency of release 1.3, on the patched RTL and the ECO's netlists
[[goal]]
figure = "bench_fixed_latency_cycles"
min    = 19
max    = 19

# Metal-only: no cell added, removed, resized or moved, and few nets routed
# again
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 100
