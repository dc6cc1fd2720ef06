source [file join [file dirname [info script]] setup.tcl]

# static drop of the placed design at the typical corner, fed from the M9 supply pins; the platform gives M8 and M9
# no resistance, so they take M7's, which the mesh straps match in thickness class
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.25311E-02 -capacitance 1.47030E-01
}
set_layer_rc -via V8 -resistance 6.30E-03
set_layer_rc -via V9 -resistance 6.30E-03

set_power_activity -input -activity 0.2
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set file $::env(STAGE_DIR)/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $file
  set worst ""
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} { set worst $drop; set place "$instance $layer ($x, $y)" }
  }
  close $stream
  if {$worst eq ""} { error "ir_estimate: no node voltages for $net" }
  puts [format "ir_estimate: %s worst drop %.2f mV (%.3f%%) at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.7}] $place]
}
