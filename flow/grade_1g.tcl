# 1 GHz grade: choices on top of the release settings
set bridge_pitch 7.2
