# Read after the functional constraints by make ci-flow-fails: it leaves the result outputs
# without a budget and names a port that does not exist, so the CI layout checks must fail.
unset_output_delay -clock clk [get_ports {result_valid result_hit result_rule[*] result_tag[*]}]
set_false_path -hold -to [get_ports no_such_port]
