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

# Modes, with the patched copy's constraints (the func mode adds the
# two-cycle paths of the counter writes)
[[mode]]
name = "func"
sdc  = ["build/eco1/src/flow/constraints/eepp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco1/src/flow/constraints/eepp_shift.sdc"]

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

# The assertion access_settled must catch a counter write one edge after
# the access registers were loaded, where the two-cycle constraint on the
# counter writes would not hold
[[fault]]
patch   = "tests/faults/counter_write_decode.patch"
command = "make bench-run BENCH_ROOT=build/eco1/src BENCH_TEST=events BENCH_DIR=build/bench-run-eco1"
says    = "access_settled"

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

# ECO: the release 1.0 database, with only the counters' cones changed.
# Every cell that the ECO removes is a gate of the counters' old next-state
# logic, which the sweep of the ECO stage takes out once the counter
# registers' D pins are cut from it (specification, section 14.2, step 3).
[frozen]
start  = "build/eepp/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells listed are the gates of the counters' old next-state logic, which the ECO removes and replaces by the resynthesised cones (specification, section 14.2)"
# BEGIN removed cells, written by scripts/eco_except.py
except = [
  "core_regs._0940_",
  "core_regs._0941_",
  "core_regs._0943_",
  "core_regs._0945_",
  "core_regs._0946_",
  "core_regs._0947_",
  "core_regs._0948_",
  "core_regs._0949_",
  "core_regs._0950_",
  "core_regs._0951_",
  "core_regs._0952_",
  "core_regs._0953_",
  "core_regs._0954_",
  "core_regs._0955_",
  "core_regs._0956_",
  "core_regs._0957_",
  "core_regs._0958_",
  "core_regs._0959_",
  "core_regs._0960_",
  "core_regs._0961_",
  "core_regs._0962_",
  "core_regs._0963_",
  "core_regs._0964_",
  "core_regs._0965_",
  "core_regs._0966_",
  "core_regs._0967_",
  "core_regs._0968_",
  "core_regs._0969_",
  "core_regs._0970_",
  "core_regs._0971_",
  "core_regs._0972_",
  "core_regs._0973_",
  "core_regs._0974_",
  "core_regs._0975_",
  "core_regs._0976_",
  "core_regs._0977_",
  "core_regs._0978_",
  "core_regs._0979_",
  "core_regs._0980_",
  "core_regs._0981_",
  "core_regs._0982_",
  "core_regs._0983_",
  "core_regs._0984_",
  "core_regs._0985_",
  "core_regs._0986_",
  "core_regs._0988_",
  "core_regs._0990_",
  "core_regs._0991_",
  "core_regs._0992_",
  "core_regs._0993_",
  "core_regs._0994_",
  "core_regs._0995_",
  "core_regs._0996_",
  "core_regs._0997_",
  "core_regs._0998_",
  "core_regs._0999_",
  "core_regs._1000_",
  "core_regs._1001_",
  "core_regs._1002_",
  "core_regs._1003_",
  "core_regs._1004_",
  "core_regs._1005_",
  "core_regs._1006_",
  "core_regs._1007_",
  "core_regs._1008_",
  "core_regs._1009_",
  "core_regs._1010_",
  "core_regs._1011_",
  "core_regs._1012_",
  "core_regs._1013_",
  "core_regs._1014_",
  "core_regs._1015_",
  "core_regs._1016_",
  "core_regs._1017_",
  "core_regs._1018_",
  "core_regs._1019_",
  "core_regs._1020_",
  "core_regs._1021_",
  "core_regs._1022_",
  "core_regs._1023_",
  "core_regs._1024_",
  "core_regs._1025_",
  "core_regs._1026_",
  "core_regs._1027_",
  "core_regs._1028_",
  "core_regs._1029_",
  "core_regs._1030_",
  "core_regs._1031_",
  "core_regs._1032_",
  "core_regs._1034_",
  "core_regs._1035_",
  "core_regs._1037_",
  "core_regs._1038_",
  "core_regs._1039_",
  "core_regs._1040_",
  "core_regs._1041_",
  "core_regs._1042_",
  "core_regs._1043_",
  "core_regs._1044_",
  "core_regs._1045_",
  "core_regs._1046_",
  "core_regs._1047_",
  "core_regs._1048_",
  "core_regs._1049_",
  "core_regs._1050_",
  "core_regs._1051_",
  "core_regs._1052_",
  "core_regs._1053_",
  "core_regs._1054_",
  "core_regs._1055_",
  "core_regs._1056_",
  "core_regs._1057_",
  "core_regs._1058_",
  "core_regs._1059_",
  "core_regs._1060_",
  "core_regs._1061_",
  "core_regs._1062_",
  "core_regs._1063_",
  "core_regs._1064_",
  "core_regs._1065_",
  "core_regs._1066_",
  "core_regs._1067_",
  "core_regs._1068_",
  "core_regs._1069_",
  "core_regs._1070_",
  "core_regs._1071_",
  "core_regs._1072_",
  "core_regs._1073_",
  "core_regs._1074_",
  "core_regs._1075_",
  "core_regs._1079_",
  "core_regs._1081_",
  "core_regs._1082_",
  "core_regs._1083_",
  "core_regs._1084_",
  "core_regs._1085_",
  "core_regs._1086_",
  "core_regs._1087_",
  "core_regs._1088_",
  "core_regs._1089_",
  "core_regs._1090_",
  "core_regs._1091_",
  "core_regs._1092_",
  "core_regs._1093_",
  "core_regs._1094_",
  "core_regs._1095_",
  "core_regs._1096_",
  "core_regs._1097_",
  "core_regs._1098_",
  "core_regs._1099_",
  "core_regs._1100_",
  "core_regs._1101_",
  "core_regs._1103_",
  "core_regs._1104_",
  "core_regs._1105_",
  "core_regs._1106_",
  "core_regs._1107_",
  "core_regs._1108_",
  "core_regs._1109_",
  "core_regs._1111_",
  "core_regs._1112_",
  "core_regs._1113_",
  "core_regs._1114_",
  "core_regs._1115_",
  "core_regs._1116_",
  "core_regs._1117_",
  "core_regs._1118_",
  "core_regs._1119_",
  "core_regs._1120_",
  "core_regs._1121_",
  "core_regs._1122_",
  "core_regs._1123_",
  "core_regs._1127_",
  "core_regs._1129_",
  "core_regs._1131_",
  "core_regs._1132_",
  "core_regs._1133_",
  "core_regs._1134_",
  "core_regs._1135_",
  "core_regs._1136_",
  "core_regs._1137_",
  "core_regs._1138_",
  "core_regs._1139_",
  "core_regs._1140_",
  "core_regs._1141_",
  "core_regs._1142_",
  "core_regs._1143_",
  "core_regs._1144_",
  "core_regs._1145_",
  "core_regs._1146_",
  "core_regs._1147_",
  "core_regs._1148_",
  "core_regs._1149_",
  "core_regs._1150_",
  "core_regs._1151_",
  "core_regs._1152_",
  "core_regs._1153_",
  "core_regs._1154_",
  "core_regs._1155_",
  "core_regs._1156_",
  "core_regs._1157_",
  "core_regs._1158_",
  "core_regs._1159_",
  "core_regs._1161_",
  "core_regs._1162_",
  "core_regs._1163_",
  "core_regs._1164_",
  "core_regs._1165_",
  "core_regs._1166_",
  "core_regs._1167_",
  "core_regs._1168_",
  "core_regs._1169_",
  "core_regs._1170_",
  "core_regs._1171_",
  "core_regs._1172_",
  "core_regs._1173_",
  "core_regs._1426_",
  "core_regs._1427_",
  "core_regs._1428_",
  "core_regs._1429_",
  "core_regs._1430_",
  "core_regs._1431_",
  "core_regs._1432_",
  "core_regs._1433_",
  "core_regs._1434_",
  "core_regs._1435_",
  "core_regs._1465_",
  "core_regs._1466_",
  "core_regs._1467_",
  "core_regs._1468_",
  "core_regs._1469_",
  "core_regs._1470_",
  "core_regs._1471_",
  "core_regs._1472_",
  "core_regs._1473_",
  "core_regs._1474_",
]
# END removed cells

# ECO targets (specification, section 14.3), derived before routing from
# the cone script's count of the patched netlist and the ECO stage's
# counts on the release database: the cells added are the new cones and
# their edge buffers, with at most a tenth of the cones' cells again for
# the buffers, gate copies and slew buffers of repair; the cells removed
# are the old cones; no release cell moves or changes size; and the nets
# rerouted are at most those whose wires the placement stage took up, with
# a tenth again for the repair rounds.
[[goal]]
figure = "cells_added"
min    = 1284
max    = 1401

[[goal]]
figure = "cells_removed"
min    = 236
max    = 236

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 6528
