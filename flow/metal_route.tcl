source [file join [file dirname [info script]] setup.tcl]

# every net but the changed ones becomes special wiring with its shapes as they are, so that the router can
# neither move nor reroute it; the changed nets are then routed alone
set block [ord::get_db_block]
set changed {}
foreach name [split [string trim [read [open $::env(CHANGED_NETS)]]] "\n"] {
  dict set changed $name 1
}
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held as special wiring, [dict size $changed] to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_DIR)/metal_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
write_def $::env(STAGE_DIR)/routed.def
