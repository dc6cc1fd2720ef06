# timing of a stage: setup at the slow corner, hold at the fast one, clocks at the slow one
proc stage_report {stage} {
  foreach {corner delay name} {SS max setup FF min hold} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format slack_only }
    set worst ""
    foreach line [split $text "\n"] {
      if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} { error "report: no $name slack found at $corner" }
    puts "timing: $stage $name $corner worst slack $worst ps"
  }
  with_output_to_variable text { report_tns -max -digits 1 }
  puts "timing: $stage setup tns [lindex $text end] ps"
  with_output_to_variable text { report_tns -min -digits 1 }
  puts "timing: $stage hold tns [lindex $text end] ps"
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return

  # latency and slew at register clock pins, row-gated and free apart
  foreach clock {clk hclk} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[get_property [get_property $pin instance] ref_name] in $::macros} {
        set group sram
      } elseif {[string match {u_class_match.g_row*} $name]} {
        set group row
      } else {
        set group free
      }
      dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
    if {$clock eq "clk"} {
      foreach pin [get_pins -quiet u_class_match.g_row*.u_gate.*/CLK] {
        dict lappend groups gate [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
      }
    }
    dict for {group values} $groups {
      set arrivals [lmap value $values { lindex $value 0 }]
      set slews [lmap value $values { lindex $value 1 }]
      puts [format "clock: %s %s %s registers %d, latency %.1f to %.1f ps (mean %.1f), slew up to %.1f ps" $stage $clock \
        $group [llength $values] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$slews]]
    }
  }
}

# every island keeps its cells, masters, places and fixed status from the spares stage on
proc spare_report {stage} {
  set block [ord::get_db_block]
  set table [open $::env(SPARE_TABLE)]
  set islands {}
  set faults {}
  while {[gets $table line] >= 0} {
    lassign $line index role name master x y orient clock
    dict incr islands $index
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is [[$inst getMaster] getName], not $master" }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus]" }
  }
  close $table
  set broken [llength [lmap {index count} $islands { if {$count == 15} continue; set index }]]
  set extra 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr extra }
  }
  set extra [expr {$extra - [tcl::mathop::+ {*}[dict values $islands]]}]
  if {[llength $faults] || $broken || $extra} {
    puts "spares: $stage [join [lrange $faults 0 9] {, }]"
    error "spares: $stage [llength $faults] island cells changed, $broken islands not of 15 cells, $extra cells named spare_ beyond the islands"
  }
  puts "spares: $stage [dict size $islands] islands of 15 cells each, masters, places and fixed status kept"
}
