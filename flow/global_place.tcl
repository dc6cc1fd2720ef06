source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

global_placement -timing_driven -density $place_density

# chains follow the placement: stitch them by location, then let the placer settle the new nets
scan_stitch 7
global_placement -timing_driven -incremental -density $place_density

file mkdir $::env(STAGE_DIR)
write_db $::env(STAGE_DIR)/global_place.odb
write_def $::env(STAGE_DIR)/global_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(STAGE_DIR)/global_place.v
