# Sample router, hardened partition, second revision
include = "signoff/sru_router.limits.toml"
name = "sru_router-short"
design = "designs/sru_router.json"

[files]
synth = "build/sru_router/synth.v"
odb = "build/sru_router/short/final.odb"
gds = "build/sru_router/short/final.gds"

# The second revision is placed from the base's netlist and scan order and
# must keep the base's logic: its final netlist is held to the base's
[frozen]
start = "build/sru_router/base/final.v"
keep = ["logic"]

[[mode]]
name = "func"
sdc = ["constraints/sru_router/func.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/sru_router/shift.sdc"]

# Partition ports: 65% of the period outside in func, half the test period in shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched after global placement"

# The router reads the slices' data on its own pop schedule, so the
# read-valid flags feed only its RTL checks, which synthesis leaves out
[[allow]]
what = "unread_input"
names = ["rb_valid"]
reason = "the router captures rb_data two edges after each pop it sends, since all four slices pop in step (pipeline specification, Return buffers and credits); rb_valid is read only by the RTL checks of the pop schedule"
