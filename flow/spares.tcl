source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $::env(STAGE_DIR)

# registers with their clock and the reach that they need, from the placement as it stands
set near_pattern "^([join [lmap unit $spare_near_units { string map {. \\.} $unit }] |])"
proc write_registers {path} {
  set out [open $path w]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %s %d %d" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [scan_root_clock [$inst findITerm CLK]] \
      [regexp $::near_pattern $name] [string match u_ahb_slave.* $name]]
  }
  close $out
}

# free stretches of each row: taps, macros with their halos and islands already placed stay clear
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y [[$block getCoreArea] yMin]
proc write_rows {path} {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] \
        [expr {$y1 + [$halo yMax]}]] x0 y0 x1 y1
    }
    for {set row [expr {($y0 - $::core_y) / $::row_height}]} {$row * $::row_height + $::core_y < $y1} {incr row} {
      dict lappend blocked $row [list $x0 $x1]
    }
  }
  set out [open $path w]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $::core_y) / $::row_height}]
    dict set ::rows_by_index $index $row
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
}

# island width: the wider of its two rows, in whole sites
set kit [dict create {*}$spare_kit]
set widths {0 0}
dict for {role cell} $kit {
  set side [expr {$role in $spare_lower_row ? 0 : 1}]
  lset widths $side [expr {[lindex $widths $side] + [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
}
set width [expr {int(ceil([tcl::mathfunc::max {*}$widths] / double($site_width))) * $site_width}]

# islands: cells side by side in two rows, inputs on the island's tie cell, the flip-flop on its clock's root;
# gates, ties and tie nets stay as they are from here on, while the flip-flops stay free for the tree builder
# and the chains
set scan_en [[$block findBTerm scan_en] getNet]
proc make_islands {places table} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out [open $table a]
  set in [open $places]
  set count 0
  set fixed {}
  while {[gets $in line] >= 0} {
    lassign $line index x y clock
    set row_index [expr {($y - $::core_y) / $::row_height}]
    set cursor [list $x $x]
    set low [odb::dbNet_create $block "spare_${index}_low"]
    set cells {}
    dict for {role cell} $::kit {
      set side [expr {$role in $::spare_lower_row ? 0 : 1}]
      set row [dict get $::rows_by_index [expr {$row_index + $side}]]
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] "spare_${index}_$role"]
      $inst setOrient [$row getOrient]
      $inst setLocation [lindex $cursor $side] [expr {$y + $side * $::row_height}]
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
          SE { [$inst findITerm SE] connect $::scan_en }
          SI {}
          default { [$inst findITerm [$mterm getName]] connect $low }
        }
      }
    }
    dict for {role inst} $cells {
      lassign [$inst getLocation] cell_x cell_y
      puts $out "$index $role [$inst getName] [[$inst getMaster] getName] $cell_x $cell_y [$inst getOrient] $clock"
      if {$role ne "ff"} { lappend fixed $inst }
    }
    lappend fixed $low
    incr count
  }
  close $in
  close $out
  global_connect
  foreach object $fixed { $object setDoNotTouch 1 }
  return $count
}

# places for the shorter reaches first; the placer then moves registers around the new islands by several um,
# so a second round adds islands for registers left out of reach, which only legalization moves after it
set table $::env(STAGE_DIR)/islands.tsv
set placed $::env(STAGE_DIR)/placed.tsv
foreach path [list $table $placed] { close [open $path w] }
foreach round {1 2} margin [list $spare_margin $spare_settle_margin] {
  write_registers $::env(STAGE_DIR)/registers.tsv
  write_rows $::env(STAGE_DIR)/rows.tsv
  exec python3 [file join [file dirname [info script]] spare_places.py] --registers $::env(STAGE_DIR)/registers.tsv \
    --rows $::env(STAGE_DIR)/rows.tsv --out $::env(STAGE_DIR)/places.tsv --existing $placed --dbu $dbu --width $width \
    --row-height $row_height --site $site_width --step-x $spare_step_x --step-rows $spare_step_rows \
    --near [expr {$spare_near - $margin}] --far [expr {$spare_far - $margin}] --near-limit $spare_near --far-limit $spare_far \
    --fabric-islands $spare_fabric_islands >@ stdout
  set added [make_islands $::env(STAGE_DIR)/places.tsv $table]
  set stream [open $placed a]
  puts -nonewline $stream [read [set in [open $::env(STAGE_DIR)/places.tsv]]]
  close $in
  close $stream
  puts "spares: round $round added $added islands"

  # the island flip-flops join their clock's chains by location
  scan_stitch 7
  if {$round == 1} {
    global_placement -timing_driven -incremental -density $place_density
  }
}

write_db $::env(STAGE_DIR)/spares.odb
write_def $::env(STAGE_DIR)/spares.def
spare_report spares

# the cover at the full reaches once the placer has settled; the final layout's check is the one that counts
catch {exec python3 [file join [file dirname [info script]] .. scripts check_spares.py] --def $::env(STAGE_DIR)/spares.def \
  --near $spare_near --far $spare_far} cover
puts [join [lsearch -all -inline -regexp [split $cover "\n"] {^(PASS|FAIL)}] "\n"]
