source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] memories.tcl]

# a speed grade's own choices on top of the release settings
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# an outline's own choices on top of those
if {[info exists ::env(OUTLINE_SETTINGS)] && $::env(OUTLINE_SETTINGS) ne ""} {
  source $::env(OUTLINE_SETTINGS)
}

# a memory set's own choices on top of those
if {[dict get $memory_set MEMORY_SETTINGS] ne ""} {
  source [dict get $memory_set MEMORY_SETTINGS]
}

set platform $::env(FLOW_HOME)/platforms/asap7
set macros [dict get $memory_set MEMORY_MASTERS]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# the slow corner alone up to placement; the tree and later stages add the fast one for hold
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$lib
    }
  }
  # the SRAM views are typical only and serve every corner
  foreach macro $macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

switch [file extension $::env(STAGE_INPUT)] {
  .v {
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(TOP)
  }
  .def {
    read_def $::env(STAGE_INPUT)
  }
  default {
    read_db $::env(STAGE_INPUT)
  }
}

# scan_en is held by case analysis at sign-off; layout leaves it free and timed,
# so that repair gives it a buffer tree and the scan paths get hold repair
proc read_constraints {} {
  set messages ""
  foreach sdc $::env(SDC) {
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    append messages $text
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk [expr {0.3 * [get_property [get_clocks clk] period]}] [get_ports scan_en]
  return $messages
}
set sdc_messages [read_constraints]
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFL*}

# setup and hold repair after the tree. With the common margin alone the repair sizes the loop's free-row chain
# down to RVT whenever the tree leaves it above that margin, which lost 100 ps in run 010, so the loop's endpoints
# carry extra setup uncertainty on their clock pins during the repair. On a row gate it also reaches the row's
# flip-flops, whose data paths have several hundred ps in hand.
#
# A build may also hold the hclk to clk crossing to a margin of its own (crossing_margin, 0 leaves it at the common
# one): the crossing's bound is tightened by the difference for the repair alone and put back after it.
proc repair_after_tree {} {
  global setup_margin hold_margin loop_margin clk_setup_uncertainty crossing_margin
  set loop_clock_pins {}
  if {$loop_margin > $setup_margin} {
    set loop_clock_pins [get_pins {u_class_match.g_row*u_icg/CLK u_class_match.alloc_term*/CLK
      u_class_match.first_free*/CLK u_class_match.second_free*/CLK}]
    set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $loop_margin - $setup_margin}] $loop_clock_pins
  }
  set crossing_bound [get_property [get_clocks clk] period]
  if {$crossing_margin > $setup_margin} {
    set_max_delay [expr {$crossing_bound - ($crossing_margin - $setup_margin)}] -ignore_clock_latency \
      -from [get_clocks hclk] -to [get_clocks clk]
  }
  repair_timing -setup -setup_margin $setup_margin
  if {$crossing_margin > $setup_margin} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  }
  repair_timing -hold -hold_margin $hold_margin
  if {[llength $loop_clock_pins]} {
    unset_clock_uncertainty -setup $loop_clock_pins
  }
}
