source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
file mkdir $::env(STAGE_DIR)

proc is_physical {inst} {
  expr {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# starting state: places, sizes and wires of the base revision
set start_place {}
set start_master {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  dict set start_place [$inst getName] [$inst getLocation]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set start_wire {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { dict set start_wire [$net getName] [list [$wire length] [$wire count]] }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# the reserve compare feeds the allocation term, the one loop endpoint that the patch changes
proc allocation_report {stage} {
  set pins [get_pins -quiet {u_class_match.alloc_term*/D}]
  if {[llength $pins] != 1} { error "eco: [llength $pins] allocation term inputs found" }
  with_output_to_variable text { report_checks -path_delay max -scenes SS -to $pins -fields {fanout cap slew} -digits 1 }
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {$slacks eq ""} { error "eco: no allocation term slack at $stage" }
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  puts $text
  puts "eco: $stage allocation term setup SS slack $worst ps"
}

stage_report eco_start
allocation_report eco_start

# the database's netlist, for the patch script
set dump_file $::env(STAGE_DIR)/base_netlist.tsv
set dump [open $dump_file w]
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  puts $dump "I\t[$inst getName]\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump "P\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $dump "T\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $dump

set patch_file $::env(STAGE_DIR)/patch.tsv
# the patch may copy no gate of the compare tree (the row compares and the any-match tree); a build that names a
# loop's select rebuilds that endpoint's cone with the select entering at its last gate
set patch_options [list --compare-registers [join $eco_compare_registers ,]]
if {$eco_select_last ne ""} {
  lappend patch_options --select-last $eco_select_last
}
puts [exec python3 [file join [file dirname [info script]] .. scripts eco_patch.py] --base $dump_file \
  --netlist $::env(ECO_NETLIST) --top $::env(TOP) {*}$patch_options --out $patch_file]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# patch: new cells and registers, then the changed endpoints
proc patch_net {reference} {
  set block [ord::get_db_block]
  regexp {^(old|new):(.*)$} $reference -> kind name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind eq "old"} { error "eco: net $name is not in the database" }
    set net [odb::dbNet_create $block $name]
  }
  lappend ::touched_nets [$net getName]
  return $net
}

set touched_nets {}
set added {}
set registers {}
set register_source {}
set cut_nets {}
set patch [open $patch_file]
foreach line [split [string trim [read $patch]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco: cannot create $name as $master" }
      lappend added $inst
    }
    register {
      lassign $fields - name master net source
      dict set register_source $name $source
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} { error "eco: cannot create register $name as $master" }
      [$inst findITerm QN] connect [patch_net new:$net]
      lappend added $inst
      lappend registers $inst
    }
    connect - register_input {
      lassign $fields - name pin reference
      [[$block findInst $name] findITerm $pin] connect [patch_net $reference]
    }
    rewire {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      lappend cut_nets [[$iterm getNet] getName]
      lappend touched_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $reference]
    }
    rewire_port {
      lassign $fields - name reference
      set bterm [$block findBTerm $name]
      lappend cut_nets [[$bterm getNet] getName]
      lappend touched_nets [[$bterm getNet] getName]
      $bterm disconnect
      $bterm connect [patch_net $reference]
    }
    default { error "eco: cannot read the patch line '$line'" }
  }
}
close $patch

# cells whose outputs now drive nothing, back from each cut net
set removed 0
set sequential {^(SDF|DFF|ICG|fakeram|TIE)}
while {[llength $cut_nets]} {
  set net [$block findNet [lindex $cut_nets 0]]
  set cut_nets [lrange $cut_nets 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "" || [regexp $sequential [[$driver getMaster] getName]]} continue
  if {[string match spare_* [$driver getName]]} continue
  set inputs {}
  set outputs {}
  set live 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    } elseif {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
      set live 1
    } else {
      lappend outputs $other
    }
  }
  if {$live} continue
  odb::dbInst_destroy $driver
  foreach output $outputs { odb::dbNet_destroy $output }
  incr removed
  set cut_nets [concat $cut_nets $inputs]
  lappend touched_nets {*}$inputs
}

