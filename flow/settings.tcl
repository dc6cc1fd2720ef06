# floorplan
set utilization 0.47
set aspect_ratio 2.0
set core_margin 2.16
set macro_halo 2.0
# rows (0.27 um) and the M4 tracks of the macro pins (0.048 um) meet every 2.16 um
set macro_step 2.16

# macro columns, west to east (um)
set p0_gap 2.0
set p1_gap 6.0
set west_channel 24.0
set p2_p3_channel 18.0
set east_strip 9.0
set bitmap_gap 24.0
set macro_script macros.tcl

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch 0.192

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_pitch 0.54
set m5_pitch 5.4
set m5_width 0.216
set m6_pitch 5.4
set mesh_pitch 21.6
set bridge_pitch 10.8
set mesh_width 1.6
set mesh_offset 2.0
# the M8 and M9 track pitch
set mesh_grid 0.08

# placement
set place_density 0.60
set tap_distance 25

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_slew_aim 45
set clock_skew_limit 20
set clock_span 30
set clock_stage_delay 26

# repair after the tree and after global routing
set setup_margin 40
set hold_margin 15

# repair of the ECO's own paths on the routed database
set eco_setup_margin 10

# global routing
set route_adjustment 0.25
set congestion_layers {M5 M6 M7}

# fill
# each threshold flavour has its own, which the filler matches to the cells beside a gap
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
