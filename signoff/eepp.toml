# ============================================================================
# eepp.toml : sign-off configuration of the EEPP macro
# ============================================================================

include = "signoff/eepp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/eepp/1_synth.v"
odb   = "build/eepp/6_final.odb"
gds   = "build/eepp/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/eepp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/eepp_shift.sdc"]

# SRAM macros of the platform, with our behavioural models
[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Ports that the specification leaves without a functional budget
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.578]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.578]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "apb_clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

# Faults that the project's own checks must catch
[[fault]]
patch   = "tests/faults/model_truncates.patch"
command = "make model"
says    = "FAILED"

[[fault]]
name    = "moved_feed_pin"
build   = "openroad -exit -no_init -no_splash tests/faults/move_feed_pin.tcl"
command = "make check-floorplan"
says    = "FAIL  feed_offsets"
needs   = ["build/eepp/2_floorplan.odb", "build/eepp/3_place.odb"]

[[fault]]
name    = "late_port_clock"
build   = "openroad -exit -no_init -no_splash tests/faults/late_port_clock.tcl"
command = "make check-final"
says    = "FAIL  port_window"
needs   = ["build/eepp/6_final.odb"]

[[fault]]
patch   = "tests/faults/correction_gate_reset.patch"
command = "make reset-xcheck"
says    = "UNKNOWN corr_valid"

[[fault]]
name    = "broken_scan_chain"
build   = "openroad -exit -no_init -no_splash tests/faults/break_scan_chain.tcl"
command = "make scan-sim"
says    = "scan_out[3] follows scan_in[5]"
needs   = ["build/eepp/6_final.odb"]