# each new cell goes to the mean of the cells it is wired to, its loads counted twice
set place {}
foreach inst $added { dict set place [$inst getName] {} }
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set weight [expr {[$iterm isOutputSignal] ? 2 : 1}]
        if {[dict exists $place [$neighbour getName]]} {
          set where [dict get $place [$neighbour getName]]
          if {$where eq {}} continue
        } else {
          set where [center $neighbour]
        }
        for {set k 0} {$k < $weight} {incr k} {
          lappend xs [lindex $where 0]
          lappend ys [lindex $where 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# chain 7, traced from scan_in[7]: the fabric flops, in their shift order
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {[llength $chain] < 100000} {
    set next ""
    set frontier [list $net]
    while {$next eq "" && [llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { set next $inst; break }
        # the repair may put a buffer or a pair of inverters on a scan net
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && $pin eq "A"} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return $chain
}
set fabric_chain [chain_flops 7]
if {![llength $fabric_chain]} { error "eco: chain 7 was not traced" }
set fabric_flops [lmap inst $fabric_chain { if {[string match spare_* [$inst getName]]} continue; set inst }]

proc nearest {where insts} {
  set best ""
  foreach inst $insts {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $where 0]) + abs($y - [lindex $where 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# the clock gate that a clock pin sits behind, through buffers, or "" for a free-running leaf
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [string map {\\ {}} [$inst getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# a new flop joins the leaf that its register's gate gives in the patched synthesis: the leaf of the nearest
# flop behind the same gate, or of the nearest free-running fabric flop when the register is ungated
set leaf_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [string match spare_* [$inst getName]]} continue
  dict lappend leaf_flops [clock_gate_of [$inst findITerm CLK]] $inst
}

# scan enable from the nearest fabric flop, and a place in chain 7 just ahead of it, so that the chain's last flop stays
foreach inst $registers {
  set source [dict get $register_source [$inst getName]]
  set where [dict get $place [$inst getName]]
  if {[string match gate:* $source]} {
    set gate [string range $source 5 end]
    if {![dict exists $leaf_flops $gate]} { error "eco: no flop of the base is behind $gate" }
    set leaf [nearest $where [dict get $leaf_flops $gate]]
  } else {
    set free [lmap flop $fabric_flops { if {[clock_gate_of [$flop findITerm CLK]] ne ""} continue; set flop }]
    set leaf [nearest $where $free]
  }
  set neighbour [nearest $where $fabric_flops]
  set leaf_net [[$leaf findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf_net
  lappend touched_nets [$leaf_net getName]
  set net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  lappend touched_nets [$net getName]
  if {[scan_root_clock [$inst findITerm CLK]] ne "hclk"} { error "eco: [$inst getName] is not on an hclk leaf" }
  if {[clock_gate_of [$inst findITerm CLK]] ne [string map {gate: {}} [regsub {^port:.*} $source {}]]} {
    error "eco: [$inst getName] is on the wrong leaf"
  }
  set shift_in [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend touched_nets [$shift_in getName]
  puts "eco: [$inst getName] on clock net [[[$inst findITerm CLK] getNet] getName] ($source), ahead of [$neighbour getName] in chain 7"
}

# room for cells that changed: the fill within 2 um and 2 rows of each goes, every other cell is locked
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc place_changed {insts} {
  set block [ord::get_db_block]
  set bin [[ord::get_db_tech] getDbUnitsPerMicron]
  set clear {}
  set changed {}
  foreach inst $insts {
    dict set changed [$inst getName] 1
    lassign [center $inst] x y
    for {set row [expr {$y / $::row_height - 2}]} {$row <= $y / $::row_height + 2} {incr row} {
      for {set column [expr {$x / $bin - 2}]} {$column <= $x / $bin + 2} {incr column} {
        dict set clear $row,$column 1
      }
    }
  }
  set cleared 0
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set row [expr {([$box yMin] + [$box yMax]) / 2 / $::row_height}]
      if {[dict exists $clear $row,[expr {[$box xMin] / $bin}]] || [dict exists $clear $row,[expr {[$box xMax] / $bin}]]} {
        odb::dbInst_destroy $inst
        incr cleared
        continue
      }
    }
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst previous} $status { $inst setPlacementStatus $previous }
  check_placement -verbose
  return $cleared
}

# cells that are new, resized or moved since the start, and the wires of their nets and of the touched nets
proc changed_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set name [$inst getName]
    if {![dict exists $::start_place $name] || [$inst getLocation] ne [dict get $::start_place $name] ||
        [[$inst getMaster] getName] ne [dict get $::start_master $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc take_up_wires {} {
  set block [ord::get_db_block]
  set names $::touched_nets
  foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
  }
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc worst_slack {corner delay} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format slack_only }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)$} [string trim $line] -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} { error "eco: no slack found at $corner" }
  return $worst
}


foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set fill_removed [place_changed $added]
set destroyed [take_up_wires]
puts "eco: patch of [llength $added] cells placed, $removed dead cells removed, $fill_removed fill cells cleared, $destroyed wires taken up"
global_route -end_incremental -verbose
estimate_parasitics -global_routing
stage_report eco_placed
allocation_report eco_placed

# a build that holds its ECO revision's loop to a margin of its own repairs the allocation term, the loop
# endpoint that the patch changes, to it, by a setup uncertainty on its clock pin for the repair alone
set loop_clock_pins {}
if {$eco_loop_margin > $eco_setup_margin} {
  set loop_clock_pins [get_pins u_class_match.alloc_term*/CLK]
  set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $eco_loop_margin - $eco_setup_margin}] $loop_clock_pins
}

# repair where the patch misses, on the failing paths alone (-few_cells) and with the clock tree left as it is;
# a hold margin just under zero keeps the repair from padding ends that meet
set setup_worst [worst_slack SS max]
set hold_worst [worst_slack FF min]
if {$setup_worst < 0 || $hold_worst < 0} {
  global_route -start_incremental
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_last_gasp -skip_cell_moves
  }
  if {[llength $loop_clock_pins]} {
    unset_clock_uncertainty -setup $loop_clock_pins
  }
  if {$hold_worst < 0} {
    repair_timing -hold -hold_margin -0.001 -skip_cell_moves
  }

  # the clock tree is frozen: a tree buffer that the repair shoved aside goes back to its place, and the cells
  # that took its room settle round it
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name] || [$inst getLocation] eq [dict get $start_place $name]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    $inst setLocation {*}[dict get $start_place $name]
    puts "eco: $name of the clock tree back at its place"
  }
  set changed [changed_cells]
  set fill_removed [expr {$fill_removed + [place_changed $changed]}]
  set destroyed [take_up_wires]
  puts "eco: repair leaves [llength $changed] cells new, resized or moved, $destroyed wires taken up"
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  stage_report eco_repaired
  allocation_report eco_repaired
} elseif {[llength $loop_clock_pins]} {
  unset_clock_uncertainty -setup $loop_clock_pins
}

