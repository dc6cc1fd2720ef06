source [file join [file dirname [info script]] macro_common.tcl]

# phase-2, phase-3 and bitmap tables, one macro each
set p23 [macro_find fakeram_256x128 {(p[23])_table}]
set bitmaps [macro_find fakeram_256x64 {bitmap_([ab])}]
if {[dict size $p23] != 2 || [dict size $bitmaps] != 2} {
  error "macros: expected 2 + 2 phase-2, phase-3 and bitmap macros, found [dict size $p23] + [dict size $bitmaps]"
}

lassign $::core_origin core_x0 core_y0
lassign $::core_top core_x1 core_y1
lassign [macro_size [dict get $p0 0]] p0_width p0_height
lassign [macro_size [dict get $p1 0]] p1_width p1_height
lassign [macro_size [dict get $p23 p3]] p23_width p23_height
lassign [macro_size [dict get $bitmaps a]] bitmap_width bitmap_height

# west column: the phase-0 tables alone, pins east, hung from the highest grid line that keeps the stack inside
# the core; the west edge below them carries the key pins
set p0_top [expr {$core_y0 + floor(($core_y1 - $core_y0 - $p0_height) / $macro_step + 1e-6) * $macro_step}]
set p0_pitch [expr {ceil(($p0_height + $p0_gap) / $macro_step - 1e-6) * $macro_step}]
for {set k 0} {$k < 6} {incr k} {
  macro_place [dict get $p0 $k] $core_x0 [expr {$p0_top - $k * $p0_pitch}] MY
}

# phase-1 column: tables 1 and 0 from the south edge up, pins west toward the phase-0 selects, the upper one on
# the first grid line clear of both halos
set p1_x [expr {$core_x0 + $p0_width + $west_channel}]
set p1_step [expr {ceil(($p1_height + 2 * $macro_halo) / $macro_step - 1e-6) * $macro_step}]
macro_place [dict get $p1 1] $p1_x $core_y0 R0
macro_place [dict get $p1 0] $p1_x [expr {$core_y0 + $p1_step}] R0

# bitmap tables back to back with the phase-1 column, pins east toward the class-match array, whose rows they
# load and whose candidates they form
set bitmap_x [expr {$p1_x + $p1_width + $back_gap}]
macro_place [dict get $bitmaps b] $bitmap_x $core_y0 MY
macro_place [dict get $bitmaps a] $bitmap_x [expr {$core_y0 + $p1_step}] MY

# east columns from the east edge: phase 3 pins west, phase 2 mirrored to face it across one channel
set p3_x [expr {$core_x1 - $east_strip - $p23_width}]
set p2_x [expr {$p3_x - $p2_p3_channel - $p23_width}]
macro_place [dict get $p23 p3] $p3_x $core_y0 R0
macro_place [dict get $p23 p2] $p2_x $core_y0 MY

# phase-1 table 2 back to back with the phase-2 table, pins west toward the middle; its word reaches the
# phase-3 address across the phase-2 table alone
set p1_2_x [expr {$p2_x - $back_gap - $p1_width}]
macro_place [dict get $p1 2] $p1_2_x $core_y0 R0

# every macro inside the core
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$box xMin] < round($core_x0 * $dbu) || [$box yMin] < round($core_y0 * $dbu) ||
      [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
    error "macros: [$inst getName] reaches outside the core"
  }
}
puts [format "macros: middle %.2f um wide between the bitmap tables and the phase-2 table" \
  [expr {$p2_x - $bitmap_x - $bitmap_width}]]

macro_halos
