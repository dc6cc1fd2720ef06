# banked memories: choices on top of the release settings
set macro_script macros_banked.tcl

# macro columns: banks of one table one grid step apart
set bank_gap 2.16

# the patched synthesis puts the loop's late select at the carry end of the reserve compare, so the ECO stage
# repairs the loop's endpoints to a margin of their own
set eco_loop_margin 130
# the patch's load on the held command fields takes about 55 ps from the hclk to clk crossing into the walk's phase
# flag, which the common 10 ps margin leaves as it is, so the ECO stage repairs every path to 100 ps
set eco_setup_margin 100