# the patched netlist, placed and repaired, is proved equivalent to the patched RTL before any wire is routed; the
# proof's command comes from the tool hook, and a missing hook or any answer but a proof stops the stage
if {![info exists ::env(ECO_EQUIVALENCE)] || $::env(ECO_EQUIVALENCE) eq ""} {
  error "eco: no equivalence check before routing (ECO_EQUIVALENCE is not set)"
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::env(STAGE_DIR)/eco_placed.v
if {[catch {exec {*}$::env(ECO_EQUIVALENCE) $::env(STAGE_DIR)/eco_placed.v $::env(STAGE_DIR)/equivalence} result]} {
  puts $result
  error "eco: the placed patched netlist is not proved equivalent to the patched RTL"
}
puts $result
puts "eco: placed patched netlist proved equivalent to the patched RTL before routing"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# the router's own check, afresh, as at the base revision's detailed routing
detailed_route -check_only -output_drc $::env(STAGE_DIR)/route_check.rpt
set report [open $::env(STAGE_DIR)/route_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route: route_check.rpt is not empty, but no violation was read from it" }
set antennas [check_antennas]
set wiring [check_wiring]
puts "route: $violations violations, $antennas antenna violations, $wiring wiring faults"

# fill the gaps that the new cells left; the base revision's fill keeps its names and places
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

set moved 0
set resized 0
set added_count 0
foreach inst [changed_cells] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} {
    incr added_count
    continue
  }
  if {[$inst getLocation] ne [dict get $start_place $name]} { incr moved }
  if {[[$inst getMaster] getName] ne [dict get $start_master $name]} { incr resized }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}]
  set name [$net getName]
  if {![dict exists $start_wire $name] || [dict get $start_wire $name] ne $now} { incr rerouted }
}

write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $::env(STAGE_DIR)/$::env(TOP).v
spare_report eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report eco
allocation_report eco
puts "eco: $added_count cells added, $removed removed, $resized resized, $moved moved, $rerouted nets rerouted"

if {$violations || $antennas || $wiring} {
  error "route: the routed design is not clean"
}
