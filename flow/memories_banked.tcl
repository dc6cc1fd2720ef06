# banked memories: choices on top of the release settings
set macro_script macros_banked.tcl

# macro columns: banks of one table one grid step apart
set bank_gap 2.16

# the patched synthesis puts the loop's late select at the carry end of the reserve compare, so the ECO stage
# repairs the loop's endpoints to a margin of their own
set eco_loop_margin 130
