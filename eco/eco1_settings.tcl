# ==============================================================================
#  eco1_settings.tcl                 Build folder of ECO 1 for checks
# ==============================================================================
# Given as FLOW_TRIAL to a check that reads the build that the settings name.

set BUILD_DIR  build/galangal_icp_eco1
set MACRO_LIST build/galangal_icp/macros.tcl
set NETLIST    build/galangal_icp_eco1/synth.v
