# ==============================================================================
#  pdn.tcl                           Power grid
# ==============================================================================

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, which the chip joins from
# TopMetal2. The block draws nothing on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $TM1_WIDTH -pitch $TM1_PITCH -offset $TM1_OFFSET -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------
# Metal5 straps across each macro join its Metal4 supply stripes to the
# TopMetal1 straps above. The pitch and offset put a VDD strap over both the
# periphery (VDD!) and the array (VDDARRAY!) in either orientation, and keep
# the straps few, because Metal5 is the only signal layer over the macros.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $M5_WIDTH -pitch $M5_PITCH -offset $M5_OFFSET -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
