# ============================================================================
# taps.tcl : well taps and row end caps
# ============================================================================

# Nothing here is timed, so the timing libraries are not read.
set out [expr {[info exists ::env(EEPP_OUT)] ? $::env(EEPP_OUT) : "build/eepp"}]
read_db $out/3_pdn.odb

# Every cell must lie within 30 um of a tap along both of its wells. The
# staggered taps 25 um apart, and a tap at each end of every row segment,
# keep the short rows beside the macros covered too. The halo is the one
# the floorplan cut the rows with.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 5.4 \
  -halo_width_y 1.08

global_connect

write_db $out/3_taps.odb
