set core_period 1000
set clk_period 10000
set hclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# shift mode: every scan flop loads SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

set scan_budget_pct 50

source [file join [file dirname [info script]] rfc_engine_common.sdc]
