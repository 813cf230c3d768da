# ============================================================================
# eco_final.tcl : fillers and final views of the ECO database
# ============================================================================

source flow/scripts/load.tcl

set out $::env(ECO_OUT)
read_db $out/$::env(ECO_SOURCE).odb

# The fillers of the release's final stage, in the gaps that are left
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

report_design_area
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
