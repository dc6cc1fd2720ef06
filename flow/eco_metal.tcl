source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $::env(STAGE_DIR)

# the database's netlist with cell places, for the mapping script
set dump_file $::env(STAGE_DIR)/base_netlist.tsv
set dump [open $dump_file w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  lassign [$inst getLocation] x y
  puts $dump "I\t[$inst getName]\t$master\t$x\t$y"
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

set map_file $::env(STAGE_DIR)/map.tsv
puts [exec python3 [file join [file dirname [info script]] .. scripts metal_map.py] --base $dump_file \
  --netlist $::env(ECO_NETLIST) --top $::env(TOP) --spares $::env(SPARE_TABLE) --out $map_file]

# nets named in the map; a new one is made on first use
proc map_net {reference} {
  set block [ord::get_db_block]
  regexp {^(old|new|register):(.*)$} $reference -> kind name
  switch $kind {
    old {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "metal: net $name is not in the database" }
    }
    register {
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

# a used spare leaves its island's tie cell, which is rerouted with it
proc take_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} { error "metal: $name is not a spare cell" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![string match spare_*_low [$net getName]]} continue
    dict set ::touched [$net getName] 1
    $net setDoNotTouch 0
    $iterm disconnect
  }
  return $inst
}

set touched {}
set used 0
set map [open $map_file]
foreach line [split [string trim [read $map]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    flop {
      lassign $fields - name register reference
      set inst [take_spare $name]
      [$inst findITerm D] connect [map_net $reference]
      map_net register:$name
      incr used
    }
    gate {
      take_spare [lindex $fields 1]
      incr used
    }
    connect - output {
      lassign $fields - name pin reference
      [[$block findInst $name] findITerm $pin] connect [map_net $reference]
    }
    rewire {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [map_net $reference]
    }
    default { error "metal: cannot read the map line '$line'" }
  }
}
close $map
spare_report metal_edit

# the changed nets lose their wires; every other wire stays as the base has it
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { error "metal: clock net $name would change" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $::env(STAGE_DIR)/changed_nets.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
write_def $::env(STAGE_DIR)/edited.def
puts "metal: $used spare cells used, [dict size $touched] nets to route"
