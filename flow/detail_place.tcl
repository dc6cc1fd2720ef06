source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

estimate_parasitics -placement
buffer_ports
repair_design

# setup only: the slow corner is the only one loaded, and hold waits for the clock tree
repair_timing -setup
detailed_placement
check_placement -verbose

file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/detail_place.odb
write_def $::env(STAGE_DIR)/detail_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(STAGE_DIR)/detail_place.v
spare_report detail_place

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(STAGE_DIR)/setup_paths.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# threshold mix, against the 35% SLVT ceiling
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells: %d, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
