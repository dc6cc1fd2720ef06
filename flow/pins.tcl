proc pin_expand {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base from to]} { return [list $word] }
  set step [expr {$from > $to ? -1 : 1}]
  set names {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
  return $names
}

# free stretches of an edge, in um along it, that no macro (with its halo) touches
proc pin_free_spans {edge} {
  lassign $::die_box die_x0 die_y0 die_x1 die_y1
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {$::core_margin + $::macro_halo + 0.5}]
  set corner [expr {$::core_margin + 1.0}]
  if {$edge in {west east}} {
    set spans [list [list [expr {$die_y0 + $corner}] [expr {$die_y1 - $corner}]]]
  } else {
    set spans [list [list [expr {$die_x0 + $corner}] [expr {$die_x1 - $corner}]]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    switch $edge {
      west  { set near [expr {$x0 - $die_x0 < $reach}]; set lo $y0; set hi $y1 }
      east  { set near [expr {$die_x1 - $x1 < $reach}]; set lo $y0; set hi $y1 }
      south { set near [expr {$y0 - $die_y0 < $reach}]; set lo $x0; set hi $x1 }
      north { set near [expr {$die_y1 - $y1 < $reach}]; set lo $x0; set hi $x1 }
    }
    if {!$near} continue
    set lo [expr {$lo - $::macro_halo}]
    set hi [expr {$hi + $::macro_halo}]
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$hi <= $a || $lo >= $b} { lappend cut $span; continue }
      if {$lo > $a} { lappend cut [list $a $lo] }
      if {$hi < $b} { lappend cut [list $hi $b] }
    }
    set spans $cut
  }
  return $spans
}

set config [open [file join [file dirname [info script]] pin_order.cfg]]
set groups {}
while {[gets $config line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set names {}
  foreach word [lrange $line 2 end] { lappend names {*}[pin_expand $word] }
  lappend groups [list [lindex $line 0] [lindex $line 1] $names]
}
close $config

set placed {}
foreach group $groups {
  lassign $group edge share names
  if {[dict exists $placed $edge]} { set taken [dict get $placed $edge] } else { set taken {} }
  lassign $::die_box die_x0 die_y0 die_x1 die_y1
  set length [expr {($edge in {west east}) ? $die_y1 - $die_y0 : $die_x1 - $die_x0}]
  set start [expr {($edge in {west east}) ? $die_y0 : $die_x0}]
  set want [expr {$start + $share * $length}]
  set span_length [expr {$pin_pitch * [llength $names]}]

  # nearest free stretch that holds the whole group
  set best ""
  foreach span [pin_free_spans $edge] {
    lassign $span a b
    if {$b - $a < $span_length} continue
    set centre [expr {min(max($want, $a + $span_length / 2), $b - $span_length / 2)}]
    foreach other $taken {
      lassign $other c d
      if {$centre + $span_length / 2 > $c && $centre - $span_length / 2 < $d} { set centre "" ; break }
    }
    if {$centre eq ""} continue
    if {$best eq "" || abs($centre - $want) < abs($best - $want)} { set best $centre }
  }
  if {$best eq ""} { error "pins: no free stretch on the $edge edge holds [llength $names] pins" }
  dict lappend placed $edge [list [expr {$best - $span_length / 2}] [expr {$best + $span_length / 2}]]

  # west and east run north to south, north and south run west to east
  set layer [expr {($edge in {west east}) ? $pin_layer_horizontal : $pin_layer_vertical}]
  set index 0
  foreach name $names {
    if {[get_ports -quiet $name] eq ""} { error "pins: port $name of pin_order.cfg is not in the design" }
    set offset [expr {($index + 0.5) * $pin_pitch - $span_length / 2}]
    switch $edge {
      west  { set location [list $die_x0 [expr {$best - $offset}]] }
      east  { set location [list $die_x1 [expr {$best - $offset}]] }
      south { set location [list [expr {$best + $offset}] $die_y0] }
      north { set location [list [expr {$best + $offset}] $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "pins: port [get_full_name $port] has no place in pin_order.cfg"
  }
}
