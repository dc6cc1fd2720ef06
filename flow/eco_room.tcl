source [file join [file dirname [info script]] setup.tcl]

# free sites around the allocation term and the free-row count, where the ECO's reserve compares go; fill
# counts as free, since the ECO stage removes it beside the cells that it changes
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set anchors {}
foreach inst [$block getInsts] {
  if {[string match {u_class_match.alloc_term*} [$inst getName]] || [string match {u_class_match.free_count*} [$inst getName]]} {
    lappend anchors $inst
  }
}
if {[llength $anchors] < 2} { error "eco_room: allocation term and free-row count not found" }
set x 0
set y 0
foreach inst $anchors {
  set box [$inst getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set x [expr {$x / [llength $anchors]}]
set y [expr {$y / [llength $anchors]}]

# a 16 um square holds the allocator's own cells and the ECO's cone beside them
set eco_room_reach 8.0
set reach [expr {round($eco_room_reach * $dbu)}]
set window [odb::newSetFromRect [expr {round($x) - $reach}] [expr {round($y) - $reach}] [expr {round($x) + $reach}] [expr {round($y) + $reach}]]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set overlap [odb::andSet $window [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach rect [odb::getRectangles $overlap] {
    set row_area [expr {$row_area + double([$rect dx]) * [$rect dy]}]
  }
}
set used_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  set box [$inst getBBox]
  set overlap [odb::andSet $window [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach rect [odb::getRectangles $overlap] {
    set used_area [expr {$used_area + double([$rect dx]) * [$rect dy]}]
  }
}
set site_area [expr {0.054 * 0.27}]
set free [expr {($row_area - $used_area) / $dbu / $dbu}]
puts [format "eco_room: %d free sites (%.1f um2, %.0f%% of the rows) within %.0f um of the allocation term at (%.1f, %.1f) um" \
  [expr {round($free / $site_area)}] $free [expr {100.0 * ($row_area - $used_area) / $row_area}] $eco_room_reach \
  [expr {$x / $dbu}] [expr {$y / $dbu}]]
