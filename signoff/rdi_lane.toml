# ============================================================================
# rdi_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/rdi_lane.limits.toml"
design = "designs/rdi_lane.json"

[files]
synth = "build/rdi_lane/synth/rdi_lane.v"
odb   = "build/rdi_lane/final/rdi_lane.odb"
gds   = "build/rdi_lane/final/rdi_lane.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rdi_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdi_lane_shift.sdc"]

# ============================================================================
# Port budgets, derived from the top in doc/constraints.rst
# ============================================================================

[[timing.port]]
name   = ["*"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["lane*"]
modes    = ["func"]
input_ns = [0.0, 0.430]
against  = "pin"

[[timing.port]]
name     = ["frame_phase*"]
modes    = ["func"]
input_ns = [0.0, 0.160]

[[timing.port]]
name     = ["config_*"]
modes    = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name      = ["pack_*", "status_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]
load_ff   = 10.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]
load_ff   = 4.0

[[timing.port]]
name     = ["lane*", "frame_phase*", "config_*", "scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = ["pack_*", "status_*"]
modes     = ["shift"]
output_ns = [0.0, 4.5]
load_ff   = 10.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.5]
load_ff   = 4.0

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.wptr_gray*"]
modes  = ["func"]
reason = "elastic-buffer write pointer, a cyclic Gray code that changes one bit a lane cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_eb.entry*"]
modes  = ["func"]
reason = "elastic-buffer entries, read only inside the fill window that the synchronised write pointer shows, a lane cycle or more after each was written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request*", "u_config.acknowledge*"]
modes  = ["func"]
reason = "configuration handshake request and acknowledge, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_config.holding_*"]
modes  = ["func"]
reason = "configuration holding register, stable from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "reset"
from   = ["rst_lane_n", "rst_core_n"]
modes  = ["func"]
reason = "asynchronous resets, each through an rdi_reset_sync in every domain that uses it"

[[crossing]]
scheme = "reset"
from   = ["rst_lane_n", "rst_core_n"]
modes  = ["shift"]
reason = "asynchronous resets reach only the synchroniser clear pins, and test_mode holds the synchroniser outputs inactive"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout flow"

# ============================================================================
# Benches of the partition
# ============================================================================

[[extra_bench]]
top      = "rdi_lane_tb"
files    = ["tb/rdi_lane_tb.sv"]
plusargs = ["+test=lock +seed=1", "+test=config +seed=2", "+test=slip +seed=3",
            "+test=resets +seed=4", "+test=branches +seed=5", "+test=scan +seed=6"]

[[coverage.exclude]]
module = "rdi_marker_lock"
text   = ["default: begin"]
reason = "the lock state is reset to SEARCH and only ever loaded with SEARCH, VERIFY or LOCKED, so the fourth code never occurs"
