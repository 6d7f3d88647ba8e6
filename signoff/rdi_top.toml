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

# The chip grid feeds the top from above at the plan's pitch, on every
# fourth M7 strap of each rail (21.6 um across) and every 20 um up. The
# source lists are written by scripts/power_sources.py. Bank power comes from
# the limits.
[power]
sources.VDD = [
  ["M7",   14.68,   14.58], ["M7",   14.68,   34.58], ["M7",   14.68,   54.58], ["M7",   14.68,   74.58],
  ["M7",   14.68,   94.58], ["M7",   14.68,  114.58], ["M7",   14.68,  134.58], ["M7",   14.68,  154.58],
  ["M7",   14.68,  174.58], ["M7",   14.68,  194.58], ["M7",   14.68,  214.58], ["M7",   14.68,  234.58],
  ["M7",   14.68,  254.58], ["M7",   14.68,  274.58], ["M7",   14.68,  294.58], ["M7",   14.68,  314.58],
  ["M7",   14.68,  334.58], ["M7",   14.68,  354.58], ["M7",   14.68,  374.58], ["M7",   14.68,  394.58],
  ["M7",   14.68,  414.58], ["M7",   14.68,  434.58], ["M7",   14.68,  454.58], ["M7",   14.68,  474.58],
  ["M7",   14.68,  494.58], ["M7",   14.68,  514.58], ["M7",   14.68,  534.58], ["M7",   14.68,  554.58],
  ["M7",   36.28,   14.58], ["M7",   36.28,   34.58], ["M7",   36.28,   54.58], ["M7",   36.28,   74.58],
  ["M7",   36.28,   94.58], ["M7",   36.28,  114.58], ["M7",   36.28,  134.58], ["M7",   36.28,  154.58],
  ["M7",   36.28,  174.58], ["M7",   36.28,  194.58], ["M7",   36.28,  214.58], ["M7",   36.28,  234.58],
  ["M7",   36.28,  254.58], ["M7",   36.28,  274.58], ["M7",   36.28,  294.58], ["M7",   36.28,  314.58],
  ["M7",   36.28,  334.58], ["M7",   36.28,  354.58], ["M7",   36.28,  374.58], ["M7",   36.28,  394.58],
  ["M7",   36.28,  414.58], ["M7",   36.28,  434.58], ["M7",   36.28,  454.58], ["M7",   36.28,  474.58],
  ["M7",   36.28,  494.58], ["M7",   36.28,  514.58], ["M7",   36.28,  534.58], ["M7",   36.28,  554.58],
  ["M7",   57.88,   14.58], ["M7",   57.88,   34.58], ["M7",   57.88,   54.58], ["M7",   57.88,   74.58],
  ["M7",   57.88,   94.58], ["M7",   57.88,  114.58], ["M7",   57.88,  134.58], ["M7",   57.88,  154.58],
  ["M7",   57.88,  174.58], ["M7",   57.88,  194.58], ["M7",   57.88,  214.58], ["M7",   57.88,  234.58],
  ["M7",   57.88,  254.58], ["M7",   57.88,  274.58], ["M7",   57.88,  294.58], ["M7",   57.88,  314.58],
  ["M7",   57.88,  334.58], ["M7",   57.88,  354.58], ["M7",   57.88,  374.58], ["M7",   57.88,  394.58],
  ["M7",   57.88,  414.58], ["M7",   57.88,  434.58], ["M7",   57.88,  454.58], ["M7",   57.88,  474.58],
  ["M7",   57.88,  494.58], ["M7",   57.88,  514.58], ["M7",   57.88,  534.58], ["M7",   57.88,  554.58],
  ["M7",   79.48,   14.58], ["M7",   79.48,   34.58], ["M7",   79.48,   54.58], ["M7",   79.48,   74.58],
  ["M7",   79.48,   94.58], ["M7",   79.48,  114.58], ["M7",   79.48,  134.58], ["M7",   79.48,  154.58],
  ["M7",   79.48,  174.58], ["M7",   79.48,  194.58], ["M7",   79.48,  214.58], ["M7",   79.48,  234.58],
  ["M7",   79.48,  254.58], ["M7",   79.48,  274.58], ["M7",   79.48,  294.58], ["M7",   79.48,  314.58],
  ["M7",   79.48,  334.58], ["M7",   79.48,  354.58], ["M7",   79.48,  374.58], ["M7",   79.48,  394.58],
  ["M7",   79.48,  414.58], ["M7",   79.48,  434.58], ["M7",   79.48,  454.58], ["M7",   79.48,  474.58],
  ["M7",   79.48,  494.58], ["M7",   79.48,  514.58], ["M7",   79.48,  534.58], ["M7",   79.48,  554.58],
  ["M7",  101.08,   14.58], ["M7",  101.08,   34.58], ["M7",  101.08,   54.58], ["M7",  101.08,   74.58],
  ["M7",  101.08,   94.58], ["M7",  101.08,  114.58], ["M7",  101.08,  134.58], ["M7",  101.08,  154.58],
  ["M7",  101.08,  174.58], ["M7",  101.08,  194.58], ["M7",  101.08,  214.58], ["M7",  101.08,  234.58],
  ["M7",  101.08,  254.58], ["M7",  101.08,  274.58], ["M7",  101.08,  294.58], ["M7",  101.08,  314.58],
  ["M7",  101.08,  334.58], ["M7",  101.08,  354.58], ["M7",  101.08,  374.58], ["M7",  101.08,  394.58],
  ["M7",  101.08,  414.58], ["M7",  101.08,  434.58], ["M7",  101.08,  454.58], ["M7",  101.08,  474.58],
  ["M7",  101.08,  494.58], ["M7",  101.08,  514.58], ["M7",  101.08,  534.58], ["M7",  101.08,  554.58],
  ["M7",  122.68,   14.58], ["M7",  122.68,   34.58], ["M7",  122.68,   54.58], ["M7",  122.68,   74.58],
  ["M7",  122.68,   94.58], ["M7",  122.68,  114.58], ["M7",  122.68,  134.58], ["M7",  122.68,  154.58],
  ["M7",  122.68,  174.58], ["M7",  122.68,  194.58], ["M7",  122.68,  214.58], ["M7",  122.68,  234.58],
  ["M7",  122.68,  254.58], ["M7",  122.68,  274.58], ["M7",  122.68,  294.58], ["M7",  122.68,  314.58],
  ["M7",  122.68,  334.58], ["M7",  122.68,  354.58], ["M7",  122.68,  374.58], ["M7",  122.68,  394.58],
  ["M7",  122.68,  414.58], ["M7",  122.68,  434.58], ["M7",  122.68,  454.58], ["M7",  122.68,  474.58],
  ["M7",  122.68,  494.58], ["M7",  122.68,  514.58], ["M7",  122.68,  534.58], ["M7",  122.68,  554.58],
  ["M7",  144.28,   14.58], ["M7",  144.28,   34.58], ["M7",  144.28,   54.58], ["M7",  144.28,   74.58],
  ["M7",  144.28,   94.58], ["M7",  144.28,  114.58], ["M7",  144.28,  134.58], ["M7",  144.28,  154.58],
  ["M7",  144.28,  174.58], ["M7",  144.28,  194.58], ["M7",  144.28,  214.58], ["M7",  144.28,  234.58],
  ["M7",  144.28,  254.58], ["M7",  144.28,  274.58], ["M7",  144.28,  294.58], ["M7",  144.28,  314.58],
  ["M7",  144.28,  334.58], ["M7",  144.28,  354.58], ["M7",  144.28,  374.58], ["M7",  144.28,  394.58],
  ["M7",  144.28,  414.58], ["M7",  144.28,  434.58], ["M7",  144.28,  454.58], ["M7",  144.28,  474.58],
  ["M7",  144.28,  494.58], ["M7",  144.28,  514.58], ["M7",  144.28,  534.58], ["M7",  144.28,  554.58],
  ["M7",  165.88,   14.58], ["M7",  165.88,   34.58], ["M7",  165.88,   54.58], ["M7",  165.88,   74.58],
  ["M7",  165.88,   94.58], ["M7",  165.88,  114.58], ["M7",  165.88,  134.58], ["M7",  165.88,  154.58],
  ["M7",  165.88,  174.58], ["M7",  165.88,  194.58], ["M7",  165.88,  214.58], ["M7",  165.88,  234.58],
  ["M7",  165.88,  254.58], ["M7",  165.88,  274.58], ["M7",  165.88,  294.58], ["M7",  165.88,  314.58],
  ["M7",  165.88,  334.58], ["M7",  165.88,  354.58], ["M7",  165.88,  374.58], ["M7",  165.88,  394.58],
  ["M7",  165.88,  414.58], ["M7",  165.88,  434.58], ["M7",  165.88,  454.58], ["M7",  165.88,  474.58],
  ["M7",  165.88,  494.58], ["M7",  165.88,  514.58], ["M7",  165.88,  534.58], ["M7",  165.88,  554.58],
  ["M7",  187.48,   14.58], ["M7",  187.48,   34.58], ["M7",  187.48,   54.58], ["M7",  187.48,   74.58],
  ["M7",  187.48,   94.58], ["M7",  187.48,  114.58], ["M7",  187.48,  134.58], ["M7",  187.48,  154.58],
  ["M7",  187.48,  174.58], ["M7",  187.48,  194.58], ["M7",  187.48,  214.58], ["M7",  187.48,  234.58],
  ["M7",  187.48,  254.58], ["M7",  187.48,  274.58], ["M7",  187.48,  294.58], ["M7",  187.48,  314.58],
  ["M7",  187.48,  334.58], ["M7",  187.48,  354.58], ["M7",  187.48,  374.58], ["M7",  187.48,  394.58],
  ["M7",  187.48,  414.58], ["M7",  187.48,  434.58], ["M7",  187.48,  454.58], ["M7",  187.48,  474.58],
  ["M7",  187.48,  494.58], ["M7",  187.48,  514.58], ["M7",  187.48,  534.58], ["M7",  187.48,  554.58],
]
sources.VSS = [
  ["M7",   13.88,   14.58], ["M7",   13.88,   34.58], ["M7",   13.88,   54.58], ["M7",   13.88,   74.58],
  ["M7",   13.88,   94.58], ["M7",   13.88,  114.58], ["M7",   13.88,  134.58], ["M7",   13.88,  154.58],
  ["M7",   13.88,  174.58], ["M7",   13.88,  194.58], ["M7",   13.88,  214.58], ["M7",   13.88,  234.58],
  ["M7",   13.88,  254.58], ["M7",   13.88,  274.58], ["M7",   13.88,  294.58], ["M7",   13.88,  314.58],
  ["M7",   13.88,  334.58], ["M7",   13.88,  354.58], ["M7",   13.88,  374.58], ["M7",   13.88,  394.58],
  ["M7",   13.88,  414.58], ["M7",   13.88,  434.58], ["M7",   13.88,  454.58], ["M7",   13.88,  474.58],
  ["M7",   13.88,  494.58], ["M7",   13.88,  514.58], ["M7",   13.88,  534.58], ["M7",   13.88,  554.58],
  ["M7",   35.48,   14.58], ["M7",   35.48,   34.58], ["M7",   35.48,   54.58], ["M7",   35.48,   74.58],
  ["M7",   35.48,   94.58], ["M7",   35.48,  114.58], ["M7",   35.48,  134.58], ["M7",   35.48,  154.58],
  ["M7",   35.48,  174.58], ["M7",   35.48,  194.58], ["M7",   35.48,  214.58], ["M7",   35.48,  234.58],
  ["M7",   35.48,  254.58], ["M7",   35.48,  274.58], ["M7",   35.48,  294.58], ["M7",   35.48,  314.58],
  ["M7",   35.48,  334.58], ["M7",   35.48,  354.58], ["M7",   35.48,  374.58], ["M7",   35.48,  394.58],
  ["M7",   35.48,  414.58], ["M7",   35.48,  434.58], ["M7",   35.48,  454.58], ["M7",   35.48,  474.58],
  ["M7",   35.48,  494.58], ["M7",   35.48,  514.58], ["M7",   35.48,  534.58], ["M7",   35.48,  554.58],
  ["M7",   57.08,   14.58], ["M7",   57.08,   34.58], ["M7",   57.08,   54.58], ["M7",   57.08,   74.58],
  ["M7",   57.08,   94.58], ["M7",   57.08,  114.58], ["M7",   57.08,  134.58], ["M7",   57.08,  154.58],
  ["M7",   57.08,  174.58], ["M7",   57.08,  194.58], ["M7",   57.08,  214.58], ["M7",   57.08,  234.58],
  ["M7",   57.08,  254.58], ["M7",   57.08,  274.58], ["M7",   57.08,  294.58], ["M7",   57.08,  314.58],
  ["M7",   57.08,  334.58], ["M7",   57.08,  354.58], ["M7",   57.08,  374.58], ["M7",   57.08,  394.58],
  ["M7",   57.08,  414.58], ["M7",   57.08,  434.58], ["M7",   57.08,  454.58], ["M7",   57.08,  474.58],
  ["M7",   57.08,  494.58], ["M7",   57.08,  514.58], ["M7",   57.08,  534.58], ["M7",   57.08,  554.58],
  ["M7",   78.68,   14.58], ["M7",   78.68,   34.58], ["M7",   78.68,   54.58], ["M7",   78.68,   74.58],
  ["M7",   78.68,   94.58], ["M7",   78.68,  114.58], ["M7",   78.68,  134.58], ["M7",   78.68,  154.58],
  ["M7",   78.68,  174.58], ["M7",   78.68,  194.58], ["M7",   78.68,  214.58], ["M7",   78.68,  234.58],
  ["M7",   78.68,  254.58], ["M7",   78.68,  274.58], ["M7",   78.68,  294.58], ["M7",   78.68,  314.58],
  ["M7",   78.68,  334.58], ["M7",   78.68,  354.58], ["M7",   78.68,  374.58], ["M7",   78.68,  394.58],
  ["M7",   78.68,  414.58], ["M7",   78.68,  434.58], ["M7",   78.68,  454.58], ["M7",   78.68,  474.58],
  ["M7",   78.68,  494.58], ["M7",   78.68,  514.58], ["M7",   78.68,  534.58], ["M7",   78.68,  554.58],
  ["M7",  100.28,   14.58], ["M7",  100.28,   34.58], ["M7",  100.28,   54.58], ["M7",  100.28,   74.58],
  ["M7",  100.28,   94.58], ["M7",  100.28,  114.58], ["M7",  100.28,  134.58], ["M7",  100.28,  154.58],
  ["M7",  100.28,  174.58], ["M7",  100.28,  194.58], ["M7",  100.28,  214.58], ["M7",  100.28,  234.58],
  ["M7",  100.28,  254.58], ["M7",  100.28,  274.58], ["M7",  100.28,  294.58], ["M7",  100.28,  314.58],
  ["M7",  100.28,  334.58], ["M7",  100.28,  354.58], ["M7",  100.28,  374.58], ["M7",  100.28,  394.58],
  ["M7",  100.28,  414.58], ["M7",  100.28,  434.58], ["M7",  100.28,  454.58], ["M7",  100.28,  474.58],
  ["M7",  100.28,  494.58], ["M7",  100.28,  514.58], ["M7",  100.28,  534.58], ["M7",  100.28,  554.58],
  ["M7",  121.88,   14.58], ["M7",  121.88,   34.58], ["M7",  121.88,   54.58], ["M7",  121.88,   74.58],
  ["M7",  121.88,   94.58], ["M7",  121.88,  114.58], ["M7",  121.88,  134.58], ["M7",  121.88,  154.58],
  ["M7",  121.88,  174.58], ["M7",  121.88,  194.58], ["M7",  121.88,  214.58], ["M7",  121.88,  234.58],
  ["M7",  121.88,  254.58], ["M7",  121.88,  274.58], ["M7",  121.88,  294.58], ["M7",  121.88,  314.58],
  ["M7",  121.88,  334.58], ["M7",  121.88,  354.58], ["M7",  121.88,  374.58], ["M7",  121.88,  394.58],
  ["M7",  121.88,  414.58], ["M7",  121.88,  434.58], ["M7",  121.88,  454.58], ["M7",  121.88,  474.58],
  ["M7",  121.88,  494.58], ["M7",  121.88,  514.58], ["M7",  121.88,  534.58], ["M7",  121.88,  554.58],
  ["M7",  143.48,   14.58], ["M7",  143.48,   34.58], ["M7",  143.48,   54.58], ["M7",  143.48,   74.58],
  ["M7",  143.48,   94.58], ["M7",  143.48,  114.58], ["M7",  143.48,  134.58], ["M7",  143.48,  154.58],
  ["M7",  143.48,  174.58], ["M7",  143.48,  194.58], ["M7",  143.48,  214.58], ["M7",  143.48,  234.58],
  ["M7",  143.48,  254.58], ["M7",  143.48,  274.58], ["M7",  143.48,  294.58], ["M7",  143.48,  314.58],
  ["M7",  143.48,  334.58], ["M7",  143.48,  354.58], ["M7",  143.48,  374.58], ["M7",  143.48,  394.58],
  ["M7",  143.48,  414.58], ["M7",  143.48,  434.58], ["M7",  143.48,  454.58], ["M7",  143.48,  474.58],
  ["M7",  143.48,  494.58], ["M7",  143.48,  514.58], ["M7",  143.48,  534.58], ["M7",  143.48,  554.58],
  ["M7",  165.08,   14.58], ["M7",  165.08,   34.58], ["M7",  165.08,   54.58], ["M7",  165.08,   74.58],
  ["M7",  165.08,   94.58], ["M7",  165.08,  114.58], ["M7",  165.08,  134.58], ["M7",  165.08,  154.58],
  ["M7",  165.08,  174.58], ["M7",  165.08,  194.58], ["M7",  165.08,  214.58], ["M7",  165.08,  234.58],
  ["M7",  165.08,  254.58], ["M7",  165.08,  274.58], ["M7",  165.08,  294.58], ["M7",  165.08,  314.58],
  ["M7",  165.08,  334.58], ["M7",  165.08,  354.58], ["M7",  165.08,  374.58], ["M7",  165.08,  394.58],
  ["M7",  165.08,  414.58], ["M7",  165.08,  434.58], ["M7",  165.08,  454.58], ["M7",  165.08,  474.58],
  ["M7",  165.08,  494.58], ["M7",  165.08,  514.58], ["M7",  165.08,  534.58], ["M7",  165.08,  554.58],
  ["M7",  186.68,   14.58], ["M7",  186.68,   34.58], ["M7",  186.68,   54.58], ["M7",  186.68,   74.58],
  ["M7",  186.68,   94.58], ["M7",  186.68,  114.58], ["M7",  186.68,  134.58], ["M7",  186.68,  154.58],
  ["M7",  186.68,  174.58], ["M7",  186.68,  194.58], ["M7",  186.68,  214.58], ["M7",  186.68,  234.58],
  ["M7",  186.68,  254.58], ["M7",  186.68,  274.58], ["M7",  186.68,  294.58], ["M7",  186.68,  314.58],
  ["M7",  186.68,  334.58], ["M7",  186.68,  354.58], ["M7",  186.68,  374.58], ["M7",  186.68,  394.58],
  ["M7",  186.68,  414.58], ["M7",  186.68,  434.58], ["M7",  186.68,  454.58], ["M7",  186.68,  474.58],
  ["M7",  186.68,  494.58], ["M7",  186.68,  514.58], ["M7",  186.68,  534.58], ["M7",  186.68,  554.58],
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
