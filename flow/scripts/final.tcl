# ============================================================================
# final.tcl : fillers, supply connections and the final views
# ============================================================================

source flow/scripts/load.tcl
read_db $out/5_eco.odb

# Fillers of the low-Vt flavour, which every row already holds. The cells'
# Vt layers are not checked by the kit's deck.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement -verbose

report_design_area
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
