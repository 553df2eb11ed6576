include = "signoff/emt_way_s3.limits.toml"
design = "designs/emt_way_s3.json"

[files]
synth = "build/emt_way_s3/1_synth.v"
def = "build/emt_way_s3/6_final.def"
gds = "build/emt_way_s3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/emt_way.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emt_way.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# PORT BUDGETS
# Derived from the stations in the way's constraints. The minimum delays carry the interface
# hold need, so they lie below zero.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["req_*"]
input_ns = [-0.020, 0.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rsp_*"]
output_ns = [-0.077, 0.140]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
input_ns = [-0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.020, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.020, 3.400]
output_ns = [0.0, 3.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement, so scan_out is tied low in the RTL"

# OUTLINE
# Frozen with the three-slot RTL: 143.694 x 131.49 um
[[goal]]
figure = "die_area_um2"
min = 18850
max = 18895

# POWER
# The IR analysis takes every SRAM at no less than 2 mW, as in the four-slot way.
[power]
macro_mw.fakeram_256x128 = 1.55

# Workload power of at most 15.25 mW (the plan's prediction plus 10%), with the 6 x 1.55 mW
# of the IR floor added
[[goal]]
figure = "power_mw"
max = 24.55

# SPEED GRADE
# The 1.20 GHz grade, within the specification's 943 ps
[[goal]]
figure = "period_ns"
max = 0.833
