# Lane outline, shared with the top's floorplan
# Core 126.36 x 63.18 um (234 rows of 2340 sites) holds run 007's 4,948.6 um2 of placed and routed cells at
# 62%, about 2:1. The die adds 1.08 um on each side.
export LANE_WIDTH  = 128.52
export LANE_HEIGHT = 65.34
