include = "signoff/ingress_buffer.limits.toml"
design = "design.json"

[files]
synth = "build/ingress_buffer/synth/synth.v"
def = "build/ingress_buffer/4_detail_place.def"
gds = "build/ingress_buffer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingress_buffer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_buffer.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "ingress_port"
lef = "build/ingress_port/views/ingress_port.lef"
gds = "build/ingress_port/final.gds"
lib = { slow = "build/ingress_port/views/ingress_port_slow.lib", typical = "build/ingress_port/views/ingress_port_typical.lib", fast = "build/ingress_port/views/ingress_port_fast.lib" }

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
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
