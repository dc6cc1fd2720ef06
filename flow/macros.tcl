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

lassign $::core_origin core_x0 core_y0
lassign $::core_top core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]

# west column: phase-0 tables stacked from the north edge, pins east toward the west channel
lassign [macro_size [dict get $p0 0]] p0_width p0_height
set p0_pitch [expr {ceil(($p0_height + $p0_gap) / $macro_step - 1e-6) * $macro_step}]
for {set k 0} {$k < 6} {incr k} {
  macro_place [dict get $p0 $k] $core_x0 [expr {$core_y1 - $p0_height - $k * $p0_pitch}] MY
}

# phase-1 table 2 under them on the south edge, also pins east
macro_place [dict get $p1 2] $core_x0 $core_y0 MY

# phase-1 column: tables 0 and 1 stacked in the middle of the height, pins west
lassign [macro_size [dict get $p1 0]] p1_width p1_height
set p1_x [expr {$core_x0 + $p0_width + $west_channel}]
set p1_y [expr {$core_y0 + ($core_height - 2 * $p1_height - $p1_gap) / 2}]
macro_place [dict get $p1 1] $p1_x $p1_y R0
macro_place [dict get $p1 0] $p1_x [expr {$p1_y + $p1_height + $p1_gap}] R0

# east columns: phase 3 pins west, phase 2 mirrored to face it across one channel
lassign [macro_size [dict get $p23 p3]] p23_width p23_height
set p3_x [expr {$core_x1 - $east_strip - $p23_width}]
set p2_x [expr {$p3_x - $p2_p3_channel - $p23_width}]
set p23_y [expr {$core_y0 + ($core_height - $p23_height) / 2}]
macro_place [dict get $p23 p3] $p3_x $p23_y R0
macro_place [dict get $p23 p2] $p2_x $p23_y MY

# bitmap macros on the south edge of the middle, pins facing the update sequencer between them
lassign [macro_size [dict get $bitmaps a]] bitmap_width bitmap_height
set middle [expr {($p1_x + $p1_width + $p2_x) / 2}]
macro_place [dict get $bitmaps a] [expr {$middle - $bitmap_gap / 2 - $bitmap_width}] $core_y0 MY
macro_place [dict get $bitmaps b] [expr {$middle + $bitmap_gap / 2}] $core_y0 R0

# halos keep rows and cells clear of the macro edges
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $halo $halo $halo $halo
}
