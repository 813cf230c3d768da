# ============================================================================
# full.tcl : layout settings of the repaired macro
# ============================================================================

# The repaired copy is laid out on the released macro's outline, pins and
# settings, so that it replaces release 1.0 or 1.1 in the same place.
source flow/settings/eepp.tcl
