source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# the router stops with an error if overflow is left; a report of an earlier run must not stay beside this one
file mkdir $::env(STAGE_DIR)
file delete -force $::env(STAGE_DIR)/congestion.rpt
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
stage_report global_route

# repair on the routes, which are updated where the repair changed nets
global_route -start_incremental
repair_design
repair_after_tree
detailed_placement
global_route -end_incremental
check_placement -verbose

write_db $::env(STAGE_DIR)/global_route.odb
write_def $::env(STAGE_DIR)/global_route.def
spare_report global_route

estimate_parasitics -global_routing
stage_report global_route_repaired

# congestion over each macro on the layers above it: guides on a layer, each counted by the share of the macro
# it runs over, against the tracks that the supply straps leave; a net crosses when its guides span the macro
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $congestion_layers} continue
    set box [$guide getBox]
    dict lappend guides $layer [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  lassign [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] x0 y0 x1 y1
  set line [format "congestion: %-28s" [string map {\\ ""} [$inst getName]]]
  foreach layer $congestion_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
    set pitch [$tech_layer getPitch]
    # tracks across the macro, less those under the straps of this layer
    set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    set blocked 0
    if {[dict exists $straps $layer]} {
      foreach strap [dict get $straps $layer] {
        lassign $strap a0 b0 a1 b1
        if {$horizontal} {
          set blocked [expr {$blocked + max(0, min($b1, $y1) - max($b0, $y0))}]
        } elseif {$a1 > $x0 && $a0 < $x1} {
          set blocked [expr {$blocked + max(0, min($a1, $x1) - max($a0, $x0))}]
        }
      }
    }
    set tracks [expr {($across - $blocked) / double($pitch)}]
    set span [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set demand 0.0
    set covered {}
    if {[dict exists $guides $layer]} {
      foreach guide [dict get $guides $layer] {
        lassign $guide name a0 b0 a1 b1
        if {$a1 <= $x0 || $a0 >= $x1 || $b1 <= $y0 || $b0 >= $y1} continue
        set run [expr {$horizontal ? min($a1, $x1) - max($a0, $x0) : min($b1, $y1) - max($b0, $y0)}]
        set demand [expr {$demand + $run / double($span)}]
        dict incr covered $name $run
      }
    }
    set crossing 0
    dict for {name run} $covered {
      if {$run >= 0.9 * $span} { incr crossing }
    }
    append line [format "  %s %5.0f of %5.0f tracks (%4.1f%%), %4d nets across" $layer $demand $tracks \
      [expr {100.0 * $demand / $tracks}] $crossing]
  }
  puts $line
}
