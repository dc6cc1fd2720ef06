# 1 GHz grade: choices on top of the release settings
set bridge_pitch 7.2
set hold_margin 20
set eco_setup_margin 40
