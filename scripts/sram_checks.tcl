# setup and hold at the SRAM macros' inputs of a final layout, for the run records: the worst slack of each
# check over every macro input pin, with the library check time of that path (50 ps in the views, 55 ps with the
# specification's 10% derate), at one corner and in one mode
# env: NETLIST, SPEF, CORNER (SS or FF), SDC (files of one mode), MODE (its name), MEMORY_SET, OUT
# func mode only: loaded this way the timer takes the clock gates' CLK to GCLK arcs as constant under the shift
# mode's scan_en = 1 and times no gated register or macro there, so shift-mode figures come from sign-off's reports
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
set masters [dict get $memory_set MEMORY_MASTERS]
foreach macro $masters {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design rfc_engine

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_spef $::env(SPEF)

set macro_cells {}
foreach macro $masters {
  set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name == $macro" *]]
}
if {[llength $macro_cells] == 0} {
  error "sram_checks: no macro of [join $masters {, }] in the netlist"
}

# the check time is read from the report of the worst path to the same pin, as the timer prints it
proc check_time {path side} {
  set label [expr {$side eq "min" ? "library hold time" : "library setup time"}]
  set end [get_property $path endpoint]
  sta::redirect_string_begin
  report_checks -path_delay $side -format full -digits 2 -to $end
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string first $label $line] >= 0} {
      return [expr {abs([lindex $line 0])}]
    }
  }
  error "sram_checks: no '$label' line in the report of [get_full_name [get_property $path endpoint]]"
}

set stream [open $::env(OUT) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -to $macro_cells]
  if {[llength $paths] == 0} {
    error "sram_checks: no timed path into a macro at $corner ($side)"
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $::env(MODE) $corner $check $slack \
    [check_time $path $side] $start $end]
}
close $stream
