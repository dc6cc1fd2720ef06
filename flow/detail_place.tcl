source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

# clock gates beside what they clock: a memory's gate at its macro's clock pin, just outside the halo, and any
# other gate at the centroid of the registers that it drives; global placement leaves them beside their enable
# logic, which the tree builder would undo after the placement's repair had timed the enables from there
set block [ord::get_db_block]
set core [$block getCoreArea]
set gate_targets {}
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set sinks [lmap term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set term
  }]
  if {![llength $sinks]} { error "gates: [$gate getName] drives nothing" }
  set first [lindex $sinks 0]
  if {[llength $sinks] == 1 && [[[$first getInst] getMaster] isBlock]} {
    set pin [$first getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [[$first getInst] getBBox]
    set halo [[$first getInst] getHalo]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - [$halo xMin]}] }
      1 { set x [expr {[$box xMax] + [$halo xMax]}] }
      2 { set y [expr {[$box yMin] - [$halo yMin]}] }
      3 { set y [expr {[$box yMax] + [$halo yMax]}] }
    }
    set kind memory
  } else {
    set x [expr {round([tcl::mathop::+ {*}[lmap term $sinks { expr {[[$term getBBox] xCenter]} }]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap term $sinks { expr {[[$term getBBox] yCenter]} }]] / double([llength $sinks]))}]
    set kind register
  }
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set gate_targets $gate [list $kind $x $y]
}
detailed_placement

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts {register 0 memory 0}
set worst 0.0
set worst_gate ""
dict for {gate target} $gate_targets {
  lassign $target kind x y
  dict incr counts $kind
  lassign [$gate getLocation] placed_x placed_y
  set move [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]
  if {$move >= $worst} { lassign [list $move [$gate getName]] worst worst_gate }
}
puts [format "gates: %d register gates at their registers' centroid, %d memory gates at their macro's clock pin, legalized within %.2f um (%s)" \
  [dict get $counts register] [dict get $counts memory] $worst [string map {\\ ""} $worst_gate]]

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
