include = "signoff/bsp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bsp_top/synth/bsp_top.v"
def = "build/bsp_top/final/bsp_top.def"
gds = "build/bsp_top/final/bsp_top.gds"

# Modes
[[mode]]
name = "wide"
sdc = ["constraints/bsp_top.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/bsp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsp_top.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "bsp_lane"
lef = "build/bsp_lane/views/bsp_lane.lef"
gds = "build/bsp_lane/final/bsp_lane.gds"
lib = { slow = "build/bsp_lane/views/bsp_lane_slow.lib", typical = "build/bsp_lane/views/bsp_lane_typical.lib", fast = "build/bsp_lane/views/bsp_lane_fast.lib" }

# Port budgets in shift and on the scan ports
[[timing.port]]
name = ["in_data*", "in_valid", "obs_data*", "obs_valid", "lane_data*", "lane_valid*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Crossings
# Signals into a lane end in the lane's own synchronizers, which its own configuration lists.
[[crossing]]
scheme = "other"
from = ["lane_rst_n", "mode_narrow", "u_mode_ctrl.mode", "u_core_reset_sync.rst_out_n", "u_lane_port*.u_reset_sync.rst_out_n"]
to = ["u_lane*"]
reason = "they end in the lane's own synchronizers, which the lane's configuration lists and checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "obs_rst_n"]
reason = "reset pins, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["mode_narrow"]
gated_by = ["u_core_clock_mux.u_branch_*.enable", "u_mode_ctrl.mode", "u_core_reset_sync.rst_out_n"]
reason = "mode select pin, synchronized into the core domain, and during a core reset into the branches of the core clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock_mux.u_branch_*.enable", "u_mode_ctrl.mode", "u_core_reset_sync.rst_out_n"]
to = ["u_core_clock_mux.*"]
gated_by = ["mode_narrow", "u_core_clock_mux.u_branch_*.enable", "u_mode_ctrl.mode", "u_core_reset_sync.rst_out_n"]
reason = "glitch-free core mux handshake, in which each branch synchronizes the others' enables behind the mode select"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase register request, synchronized into the core domain"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the host from 2 ns before reg_req until reg_ack, and read only after reg_req has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_trainer.arm", "u_trainer.u_capture_obs.u_obs_reset_sync.rst_out_n"]
reason = "capture arm into the observation domain, and the observation reset back to the core, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_trainer.u_capture_obs.status_obs"]
reason = "the observation capture's running and done flags, synchronized into the core domain"
