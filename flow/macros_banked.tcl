source [file join [file dirname [info script]] macro_common.tcl]

lassign $::core_origin core_x0 core_y0
lassign $::core_top core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]

# banks by table and depth; a 256x128 table has a low and a high half at each depth
set banks [macro_find fakeram7_128x64 {^((?:bitmap_[ab]|p[23]_table)\.u_bank_d[01](?:_low|_high)?)$}]
set bank_names {
  bitmap_a.u_bank_d0 bitmap_a.u_bank_d1 bitmap_b.u_bank_d0 bitmap_b.u_bank_d1
  p2_table.u_bank_d0_low p2_table.u_bank_d1_low p2_table.u_bank_d0_high p2_table.u_bank_d1_high
  p3_table.u_bank_d0_low p3_table.u_bank_d1_low p3_table.u_bank_d0_high p3_table.u_bank_d1_high
}
foreach name $bank_names {
  if {![dict exists $banks $name]} { error "macros: bank $name not found" }
}
lassign [macro_size [dict get $banks p2_table.u_bank_d0_low]] bank_width bank_height

# a column of banks from y up, all in one orientation: a bank mirrored about the x axis would put its pins
# 0.036 um off the M4 tracks, since it is 450 tracks tall with its pins 0.06 um from its south edge. Abutted
# banks leave no legal M4 access to the first read pin of the upper one, so banks stand one grid step apart.
set bank_pitch [expr {ceil(($bank_height + $bank_gap) / $macro_step - 1e-6) * $macro_step}]

proc bank_column {banks names x y pins} {
  set orient [expr {$pins eq "east" ? "MY" : "R0"}]
  set k 0
  foreach name $names {
    macro_place [dict get $banks $name] $x [expr {$y + $k * $::bank_pitch}] $orient
    incr k
  }
}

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

# east columns: phase-3 banks with pins west, phase-2 banks with pins east, facing across one channel that holds
# both tables' bank multiplexers
set column_height [expr {3 * $bank_pitch + $bank_height}]
set p3_x [expr {$core_x1 - $east_strip - $bank_width}]
set p2_x [expr {$p3_x - $p2_p3_channel - $bank_width}]
set p23_y [expr {$core_y0 + floor(($core_height - $column_height) / 2 / $macro_step + 1e-6) * $macro_step}]
bank_column $banks {p3_table.u_bank_d0_low p3_table.u_bank_d1_low p3_table.u_bank_d0_high p3_table.u_bank_d1_high} \
  $p3_x $p23_y west
bank_column $banks {p2_table.u_bank_d0_low p2_table.u_bank_d1_low p2_table.u_bank_d0_high p2_table.u_bank_d1_high} \
  $p2_x $p23_y east

# bitmap banks on the south edge of the middle, pins facing the update sequencer between them
set middle [expr {($p1_x + $p1_width + $p2_x) / 2}]
bank_column $banks {bitmap_a.u_bank_d0 bitmap_a.u_bank_d1} [expr {$middle - $bitmap_gap / 2 - $bank_width}] $core_y0 east
bank_column $banks {bitmap_b.u_bank_d0 bitmap_b.u_bank_d1} [expr {$middle + $bitmap_gap / 2}] $core_y0 west

macro_halos
