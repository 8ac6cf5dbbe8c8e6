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
from = ["u_fifo.write_gray"]
gated_by = ["u_out_reset_sync.rst_out_n"]
reason = "Gray-coded write pointer through a two-flop synchronizer, which the output-side reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
gated_by = ["core_reset_n", "u_lane_reset_sync.rst_out_n"]
reason = "Gray-coded read pointer through a two-flop synchronizer, which the core-side reset of the FIFO clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.underflow_toggle"]
gated_by = ["core_reset_n", "u_lane_reset_sync.rst_out_n"]
reason = "an underflow event as a toggle, synchronized into the core domain, where the core-side reset of the FIFO clears the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word*"]
reason = "FIFO words, read only after the write pointer that covers them has crossed; the output side clears its copy of that pointer with its own reset, so it never reads a word written before a reset"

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
  ["M6", 4.080, 1.977],
  ["M6", 4.080, 7.377],
  ["M6", 4.080, 12.777],
  ["M6", 4.080, 18.177],
  ["M6", 4.080, 23.577],
  ["M6", 4.080, 28.977],
  ["M6", 4.080, 34.377],
  ["M6", 4.080, 39.777],
  ["M6", 4.080, 45.177],
  ["M6", 4.080, 50.577],
  ["M6", 4.080, 55.977],
  ["M6", 4.080, 61.377],
  ["M6", 9.480, 1.977],
  ["M6", 9.480, 7.377],
  ["M6", 9.480, 12.777],
  ["M6", 9.480, 18.177],
  ["M6", 9.480, 23.577],
  ["M6", 9.480, 28.977],
  ["M6", 9.480, 34.377],
  ["M6", 9.480, 39.777],
  ["M6", 9.480, 45.177],
  ["M6", 9.480, 50.577],
  ["M6", 9.480, 55.977],
  ["M6", 9.480, 61.377],
  ["M6", 14.880, 1.977],
  ["M6", 14.880, 7.377],
  ["M6", 14.880, 12.777],
  ["M6", 14.880, 18.177],
  ["M6", 14.880, 23.577],
  ["M6", 14.880, 28.977],
  ["M6", 14.880, 34.377],
  ["M6", 14.880, 39.777],
  ["M6", 14.880, 45.177],
  ["M6", 14.880, 50.577],
  ["M6", 14.880, 55.977],
  ["M6", 14.880, 61.377],
  ["M6", 20.280, 1.977],
  ["M6", 20.280, 7.377],
  ["M6", 20.280, 12.777],
  ["M6", 20.280, 18.177],
  ["M6", 20.280, 23.577],
  ["M6", 20.280, 28.977],
  ["M6", 20.280, 34.377],
  ["M6", 20.280, 39.777],
  ["M6", 20.280, 45.177],
  ["M6", 20.280, 50.577],
  ["M6", 20.280, 55.977],
  ["M6", 20.280, 61.377],
  ["M6", 25.680, 1.977],
  ["M6", 25.680, 7.377],
  ["M6", 25.680, 12.777],
  ["M6", 25.680, 18.177],
  ["M6", 25.680, 23.577],
  ["M6", 25.680, 28.977],
  ["M6", 25.680, 34.377],
  ["M6", 25.680, 39.777],
  ["M6", 25.680, 45.177],
  ["M6", 25.680, 50.577],
  ["M6", 25.680, 55.977],
  ["M6", 25.680, 61.377],
  ["M6", 31.080, 1.977],
  ["M6", 31.080, 7.377],
  ["M6", 31.080, 12.777],
  ["M6", 31.080, 18.177],
  ["M6", 31.080, 23.577],
  ["M6", 31.080, 28.977],
  ["M6", 31.080, 34.377],
  ["M6", 31.080, 39.777],
  ["M6", 31.080, 45.177],
  ["M6", 31.080, 50.577],
  ["M6", 31.080, 55.977],
  ["M6", 31.080, 61.377],
  ["M6", 36.480, 1.977],
  ["M6", 36.480, 7.377],
  ["M6", 36.480, 12.777],
  ["M6", 36.480, 18.177],
  ["M6", 36.480, 23.577],
  ["M6", 36.480, 28.977],
  ["M6", 36.480, 34.377],
  ["M6", 36.480, 39.777],
  ["M6", 36.480, 45.177],
  ["M6", 36.480, 50.577],
  ["M6", 36.480, 55.977],
  ["M6", 36.480, 61.377],
  ["M6", 41.880, 1.977],
  ["M6", 41.880, 7.377],
  ["M6", 41.880, 12.777],
  ["M6", 41.880, 18.177],
  ["M6", 41.880, 23.577],
  ["M6", 41.880, 28.977],
  ["M6", 41.880, 34.377],
  ["M6", 41.880, 39.777],
  ["M6", 41.880, 45.177],
  ["M6", 41.880, 50.577],
  ["M6", 41.880, 55.977],
  ["M6", 41.880, 61.377],
  ["M6", 47.280, 1.977],
  ["M6", 47.280, 7.377],
  ["M6", 47.280, 12.777],
  ["M6", 47.280, 18.177],
  ["M6", 47.280, 23.577],
  ["M6", 47.280, 28.977],
  ["M6", 47.280, 34.377],
  ["M6", 47.280, 39.777],
  ["M6", 47.280, 45.177],
  ["M6", 47.280, 50.577],
  ["M6", 47.280, 55.977],
  ["M6", 47.280, 61.377],
  ["M6", 52.680, 1.977],
  ["M6", 52.680, 7.377],
  ["M6", 52.680, 12.777],
  ["M6", 52.680, 18.177],
  ["M6", 52.680, 23.577],
  ["M6", 52.680, 28.977],
  ["M6", 52.680, 34.377],
  ["M6", 52.680, 39.777],
  ["M6", 52.680, 45.177],
  ["M6", 52.680, 50.577],
  ["M6", 52.680, 55.977],
  ["M6", 52.680, 61.377],
  ["M6", 58.080, 1.977],
  ["M6", 58.080, 7.377],
  ["M6", 58.080, 12.777],
  ["M6", 58.080, 18.177],
  ["M6", 58.080, 23.577],
  ["M6", 58.080, 28.977],
  ["M6", 58.080, 34.377],
  ["M6", 58.080, 39.777],
  ["M6", 58.080, 45.177],
  ["M6", 58.080, 50.577],
  ["M6", 58.080, 55.977],
  ["M6", 58.080, 61.377],
  ["M6", 63.480, 1.977],
  ["M6", 63.480, 7.377],
  ["M6", 63.480, 12.777],
  ["M6", 63.480, 18.177],
  ["M6", 63.480, 23.577],
  ["M6", 63.480, 28.977],
  ["M6", 63.480, 34.377],
  ["M6", 63.480, 39.777],
  ["M6", 63.480, 45.177],
  ["M6", 63.480, 50.577],
  ["M6", 63.480, 55.977],
  ["M6", 63.480, 61.377],
  ["M6", 68.880, 1.977],
  ["M6", 68.880, 7.377],
  ["M6", 68.880, 12.777],
  ["M6", 68.880, 18.177],
  ["M6", 68.880, 23.577],
  ["M6", 68.880, 28.977],
  ["M6", 68.880, 34.377],
  ["M6", 68.880, 39.777],
  ["M6", 68.880, 45.177],
  ["M6", 68.880, 50.577],
  ["M6", 68.880, 55.977],
  ["M6", 68.880, 61.377],
  ["M6", 74.280, 1.977],
  ["M6", 74.280, 7.377],
  ["M6", 74.280, 12.777],
  ["M6", 74.280, 18.177],
  ["M6", 74.280, 23.577],
  ["M6", 74.280, 28.977],
  ["M6", 74.280, 34.377],
  ["M6", 74.280, 39.777],
  ["M6", 74.280, 45.177],
  ["M6", 74.280, 50.577],
  ["M6", 74.280, 55.977],
  ["M6", 74.280, 61.377],
  ["M6", 79.680, 1.977],
  ["M6", 79.680, 7.377],
  ["M6", 79.680, 12.777],
  ["M6", 79.680, 18.177],
  ["M6", 79.680, 23.577],
  ["M6", 79.680, 28.977],
  ["M6", 79.680, 34.377],
  ["M6", 79.680, 39.777],
  ["M6", 79.680, 45.177],
  ["M6", 79.680, 50.577],
  ["M6", 79.680, 55.977],
  ["M6", 79.680, 61.377],
  ["M6", 85.080, 1.977],
  ["M6", 85.080, 7.377],
  ["M6", 85.080, 12.777],
  ["M6", 85.080, 18.177],
  ["M6", 85.080, 23.577],
  ["M6", 85.080, 28.977],
  ["M6", 85.080, 34.377],
  ["M6", 85.080, 39.777],
  ["M6", 85.080, 45.177],
  ["M6", 85.080, 50.577],
  ["M6", 85.080, 55.977],
  ["M6", 85.080, 61.377],
  ["M6", 90.480, 1.977],
  ["M6", 90.480, 7.377],
  ["M6", 90.480, 12.777],
  ["M6", 90.480, 18.177],
  ["M6", 90.480, 23.577],
  ["M6", 90.480, 28.977],
  ["M6", 90.480, 34.377],
  ["M6", 90.480, 39.777],
  ["M6", 90.480, 45.177],
  ["M6", 90.480, 50.577],
  ["M6", 90.480, 55.977],
  ["M6", 90.480, 61.377],
  ["M6", 95.880, 1.977],
  ["M6", 95.880, 7.377],
  ["M6", 95.880, 12.777],
  ["M6", 95.880, 18.177],
  ["M6", 95.880, 23.577],
  ["M6", 95.880, 28.977],
  ["M6", 95.880, 34.377],
  ["M6", 95.880, 39.777],
  ["M6", 95.880, 45.177],
  ["M6", 95.880, 50.577],
  ["M6", 95.880, 55.977],
  ["M6", 95.880, 61.377],
  ["M6", 101.280, 1.977],
  ["M6", 101.280, 7.377],
  ["M6", 101.280, 12.777],
  ["M6", 101.280, 18.177],
  ["M6", 101.280, 23.577],
  ["M6", 101.280, 28.977],
  ["M6", 101.280, 34.377],
  ["M6", 101.280, 39.777],
  ["M6", 101.280, 45.177],
  ["M6", 101.280, 50.577],
  ["M6", 101.280, 55.977],
  ["M6", 101.280, 61.377],
  ["M6", 106.680, 1.977],
  ["M6", 106.680, 7.377],
  ["M6", 106.680, 12.777],
  ["M6", 106.680, 18.177],
  ["M6", 106.680, 23.577],
  ["M6", 106.680, 28.977],
  ["M6", 106.680, 34.377],
  ["M6", 106.680, 39.777],
  ["M6", 106.680, 45.177],
  ["M6", 106.680, 50.577],
  ["M6", 106.680, 55.977],
  ["M6", 106.680, 61.377],
  ["M6", 112.080, 1.977],
  ["M6", 112.080, 7.377],
  ["M6", 112.080, 12.777],
  ["M6", 112.080, 18.177],
  ["M6", 112.080, 23.577],
  ["M6", 112.080, 28.977],
  ["M6", 112.080, 34.377],
  ["M6", 112.080, 39.777],
  ["M6", 112.080, 45.177],
  ["M6", 112.080, 50.577],
  ["M6", 112.080, 55.977],
  ["M6", 112.080, 61.377],
  ["M6", 117.480, 1.977],
  ["M6", 117.480, 7.377],
  ["M6", 117.480, 12.777],
  ["M6", 117.480, 18.177],
  ["M6", 117.480, 23.577],
  ["M6", 117.480, 28.977],
  ["M6", 117.480, 34.377],
  ["M6", 117.480, 39.777],
  ["M6", 117.480, 45.177],
  ["M6", 117.480, 50.577],
  ["M6", 117.480, 55.977],
  ["M6", 117.480, 61.377],
  ["M6", 122.880, 1.977],
  ["M6", 122.880, 7.377],
  ["M6", 122.880, 12.777],
  ["M6", 122.880, 18.177],
  ["M6", 122.880, 23.577],
  ["M6", 122.880, 28.977],
  ["M6", 122.880, 34.377],
  ["M6", 122.880, 39.777],
  ["M6", 122.880, 45.177],
  ["M6", 122.880, 50.577],
  ["M6", 122.880, 55.977],
  ["M6", 122.880, 61.377],
  ["M6", 128.280, 1.977],
  ["M6", 128.280, 7.377],
  ["M6", 128.280, 12.777],
  ["M6", 128.280, 18.177],
  ["M6", 128.280, 23.577],
  ["M6", 128.280, 28.977],
  ["M6", 128.280, 34.377],
  ["M6", 128.280, 39.777],
  ["M6", 128.280, 45.177],
  ["M6", 128.280, 50.577],
  ["M6", 128.280, 55.977],
  ["M6", 128.280, 61.377]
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
  ["M6", 6.780, 1.593],
  ["M6", 6.780, 6.993],
  ["M6", 6.780, 12.393],
  ["M6", 6.780, 17.793],
  ["M6", 6.780, 23.193],
  ["M6", 6.780, 28.593],
  ["M6", 6.780, 33.993],
  ["M6", 6.780, 39.393],
  ["M6", 6.780, 44.793],
  ["M6", 6.780, 50.193],
  ["M6", 6.780, 55.593],
  ["M6", 6.780, 60.993],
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
  ["M6", 17.580, 1.593],
  ["M6", 17.580, 6.993],
  ["M6", 17.580, 12.393],
  ["M6", 17.580, 17.793],
  ["M6", 17.580, 23.193],
  ["M6", 17.580, 28.593],
  ["M6", 17.580, 33.993],
  ["M6", 17.580, 39.393],
  ["M6", 17.580, 44.793],
  ["M6", 17.580, 50.193],
  ["M6", 17.580, 55.593],
  ["M6", 17.580, 60.993],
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
  ["M6", 28.380, 1.593],
  ["M6", 28.380, 6.993],
  ["M6", 28.380, 12.393],
  ["M6", 28.380, 17.793],
  ["M6", 28.380, 23.193],
  ["M6", 28.380, 28.593],
  ["M6", 28.380, 33.993],
  ["M6", 28.380, 39.393],
  ["M6", 28.380, 44.793],
  ["M6", 28.380, 50.193],
  ["M6", 28.380, 55.593],
  ["M6", 28.380, 60.993],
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
  ["M6", 39.180, 1.593],
  ["M6", 39.180, 6.993],
  ["M6", 39.180, 12.393],
  ["M6", 39.180, 17.793],
  ["M6", 39.180, 23.193],
  ["M6", 39.180, 28.593],
  ["M6", 39.180, 33.993],
  ["M6", 39.180, 39.393],
  ["M6", 39.180, 44.793],
  ["M6", 39.180, 50.193],
  ["M6", 39.180, 55.593],
  ["M6", 39.180, 60.993],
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
  ["M6", 49.980, 1.593],
  ["M6", 49.980, 6.993],
  ["M6", 49.980, 12.393],
  ["M6", 49.980, 17.793],
  ["M6", 49.980, 23.193],
  ["M6", 49.980, 28.593],
  ["M6", 49.980, 33.993],
  ["M6", 49.980, 39.393],
  ["M6", 49.980, 44.793],
  ["M6", 49.980, 50.193],
  ["M6", 49.980, 55.593],
  ["M6", 49.980, 60.993],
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
  ["M6", 60.780, 1.593],
  ["M6", 60.780, 6.993],
  ["M6", 60.780, 12.393],
  ["M6", 60.780, 17.793],
  ["M6", 60.780, 23.193],
  ["M6", 60.780, 28.593],
  ["M6", 60.780, 33.993],
  ["M6", 60.780, 39.393],
  ["M6", 60.780, 44.793],
  ["M6", 60.780, 50.193],
  ["M6", 60.780, 55.593],
  ["M6", 60.780, 60.993],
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
  ["M6", 71.580, 1.593],
  ["M6", 71.580, 6.993],
  ["M6", 71.580, 12.393],
  ["M6", 71.580, 17.793],
  ["M6", 71.580, 23.193],
  ["M6", 71.580, 28.593],
  ["M6", 71.580, 33.993],
  ["M6", 71.580, 39.393],
  ["M6", 71.580, 44.793],
  ["M6", 71.580, 50.193],
  ["M6", 71.580, 55.593],
  ["M6", 71.580, 60.993],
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
  ["M6", 82.380, 1.593],
  ["M6", 82.380, 6.993],
  ["M6", 82.380, 12.393],
  ["M6", 82.380, 17.793],
  ["M6", 82.380, 23.193],
  ["M6", 82.380, 28.593],
  ["M6", 82.380, 33.993],
  ["M6", 82.380, 39.393],
  ["M6", 82.380, 44.793],
  ["M6", 82.380, 50.193],
  ["M6", 82.380, 55.593],
  ["M6", 82.380, 60.993],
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
  ["M6", 93.180, 1.593],
  ["M6", 93.180, 6.993],
  ["M6", 93.180, 12.393],
  ["M6", 93.180, 17.793],
  ["M6", 93.180, 23.193],
  ["M6", 93.180, 28.593],
  ["M6", 93.180, 33.993],
  ["M6", 93.180, 39.393],
  ["M6", 93.180, 44.793],
  ["M6", 93.180, 50.193],
  ["M6", 93.180, 55.593],
  ["M6", 93.180, 60.993],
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
  ["M6", 103.980, 1.593],
  ["M6", 103.980, 6.993],
  ["M6", 103.980, 12.393],
  ["M6", 103.980, 17.793],
  ["M6", 103.980, 23.193],
  ["M6", 103.980, 28.593],
  ["M6", 103.980, 33.993],
  ["M6", 103.980, 39.393],
  ["M6", 103.980, 44.793],
  ["M6", 103.980, 50.193],
  ["M6", 103.980, 55.593],
  ["M6", 103.980, 60.993],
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
  ["M6", 114.780, 1.593],
  ["M6", 114.780, 6.993],
  ["M6", 114.780, 12.393],
  ["M6", 114.780, 17.793],
  ["M6", 114.780, 23.193],
  ["M6", 114.780, 28.593],
  ["M6", 114.780, 33.993],
  ["M6", 114.780, 39.393],
  ["M6", 114.780, 44.793],
  ["M6", 114.780, 50.193],
  ["M6", 114.780, 55.593],
  ["M6", 114.780, 60.993],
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
  ["M6", 120.180, 60.993],
  ["M6", 125.580, 1.593],
  ["M6", 125.580, 6.993],
  ["M6", 125.580, 12.393],
  ["M6", 125.580, 17.793],
  ["M6", 125.580, 23.193],
  ["M6", 125.580, 28.593],
  ["M6", 125.580, 33.993],
  ["M6", 125.580, 39.393],
  ["M6", 125.580, 44.793],
  ["M6", 125.580, 50.193],
  ["M6", 125.580, 55.593],
  ["M6", 125.580, 60.993]
]
