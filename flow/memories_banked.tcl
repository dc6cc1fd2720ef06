# banked memories: choices on top of the release settings
set macro_script macros_banked.tcl

# macro columns: banks of one table one grid step apart
set bank_gap 2.16

# the ECO's allocation term: its cone is rebuilt with the loop's select (taken, the input of taken_last's reset
# gate) entering at its last gate, so no repair margin of its own is needed (see the specification's banked ECO cone)
set eco_select_last u_class_match.alloc_term:u_class_match.taken_last

# the tree builder's leaf clusters are bounded to 70 um: with its own choice the 64 row subtrees came out two and
# three levels deep and the root was padded to balance them (see the specification's banked clock tree)
set clock_cluster_diameter 70
# the hclk to clk crossing is repaired to 160 ps at the base, so that the ECO's loads on the held command fields
# (about 55 ps) leave it above the floor (see the specification's banked crossing)
set crossing_margin 160
