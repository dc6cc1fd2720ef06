include = "signoff/rfc_engine.limits.toml"
design = "design.json"

[files]
synth = "build/rfc_engine/synth/rfc_engine.v"
def = "build/rfc_engine/detail_place/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rfc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_engine_shift.sdc"]

# every port is driven by a BUFx4 and loads 4 fF, as the constraints set
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# resets are synchronous to their clocks, with 30% of the period outside
[[timing.port]]
name = ["rst_n", "hresetn"]
input_pct = [0, 30]

# scan ports: half the shift period outside; in func they carry a nominal 30%
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 30]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = ["lookup_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low"
