include = "signoff/rfc_engine_banked.limits.toml"
design = "$build/src/design_banked.json"

# the ECO revision's build folder and the base revision's, whose final layout is the start;
# a work area can point elsewhere with -D build=FOLDER -D base=FOLDER
[vars]
build = "build/rfc_engine_banked_eco"
base = "build/rfc_engine_banked"

# equivalence is judged against the patched RTL's own synthesis
[files]
synth = "$build/synth/rfc_engine.v"
def = "$build/final/rfc_engine.def"
gds = "$build/final/rfc_engine.gds"

# SRAMs, pins and the clock tree stay as the base revision has them; the new CTRL.RESERVE and held reserve
# flops are the only sinks added to the hclk tree
[frozen]
start = "$base/final/rfc_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ahb_slave.ctrl_reserve*", "u_cmd_sync.cmd_reserve*"]
reason = "the reserve field of CTRL and its held copy are new flops on existing hclk leaf nets"

# disturbance of the base layout, as the specification bounds it
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 600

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
name = "fakeram7_128x64"
model = ["tests/macros/fakeram7_128x64.sv"]

# tests beside the locked bench: the core's abort at the end of its initialization, a command held past
# 65,536 cycles, and whole-word writes into a full update queue with many VRF classes
[[extra_bench]]
top = "rfc_extra_tb"
files = ["tb/macros/fakeram7_64x28.sv", "tb/macros/fakeram7_256x32.sv", "tests/macros/fakeram7_128x64.sv",
         "tests/rfc_extra_tb.sv"]
plusargs = ["+test=core_abort", "+test=long_command", "+test=classes"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement; the RTL ties scan_out low"

# command handshake between hclk and clk: four levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_sync.req", "u_cmd_sync.ack", "u_cmd_sync.idle", "u_cmd_sync.ready_q"]
to = ["u_cmd_sync.u_req_sync.stage1", "u_cmd_sync.u_ack_sync.stage1", "u_cmd_sync.u_idle_sync.stage1", "u_cmd_sync.u_ready_sync.stage1"]
reason = "request, acknowledge, idle and ready levels of the four-phase command handshake"

# command fields, written on hclk when a command is accepted
[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.cmd_op", "u_cmd_sync.cmd_rule", "u_cmd_sync.cmd_low", "u_cmd_sync.cmd_high", "u_cmd_sync.cmd_macro", "u_cmd_sync.cmd_word",
        "u_cmd_sync.cmd_reserve"]
reason = "held from the rise of the request until the acknowledge rises; the core uses them only while the command that the synchronized request started runs"

# command results, written on clk when a command ends
[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.held_outcome", "u_cmd_sync.held_cycles", "u_cmd_sync.held_data"]
reason = "held from the rise of the acknowledge until the request falls; the fabric takes them when it sees the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a zero-wait slave treats sequential and non-sequential transfers alike, and no register field lies above bit 15"

