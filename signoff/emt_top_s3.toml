include = ["signoff/emt_top_s3.limits.toml", "signoff/emt_top_s3.bumps.toml"]
design = "designs/emt_top_s3.json"

[files]
synth = "build/emt_top_s3/1_synth.v"
def = "build/emt_top_s3/6_final.def"
gds = "build/emt_top_s3/6_final.gds"

# PARTITIONS
[[macro]]
name = "emt_way_s3"
lef = "build/emt_way_s3/emt_way_s3.lef"
gds = "build/emt_way_s3/6_final.gds"
lib = { slow = "build/emt_way_s3/emt_way_s3_SS.lib", typical = "build/emt_way_s3/emt_way_s3_TT.lib", fast = "build/emt_way_s3/emt_way_s3_FF.lib" }

[[macro]]
name = "emt_repair"
lef = "build/emt_repair/emt_repair.lef"
gds = "build/emt_repair/6_final.gds"
lib = { slow = "build/emt_repair/emt_repair_SS.lib", typical = "build/emt_repair/emt_repair_TT.lib", fast = "build/emt_repair/emt_repair_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/emt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emt_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two stages in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.core_request*"]
reason = "four-phase request from the APB slave, two stages in the core's register block"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.core_select*", "u_apb_slave.core_write*", "u_apb_slave.core_wdata*"]
reason = "address decode and write data, loaded only at capture and never reset, so held until the next capture, and read by the core only after its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ack*", "u_config.core_ready*"]
reason = "acknowledge and core-ready levels from the core's register block, two stages in the APB slave"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata*", "u_config.core_error*"]
reason = "read data and error, loaded only as the core raises its acknowledge and never reset, so held until its next acknowledge, and taken by the APB slave only after its synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement, so scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["lrn_cmd[148]", "lrn_cmd[149]", "lrn_cmd[150]", "lrn_cmd[151]", "lrn_cmd[152]", "lrn_cmd[153]", "lrn_cmd[154]", "lrn_cmd[155]", "lrn_cmd[156]", "lrn_cmd[157]", "lrn_cmd[158]", "lrn_cmd[159]"]
reason = "reserved bits of the learn command, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has bits above 15 that a write sets; the interface specification says unlisted bits ignore writes"

# OUTLINE
# Frozen with the three-slot RTL: 672.8 x 134.6 um
[[goal]]
figure = "die_area_um2"
min = 90480
max = 90559

# POWER
# Workload power of at most 72.0 mW for the block (the plan's prediction plus 10%), with the
# 24 x 1.55 mW of the ways' IR floor added
[[goal]]
figure = "power_mw"
max = 109.2

# SPEED GRADE
# The 1.20 GHz grade, within the specification's 943 ps
[[goal]]
figure = "period_ns"
max = 0.833
