# ============================================================================
# eepp_compact.toml : sign-off configuration of the compact derivative
# ============================================================================

include = "signoff/eepp_compact.limits.toml"
design  = "build/repair/src/design.json"
patience = 4

# The derivative lays out the repaired copy (the counter patch and the core
# reset notice) on its own outline, from synthesis on.
[files]
synth = "build/compact/eepp/1_synth.v"
odb   = "build/compact/eepp/6_final.odb"
gds   = "build/compact/eepp/6_final.gds"

# Modes, with the copy's constraints (the func mode adds the two-cycle
# paths of the counter writes)
[[mode]]
name = "func"
sdc  = ["build/repair/src/flow/constraints/eepp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/repair/src/flow/constraints/eepp_shift.sdc"]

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

# Hand-off views of the derivative, committed under views/compact/ and
# compared with the ones built from its final database
[[rebuilt]]
committed = "views/compact/*.lef"
built     = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built     = "build/compact/views/*.lib"

[[rebuilt]]
committed = "views/compact/*.csv"
built     = "build/compact/views/*.csv"

[[rebuilt]]
committed = "views/compact/*.sdc"
built     = "build/compact/views/*.sdc"

# Faults of the copy's function: the counter write of release 1.0, a
# counter write one edge early, and a core that becomes ready again before
# the APB side has seen its reset
[[fault]]
patch = "tests/faults/repair_counter_write_clears.patch"
build = "true"
fails = "bench"

[[fault]]
patch   = "tests/faults/repair_counter_write_decode.patch"
command = "make bench-run BENCH_ROOT=build/repair/src BENCH_TEST=events BENCH_DIR=build/compact/bench-run"
says    = "access_settled"

[[fault]]
patch = "tests/faults/core_reset_unnoticed.patch"
build = "true"
fails = "bench"

# Faults planted in the derivative's own layout
[[fault]]
name    = "moved_feed_pin"
build   = "env SOURCE_ODB=build/compact/eepp/6_final.odb openroad -exit -no_init -no_splash tests/faults/move_feed_pin.tcl"
command = "make compact-check-floorplan"
says    = "FAIL  feed_offsets"
needs   = ["build/compact/eepp/2_floorplan.odb", "build/compact/eepp/6_final.odb"]

[[fault]]
name    = "late_port_clock"
build   = "env SOURCE_ODB=build/compact/eepp/6_final.odb openroad -exit -no_init -no_splash tests/faults/late_port_clock.tcl"
command = "make compact-check-final"
says    = "FAIL  port_window"
needs   = ["build/compact/eepp/6_final.odb"]

[[fault]]
name    = "broken_scan_chain"
build   = "env SOURCE_ODB=build/compact/eepp/6_final.odb openroad -exit -no_init -no_splash tests/faults/break_scan_chain.tcl"
command = "make compact-scan-sim"
says    = "scan_out[3] follows scan_in[5]"
needs   = ["build/compact/eepp/6_final.odb"]

# Crossings between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from   = ["apb_slave.req", "apb_slave.notice_ack", "apb_reset_sync.reset", "core_regs.ack", "core_regs.core_ready", "core_regs.reset_notice"]
reason = "handshake request, acknowledge, core ready flag, core reset notice and its acknowledge, and the synchronized APB reset, each through a two-stage eepp_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["apb_slave.addr", "apb_slave.wdata", "apb_slave.write"]
reason = "APB hold registers, loaded only at the edge that raises the request and captured by the core behind a clock gate that only the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["core_regs.rdata", "core_regs.slverr"]
reason = "core read-data hold registers, loaded only at the edge that raises the acknowledge and taken into apb_prdata and apb_pslverr only while the synchronized acknowledge is high"

# Raw resets
[[crossing]]
scheme = "reset"
modes  = ["func", "shift"]
from   = ["rst_n", "apb_rst_n"]
to     = ["core_reset_sync.meta", "apb_reset_sync.meta"]
reason = "each raw reset is sampled as data by its own two-stage eepp_reset_sync, because no ASAP7 scan flop has an asynchronous reset"

# Unused write data
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register or table field reaches above bit 24 and unlisted bits are ignored on write, so synthesis removes their hold flops"

# Power and static drop
# The M9 straps are the supply pins of the macro, so the drop is taken
# from them, and the SoC grid above them is budgeted at the SoC.
[power]
mode = "func"
