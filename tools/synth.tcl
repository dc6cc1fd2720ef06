set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

# slow corner, LVT and RVT ahead of SLVT; the standard cells come first because they set ps and fF
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# every flop must have a scan twin with the same pins: DFFHQN becomes SDFH after the floorplan
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
  DHLx* DLLx* SDFH* SDFL*]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_rtl -top $top {*}$::env(RTL_FILES)

foreach sdc $::env(SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
