source [file join [file dirname [info script]] macro_common.tcl]

# phase-2, phase-3 and bitmap tables, one macro each
set p23 [macro_find fakeram_256x128 {(p[23])_table}]
set bitmaps [macro_find fakeram_256x64 {bitmap_([ab])}]
if {[dict size $p23] != 2 || [dict size $bitmaps] != 2} {
  error "macros: expected 2 + 2 phase-2, phase-3 and bitmap macros, found [dict size $p23] + [dict size $bitmaps]"
}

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

macro_halos
