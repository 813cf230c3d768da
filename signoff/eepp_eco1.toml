# ============================================================================
# eepp_eco1.toml : sign-off configuration of the counter ECO (release 1.1)
# ============================================================================

include = "signoff/eepp.limits.toml"
design  = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1/eepp/1_synth.v"
odb   = "build/eco1/eepp/6_final.odb"
gds   = "build/eco1/eepp/6_final.gds"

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

# Hand-off views of release 1.1, committed under views/eco1/ and compared
# with the ones built from the ECO's final database
[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.csv"
built     = "build/eco1/views/*.csv"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built     = "build/eco1/views/*.sdc"

# The bench must catch the release 1.0 rule, in which a counter write clears
[[fault]]
patch = "tests/faults/counter_write_clears.patch"
build = "true"
fails = "bench"

# Crossings between clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from   = ["apb_slave.req", "apb_reset_sync.reset", "core_regs.ack", "core_regs.core_ready"]
reason = "handshake request, acknowledge, core ready flag and the synchronized APB reset, each through a two-stage eepp_sync of the receiving clock"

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

# ECO: the release 1.0 database, with only the counters' cones changed
[frozen]
start  = "build/eepp/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "to be filled"
