# banked memories: choices on top of the release settings
set macro_script macros_banked.tcl

# macro columns: banks of one table one grid step apart
set bank_gap 2.16
