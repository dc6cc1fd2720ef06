# macros are found by master and by the index in their instance names
proc macro_find {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# a macro stands on a row, and its M4 pins on the M4 tracks, only every macro_step um from the core's edge
proc macro_place {inst x y orient} {
  set site_width 0.054
  lassign $::core_origin x0 y0
  set x [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$y0 + floor(($y - $y0) / $::macro_step + 1e-6) * $::macro_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# halos keep rows and cells clear of the macro edges
proc macro_halos {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# every block instance is one of the memory set's masters, as many of each as the set gives
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr block_masters [[$inst getMaster] getName] }
}
set block_mismatch {}
foreach master [lsort -unique [concat [dict keys $block_masters] [dict keys $memory_counts]]] {
  set found [expr {[dict exists $block_masters $master] ? [dict get $block_masters $master] : 0}]
  set planned [expr {[dict exists $memory_counts $master] ? [dict get $memory_counts $master] : 0}]
  if {$found != $planned} { lappend block_mismatch "$master $found of $planned" }
}
if {[llength $block_mismatch]} {
  error "macros: block instances against the memory set [file tail $::env(MEMORY_SET)]: [join $block_mismatch {, }]"
}

# the phase-0 and phase-1 tables, whose columns every arrangement keeps
set p0 [macro_find fakeram7_64x28 {p0_table\D*(\d+)}]
set p1 [macro_find fakeram7_256x32 {p1_table\D*(\d+)}]
set p0_count [dict get $memory_counts fakeram7_64x28]
set p1_count [dict get $memory_counts fakeram7_256x32]
if {[dict size $p0] != $p0_count || [dict size $p1] != $p1_count} {
  error "macros: expected $p0_count + $p1_count phase-0 and phase-1 macros by name, found [dict size $p0] + [dict size $p1]"
}
