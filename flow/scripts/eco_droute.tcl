# ============================================================================
# eco_droute.tcl : detailed routing and extraction of an ECO stage
# ============================================================================

# Started by eco_route_nets (eco_routing.tcl) in a session of its own, on
# the stage's globally routed database ECO_OUT/ECO_TARGET_groute.odb. It
# routes the nets without wires, checks antennas, writes the stage's
# database, extracts it and reports its timing. A pin without an access
# point ends the session with status 3 and its name in
# ECO_TARGET_droute_pin.txt, for the caller to route that cell's nets again.

source flow/scripts/load.tcl

set out     $::env(ECO_OUT)
set target  $::env(ECO_TARGET)
set attempt $::env(ECO_ATTEMPT)

read_db $out/${target}_groute.odb
set_dont_use $dont_use
source flow/scripts/eco_routing.tcl

eco_detail_route $target $attempt
eco_timing $target 0
