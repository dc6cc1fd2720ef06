# 1 GHz grade: choices on top of the release settings
