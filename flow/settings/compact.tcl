# ============================================================================
# compact.tcl : layout settings of the compact derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is the largest that the released macro's rules give within
# the die-area goal. The floorplan stage solves it, and the netlist of the
# patched copy then starts at the utilization given.
set die_area_goal     21300
set start_utilization 61.1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.72
