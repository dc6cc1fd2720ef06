set port_driver BUFx4_ASAP7_75t_R
set port_load 4.0
set reset_budget_pct 30
set clock_slew_limit 60

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only: 10% on their delays
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# clock crossings
# clk and hclk are asynchronous: a path into a sync_2ff or a held command or result register is bounded to one
# functional core period of the grade, in shift mode too
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same bound from hclk into the core side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# the slew limit holds at every pin of the built trees, at every corner; before them the clocks are ideal
#
# With the trees built, and so at sign-off, the SRAM views' setup and hold checks are 10% larger too, at both
# sides (an early check factor below 1 would shrink the hold check). Before the trees no hold is timed or
# repaired and the SRAM inputs' setup keeps over 100 ps, so the stages up to placement take the views' checks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_max_transition -clock_path $clock_slew_limit [get_clocks {clk hclk}]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]
}
source /opt/signoff/sdc.tcl

# core clock interfaces
set core [at_mean_arrival clk]

set_input_delay {*}$core -min 0 [get_ports {lookup_valid lookup_key[*] lookup_tag[*]}]
set_input_delay {*}$core -max 450 [get_ports {lookup_valid lookup_key[*] lookup_tag[*]}]

set_output_delay {*}$core -min 0 [get_ports {result_valid result_hit result_rule[*] result_tag[*]}]
set_output_delay {*}$core -max 560 [get_ports {result_valid result_hit result_rule[*] result_tag[*]}]

set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max [expr {$reset_budget_pct * $clk_period / 100.0}] [get_ports rst_n]

set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max [expr {$scan_budget_pct * $clk_period / 100.0}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max [expr {$scan_budget_pct * $clk_period / 100.0}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# fabric clock interfaces
set fabric [at_mean_arrival hclk]

set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set_input_delay {*}$fabric -max 1250 [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]

set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_input_delay {*}$fabric -max [expr {$reset_budget_pct * $hclk_period / 100.0}] [get_ports hresetn]

set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -max [expr {$scan_budget_pct * $hclk_period / 100.0}] [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -max [expr {$scan_budget_pct * $hclk_period / 100.0}] [get_ports {scan_out[7]}]
