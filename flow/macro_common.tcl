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

set p0 [macro_find fakeram7_64x28 {p0_table\D*(\d+)}]
set p1 [macro_find fakeram7_256x32 {p1_table\D*(\d+)}]
set p23 [macro_find fakeram_256x128 {(p[23])_table}]
set bitmaps [macro_find fakeram_256x64 {bitmap_([ab])}]
if {[dict size $p0] != 6 || [dict size $p1] != 3 || [dict size $p23] != 2 || [dict size $bitmaps] != 2} {
  error "macros: expected 6 + 3 + 2 + 2 lookup and bitmap macros, found [dict size $p0] + [dict size $p1] + [dict size $p23] + [dict size $bitmaps]"
}
set block_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr block_count }
}
if {$block_count != 13} { error "macros: $block_count block instances, 13 expected" }
