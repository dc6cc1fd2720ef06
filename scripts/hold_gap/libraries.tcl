set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                    OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                    SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}

source [file join [file dirname [info script]] .. .. flow memories.tcl]
foreach macro [dict get $memory_set MEMORY_MASTERS] {
  read_liberty $lib_dir/$macro.lib
}
