source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# outline: cell area with the scan twins of the flops, plus the macros, at the target utilization
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site_width 0.054
set row_height 0.27
if {[info exists outline_rows]} {
  # an outline given in rows
  set rows $outline_rows
} else {
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  # the phase-0 tables stack down from the north edge on the macro grid: rows are added until the top one
  # ends within a row of the edge
  set p0_height [expr {[[$db findMaster fakeram7_64x28] getHeight] / double($dbu)}]
  while {fmod($rows * $row_height - $p0_height + 1e-6, $macro_step) >= $row_height - 1e-6} {
    incr rows
  }
}
set sites [expr {int(ceil($aspect_ratio * $rows * $row_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_box [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
set core_origin [list $core_margin $core_margin]
set core_top [list [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area $die_box -core_area [concat $core_origin $core_top] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

scan_swap_flops

source [file join [file dirname [info script]] $macro_script]
source [file join [file dirname [info script]] pins.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# every row piece, short ones beside macros too, needs a tap within reach of each site
set reach [expr {round(30.0 * $dbu)}]
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  dict lappend taps $y $x
}
set gaps 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set here {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { lappend here $x }
    }
  }
  if {![llength $here]} { incr gaps; continue }
  set here [lsort -integer $here]
  if {[lindex $here 0] - [$box xMin] > $reach || [$box xMax] - [lindex $here end] > $reach} { incr gaps }
  foreach a [lrange $here 0 end-1] b [lrange $here 1 end] {
    if {$b - $a > 2 * $reach} { incr gaps }
  }
}
if {$gaps} { error "taps: $gaps stretches of rows lie beyond 30 um of a tap" }

source [file join [file dirname [info script]] power.tcl]

file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
