# Lane outline, shared with the top's floorplan
# Core 111.78 x 55.89 um (207 rows of 2070 sites) holds the synthesized 3,215 um2, 245 um2 of scan twins and
# 12% for tree and repair at 62%. The die adds 1.08 um on each side.
export LANE_WIDTH  = 113.94
export LANE_HEIGHT = 58.05
