source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $::env(STAGE_DIR)

# registers from the global placement, with their clock and the reach that they need
set near_pattern "^([join [lmap unit $spare_near_units { string map {. \\.} $unit }] |])"
set out [open $::env(STAGE_DIR)/registers.tsv w]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set clock [scan_root_clock [$inst findITerm CLK]]
  puts $out [format "%s %.3f %.3f %s %d %d" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clock [regexp $near_pattern $name] \
    [string match u_ahb_slave.* $name]]
}
close $out

# free stretches of each row: taps, macros and their halos stay clear
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y [[$block getCoreArea] yMin]
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]] \
      x0 y0 x1 y1
  }
  for {set row [expr {($y0 - $core_y) / $row_height}]} {$row * $row_height + $core_y < $y1} {incr row} {
    dict lappend blocked $row [list $x0 $x1]
  }
}
set rows_by_index {}
set out [open $::env(STAGE_DIR)/rows.tsv w]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y) / $row_height}]
  dict set rows_by_index $index $row
  set stretches [list [list [$box xMin] [$box xMax]]]
  if {[dict exists $blocked $index]} {
    foreach cut [dict get $blocked $index] {
      lassign $cut c0 c1
      set next {}
      foreach stretch $stretches {
        lassign $stretch s0 s1
        if {$c1 <= $s0 || $c0 >= $s1} { lappend next $stretch; continue }
        if {$c0 > $s0} { lappend next [list $s0 $c0] }
        if {$c1 < $s1} { lappend next [list $c1 $s1] }
      }
      set stretches $next
    }
  }
  foreach stretch $stretches {
    puts $out "$index [$box yMin] [join $stretch]"
  }
}
close $out

# island width: the wider of its two rows, in whole sites
set kit [dict create {*}$spare_kit]
set widths {0 0}
dict for {role cell} $kit {
  set side [expr {$role in $spare_lower_row ? 0 : 1}]
  lset widths $side [expr {[lindex $widths $side] + [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
}
set width [expr {int(ceil([tcl::mathfunc::max {*}$widths] / double($site_width))) * $site_width}]

exec python3 [file join [file dirname [info script]] spare_places.py] --registers $::env(STAGE_DIR)/registers.tsv \
  --rows $::env(STAGE_DIR)/rows.tsv --out $::env(STAGE_DIR)/places.tsv --dbu $dbu --width $width \
  --row-height $row_height --site $site_width --step-x $spare_step_x --step-rows $spare_step_rows \
  --near $spare_near --far $spare_far --fabric-islands $spare_fabric_islands >@ stdout

# islands: cells side by side in two rows, inputs on the island's tie cell, the flip-flop on its clock's root
set scan_en [[$block findBTerm scan_en] getNet]
set table [open $::env(STAGE_DIR)/islands.tsv w]
set places [open $::env(STAGE_DIR)/places.tsv]
set islands 0
while {[gets $places line] >= 0} {
  lassign $line index x y clock
  set row_index [expr {($y - $core_y) / $row_height}]
  set cursor [list $x $x]
  set low [odb::dbNet_create $block "spare_${index}_low"]
  set cells {}
  dict for {role cell} $kit {
    set side [expr {$role in $spare_lower_row ? 0 : 1}]
    set row [dict get $rows_by_index [expr {$row_index + $side}]]
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] "spare_${index}_$role"]
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $cursor $side] [expr {$y + $side * $row_height}]
    $inst setPlacementStatus FIRM
    lset cursor $side [expr {[lindex $cursor $side] + [[$inst getMaster] getWidth]}]
    dict set cells $role $inst
  }
  [[dict get $cells tie] findITerm L] connect $low
  dict for {role inst} $cells {
    if {$role eq "tie"} continue
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK { [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet] }
        SE { [$inst findITerm SE] connect $scan_en }
        SI {}
        default { [$inst findITerm [$mterm getName]] connect $low }
      }
    }
  }
  dict for {role inst} $cells {
    lassign [$inst getLocation] cell_x cell_y
    puts $table "$index $role [$inst getName] [[$inst getMaster] getName] $cell_x $cell_y [$inst getOrient] $clock"
  }
  incr islands
}
close $places
close $table
global_connect

# gates and ties stay as they are from here on; the flip-flops stay free for the tree builder and the chains
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_ff [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}

# the island flip-flops join their clock's chains by location; the placer then settles around the islands
scan_stitch 7
global_placement -timing_driven -incremental -density $place_density

write_db $::env(STAGE_DIR)/spares.odb
write_def $::env(STAGE_DIR)/spares.def
spare_report spares
