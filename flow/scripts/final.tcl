# ============================================================================
# final.tcl : fillers, supply connections and the final views
# ============================================================================

source flow/scripts/load.tcl
read_db $out/5_eco.odb

# Fillers of both flavours, since the placer fills each gap with the
# flavour of its neighbours' implant
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

report_design_area
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
