# Bokaro-RFC banked derivative sign-off limits: the 893 MHz limits of the release die, with the 7-series
# macros' power figures and the derivative's power goals

kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the estimate of about 48,000

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# power from the bench's sustained lookup and update workload
[power]
mode = "func"
workload = "test=workload"

# a 128x64 bank: half the words of a 256x64 macro of the same width, so half its 1.4 mW
[power.macro_mw]
fakeram7_64x28 = 0.6
fakeram7_256x32 = 1.0
fakeram7_128x64 = 0.7

# core clock 893 MHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.119
uncertainty_ns = [0.010, 0.035]

# fabric clock 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# west edge: key in from the adjacent parser
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# east edge: result out
[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

# north edge: AHB and interrupt to the distant fabric
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# lookup latency constant and at most 7 cycles
[[goal]]
figure = "bench_max_latency_max_cycles"
max = 7

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0

# worst-case update at full load
[[goal]]
figure = "bench_max_update_max_cycles"
max = 40000

# one lookup per cycle
[[goal]]
figure = "bench_peak_lookups_per_cycle"
min = 1.0

# outline at RTL freeze: 47% utilization, twice as wide as tall (die 224.1 x 114.21 um)
[[goal]]
figure = "die_area_um2"
min = 25500
max = 25600

# power at the workload run in func at TT: the banks' estimate of about 47 mW with room for its error
[[goal]]
figure = "power_mw"
max = 50.0

# standard cells as the 893 MHz block on the release die
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 6.8
