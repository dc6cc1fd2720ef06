set views $::env(VIEWS)
set top $::env(TOP)
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_FF.spef
set ::clock_tree_built 1
read_sdc $views/${top}_func.sdc

report_worst_slack -min -digits 2

# launch: the early clock arrival at the reference pin of the input constraints
with_output_to_variable text { report_checks -path_delay min -from [get_ports lookup_valid] -digits 2 }
if {![regexp {\s(\S+)\s+\S+\s+clock network delay \(propagated\)} $text -> launch]} {
  error "no launch found in the path from lookup_valid"
}
puts "launch: $launch"

set out [open $::env(OUT)/flat.tsv w]
puts $out "port\tslack_ps\tendpoint\tnet_fF"
foreach port [get_ports {lookup_valid lookup_key[*] lookup_tag[*]}] {
  set name [get_full_name $port]
  set path [find_timing_paths -from $port -path_delay min]
  set capacitance [expr {[[get_nets $name] capacitance [sta::cmd_scene] max] * 1e15}]
  puts $out [format "%s\t%.2f\t%s\t%.2f" $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] $capacitance]
}
close $out
