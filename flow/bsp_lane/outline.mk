# Lane outline, shared with the top's floorplan
# Core 121.068 x 60.48 um (224 rows of 2242 sites) holds the synthesized 3,719 um2, 334 um2 of scan twins and
# 12% for tree and repair at 62%. The die adds 1.08 um on each side.
export LANE_WIDTH  = 123.228
export LANE_HEIGHT = 62.64
