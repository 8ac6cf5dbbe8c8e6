# Lane outline, shared with the top's floorplan
# The die, 128.52 x 65.34 um (8,397.5 um2), was sized for run 007's 4,948.6 um2 of placed and routed cells at
# 62% of a core 1.08 um inside it. That sum left out the well taps, which took the core to 62.4%. The core
# now sits 0.81 um inside the same die (236 rows of 2350 sites, 126.90 x 63.72 um), so that cells and taps
# fill about 61.6% of it; the ring between die and core holds no cells and no straps but M6's ends.
export LANE_WIDTH  = 128.52
export LANE_HEIGHT = 65.34
export LANE_MARGIN = 0.81
