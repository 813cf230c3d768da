# ============================================================================
# views_sdc.tcl : constraints of one mode, written out for integration
# ============================================================================

# The mode's constraints set their port budgets from the mean clock arrival
# at the port registers (the sign-off command's at_mean_arrival), which only
# a session with the layout can measure. This session reads them on the
# final database with its parasitics, at SS, where the budgets are closed,
# and writes them with every budget as a number.
set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(VIEWS_DIR)
set mode     $::env(VIEWS_MODE)

source $platform/liberty_suppressions.tcl

foreach flavour {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $::env(VIEWS_ODB)
read_spef $views/eepp.spef

set clock_tree_built 1
read_sdc $::env(VIEWS_SDC_DIR)/eepp_$mode.sdc

file delete -force $views/eepp_$mode.sdc
write_sdc -no_timestamp $views/eepp_$mode.sdc

if {![file exists $views/eepp_$mode.sdc] || [file size $views/eepp_$mode.sdc] == 0} {
  error "no constraints were written for the $mode mode"
}

# write_sdc does not list the library-cell derates in the same order in every
# session; put them in order so that the same database gives the same file.
source [file join [file dirname [info script]] sdc_order.tcl]
sdc_order $views/eepp_$mode.sdc

source [file join [file dirname [info script]] views_header.tcl]
views_header $views/eepp_$mode.sdc "constraints of the $mode mode" flow/scripts/views_sdc.tcl
