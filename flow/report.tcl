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
