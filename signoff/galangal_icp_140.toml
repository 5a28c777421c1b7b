# ==============================================================================
#  galangal_icp_140.toml             Sign-off configuration at 140 MHz
# ==============================================================================

include = ["signoff/galangal_icp_140.limits.toml", "signoff/galangal_icp_power.toml"]
name    = "galangal_icp_140-$layout"

# One folder for each layout, written by make grade-designs. It holds the
# layout's design file with clk at 7.14 ns, because the benches and the
# power workload run at the design file's period, and links to the layout's
# own build files.
design  = "build/galangal_icp_140/$layout/design.json"

# The base variant is run on its timing group and power alone, because the
# 128 MHz configuration judges its layout, DRC and LVS on the same database.
[vars]
layout = "eco1"

[files]
synth = "build/galangal_icp_140/$layout/synth.v"
def   = "build/galangal_icp_140/$layout/final.def"
gds   = "build/galangal_icp_140/$layout/final.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galangal_icp_func_140.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/galangal_icp_shift.sdc"]

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------
# In func scan_in still reaches the SCD pins of the scan flops, whose setup
# the library checks whatever the select, so it keeps a budget there too.
# This functional budget is a tighter constraint of the project's own: the
# specification's limits give scan_in a budget in shift only.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.9]

# ------------------------------------------------------------------------------
#  Goals of the project
# ------------------------------------------------------------------------------
# Release 1.7's own targets at 140 MHz on both layouts: the setup and hold
# margins of release 1.6, and its power and clock power goals of 79.0 and
# 13.0 mW scaled by 140/128, because the workload runs the same cycles in a
# shorter time. These are the project's targets, not limits of the
# specification.
[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "power_mw"
max    = 86.4

[[goal]]
figure = "clock_power_mw"
max    = 14.2

# ------------------------------------------------------------------------------
#  Memories
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added by the floorplan and placement scripts"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode routes the resets past their synchronizers, and shift holds them inactive"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters a two-stage synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_configuration_crossing.request", "u_configuration_crossing.acknowledge", "u_status_crossing.request", "u_status_crossing.acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_configuration_crossing.hold", "u_status_crossing.hold"]
reason = "held data, captured by the sink only while its synchronized request is high, and kept until the acknowledge has fallen"
