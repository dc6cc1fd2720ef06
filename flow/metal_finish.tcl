source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_constraints
file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::env(STAGE_DIR)/$::env(TOP).v
spare_report metal

# the router's own check of the whole layout
detailed_route -check_only -output_drc $::env(STAGE_DIR)/route_check.rpt
set report [open $::env(STAGE_DIR)/route_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route: route_check.rpt is not empty, but no violation was read from it" }
set wiring [check_wiring]
puts "route: $violations violations, $wiring wiring faults"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report metal
foreach port {irq ahb_hrdata[1] ahb_hrdata[6]} {
  report_checks -path_delay max -scenes SS -to [get_ports $port] -digits 1
}
report_checks -path_delay max -scenes SS -to [get_pins spare_*_ff/D] -group_path_count 2 -digits 1
if {$violations || $wiring} {
  error "route: the routed design is not clean"
}
