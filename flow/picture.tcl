set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source [file join [file dirname [info script]] memories.tcl]
foreach macro [dict get $memory_set MEMORY_MASTERS] {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# highlights and display controls need the viewer, and without them every wire would be drawn
# again, so a batch run stops here
if {![gui::enabled]} {
  error "picture.tcl must run in openroad -gui (offscreen)"
}
set block [ord::get_db_block]

# units by register name
# highlight groups: 0 green, 1 yellow, 2 cyan, 3 magenta, 4 red, 7 blue
set unit_groups {u_class_match 0 u_update_seq 3 u_lookup 2 u_ahb_slave 1 u_cmd_sync 1}
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  lappend cells $name
  set top [lindex [split $name .] 0]
  if {[dict exists $unit_groups $top]} {
    set unit($name) [dict get $unit_groups $top]
  }
}

# cell graph
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    } else {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach driver $drivers {
    lappend fanout($driver) {*}$loads
    foreach load $loads {
      lappend fanin($load) $driver
    }
  }
}

proc majority_unit {names} {
  global unit
  set counts {}
  foreach name $names {
    if {[info exists unit($name)]} {
      dict incr counts $unit($name)
    }
  }
  set best -1
  set most 0
  dict for {group count} $counts {
    if {$count > $most} {
      set best $group
      set most $count
    }
  }
  return $best
}

# a combinational or layout cell takes the unit of most of its loads, else of its drivers, as the
# cell counts by unit do
set changed 1
while {$changed} {
  set changed 0
  foreach name $cells {
    if {[info exists unit($name)]} {
      continue
    }
    set group -1
    if {[info exists fanout($name)]} {
      set group [majority_unit $fanout($name)]
    }
    if {$group < 0 && [info exists fanin($name)]} {
      set group [majority_unit $fanin($name)]
    }
    if {$group >= 0} {
      set unit($name) $group
      incr changed
    }
  }
}

# spare islands are marked apart from the units, each by a white square at its place
set islands {}
foreach name $cells {
  if {[regexp {^spare_(\d+)_} $name -> index]} {
    unset -nocomplain unit($name)
    dict lappend islands $index [[$block findInst $name] getBBox]
  }
}

set counts {}
foreach name $cells {
  if {[info exists unit($name)]} {
    gui::highlight_inst $name $unit($name)
    dict incr counts $unit($name)
  } else {
    dict incr counts none
  }
}
puts "picture: cells by highlight group $counts"

# view
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set scale [expr {$width / 800.0}]
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false

# at the width of the documents a standard cell is about one pixel high, below the viewer's size
# limit, so the detailed view is forced or no cell is drawn
gui::set_display_controls "Misc/Detailed view" visible true

# macros
foreach inst $macros {
  set name [$inst getName]
  gui::highlight_inst $name [expr {[string match bitmap_* $name] ? 7 : 4}]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set label [string map {\\ "" .u_sram.u_macro "" .u_macro "" .u_bank_ " " _table ""} $name]
  add_label -position [list $x $y] -anchor center -color white -size [expr {round(8 * $scale)}] $label
}

# islands
dict for {index boxes} $islands {
  set x [ord::dbu_to_microns [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes end] xMax]) / 2}]]
  set y [ord::dbu_to_microns [[lindex $boxes 0] yMax]]
  add_label -position [list $x $y] -anchor center -color white -size [expr {round(7 * $scale)}] "\u25a1"
}
puts "picture: [dict size $islands] spare islands marked"

# legend below the die
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set bottom [ord::dbu_to_microns [$die yMin]]
set top [ord::dbu_to_microns [$die yMax]]
# a highlight fills at alpha 100 of 255, so on black a macro shows in a dark shade of its group
set legend {
  #00ff00 "class-match array"
  #ff00ff "update sequencer"
  #00ffff "lookup pipeline"
  #ffff00 "fabric side"
  #640000 "lookup tables p0 to p3"
  #000064 "bitmap_a and bitmap_b"
  #ffffff "spare island"
}
set column_width [expr {($right - $left) / 3}]
set column 0
set row 0
foreach {color text} $legend {
  set x [expr {$left + $column_width * $column}]
  set y [expr {$bottom - 9 - 6 * $row}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size [expr {round(10 * $scale)}] "\u25a0"
  add_label -position [list [expr {$x + 4}] $y] -anchor "left center" -color #d0d0d0 -size [expr {round(9 * $scale)}] $text
  if {[incr column] == 3} {
    set column 0
    incr row
  }
}

# save_image only warns when it writes nothing, so a stale picture is removed first
file delete $::env(PICTURE)
gui::fit
set legend_rows [expr {(([llength $legend] / 2) + 2) / 3}]
save_image -area [list [expr {$left - 3}] [expr {$bottom - 13 - 6 * $legend_rows}] [expr {$right + 3}] [expr {$top + 3}]] \
  -width $width $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
