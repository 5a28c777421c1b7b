# ==============================================================================
#  frozen_units.mk                   Proof command of the frozen unit check
# ==============================================================================
# Takes the unit list, the frozen RTL, the gated RTL and a working folder.

FROZEN_PROVE = tools/frozen_units.sh
