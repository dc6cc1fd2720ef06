# worst paths by group of a final layout, for the run records
# env: NETLIST, SPEF, CORNER (SS or FF), SDC (files of one mode), OUT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)

foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
source [file join [file dirname [info script]] .. flow memories.tcl]
foreach macro [dict get $memory_set MEMORY_MASTERS] {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design rfc_engine

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

# groups: name, then the report_checks arguments that select them
set macro_cells {}
foreach macro [dict get $memory_set MEMORY_MASTERS] {
  set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name == $macro" *]]
}
set groups [list \
  "class-match loop" [list -to [get_pins -quiet {u_class_match.g_row*u_icg/ENA u_class_match.alloc_term*/D u_class_match.first_free*/D u_class_match.second_free*/D}]] \
  "row gate enables" [list -to [get_pins -quiet {u_class_match.g_row*u_icg/ENA}]] \
  "SRAM read chain" [list -from $macro_cells] \
  "SRAM inputs" [list -to $macro_cells] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]] \
  "hclk to clk" [list -from [get_clocks hclk] -to [get_clocks clk]] \
  "clk to hclk" [list -from [get_clocks clk] -to [get_clocks hclk]] \
  "all" {}]

# banked tables: the phase-2 bank gates, enabled from the phase-1 read, and the depth select registers
if {"fakeram7_128x64" in [dict get $memory_set MEMORY_MASTERS]} {
  set groups [linsert $groups 8 \
    "p2_table bank-gate enables" [list -to [get_pins -quiet {p2_table.u_cg_d*u_icg/ENA}]] \
    "select registers" [list -to [get_pins -quiet {*depth_select*/D}]]]
}

# hold is false between the clocks, so the crossings have setup only
set side [expr {$corner eq "FF" ? "min" : "max"}]
if {$side eq "min"} {
  set groups [lreplace $groups end-5 end-2]
}
set stream [open $::env(OUT) w]
foreach {name selection} $groups {
  if {[llength $selection] && [llength [lindex $selection end]] == 0} {
    error "report_paths: group '$name' selects nothing"
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$selection]
  if {[llength $paths] == 0} {
    error "report_paths: group '$name' has no timed path at $corner"
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $stream [format "%s\t%s\t%s\t%.1f\t%s\t%s" $corner $side $name $slack $start $end]
}
close $stream
