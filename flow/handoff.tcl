source [file join [file dirname [info script]] setup.tcl]

set output_dir $::env(STAGE_DIR)
file mkdir $output_dir

if {$::env(HANDOFF_VIEW) eq "abstract"} {
  # abstract: pins, and every layer that the block uses blocked over the whole outline
  set lef $output_dir/$::env(TOP).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # the M9 obstruction is dropped, because it would cover the supply pins that the chip's straps land on;
  # signals stop at M7, so M9 holds nothing but those pins
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set kept {}
  set blocked {}
  set in_obstruction 0
  set skip 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M9"}]
      if {!$skip} { lappend blocked $layer }
    }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    }
    if {!$skip} { lappend kept $line }
  }
  set stream [open $lef w]
  puts $stream [join $kept "\n"]
  close $stream

  set supply_layers {}
  foreach net {VDD VSS} {
    foreach pin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  puts "handoff: $lef, supply pins on [lsort -unique $supply_layers], obstructions on [join $blocked { }]"
} else {
  set corner $::env(CORNERS)
  if {[llength $corner] != 1} { error "handoff: a timing view takes one corner a session, not $corner" }

  # the constraints again as sign-off reads them: clocks propagated, scan_en held at its mode's value
  set ::clock_tree_built 1
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }

  # the platform's rules hold one RC model, which serves every corner
  set spef $output_dir/$::env(TOP)_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    puts "handoff: $corner [string trim $text] ps"
  }

  set lib $output_dir/$::env(TOP)_$corner.lib
  write_timing_model -library_name $::env(TOP)_$corner $lib
  puts "handoff: $spef, $lib"
}
