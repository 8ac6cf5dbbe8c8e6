include = "signoff/bsp_lane.limits.toml"
design = "designs/bsp_lane.json"

[files]
synth = "build/bsp_lane/synth/bsp_lane.v"
def = "build/bsp_lane/final/bsp_lane.def"
gds = "build/bsp_lane/final/bsp_lane.gds"

# Modes
[[mode]]
name = "wide"
sdc = ["constraints/bsp_lane.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/bsp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsp_lane.sdc"]

# Port budgets
# The subband, tap and control buses are registered on both sides of the lane edge, and the top
# side carries the long wire, so the lane keeps 40% of the core period for its own part. The clock
# select comes from a register beside the lane and ends in synchronizers, so the lane keeps 70% of it.
[[timing.port]]
name = ["ctl_narrow"]
modes = ["wide", "narrow"]
input_pct = [0, 30]

[[timing.port]]
name = ["sub_*", "tap_*", "ctl_*"]
modes = ["wide", "narrow"]
input_pct = [0, 60]

# The core reset fans out to every core flop, so the lane keeps the larger share for its tree.
[[timing.port]]
name = ["core_rst_n"]
modes = ["wide", "narrow"]
input_pct = [0, 40]

[[timing.port]]
name = ["sts_*"]
modes = ["wide", "narrow"]
output_pct = [0, 60]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["wide"]
output_pct = [0, 50]
against = "pin"

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["narrow"]
output_pct = [0, 50]

[[timing.port]]
name = ["sub_*", "tap_*", "ctl_*", "core_rst_n", "sts_*", "out_data*", "out_valid"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n", "ctl_narrow"]
to = ["u_lane_clock_mux.u_branch_lane.u_request_sync.meta", "u_lane_clock_mux.u_branch_core.u_request_sync.meta"]
gated_by = ["u_lane_clock_mux.u_branch_core.enable", "u_lane_clock_mux.u_branch_lane.enable", "ctl_narrow", "lane_rst_n"]
reason = "the lane mux select, the mode or a lane reset that moves the output side to the core clock, synchronized in each branch's own clock"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "upconverter reset pin, released through the output-side reset synchronizer and the lane-mux branch clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["core_reset_n"]
reason = "core_rst_n comes from the top's reset synchronizer copy for this lane, on the core clock, and is timed by its input delay; this flop takes it synchronously as the root of the core side's reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_out_reset_sync.*"]
reason = "a core reset also resets the output side, through that side's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_out_reset_sync.rst_out_n"]
reason = "an output-side reset reaches the core side through the core-side reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.underflow_toggle"]
reason = "an underflow event as a toggle, synchronized into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*"]
reason = "FIFO words, read only after the write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_clock_mux.u_branch_lane.enable", "u_lane_clock_mux.u_branch_core.enable"]
gated_by = ["ctl_narrow"]
reason = "glitch-free lane mux handshake, in which each branch synchronizes the other's enable behind the mode select"

