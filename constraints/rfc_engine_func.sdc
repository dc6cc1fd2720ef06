set core_period 1119
set clk_period $core_period
set hclk_period 2500

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# functional mode: every scan flop loads D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# scan ports are idle here but still drive scan flop SI pins and are driven by chain ends
set scan_budget_pct 30

source [file join [file dirname [info script]] rfc_engine_common.sdc]
