source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# the tree builder would give the SRAMs a macro tree of their own, early against the registers:
# take their clock pins off until the register tree stands. A memory behind its own clock gate comes off at the
# gate's clock input, and the gate stays with the macro
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal] && [regexp {^ICG} [[[$term getInst] getMaster] getName]]} {
      set pin [[$term getInst] findITerm CLK]
    }
  }
  dict set sram_clocks $inst [list $pin [$pin getNet]]
  $pin disconnect
}

# the constraints set the clock-path slew limit only on a built tree; given it now, the tree builder holds every pin of
# the tree to it, the row gates' inputs too, and not only the register pins that its own options name. An outline
# can build to a tighter limit, where routes detour more than the placement's estimate allows for
set_max_transition -clock_path [expr {[info exists clock_build_slew] ? $clock_build_slew : $clock_slew_limit}] [all_clocks]

# the router's own limits on skew and slew come from its hook
set tree_options {}
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
}
# a build may bound the span of the leaves' sink clusters (um); unset, the tree builder picks its own
if {[info exists clock_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
report_cts

# each SRAM hangs on a branch of its own: a chain of the strongest tree buffer, no link longer than clock_span um,
# from beside a buffer of the register tree to the clock pin; the feeding buffer is the one whose arrival, with
# the chain's delay added, comes nearest the registers' mean, so that the SRAM is clocked with the registers
proc tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

estimate_parasitics -placement
set sram_buffer [$db findMaster [lindex $clock_buffers end]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
dict for {sram entry} $sram_clocks {
  lassign $entry sram_pin root
  set clock [[lindex [$root getBTerms] 0] getName]
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  # a memory's gate is planned as one more stage of the chain
  set gate_stages [expr {[$sram_pin getInst] ne $sram}]

  set pin_box [$sram_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach buffer [tree_buffers $root] {
    if {[string match clkbuf_sram_* [$buffer getName]]} continue
    lassign [$buffer getLocation] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set stages [expr {int(ceil($length / $clock_span)) + 1}]
    set arrival [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] + ($stages + $gate_stages) * $clock_stage_delay}]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < $best_miss} {
      lassign [list $buffer $miss $stages $length $x $y $arrival] best best_miss best_stages best_length start_x start_y best_arrival
    }
  }
  if {$best eq ""} { error "clock: no tree buffer found for [$sram getName]" }

  set net [[$best findITerm Y] getNet]
  for {set stage 0} {$stage < $best_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_${index}_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_sram_${index}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {$stage / double($best_stages - 1)}]
    $buffer setLocation [expr {round($start_x + ($pin_x - $start_x) * $share)}] [expr {round($start_y + ($pin_y - $start_y) * $share)}]
    $buffer setPlacementStatus PLACED
  }
  $sram_pin connect $net
  puts [format "clock: %s on %d buffers after %s%s, %.1f um, arrival %.1f ps planned against %.1f" [$sram getName] \
    $best_stages [$best getName] [expr {$gate_stages ? " and its gate" : ""}] $best_length $best_arrival $target]
  incr index
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_report tree_built

repair_after_tree
detailed_placement
check_placement -verbose

file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/clock_tree.odb
write_def $::env(STAGE_DIR)/clock_tree.def
spare_report clock_tree

estimate_parasitics -placement
stage_report clock_tree
report_clock_skew -scenes SS
report_clock_skew -scenes FF
report_design_area

# slew at every pin of both trees against the clock-path limit, by kind; the slow corner gives the largest
set worst {buffer 0 gate_in 0 gate_out 0 register 0 sram 0}
set over 0
foreach clock {clk hclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set terms [list $term]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set kinds {buffer buffer}
        lappend terms [$inst findITerm Y]
      } elseif {[regexp {^ICG} [$master getName]]} {
        set kinds {gate_in gate_out}
        lappend terms [$inst findITerm GCLK]
      } else {
        set kinds [expr {[$master isBlock] ? "sram" : "register"}]
      }
      if {[llength $terms] > 1} { lappend nets [[lindex $terms 1] getNet] }
      foreach one $terms kind $kinds {
        set pin [get_pins "[$inst getName]/[[$one getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        dict set worst $kind [expr {max([dict get $worst $kind], $slew)}]
        if {$slew > $::clock_slew_limit} { incr over }
      }
    }
  }
}
puts [format "clock: tree slew up to %.1f ps at buffers, %.1f at gate inputs, %.1f at gate outputs, %.1f at registers, %.1f at SRAMs; %d pins over %s ps" \
  {*}[dict values $worst] $over $::clock_slew_limit]

# scan_en keeps its buffer tree through the repairs: buffers and inverters behind the port, the enable pins they
# reach, and the largest fanout among them
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set enables 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    incr loads
    set inst [$term getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$term getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en: $buffers buffers and inverters, $enables enable pins, at most $widest loads on a net"
