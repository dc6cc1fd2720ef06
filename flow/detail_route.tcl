source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $::env(STAGE_DIR)
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# the router's own check, afresh; ASAP7 states no antenna rules, so check_antennas finds nothing to repair
detailed_route -check_only -output_drc $::env(STAGE_DIR)/route_check.rpt
set report [open $::env(STAGE_DIR)/route_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route: route_check.rpt is not empty, but no violation was read from it" }
set antennas [check_antennas]
set wiring [check_wiring]
puts "route: $violations violations, $antennas antenna violations, $wiring wiring faults"

# the database and DEF are written before extraction, which drops the router's patches
write_db $::env(STAGE_DIR)/detail_route.odb
write_def $::env(STAGE_DIR)/detail_route.def
spare_report detail_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report detail_route
report_clock_skew -scenes SS
report_clock_skew -scenes FF

if {$violations || $antennas || $wiring} {
  error "route: the routed design is not clean"
}
