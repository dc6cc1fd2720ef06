# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^DFF} $cell] && ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
      error "scan: $cell has no scan twin ([$inst getName])"
    }
    if {![info exists size]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    unset size
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_root_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# first stage of a two-flop synchronizer: the sync_2ff register stage1, or any flop whose D
# comes straight from a flop of the other clock
proc scan_sync_first_stages {flops domain} {
  set first {}
  foreach inst $flops {
    if {[regexp {\.stage1(\[|$|\$)} [string map {\\ ""} [$inst getName]]]} {
      lappend first $inst
      continue
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set source [$term getInst]
      if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        lappend first $inst
      }
    }
  }
  return $first
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# order flops in a U: north along the west half, south along the east half, so that
# both ends of a chain lie near the south edge where its ports are
proc scan_order {flops band} {
  set xs [lsort -real [lmap inst $flops { lindex [$inst getLocation] 0 }]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$x < $split} {
      lappend west [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } else {
      lappend east [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $west]] { lappend order [lindex $item 2] }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $east]] { lappend order [lindex $item 2] }
  return $order
}

proc scan_stitch {core_chains} {
  set block [ord::get_db_block]
  set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  set domain {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock [scan_root_clock [$inst findITerm CLK]]
    if {$clock ni {clk hclk}} {
      error "scan: [$inst getName] is clocked from '$clock', not clk or hclk"
    }
    dict set domain $inst $clock
    lappend flops $inst
  }
  set sync_first [scan_sync_first_stages $flops $domain]

  set core {}
  set fabric {}
  foreach inst $flops {
    if {[dict get $domain $inst] eq "clk"} { lappend core $inst } else { lappend fabric $inst }
  }

  # chains 0 to 6 take vertical stripes of core flops, west to east; chain 7 takes every fabric flop
  set core [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $core]
  set chains {}
  set per_chain [expr {([llength $core] + $core_chains - 1) / $core_chains}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [scan_order [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] $band]
  }
  lappend chains [scan_order $fabric $band]

  set index 0
  foreach chain $chains {
    # a chain must not end on a synchronizer's first stage: move the nearest plain flop to the end
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {[lindex $chain $last] ni $sync_first} break
    }
    if {$last < 0} { error "scan: chain $index holds only synchronizer first stages" }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $net
      set net [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      if {[llength [$old getBTerms]] == 0} {
        set terms [$old getITerms]
        if {[llength $terms] == 1 && [regexp {^TIE} [[[[lindex $terms 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $terms 0] getInst]
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
      }
    }
    $scan_out connect $net
    puts "scan: chain $index has [llength $chain] flops, [dict get $domain [lindex $chain 0]] clock"
    incr index
  }
}
