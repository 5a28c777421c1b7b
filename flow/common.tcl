# ==============================================================================
#  common.tcl                        Library loading shared by the stages
# ==============================================================================

source flow/settings.tcl
source $MACRO_LIST

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# Reads LEF and the Liberty of the given corners (slow, typ, fast). With more
# than one corner each library is tied to its corner.
proc load_libraries {corners} {
    global TECH_LEF STDCELL_LEF MACRO_LEF STDCELL_LIB MACRO_LIB_SLOW MACRO_LIB_TYP MACRO_LIB_FAST
    read_lef $TECH_LEF
    read_lef $STDCELL_LEF
    foreach lef $MACRO_LEF {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set macro_libs [set MACRO_LIB_[string toupper $corner]]
        foreach lib [concat [list $STDCELL_LIB($corner)] $macro_libs] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
# The flow times the functional constraints with scan_en left free, so that
# shift paths get their hold repaired as well. test_mode stays at 0, because
# the reset bypass would otherwise hold the whole reset tree to the functional
# bound. Sign-off holds each mode by its own case analysis.
proc load_constraints {} {
    global SDC_FUNC SET_RC DONT_USE
    read_sdc $SDC_FUNC
    unset_case_analysis [get_ports scan_en]
    source $SET_RC
    set_dont_use $DONT_USE
}
