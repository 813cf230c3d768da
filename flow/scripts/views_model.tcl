# ============================================================================
# views_model.tcl : Liberty timing model of the macro at one corner
# ============================================================================

# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, so each corner is written in a session of
# its own.
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(VIEWS_DIR)
set corner   $::env(VIEWS_CORNER)
set process  [string toupper $corner]

source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$release
  }
}

# The register files have one typical view, which serves every corner.
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set clock_tree_built 1
read_sdc $::env(VIEWS_SDC_DIR)/eepp_views.sdc
read_spef $views/eepp.spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name eepp_$corner -cell_name eepp $views/eepp_$corner.lib

# ----------------------------------------------------------------------------
# Early view
# ----------------------------------------------------------------------------

# The model's clock-to-output arcs follow the late arrival only, so hold
# across an abutment is read from a second view (views_early.tcl).
source [file join [file dirname [info script]] views_early.tcl]

views_early::write $views/eepp_$corner.lib $views/eepp_${corner}_early.lib \
  eepp_${corner}_early [views_early::arrival_shifts]

# ----------------------------------------------------------------------------
# Headers
# ----------------------------------------------------------------------------

# The banners go on last, because the early view is written from the
# model's text.
source [file join [file dirname [info script]] views_header.tcl]

views_header $views/eepp_$corner.lib "timing model of the macro at $process" \
  flow/scripts/views_model.tcl
views_header $views/eepp_${corner}_early.lib "early view of the $process timing model" \
  "flow/scripts/views_model.tcl, views_early.tcl"
