# ============================================================================
# global_route.tcl : global routing and timing on its parasitics
# ============================================================================

source flow/scripts/load.tcl
read_db $out/4_cts.odb
set_dont_use $dont_use

# The reference register of the port budgets is chosen as the SDC is
# read, so the placement parasitics are estimated first.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_tree_built 1
read_sdc $constraints/eepp_func.sdc

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M1 carries only the cell pins and the rails, and M8 and M9 only power.
# The clock stays on M4 and above, as its wire load was estimated on M5.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 loses most of its tracks to pin access on 7.5-track cells, and M3
# some, so both are derated beyond the platform's flat 0.25. The upper
# layers keep more capacity for the long feed and correlator nets.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The router stops with an error on any overflow that remains. The
# database is kept so that the congestion can be read.
if {[catch {
  global_route \
    -congestion_iterations     50 \
    -congestion_report_file    $out/5_grt_congestion.rpt \
    -verbose
} message]} {
  write_db $out/5_grt_failed.odb
  error "global routing left overflow: $message"
}

# ----------------------------------------------------------------------------
# Timing repair on global routing parasitics
# ----------------------------------------------------------------------------

# Setup read 36 ps worse on global routing parasitics than on the
# placement estimate after the tree (run r06), so the repair is done again
# here. Moved and new cells are legalized and their nets routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_iterations 20 -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/5_grt_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in on the global routes, so that detailed routing starts with
# them placed.
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out/5_grt_congestion_antenna.rpt
check_placement -verbose

write_guides $out/5_grt.guide
write_db     $out/5_grt.odb

# ----------------------------------------------------------------------------
# Timing on global routing parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_clock_skew -digits 1
puts [format "setup WNS at SS (ps)  %10.1f" [sta::worst_slack -corner ss -max]]
puts [format "setup TNS at SS (ps)  %10.1f" [sta::total_negative_slack -corner ss -max]]
puts [format "hold WNS at SS (ps)   %10.1f" [sta::worst_slack -corner ss -min]]
puts [format "hold WNS at FF (ps)   %10.1f" [sta::worst_slack -corner ff -min]]
puts [format "hold TNS at FF (ps)   %10.1f" [sta::total_negative_slack -corner ff -min]]
report_design_area

report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -format end
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
