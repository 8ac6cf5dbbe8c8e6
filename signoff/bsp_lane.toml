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
