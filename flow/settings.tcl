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
set m6_pitch 5.4
set mesh_pitch 21.6

# placement
set place_density 0.60
set tap_distance 25
