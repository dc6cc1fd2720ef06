# compact outline: 339 rows and a 2:1 core, a die of 17,960 um2 with the release's margins
set outline_rows 339
set macro_script macros_compact.tcl

# macro columns, west to east, between macro edges (um); back-to-back macros share their halos
set west_channel 10.0
set back_gap 4.0
set p2_p3_channel 12.0
set east_strip 4.5

# power grid
set bridge_pitch 7.2

# placement
set place_density 0.72

# clock tree: built to 50 ps where the constraints allow 60, since a row gate's clock that reaches rows on both
# sides of the phase-1 column routes over the macros longer than placement estimates (60.7 ps at sign-off when
# built to 60)
set clock_build_slew 50

# repair: detailed routing round the denser placement took 7 ps more hold margin than on the release die, and
# the ECO's repair keeps 40 ps on the allocator, as the 1 GHz grade does
set hold_margin 20
set eco_setup_margin 40

# the release 1.3 figure here is +96.9 ps; at a margin of 70 the repair left the walk's phase-3 result, a chain of
# 21 AND gates on the denser middle, at +84.7 ps in the flow's estimate and +93.1 ps at sign-off, so it holds 90
set setup_margin 90

# planned utilization (cells, taps and macros over the core) at the floorplan, which the floorplan check holds
# the placement to, and after the tree, hold and repair buffers, which the target check holds the final layout to
set utilization 0.67
set final_utilization 0.73
