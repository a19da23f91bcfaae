include = ["signoff/ingress_buffer.limits.toml", "signoff/ingress_buffer.bumps.toml"]
design = "design.json"

# BUILD FILES
# A build folder other than build/ is given on the command line (-D build=PATH).
[vars]
build = "build"

[files]
synth = "$build/ingress_buffer/synth/synth.v"
def = "$build/ingress_buffer/final.def"
gds = "$build/ingress_buffer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingress_buffer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_buffer.shift.sdc"]

# The capture cycle of a scan test (Specification, Test).
[[mode]]
name = "capture"
sdc = ["constraints/ingress_buffer.capture.sdc"]

# CLOCKS
# The locked limits give the clocks of func and shift. Capture runs on the scan
# clock with the shift mode's period and uncertainties.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "ingress_port"
lef = "$build/ingress_port/views/ingress_port.lef"
gds = "$build/ingress_port/final.gds"
lib = { slow = "$build/ingress_port/views/ingress_port_slow.lib", typical = "$build/ingress_port/views/ingress_port_typical.lib", fast = "$build/ingress_port/views/ingress_port_fast.lib" }

# ECO AFTER THE FINISHING STAGE
# The MAC reset pads (flow/ingress_buffer/reset_pads.tcl) are the only change
# after the finishing stage: buffers on the reset nets, placed beside the
# partitions' pins, with those nets routed again and the fill placed anew.
[frozen]
start = "$build/ingress_buffer/7_finish.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]

# PORT BUDGETS
# The locked limits give the MAC, cell and APB budgets; these add drivers and
# loads for every port and the test ports' budgets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1882]
output_ns = [0.0, 0.1882]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address whose bits 1:0 are ignored, since every register is a whole 32-bit word (Interface, Top ports)"

# CROSSINGS
# The crossings between the MAC clocks and the core clock lie inside the
# partitions and are listed in their own configuration.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_apb_core.ack"]
reason = "APB request and acknowledge of the bridge handshake, levels held until the other side answers, each into a three-stage synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_apb_core.core_up", "u_reset_ctrl.u_apb_sync.u_sync.stage_3"]
reason = "reset status of the bridge halves: the core half's up flag into the APB clock, and the APB half's synchronized reset into the core half's own synchronizer. The APB half clears its request at its first edge in reset, and the core half enters reset 3 to 4 core cycles later, before it can see the request fall. No request is replayed because the core half accepts a request only after it has seen the request low since its own reset (armed)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_addr", "u_apb_slave.req_wdata"]
to = ["u_apb_core.bus_write", "u_apb_core.bus_addr", "u_apb_core.bus_wdata"]
reason = "write direction, address and data are held while the request is high and taken by the core half only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.resp_rdata", "u_apb_core.resp_err"]
to = ["u_apb_slave.prdata", "u_apb_slave.pslverr"]
reason = "read data and error are held with the acknowledge and taken by the APB half only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_ctrl.u_core_sync.u_sync.stage_1"]
modes = ["func"]
reason = "the core reset is asynchronous and enters only through its three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset_ctrl.u_apb_sync.u_sync.stage_1"]
modes = ["func"]
reason = "the APB reset is asynchronous and enters only through its three-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["mac*_rx_rst_n"]
to = ["u_port_*.mac_rx_rst_n"]
modes = ["func"]
reason = "each MAC reset goes straight to its partition, where it enters only the three-stage reset synchronizer u_mac_reset, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n", "mac*_rx_rst_n"]
modes = ["capture"]
reason = "in capture test_mode takes every reset pin past its synchronizer, and the tester drives the resets on scan_clk like any other input"