# The top's bench runs the lane where it stands, with the top's memories
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Power feed
# The lane is fed only where the top's M7 straps cross its M6 pins, at the places of a west-column lane
# (u_lane1), so the drop along the pins is counted. The points are written by scripts/lane_sources.tcl from
# the top's floorplan.
[power]
sources.VDD = [
  ["M6", 6.780, 1.977],
  ["M6", 6.780, 7.377],
  ["M6", 6.780, 12.777],
  ["M6", 6.780, 18.177],
  ["M6", 6.780, 23.577],
  ["M6", 6.780, 28.977],
  ["M6", 6.780, 34.377],
  ["M6", 6.780, 39.777],
  ["M6", 6.780, 45.177],
  ["M6", 6.780, 50.577],
  ["M6", 6.780, 55.977],
  ["M6", 6.780, 61.377],
  ["M6", 17.580, 1.977],
  ["M6", 17.580, 7.377],
  ["M6", 17.580, 12.777],
  ["M6", 17.580, 18.177],
  ["M6", 17.580, 23.577],
  ["M6", 17.580, 28.977],
  ["M6", 17.580, 34.377],
  ["M6", 17.580, 39.777],
  ["M6", 17.580, 45.177],
  ["M6", 17.580, 50.577],
  ["M6", 17.580, 55.977],
  ["M6", 17.580, 61.377],
  ["M6", 28.380, 1.977],
  ["M6", 28.380, 7.377],
  ["M6", 28.380, 12.777],
  ["M6", 28.380, 18.177],
  ["M6", 28.380, 23.577],
  ["M6", 28.380, 28.977],
  ["M6", 28.380, 34.377],
  ["M6", 28.380, 39.777],
  ["M6", 28.380, 45.177],
  ["M6", 28.380, 50.577],
  ["M6", 28.380, 55.977],
  ["M6", 28.380, 61.377],
  ["M6", 39.180, 1.977],
  ["M6", 39.180, 7.377],
  ["M6", 39.180, 12.777],
  ["M6", 39.180, 18.177],
  ["M6", 39.180, 23.577],
  ["M6", 39.180, 28.977],
  ["M6", 39.180, 34.377],
  ["M6", 39.180, 39.777],
  ["M6", 39.180, 45.177],
  ["M6", 39.180, 50.577],
  ["M6", 39.180, 55.977],
  ["M6", 39.180, 61.377],
  ["M6", 49.980, 1.977],
  ["M6", 49.980, 7.377],
  ["M6", 49.980, 12.777],
  ["M6", 49.980, 18.177],
  ["M6", 49.980, 23.577],
  ["M6", 49.980, 28.977],
  ["M6", 49.980, 34.377],
  ["M6", 49.980, 39.777],
  ["M6", 49.980, 45.177],
  ["M6", 49.980, 50.577],
  ["M6", 49.980, 55.977],
  ["M6", 49.980, 61.377],
  ["M6", 60.780, 1.977],
  ["M6", 60.780, 7.377],
  ["M6", 60.780, 12.777],
  ["M6", 60.780, 18.177],
  ["M6", 60.780, 23.577],
  ["M6", 60.780, 28.977],
  ["M6", 60.780, 34.377],
  ["M6", 60.780, 39.777],
  ["M6", 60.780, 45.177],
  ["M6", 60.780, 50.577],
  ["M6", 60.780, 55.977],
  ["M6", 60.780, 61.377],
  ["M6", 71.580, 1.977],
  ["M6", 71.580, 7.377],
  ["M6", 71.580, 12.777],
  ["M6", 71.580, 18.177],
  ["M6", 71.580, 23.577],
  ["M6", 71.580, 28.977],
  ["M6", 71.580, 34.377],
  ["M6", 71.580, 39.777],
  ["M6", 71.580, 45.177],
  ["M6", 71.580, 50.577],
  ["M6", 71.580, 55.977],
  ["M6", 71.580, 61.377],
  ["M6", 82.380, 1.977],
  ["M6", 82.380, 7.377],
  ["M6", 82.380, 12.777],
  ["M6", 82.380, 18.177],
  ["M6", 82.380, 23.577],
  ["M6", 82.380, 28.977],
  ["M6", 82.380, 34.377],
  ["M6", 82.380, 39.777],
  ["M6", 82.380, 45.177],
  ["M6", 82.380, 50.577],
  ["M6", 82.380, 55.977],
  ["M6", 82.380, 61.377],
  ["M6", 93.180, 1.977],
  ["M6", 93.180, 7.377],
  ["M6", 93.180, 12.777],
  ["M6", 93.180, 18.177],
  ["M6", 93.180, 23.577],
  ["M6", 93.180, 28.977],
  ["M6", 93.180, 34.377],
  ["M6", 93.180, 39.777],
  ["M6", 93.180, 45.177],
  ["M6", 93.180, 50.577],
  ["M6", 93.180, 55.977],
  ["M6", 93.180, 61.377],
  ["M6", 103.980, 1.977],
  ["M6", 103.980, 7.377],
  ["M6", 103.980, 12.777],
  ["M6", 103.980, 18.177],
  ["M6", 103.980, 23.577],
  ["M6", 103.980, 28.977],
  ["M6", 103.980, 34.377],
  ["M6", 103.980, 39.777],
  ["M6", 103.980, 45.177],
  ["M6", 103.980, 50.577],
  ["M6", 103.980, 55.977],
  ["M6", 103.980, 61.377],
  ["M6", 114.780, 1.977],
  ["M6", 114.780, 7.377],
  ["M6", 114.780, 12.777],
  ["M6", 114.780, 18.177],
  ["M6", 114.780, 23.577],
  ["M6", 114.780, 28.977],
  ["M6", 114.780, 34.377],
  ["M6", 114.780, 39.777],
  ["M6", 114.780, 45.177],
  ["M6", 114.780, 50.577],
  ["M6", 114.780, 55.977],
  ["M6", 114.780, 61.377],
  ["M6", 125.580, 1.977],
  ["M6", 125.580, 7.377],
  ["M6", 125.580, 12.777],
  ["M6", 125.580, 18.177],
  ["M6", 125.580, 23.577],
  ["M6", 125.580, 28.977],
  ["M6", 125.580, 34.377],
  ["M6", 125.580, 39.777],
  ["M6", 125.580, 45.177],
  ["M6", 125.580, 50.577],
  ["M6", 125.580, 55.977],
  ["M6", 125.580, 61.377]
]
sources.VSS = [
  ["M6", 1.380, 1.593],
  ["M6", 1.380, 6.993],
  ["M6", 1.380, 12.393],
  ["M6", 1.380, 17.793],
  ["M6", 1.380, 23.193],
  ["M6", 1.380, 28.593],
  ["M6", 1.380, 33.993],
  ["M6", 1.380, 39.393],
  ["M6", 1.380, 44.793],
  ["M6", 1.380, 50.193],
  ["M6", 1.380, 55.593],
  ["M6", 1.380, 60.993],
  ["M6", 12.180, 1.593],
  ["M6", 12.180, 6.993],
  ["M6", 12.180, 12.393],
  ["M6", 12.180, 17.793],
  ["M6", 12.180, 23.193],
  ["M6", 12.180, 28.593],
  ["M6", 12.180, 33.993],
  ["M6", 12.180, 39.393],
  ["M6", 12.180, 44.793],
  ["M6", 12.180, 50.193],
  ["M6", 12.180, 55.593],
  ["M6", 12.180, 60.993],
  ["M6", 22.980, 1.593],
  ["M6", 22.980, 6.993],
  ["M6", 22.980, 12.393],
  ["M6", 22.980, 17.793],
  ["M6", 22.980, 23.193],
  ["M6", 22.980, 28.593],
  ["M6", 22.980, 33.993],
  ["M6", 22.980, 39.393],
  ["M6", 22.980, 44.793],
  ["M6", 22.980, 50.193],
  ["M6", 22.980, 55.593],
  ["M6", 22.980, 60.993],
  ["M6", 33.780, 1.593],
  ["M6", 33.780, 6.993],
  ["M6", 33.780, 12.393],
  ["M6", 33.780, 17.793],
  ["M6", 33.780, 23.193],
  ["M6", 33.780, 28.593],
  ["M6", 33.780, 33.993],
  ["M6", 33.780, 39.393],
  ["M6", 33.780, 44.793],
  ["M6", 33.780, 50.193],
  ["M6", 33.780, 55.593],
  ["M6", 33.780, 60.993],
  ["M6", 44.580, 1.593],
  ["M6", 44.580, 6.993],
  ["M6", 44.580, 12.393],
  ["M6", 44.580, 17.793],
  ["M6", 44.580, 23.193],
  ["M6", 44.580, 28.593],
  ["M6", 44.580, 33.993],
  ["M6", 44.580, 39.393],
  ["M6", 44.580, 44.793],
  ["M6", 44.580, 50.193],
  ["M6", 44.580, 55.593],
  ["M6", 44.580, 60.993],
  ["M6", 55.380, 1.593],
  ["M6", 55.380, 6.993],
  ["M6", 55.380, 12.393],
  ["M6", 55.380, 17.793],
  ["M6", 55.380, 23.193],
  ["M6", 55.380, 28.593],
  ["M6", 55.380, 33.993],
  ["M6", 55.380, 39.393],
  ["M6", 55.380, 44.793],
  ["M6", 55.380, 50.193],
  ["M6", 55.380, 55.593],
  ["M6", 55.380, 60.993],
  ["M6", 66.180, 1.593],
  ["M6", 66.180, 6.993],
  ["M6", 66.180, 12.393],
  ["M6", 66.180, 17.793],
  ["M6", 66.180, 23.193],
  ["M6", 66.180, 28.593],
  ["M6", 66.180, 33.993],
  ["M6", 66.180, 39.393],
  ["M6", 66.180, 44.793],
  ["M6", 66.180, 50.193],
  ["M6", 66.180, 55.593],
  ["M6", 66.180, 60.993],
  ["M6", 76.980, 1.593],
  ["M6", 76.980, 6.993],
  ["M6", 76.980, 12.393],
  ["M6", 76.980, 17.793],
  ["M6", 76.980, 23.193],
  ["M6", 76.980, 28.593],
  ["M6", 76.980, 33.993],
  ["M6", 76.980, 39.393],
  ["M6", 76.980, 44.793],
  ["M6", 76.980, 50.193],
  ["M6", 76.980, 55.593],
  ["M6", 76.980, 60.993],
  ["M6", 87.780, 1.593],
  ["M6", 87.780, 6.993],
  ["M6", 87.780, 12.393],
  ["M6", 87.780, 17.793],
  ["M6", 87.780, 23.193],
  ["M6", 87.780, 28.593],
  ["M6", 87.780, 33.993],
  ["M6", 87.780, 39.393],
  ["M6", 87.780, 44.793],
  ["M6", 87.780, 50.193],
  ["M6", 87.780, 55.593],
  ["M6", 87.780, 60.993],
  ["M6", 98.580, 1.593],
  ["M6", 98.580, 6.993],
  ["M6", 98.580, 12.393],
  ["M6", 98.580, 17.793],
  ["M6", 98.580, 23.193],
  ["M6", 98.580, 28.593],
  ["M6", 98.580, 33.993],
  ["M6", 98.580, 39.393],
  ["M6", 98.580, 44.793],
  ["M6", 98.580, 50.193],
  ["M6", 98.580, 55.593],
  ["M6", 98.580, 60.993],
  ["M6", 109.380, 1.593],
  ["M6", 109.380, 6.993],
  ["M6", 109.380, 12.393],
  ["M6", 109.380, 17.793],
  ["M6", 109.380, 23.193],
  ["M6", 109.380, 28.593],
  ["M6", 109.380, 33.993],
  ["M6", 109.380, 39.393],
  ["M6", 109.380, 44.793],
  ["M6", 109.380, 50.193],
  ["M6", 109.380, 55.593],
  ["M6", 109.380, 60.993],
  ["M6", 120.180, 1.593],
  ["M6", 120.180, 6.993],
  ["M6", 120.180, 12.393],
  ["M6", 120.180, 17.793],
  ["M6", 120.180, 23.193],
  ["M6", 120.180, 28.593],
  ["M6", 120.180, 33.993],
  ["M6", 120.180, 39.393],
  ["M6", 120.180, 44.793],
  ["M6", 120.180, 50.193],
  ["M6", 120.180, 55.593],
  ["M6", 120.180, 60.993]
]
