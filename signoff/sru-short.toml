# Murcia-SRU top level, second revision
include = "signoff/sru.limits.toml"
name = "sru-short"
design = "designs/sru.json"
# The top reads the whole die: its decks and timing take several times a partition's time-outs
patience = 4

[files]
synth = "build/sru/synth.v"
odb = "build/sru/short/final.odb"
gds = "build/sru/short/final.gds"

# The second revision is placed from the base's netlist and scan order and
# must keep the base's logic: its final netlist is held to the base's
[frozen]
start = "build/sru/base/final.v"
keep = ["logic"]

[[mode]]
name = "func"
sdc = ["constraints/sru/func.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/sru/shift.sdc"]

# Ports with no budget of their own in the functional mode: clocks, resets and test
[[timing.port]]
name = ["clk", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Hardened partitions, with the views written from their routed databases
[[macro]]
name = "sru_slice"
lef = "build/sru_slice/short/views/sru_slice.lef"
gds = "build/sru_slice/short/final.gds"
lib = { slow = "build/sru_slice/short/views/sru_slice_slow.lib", typical = "build/sru_slice/short/views/sru_slice_typical.lib", fast = "build/sru_slice/short/views/sru_slice_fast.lib" }

[[macro]]
name = "sru_router"
lef = "build/sru_router/short/views/sru_router.lef"
gds = "build/sru_router/short/final.gds"
lib = { slow = "build/sru_router/short/views/sru_router_slow.lib", typical = "build/sru_router/short/views/sru_router_typical.lib", fast = "build/sru_router/short/views/sru_router_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and are stitched after global placement"

# Clock-domain crossings between clk and apb_pclk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_control.access_request_reg", "u_control.control_request_reg", "u_control.access_acknowledge_reg", "u_control.control_acknowledge_reg"]
reason = "toggle requests and acknowledges of the APB handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through the APB domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.access_word[*]_reg", "u_control.access_write_data[*]_reg", "u_control.access_write_reg"]
reason = "APB access held from the toggled request until its acknowledge; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.control_value_reg"]
reason = "control word held from the toggled request until its acknowledge; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.held_word[*]_reg", "u_control.held_error_reg"]
reason = "status word held by the core until the APB side has taken it on the synchronized acknowledge"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addresses ignore apb_paddr[1:0], and the widest writable field is ERROR's three bits, so apb_pwdata[31:3] has no register to reach (interface specification, Ports and Registers)"
