# Lane outline, shared with the top's floorplan
# The synthesized lane plus scan, tree and repair allowance fills 62% of the core.
export LANE_WIDTH  = 100.44
export LANE_HEIGHT = 50.22
