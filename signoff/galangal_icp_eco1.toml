# ==============================================================================
#  galangal_icp_eco1.toml            Sign-off configuration of the ECO layout
# ==============================================================================

include = ["signoff/galangal_icp.limits.toml", "signoff/galangal_icp_power.toml"]
design  = "build/galangal_icp_eco1/src/design.json"

[files]
synth = "build/galangal_icp_eco1/synth.v"
def   = "build/galangal_icp_eco1/final.def"
gds   = "build/galangal_icp_eco1/final.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/galangal_icp_func.sdc"]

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
# The ECO layout's own targets, kept from release 1.5: the base's setup,
# hold, power and clock power goals, and a metal-only change that adds,
# removes, moves and resizes no cell of the base. These are the project's targets, not limits of the specification.
[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "power_mw"
max    = 79.0

[[goal]]
figure = "clock_power_mw"
max    = 13.0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ------------------------------------------------------------------------------
#  Frozen base
# ------------------------------------------------------------------------------
# The ECO starts from the base's final layout and may change only wires,
# vias and fill on Metal1 to Metal5 and their vias. TopVia1 and TopMetal1
# carry the supply straps and pins, and stay as drawn.
[frozen]
start  = "build/galangal_icp/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_45_flop_0", "spare_45_flop_1", "spare_75_flop_1"]
reason = "the three spare flops of ECO 1 join ring_clk leaves of the base tree as its new sinks"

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
