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

# repair after the tree and after global routing; the repair stops at its own estimate, which the walk's vector
# paths left 25 to 45 ps above the margin at sign-off, so 60 keeps each build above its release 1.3 figure
set setup_margin 60
set hold_margin 15

# the class-match loop's endpoints are repaired to a margin of their own (0 leaves them at the common one),
# against the constraints' setup uncertainty of clk
set loop_margin 150
set clk_setup_uncertainty 35
# the hclk to clk crossing's endpoints are repaired to a margin of their own (0 leaves them at the common one)
set crossing_margin 0

# repair of the ECO's own paths on the routed database; the loop's endpoints keep the common margin unless a
# build sets one of its own above it
set eco_setup_margin 10
set eco_loop_margin 0
# the registers whose functions alone form the compare tree, which the ECO's patch may not copy, and a loop
# endpoint whose cone the patch rebuilds with the loop's select last (ENDPOINT:REGISTER, empty for none)
set eco_compare_registers {u_class_match.g_row[ u_class_match.cand_bitmap[}
set eco_select_last ""

# global routing
set route_adjustment 0.25
set congestion_layers {M5 M6 M7}

# fill
# each threshold flavour has its own, which the filler matches to the cells beside a gap
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# spare cells: one island of unloaded R cells in the sizes that the flow allows, in two rows, lower row first
set spare_kit {
  ff SDFHx1 xor XOR2x1 ao22 AO22x1 aoi21 AOI21x1 tie TIELOx1
  inv0 INVx1 inv1 INVx1 buf BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 and AND2x2 or OR2x2 oai21 OAI21x1
}
set spare_lower_row {ff xor ao22 aoi21 tie}
# registers of the fabric side, the command handshake, the update sequencer and the allocator need an island nearer
set spare_near_units {u_ahb_slave. u_cmd_sync. u_update_seq. u_class_match.first_free u_class_match.second_free
  u_class_match.alloc_term u_class_match.free_count}
set spare_near 15.0
set spare_far 30.0
# registers move by a few um in legalization and repair after the islands are placed, so places are chosen for
# reaches this much shorter
set spare_margin 3.0
set spare_settle_margin 2.0
set spare_fabric_islands 4
# island places: every 1.08 um along a row pair, every second row
set spare_step_x 1.08
set spare_step_rows 2
