include = "signoff/ingress_port.limits.toml"
design = "designs/ingress_port.json"

# In shift and capture both clock pins carry the top's one scan clock, which
# reaches the MAC pin within 50 ps of the core pin (Specification, Partition
# interface), so their clocks keep a fixed phase.
related_clocks = [["scan_clk", "scan_clk_mac"]]

# BUILD FILES
# A build folder other than build/ is given on the command line (-D build=PATH).
[vars]
build = "build"

[files]
synth = "$build/ingress_port/synth/synth.v"
def = "$build/ingress_port/final.def"
gds = "$build/ingress_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingress_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_port.shift.sdc"]

# The capture cycle of a scan test (Specification, Test).
[[mode]]
name = "capture"
sdc = ["constraints/ingress_port.capture.sdc"]

# CLOCKS
# The locked limits give the clocks of func and shift. Capture runs on the scan
# clock with the shift mode's period and uncertainties.

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.200]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# PORT BUDGETS
# Shares of the top's budgets, derived in the partition's functional constraints.
[[timing.port]]
name = ["mac_rx_valid", "mac_rx_sop", "mac_rx_eop", "mac_rx_empty", "mac_rx_err", "mac_rx_data"]
modes = ["func"]
input_ns = [0.0, 1.18]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "port_index", "wr_grant", "rd_credit", "rd_credit_class", "reg_req", "reg_write", "reg_addr", "reg_wdata", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]"]
modes = ["func"]
input_ns = [0.0, 0.3294]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 0.8959]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["wr_valid", "wr_addr", "wr_group", "wr_meta", "wr_data", "wr_urgent", "rd_valid", "rd_class", "rd_addr", "reg_ack", "reg_rdata", "reg_err", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes = ["func"]
output_ns = [0.0, 0.6588]
load_ff = 5

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 1.792]
load_ff = 5

[[timing.port]]
name = ["pfc_xoff"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 5

[[timing.port]]
name = ["core_clk", "mac_rx_clk", "mac_rx_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# The partition is tested where it stands, in the top's bench, which also holds
# the packet buffer macros.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "every register is a whole 32-bit word, so bits 1:0 of the byte offset are not decoded (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no partition register has a field above bit 23 (DSCP_MAP is the widest), and unlisted bits ignore writes (Interface, Registers)"

# CROSSINGS
# The FIFO words cross inside the register file macros, written on the MAC clock
# and read on the core clock below the synchronized write pointer. The check sees
# no crossing there, so they have no entry.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.read_gray", "u_mac_rx.write_gray"]
reason = "Gray FIFO pointers, which step one bit at a time, each into a three-stage synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.core_up", "u_mac_rx.mac_up", "u_mac_rx.mac_parked"]
reason = "reset status bits of the FIFO reset handshake, levels held until the other side answers, each into a three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["mac_rx_rst_n"]
to = ["u_mac_reset.u_sync.stage_1"]
modes = ["func"]
reason = "the MAC reset is asynchronous and enters only through its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["mac_rx_rst_n"]
modes = ["capture"]
reason = "in capture test_mode takes the MAC reset past its synchronizer to the MAC-side flops, and the tester drives it on the scan clock like any other input"
