# ============================================================================
# rdi_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rdi_top.limits.toml"
design = "designs/rdi_top.json"

[vars]
lane_views = "build/rdi_lane/views"

[files]
synth = "build/rdi_top/synth/rdi_top.v"
odb   = "build/rdi_top/final/rdi_top.odb"
gds   = "build/rdi_top/final/rdi_top.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rdi_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdi_top_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "rdi_lane"
lef  = "$lane_views/rdi_lane.lef"
gds  = "build/rdi_lane/final/rdi_lane.gds"
lib  = { slow = "$lane_views/rdi_lane_slow.lib", typical = "$lane_views/rdi_lane_typical.lib", fast = "$lane_views/rdi_lane_fast.lib" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

[[timing.port]]
name   = ["*"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
load_ff   = 4.0

[[timing.port]]
name      = ["lane*", "reg_*", "scan_en", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff   = 4.0

[[timing.port]]
name      = ["rs*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 10.0

# ============================================================================
# Power
# ============================================================================

# The chip grid feeds the top from above, at one point on each supply's M7
# strap every 43.2 um across the whole die, over the bank column too, and
# 47.25 um up. Bank power comes from the limits.
[power]
sources.VDD = [
  ["M7",  14.68,  25.00], ["M7",  14.68,  72.25], ["M7",  14.68, 119.50], ["M7",  14.68, 166.75],
  ["M7",  14.68, 214.00], ["M7",  14.68, 261.25], ["M7",  14.68, 308.50], ["M7",  14.68, 355.75],
  ["M7",  14.68, 403.00], ["M7",  14.68, 450.25], ["M7",  14.68, 497.50], ["M7",  14.68, 544.75],
  ["M7",  57.88,  25.00], ["M7",  57.88,  72.25], ["M7",  57.88, 119.50], ["M7",  57.88, 166.75],
  ["M7",  57.88, 214.00], ["M7",  57.88, 261.25], ["M7",  57.88, 308.50], ["M7",  57.88, 355.75],
  ["M7",  57.88, 403.00], ["M7",  57.88, 450.25], ["M7",  57.88, 497.50], ["M7",  57.88, 544.75],
  ["M7", 101.08,  25.00], ["M7", 101.08,  72.25], ["M7", 101.08, 119.50], ["M7", 101.08, 166.75],
  ["M7", 101.08, 214.00], ["M7", 101.08, 261.25], ["M7", 101.08, 308.50], ["M7", 101.08, 355.75],
  ["M7", 101.08, 403.00], ["M7", 101.08, 450.25], ["M7", 101.08, 497.50], ["M7", 101.08, 544.75],
  ["M7", 144.28,  25.00], ["M7", 144.28,  72.25], ["M7", 144.28, 119.50], ["M7", 144.28, 166.75],
  ["M7", 144.28, 214.00], ["M7", 144.28, 261.25], ["M7", 144.28, 308.50], ["M7", 144.28, 355.75],
  ["M7", 144.28, 403.00], ["M7", 144.28, 450.25], ["M7", 144.28, 497.50], ["M7", 144.28, 544.75],
  ["M7", 187.48,  25.00], ["M7", 187.48,  72.25], ["M7", 187.48, 119.50], ["M7", 187.48, 166.75],
  ["M7", 187.48, 214.00], ["M7", 187.48, 261.25], ["M7", 187.48, 308.50], ["M7", 187.48, 355.75],
  ["M7", 187.48, 403.00], ["M7", 187.48, 450.25], ["M7", 187.48, 497.50], ["M7", 187.48, 544.75],
]
sources.VSS = [
  ["M7",  13.88,  25.00], ["M7",  13.88,  72.25], ["M7",  13.88, 119.50], ["M7",  13.88, 166.75],
  ["M7",  13.88, 214.00], ["M7",  13.88, 261.25], ["M7",  13.88, 308.50], ["M7",  13.88, 355.75],
  ["M7",  13.88, 403.00], ["M7",  13.88, 450.25], ["M7",  13.88, 497.50], ["M7",  13.88, 544.75],
  ["M7",  57.08,  25.00], ["M7",  57.08,  72.25], ["M7",  57.08, 119.50], ["M7",  57.08, 166.75],
  ["M7",  57.08, 214.00], ["M7",  57.08, 261.25], ["M7",  57.08, 308.50], ["M7",  57.08, 355.75],
  ["M7",  57.08, 403.00], ["M7",  57.08, 450.25], ["M7",  57.08, 497.50], ["M7",  57.08, 544.75],
  ["M7", 100.28,  25.00], ["M7", 100.28,  72.25], ["M7", 100.28, 119.50], ["M7", 100.28, 166.75],
  ["M7", 100.28, 214.00], ["M7", 100.28, 261.25], ["M7", 100.28, 308.50], ["M7", 100.28, 355.75],
  ["M7", 100.28, 403.00], ["M7", 100.28, 450.25], ["M7", 100.28, 497.50], ["M7", 100.28, 544.75],
  ["M7", 143.48,  25.00], ["M7", 143.48,  72.25], ["M7", 143.48, 119.50], ["M7", 143.48, 166.75],
  ["M7", 143.48, 214.00], ["M7", 143.48, 261.25], ["M7", 143.48, 308.50], ["M7", 143.48, 355.75],
  ["M7", 143.48, 403.00], ["M7", 143.48, 450.25], ["M7", 143.48, 497.50], ["M7", 143.48, 544.75],
  ["M7", 186.68,  25.00], ["M7", 186.68,  72.25], ["M7", 186.68, 119.50], ["M7", 186.68, 166.75],
  ["M7", 186.68, 214.00], ["M7", 186.68, 261.25], ["M7", 186.68, 308.50], ["M7", 186.68, 355.75],
  ["M7", 186.68, 403.00], ["M7", 186.68, 450.25], ["M7", 186.68, 497.50], ["M7", 186.68, 544.75],
]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_config_send.config_request*", "u_regs.u_config_receive.config_acknowledge*",
          "u_regs.u_command_send.command_request*", "u_regs.u_command_receive.command_acknowledge*"]
modes  = ["func"]
reason = "configuration and command handshakes, request and acknowledge, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_config_send.config_hold*", "u_regs.u_command_send.command_hold*",
          "u_regs.u_command_receive.response*"]
modes  = ["func"]
reason = "handshake holding registers, stable from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_lane*_n"]
to     = ["u_lane*.rst_core_n", "u_lane*.rst_lane_n"]
modes  = ["func"]
reason = "partition reset pins, synchronised inside each partition and checked by its own run"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mgmt_n"]
modes  = ["func"]
reason = "asynchronous resets, each through an rdi_reset_sync in every domain that uses it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_lane*_n"]
to     = ["u_lane*.rst_core_n", "u_lane*.rst_lane_n"]
modes  = ["shift"]
reason = "partition reset pins, synchronised inside each partition and checked by its own run"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mgmt_n"]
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
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "rdi_marker_lock"
text   = ["default: begin"]
reason = "the lock state is reset to SEARCH and only ever loaded with SEARCH, VERIFY or LOCKED, so the fourth code never occurs"

[[coverage.exclude]]
module = "rdi_register_port"
text   = ["default: begin"]
reason = "the port state is reset to IDLE and only ever loaded with one of its six named states, so the two other codes never occur"
