source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# every gap of the rows gets plain fill; decap cells could break spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::env(STAGE_DIR)/$::env(TOP).v

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} { incr fill }
}
puts "finish: $fill fill cells"
spare_report finish
report_design_area
