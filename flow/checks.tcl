source [file join [file dirname [info script]] setup.tcl]

set failures {}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# constraints: every name matches, and every endpoint is timed
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} { lappend failures "sdc: $line" }
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} { lappend failures "check_setup: $line" }
}

# macros: placed and fixed, inside the core, on the row grid, apart from each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set boxes {}
set masters {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend masters [[$inst getMaster] getName]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the row grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
        [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# macros: as many of each master as the memory set gives
set macro_total 0
dict for {master count} $memory_counts {
  set found [llength [lsearch -all -exact $masters $master]]
  if {$found != $count} { lappend failures "$found macros of $master, $count expected" }
  incr macro_total $count
}
if {[llength $boxes] / 2 != $macro_total} { lappend failures "[expr {[llength $boxes] / 2}] macros, $macro_total expected" }

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
    }
  }
}
# cells are not yet on their rows here, so the grid is judged with the fixed macros and taps alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "supply: $net: $message" }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
  puts "checks: [llength $failures] failures"
  exit 1
}
puts "checks: constraints, macros and supplies pass"
