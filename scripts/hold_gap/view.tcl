set views $::env(VIEWS)
set top $::env(TOP)
source [file join [file dirname [info script]] libraries.tcl]
read_liberty $views/${top}_func_FF.lib
read_verilog $::env(OUT)/chip.v
link_design chip

# the reference pins lie inside the block, which the view hides, so they are taken out and the key inputs
# launch from the clock port at the flat run's early arrival at that pin
set stream [open $views/${top}_func.sdc]
set text [read $stream]
close $stream
set count [regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
if {$count != 2 || [string match *reference_pin* $text]} {
  error "expected two reference pins in the constraints, removed $count"
}
set sdc $::env(OUT)/chip_func.sdc
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $sdc
set key_ports [get_ports {lookup_valid lookup_key[*] lookup_tag[*]}]
set_input_delay -clock clk -min $::env(LAUNCH) $key_ports

set out [open $::env(OUT)/view.tsv w]
puts $out "port\tslack_ps\tendpoint"
foreach port $key_ports {
  set path [find_timing_paths -from $port -path_delay min]
  puts $out [format "%s\t%.2f\t%s" [get_full_name $port] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
