# Lane outline, shared with the top's floorplan
# Core 128.736 x 64.53 um (239 rows of 2384 sites) holds the synthesized 4,220 um2, 378 um2 of scan twins
# (5,180 flops at 0.073 um2 each) and 12% for tree and repair at 62%. The die adds 1.08 um on each side.
export LANE_WIDTH  = 130.896
export LANE_HEIGHT = 66.69
