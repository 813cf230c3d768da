# ============================================================================
# eepp.tcl : layout settings of the released macro
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is held at the figures that 54% utilization gave for the
# netlist of run r13, so that a later netlist change cannot move the pins
# of abutted copies. The core then held 11,799.2 um2 of synthesized cells
# and 642.7 um2 of register files.
set die_width         188.352
set die_height        125.820
set start_utilization 54.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A few points above the utilization of the free rows once the scan flops
# have replaced the plain ones
set place_density 0.65
