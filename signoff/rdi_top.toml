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
  ["M7",    8.86,   14.58], ["M7",    8.86,   34.58], ["M7",    8.86,   54.58], ["M7",    8.86,   74.58],
  ["M7",    8.86,   94.58], ["M7",    8.86,  114.58], ["M7",    8.86,  134.58], ["M7",    8.86,  154.58],
  ["M7",    8.86,  174.58], ["M7",    8.86,  194.58], ["M7",    8.86,  214.58], ["M7",    8.86,  234.58],
  ["M7",    8.86,  254.58], ["M7",    8.86,  274.58], ["M7",    8.86,  294.58], ["M7",    8.86,  314.58],
  ["M7",    8.86,  334.58], ["M7",    8.86,  354.58], ["M7",    8.86,  374.58], ["M7",    8.86,  394.58],
  ["M7",    8.86,  414.58], ["M7",    8.86,  434.58], ["M7",    8.86,  454.58], ["M7",    8.86,  474.58],
  ["M7",    8.86,  494.58], ["M7",    8.86,  514.58], ["M7",    8.86,  534.58], ["M7",    8.86,  554.58],
  ["M7",   30.46,   14.58], ["M7",   30.46,   34.58], ["M7",   30.46,   54.58], ["M7",   30.46,   74.58],
  ["M7",   30.46,   94.58], ["M7",   30.46,  114.58], ["M7",   30.46,  134.58], ["M7",   30.46,  154.58],
  ["M7",   30.46,  174.58], ["M7",   30.46,  194.58], ["M7",   30.46,  214.58], ["M7",   30.46,  234.58],
  ["M7",   30.46,  254.58], ["M7",   30.46,  274.58], ["M7",   30.46,  294.58], ["M7",   30.46,  314.58],
  ["M7",   30.46,  334.58], ["M7",   30.46,  354.58], ["M7",   30.46,  374.58], ["M7",   30.46,  394.58],
  ["M7",   30.46,  414.58], ["M7",   30.46,  434.58], ["M7",   30.46,  454.58], ["M7",   30.46,  474.58],
  ["M7",   30.46,  494.58], ["M7",   30.46,  514.58], ["M7",   30.46,  534.58], ["M7",   30.46,  554.58],
  ["M7",   52.06,   14.58], ["M7",   52.06,   34.58], ["M7",   52.06,   54.58], ["M7",   52.06,   74.58],
  ["M7",   52.06,   94.58], ["M7",   52.06,  114.58], ["M7",   52.06,  134.58], ["M7",   52.06,  154.58],
  ["M7",   52.06,  174.58], ["M7",   52.06,  194.58], ["M7",   52.06,  214.58], ["M7",   52.06,  234.58],
  ["M7",   52.06,  254.58], ["M7",   52.06,  274.58], ["M7",   52.06,  294.58], ["M7",   52.06,  314.58],
  ["M7",   52.06,  334.58], ["M7",   52.06,  354.58], ["M7",   52.06,  374.58], ["M7",   52.06,  394.58],
  ["M7",   52.06,  414.58], ["M7",   52.06,  434.58], ["M7",   52.06,  454.58], ["M7",   52.06,  474.58],
  ["M7",   52.06,  494.58], ["M7",   52.06,  514.58], ["M7",   52.06,  534.58], ["M7",   52.06,  554.58],
  ["M7",   73.66,   14.58], ["M7",   73.66,   34.58], ["M7",   73.66,   54.58], ["M7",   73.66,   74.58],
  ["M7",   73.66,   94.58], ["M7",   73.66,  114.58], ["M7",   73.66,  134.58], ["M7",   73.66,  154.58],
  ["M7",   73.66,  174.58], ["M7",   73.66,  194.58], ["M7",   73.66,  214.58], ["M7",   73.66,  234.58],
  ["M7",   73.66,  254.58], ["M7",   73.66,  274.58], ["M7",   73.66,  294.58], ["M7",   73.66,  314.58],
  ["M7",   73.66,  334.58], ["M7",   73.66,  354.58], ["M7",   73.66,  374.58], ["M7",   73.66,  394.58],
  ["M7",   73.66,  414.58], ["M7",   73.66,  434.58], ["M7",   73.66,  454.58], ["M7",   73.66,  474.58],
  ["M7",   73.66,  494.58], ["M7",   73.66,  514.58], ["M7",   73.66,  534.58], ["M7",   73.66,  554.58],
  ["M7",   95.26,   14.58], ["M7",   95.26,   34.58], ["M7",   95.26,   54.58], ["M7",   95.26,   74.58],
  ["M7",   95.26,   94.58], ["M7",   95.26,  114.58], ["M7",   95.26,  134.58], ["M7",   95.26,  154.58],
  ["M7",   95.26,  174.58], ["M7",   95.26,  194.58], ["M7",   95.26,  214.58], ["M7",   95.26,  234.58],
  ["M7",   95.26,  254.58], ["M7",   95.26,  274.58], ["M7",   95.26,  294.58], ["M7",   95.26,  314.58],
  ["M7",   95.26,  334.58], ["M7",   95.26,  354.58], ["M7",   95.26,  374.58], ["M7",   95.26,  394.58],
  ["M7",   95.26,  414.58], ["M7",   95.26,  434.58], ["M7",   95.26,  454.58], ["M7",   95.26,  474.58],
  ["M7",   95.26,  494.58], ["M7",   95.26,  514.58], ["M7",   95.26,  534.58], ["M7",   95.26,  554.58],
  ["M7",  116.86,   14.58], ["M7",  116.86,   34.58], ["M7",  116.86,   54.58], ["M7",  116.86,   74.58],
  ["M7",  116.86,   94.58], ["M7",  116.86,  114.58], ["M7",  116.86,  134.58], ["M7",  116.86,  154.58],
  ["M7",  116.86,  174.58], ["M7",  116.86,  194.58], ["M7",  116.86,  214.58], ["M7",  116.86,  234.58],
  ["M7",  116.86,  254.58], ["M7",  116.86,  274.58], ["M7",  116.86,  294.58], ["M7",  116.86,  314.58],
  ["M7",  116.86,  334.58], ["M7",  116.86,  354.58], ["M7",  116.86,  374.58], ["M7",  116.86,  394.58],
  ["M7",  116.86,  414.58], ["M7",  116.86,  434.58], ["M7",  116.86,  454.58], ["M7",  116.86,  474.58],
  ["M7",  116.86,  494.58], ["M7",  116.86,  514.58], ["M7",  116.86,  534.58], ["M7",  116.86,  554.58],
  ["M7",  138.46,   14.58], ["M7",  138.46,   34.58], ["M7",  138.46,   54.58], ["M7",  138.46,   74.58],
  ["M7",  138.46,   94.58], ["M7",  138.46,  114.58], ["M7",  138.46,  134.58], ["M7",  138.46,  154.58],
  ["M7",  138.46,  174.58], ["M7",  138.46,  194.58], ["M7",  138.46,  214.58], ["M7",  138.46,  234.58],
  ["M7",  138.46,  254.58], ["M7",  138.46,  274.58], ["M7",  138.46,  294.58], ["M7",  138.46,  314.58],
  ["M7",  138.46,  334.58], ["M7",  138.46,  354.58], ["M7",  138.46,  374.58], ["M7",  138.46,  394.58],
  ["M7",  138.46,  414.58], ["M7",  138.46,  434.58], ["M7",  138.46,  454.58], ["M7",  138.46,  474.58],
  ["M7",  138.46,  494.58], ["M7",  138.46,  514.58], ["M7",  138.46,  534.58], ["M7",  138.46,  554.58],
  ["M7",  160.06,   14.58], ["M7",  160.06,   34.58], ["M7",  160.06,   54.58], ["M7",  160.06,   74.58],
  ["M7",  160.06,   94.58], ["M7",  160.06,  114.58], ["M7",  160.06,  134.58], ["M7",  160.06,  154.58],
  ["M7",  160.06,  174.58], ["M7",  160.06,  194.58], ["M7",  160.06,  214.58], ["M7",  160.06,  234.58],
  ["M7",  160.06,  254.58], ["M7",  160.06,  274.58], ["M7",  160.06,  294.58], ["M7",  160.06,  314.58],
  ["M7",  160.06,  334.58], ["M7",  160.06,  354.58], ["M7",  160.06,  374.58], ["M7",  160.06,  394.58],
  ["M7",  160.06,  414.58], ["M7",  160.06,  434.58], ["M7",  160.06,  454.58], ["M7",  160.06,  474.58],
  ["M7",  160.06,  494.58], ["M7",  160.06,  514.58], ["M7",  160.06,  534.58], ["M7",  160.06,  554.58],
  ["M7",  181.66,   14.58], ["M7",  181.66,   34.58], ["M7",  181.66,   54.58], ["M7",  181.66,   74.58],
  ["M7",  181.66,   94.58], ["M7",  181.66,  114.58], ["M7",  181.66,  134.58], ["M7",  181.66,  154.58],
  ["M7",  181.66,  174.58], ["M7",  181.66,  194.58], ["M7",  181.66,  214.58], ["M7",  181.66,  234.58],
  ["M7",  181.66,  254.58], ["M7",  181.66,  274.58], ["M7",  181.66,  294.58], ["M7",  181.66,  314.58],
  ["M7",  181.66,  334.58], ["M7",  181.66,  354.58], ["M7",  181.66,  374.58], ["M7",  181.66,  394.58],
  ["M7",  181.66,  414.58], ["M7",  181.66,  434.58], ["M7",  181.66,  454.58], ["M7",  181.66,  474.58],
  ["M7",  181.66,  494.58], ["M7",  181.66,  514.58], ["M7",  181.66,  534.58], ["M7",  181.66,  554.58],
]
sources.VSS = [
  ["M7",    8.06,   14.58], ["M7",    8.06,   34.58], ["M7",    8.06,   54.58], ["M7",    8.06,   74.58],
  ["M7",    8.06,   94.58], ["M7",    8.06,  114.58], ["M7",    8.06,  134.58], ["M7",    8.06,  154.58],
  ["M7",    8.06,  174.58], ["M7",    8.06,  194.58], ["M7",    8.06,  214.58], ["M7",    8.06,  234.58],
  ["M7",    8.06,  254.58], ["M7",    8.06,  274.58], ["M7",    8.06,  294.58], ["M7",    8.06,  314.58],
  ["M7",    8.06,  334.58], ["M7",    8.06,  354.58], ["M7",    8.06,  374.58], ["M7",    8.06,  394.58],
  ["M7",    8.06,  414.58], ["M7",    8.06,  434.58], ["M7",    8.06,  454.58], ["M7",    8.06,  474.58],
  ["M7",    8.06,  494.58], ["M7",    8.06,  514.58], ["M7",    8.06,  534.58], ["M7",    8.06,  554.58],
  ["M7",   29.66,   14.58], ["M7",   29.66,   34.58], ["M7",   29.66,   54.58], ["M7",   29.66,   74.58],
  ["M7",   29.66,   94.58], ["M7",   29.66,  114.58], ["M7",   29.66,  134.58], ["M7",   29.66,  154.58],
  ["M7",   29.66,  174.58], ["M7",   29.66,  194.58], ["M7",   29.66,  214.58], ["M7",   29.66,  234.58],
  ["M7",   29.66,  254.58], ["M7",   29.66,  274.58], ["M7",   29.66,  294.58], ["M7",   29.66,  314.58],
  ["M7",   29.66,  334.58], ["M7",   29.66,  354.58], ["M7",   29.66,  374.58], ["M7",   29.66,  394.58],
  ["M7",   29.66,  414.58], ["M7",   29.66,  434.58], ["M7",   29.66,  454.58], ["M7",   29.66,  474.58],
  ["M7",   29.66,  494.58], ["M7",   29.66,  514.58], ["M7",   29.66,  534.58], ["M7",   29.66,  554.58],
  ["M7",   51.26,   14.58], ["M7",   51.26,   34.58], ["M7",   51.26,   54.58], ["M7",   51.26,   74.58],
  ["M7",   51.26,   94.58], ["M7",   51.26,  114.58], ["M7",   51.26,  134.58], ["M7",   51.26,  154.58],
  ["M7",   51.26,  174.58], ["M7",   51.26,  194.58], ["M7",   51.26,  214.58], ["M7",   51.26,  234.58],
  ["M7",   51.26,  254.58], ["M7",   51.26,  274.58], ["M7",   51.26,  294.58], ["M7",   51.26,  314.58],
  ["M7",   51.26,  334.58], ["M7",   51.26,  354.58], ["M7",   51.26,  374.58], ["M7",   51.26,  394.58],
  ["M7",   51.26,  414.58], ["M7",   51.26,  434.58], ["M7",   51.26,  454.58], ["M7",   51.26,  474.58],
  ["M7",   51.26,  494.58], ["M7",   51.26,  514.58], ["M7",   51.26,  534.58], ["M7",   51.26,  554.58],
  ["M7",   72.86,   14.58], ["M7",   72.86,   34.58], ["M7",   72.86,   54.58], ["M7",   72.86,   74.58],
  ["M7",   72.86,   94.58], ["M7",   72.86,  114.58], ["M7",   72.86,  134.58], ["M7",   72.86,  154.58],
  ["M7",   72.86,  174.58], ["M7",   72.86,  194.58], ["M7",   72.86,  214.58], ["M7",   72.86,  234.58],
  ["M7",   72.86,  254.58], ["M7",   72.86,  274.58], ["M7",   72.86,  294.58], ["M7",   72.86,  314.58],
  ["M7",   72.86,  334.58], ["M7",   72.86,  354.58], ["M7",   72.86,  374.58], ["M7",   72.86,  394.58],
  ["M7",   72.86,  414.58], ["M7",   72.86,  434.58], ["M7",   72.86,  454.58], ["M7",   72.86,  474.58],
  ["M7",   72.86,  494.58], ["M7",   72.86,  514.58], ["M7",   72.86,  534.58], ["M7",   72.86,  554.58],
  ["M7",   94.46,   14.58], ["M7",   94.46,   34.58], ["M7",   94.46,   54.58], ["M7",   94.46,   74.58],
  ["M7",   94.46,   94.58], ["M7",   94.46,  114.58], ["M7",   94.46,  134.58], ["M7",   94.46,  154.58],
  ["M7",   94.46,  174.58], ["M7",   94.46,  194.58], ["M7",   94.46,  214.58], ["M7",   94.46,  234.58],
  ["M7",   94.46,  254.58], ["M7",   94.46,  274.58], ["M7",   94.46,  294.58], ["M7",   94.46,  314.58],
  ["M7",   94.46,  334.58], ["M7",   94.46,  354.58], ["M7",   94.46,  374.58], ["M7",   94.46,  394.58],
  ["M7",   94.46,  414.58], ["M7",   94.46,  434.58], ["M7",   94.46,  454.58], ["M7",   94.46,  474.58],
  ["M7",   94.46,  494.58], ["M7",   94.46,  514.58], ["M7",   94.46,  534.58], ["M7",   94.46,  554.58],
  ["M7",  116.06,   14.58], ["M7",  116.06,   34.58], ["M7",  116.06,   54.58], ["M7",  116.06,   74.58],
  ["M7",  116.06,   94.58], ["M7",  116.06,  114.58], ["M7",  116.06,  134.58], ["M7",  116.06,  154.58],
  ["M7",  116.06,  174.58], ["M7",  116.06,  194.58], ["M7",  116.06,  214.58], ["M7",  116.06,  234.58],
  ["M7",  116.06,  254.58], ["M7",  116.06,  274.58], ["M7",  116.06,  294.58], ["M7",  116.06,  314.58],
  ["M7",  116.06,  334.58], ["M7",  116.06,  354.58], ["M7",  116.06,  374.58], ["M7",  116.06,  394.58],
  ["M7",  116.06,  414.58], ["M7",  116.06,  434.58], ["M7",  116.06,  454.58], ["M7",  116.06,  474.58],
  ["M7",  116.06,  494.58], ["M7",  116.06,  514.58], ["M7",  116.06,  534.58], ["M7",  116.06,  554.58],
  ["M7",  137.66,   14.58], ["M7",  137.66,   34.58], ["M7",  137.66,   54.58], ["M7",  137.66,   74.58],
  ["M7",  137.66,   94.58], ["M7",  137.66,  114.58], ["M7",  137.66,  134.58], ["M7",  137.66,  154.58],
  ["M7",  137.66,  174.58], ["M7",  137.66,  194.58], ["M7",  137.66,  214.58], ["M7",  137.66,  234.58],
  ["M7",  137.66,  254.58], ["M7",  137.66,  274.58], ["M7",  137.66,  294.58], ["M7",  137.66,  314.58],
  ["M7",  137.66,  334.58], ["M7",  137.66,  354.58], ["M7",  137.66,  374.58], ["M7",  137.66,  394.58],
  ["M7",  137.66,  414.58], ["M7",  137.66,  434.58], ["M7",  137.66,  454.58], ["M7",  137.66,  474.58],
  ["M7",  137.66,  494.58], ["M7",  137.66,  514.58], ["M7",  137.66,  534.58], ["M7",  137.66,  554.58],
  ["M7",  159.26,   14.58], ["M7",  159.26,   34.58], ["M7",  159.26,   54.58], ["M7",  159.26,   74.58],
  ["M7",  159.26,   94.58], ["M7",  159.26,  114.58], ["M7",  159.26,  134.58], ["M7",  159.26,  154.58],
  ["M7",  159.26,  174.58], ["M7",  159.26,  194.58], ["M7",  159.26,  214.58], ["M7",  159.26,  234.58],
  ["M7",  159.26,  254.58], ["M7",  159.26,  274.58], ["M7",  159.26,  294.58], ["M7",  159.26,  314.58],
  ["M7",  159.26,  334.58], ["M7",  159.26,  354.58], ["M7",  159.26,  374.58], ["M7",  159.26,  394.58],
  ["M7",  159.26,  414.58], ["M7",  159.26,  434.58], ["M7",  159.26,  454.58], ["M7",  159.26,  474.58],
  ["M7",  159.26,  494.58], ["M7",  159.26,  514.58], ["M7",  159.26,  534.58], ["M7",  159.26,  554.58],
  ["M7",  180.86,   14.58], ["M7",  180.86,   34.58], ["M7",  180.86,   54.58], ["M7",  180.86,   74.58],
  ["M7",  180.86,   94.58], ["M7",  180.86,  114.58], ["M7",  180.86,  134.58], ["M7",  180.86,  154.58],
  ["M7",  180.86,  174.58], ["M7",  180.86,  194.58], ["M7",  180.86,  214.58], ["M7",  180.86,  234.58],
  ["M7",  180.86,  254.58], ["M7",  180.86,  274.58], ["M7",  180.86,  294.58], ["M7",  180.86,  314.58],
  ["M7",  180.86,  334.58], ["M7",  180.86,  354.58], ["M7",  180.86,  374.58], ["M7",  180.86,  394.58],
  ["M7",  180.86,  414.58], ["M7",  180.86,  434.58], ["M7",  180.86,  454.58], ["M7",  180.86,  474.58],
  ["M7",  180.86,  494.58], ["M7",  180.86,  514.58], ["M7",  180.86,  534.58], ["M7",  180.86,  554.58],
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
