# ============================================================================
# eco_route.tcl : first routing of the functional ECO
# ============================================================================

# The input is the placed and repaired ECO database (eco_functional.tcl),
# in which the changed nets and the nets of the cells beside the new ones
# have no wires. Every other net keeps the wires of release 1.0.

source flow/scripts/load.tcl

set out    $::env(ECO_OUT)
set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

read_db $out/$source.odb
set_dont_use $dont_use
source flow/scripts/eco_routing.tcl

eco_route_nets $target 0
