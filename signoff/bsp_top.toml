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

# Power feed
# Flip-chip bumps on a 43.2 um grid for each rail, four M9 strap pitches, so that every bump lands on an M9
# strap of its own rail. The VSS bumps sit 16.2 um east and 21.6 um north of the VDD bumps. Over the strip each
# rail has a column every 21.6 um. A bump feeds its strap at three points 5.4 um apart, which lie under its
# 16 um pad. The lists are written by scripts/bumps.py.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 22.68, 11.88], ["M9", 22.68, 17.28], ["M9", 22.68, 22.68], ["M9", 44.28, 11.88], ["M9", 44.28, 17.28], ["M9", 44.28, 22.68], ["M9", 65.88, 11.88], ["M9", 65.88, 17.28], ["M9", 65.88, 22.68], ["M9", 109.08, 11.88], ["M9", 109.08, 17.28], ["M9", 109.08, 22.68],
  ["M9", 152.28, 11.88], ["M9", 152.28, 17.28], ["M9", 152.28, 22.68], ["M9", 195.48, 11.88], ["M9", 195.48, 17.28], ["M9", 195.48, 22.68], ["M9", 238.68, 11.88], ["M9", 238.68, 17.28], ["M9", 238.68, 22.68], ["M9", 281.88, 11.88], ["M9", 281.88, 17.28], ["M9", 281.88, 22.68],
  ["M9", 325.08, 11.88], ["M9", 325.08, 17.28], ["M9", 325.08, 22.68], ["M9", 22.68, 55.08], ["M9", 22.68, 60.48], ["M9", 22.68, 65.88], ["M9", 44.28, 55.08], ["M9", 44.28, 60.48], ["M9", 44.28, 65.88], ["M9", 65.88, 55.08], ["M9", 65.88, 60.48], ["M9", 65.88, 65.88],
  ["M9", 109.08, 55.08], ["M9", 109.08, 60.48], ["M9", 109.08, 65.88], ["M9", 152.28, 55.08], ["M9", 152.28, 60.48], ["M9", 152.28, 65.88], ["M9", 195.48, 55.08], ["M9", 195.48, 60.48], ["M9", 195.48, 65.88], ["M9", 238.68, 55.08], ["M9", 238.68, 60.48], ["M9", 238.68, 65.88],
  ["M9", 281.88, 55.08], ["M9", 281.88, 60.48], ["M9", 281.88, 65.88], ["M9", 325.08, 55.08], ["M9", 325.08, 60.48], ["M9", 325.08, 65.88], ["M9", 22.68, 98.28], ["M9", 22.68, 103.68], ["M9", 22.68, 109.08], ["M9", 44.28, 98.28], ["M9", 44.28, 103.68], ["M9", 44.28, 109.08],
  ["M9", 65.88, 98.28], ["M9", 65.88, 103.68], ["M9", 65.88, 109.08], ["M9", 109.08, 98.28], ["M9", 109.08, 103.68], ["M9", 109.08, 109.08], ["M9", 152.28, 98.28], ["M9", 152.28, 103.68], ["M9", 152.28, 109.08], ["M9", 195.48, 98.28], ["M9", 195.48, 103.68], ["M9", 195.48, 109.08],
  ["M9", 238.68, 98.28], ["M9", 238.68, 103.68], ["M9", 238.68, 109.08], ["M9", 281.88, 98.28], ["M9", 281.88, 103.68], ["M9", 281.88, 109.08], ["M9", 325.08, 98.28], ["M9", 325.08, 103.68], ["M9", 325.08, 109.08], ["M9", 22.68, 141.48], ["M9", 22.68, 146.88], ["M9", 22.68, 152.28],
  ["M9", 44.28, 141.48], ["M9", 44.28, 146.88], ["M9", 44.28, 152.28], ["M9", 65.88, 141.48], ["M9", 65.88, 146.88], ["M9", 65.88, 152.28], ["M9", 109.08, 141.48], ["M9", 109.08, 146.88], ["M9", 109.08, 152.28], ["M9", 152.28, 141.48], ["M9", 152.28, 146.88], ["M9", 152.28, 152.28],
  ["M9", 195.48, 141.48], ["M9", 195.48, 146.88], ["M9", 195.48, 152.28], ["M9", 238.68, 141.48], ["M9", 238.68, 146.88], ["M9", 238.68, 152.28], ["M9", 281.88, 141.48], ["M9", 281.88, 146.88], ["M9", 281.88, 152.28], ["M9", 325.08, 141.48], ["M9", 325.08, 146.88], ["M9", 325.08, 152.28],
  ["M9", 22.68, 184.68], ["M9", 22.68, 190.08], ["M9", 22.68, 195.48], ["M9", 44.28, 184.68], ["M9", 44.28, 190.08], ["M9", 44.28, 195.48], ["M9", 65.88, 184.68], ["M9", 65.88, 190.08], ["M9", 65.88, 195.48], ["M9", 109.08, 184.68], ["M9", 109.08, 190.08], ["M9", 109.08, 195.48],
  ["M9", 152.28, 184.68], ["M9", 152.28, 190.08], ["M9", 152.28, 195.48], ["M9", 195.48, 184.68], ["M9", 195.48, 190.08], ["M9", 195.48, 195.48], ["M9", 238.68, 184.68], ["M9", 238.68, 190.08], ["M9", 238.68, 195.48], ["M9", 281.88, 184.68], ["M9", 281.88, 190.08], ["M9", 281.88, 195.48],
  ["M9", 325.08, 184.68], ["M9", 325.08, 190.08], ["M9", 325.08, 195.48], ["M9", 22.68, 227.88], ["M9", 22.68, 233.28], ["M9", 22.68, 238.68], ["M9", 44.28, 227.88], ["M9", 44.28, 233.28], ["M9", 44.28, 238.68], ["M9", 65.88, 227.88], ["M9", 65.88, 233.28], ["M9", 65.88, 238.68],
  ["M9", 109.08, 227.88], ["M9", 109.08, 233.28], ["M9", 109.08, 238.68], ["M9", 152.28, 227.88], ["M9", 152.28, 233.28], ["M9", 152.28, 238.68], ["M9", 195.48, 227.88], ["M9", 195.48, 233.28], ["M9", 195.48, 238.68], ["M9", 238.68, 227.88], ["M9", 238.68, 233.28], ["M9", 238.68, 238.68],
  ["M9", 281.88, 227.88], ["M9", 281.88, 233.28], ["M9", 281.88, 238.68], ["M9", 325.08, 227.88], ["M9", 325.08, 233.28], ["M9", 325.08, 238.68], ["M9", 22.68, 271.08], ["M9", 22.68, 276.48], ["M9", 22.68, 281.88], ["M9", 44.28, 271.08], ["M9", 44.28, 276.48], ["M9", 44.28, 281.88],
  ["M9", 65.88, 271.08], ["M9", 65.88, 276.48], ["M9", 65.88, 281.88], ["M9", 109.08, 271.08], ["M9", 109.08, 276.48], ["M9", 109.08, 281.88], ["M9", 152.28, 271.08], ["M9", 152.28, 276.48], ["M9", 152.28, 281.88], ["M9", 195.48, 271.08], ["M9", 195.48, 276.48], ["M9", 195.48, 281.88],
  ["M9", 238.68, 271.08], ["M9", 238.68, 276.48], ["M9", 238.68, 281.88], ["M9", 281.88, 271.08], ["M9", 281.88, 276.48], ["M9", 281.88, 281.88], ["M9", 325.08, 271.08], ["M9", 325.08, 276.48], ["M9", 325.08, 281.88]
]
sources.VSS = [
  ["M9", 17.28, 33.48], ["M9", 17.28, 38.88], ["M9", 17.28, 44.28], ["M9", 38.88, 33.48], ["M9", 38.88, 38.88], ["M9", 38.88, 44.28], ["M9", 60.48, 33.48], ["M9", 60.48, 38.88], ["M9", 60.48, 44.28], ["M9", 82.08, 33.48], ["M9", 82.08, 38.88], ["M9", 82.08, 44.28],
  ["M9", 125.28, 33.48], ["M9", 125.28, 38.88], ["M9", 125.28, 44.28], ["M9", 168.48, 33.48], ["M9", 168.48, 38.88], ["M9", 168.48, 44.28], ["M9", 211.68, 33.48], ["M9", 211.68, 38.88], ["M9", 211.68, 44.28], ["M9", 254.88, 33.48], ["M9", 254.88, 38.88], ["M9", 254.88, 44.28],
  ["M9", 298.08, 33.48], ["M9", 298.08, 38.88], ["M9", 298.08, 44.28], ["M9", 341.28, 33.48], ["M9", 341.28, 38.88], ["M9", 341.28, 44.28], ["M9", 17.28, 76.68], ["M9", 17.28, 82.08], ["M9", 17.28, 87.48], ["M9", 38.88, 76.68], ["M9", 38.88, 82.08], ["M9", 38.88, 87.48],
  ["M9", 60.48, 76.68], ["M9", 60.48, 82.08], ["M9", 60.48, 87.48], ["M9", 82.08, 76.68], ["M9", 82.08, 82.08], ["M9", 82.08, 87.48], ["M9", 125.28, 76.68], ["M9", 125.28, 82.08], ["M9", 125.28, 87.48], ["M9", 168.48, 76.68], ["M9", 168.48, 82.08], ["M9", 168.48, 87.48],
  ["M9", 211.68, 76.68], ["M9", 211.68, 82.08], ["M9", 211.68, 87.48], ["M9", 254.88, 76.68], ["M9", 254.88, 82.08], ["M9", 254.88, 87.48], ["M9", 298.08, 76.68], ["M9", 298.08, 82.08], ["M9", 298.08, 87.48], ["M9", 341.28, 76.68], ["M9", 341.28, 82.08], ["M9", 341.28, 87.48],
  ["M9", 17.28, 119.88], ["M9", 17.28, 125.28], ["M9", 17.28, 130.68], ["M9", 38.88, 119.88], ["M9", 38.88, 125.28], ["M9", 38.88, 130.68], ["M9", 60.48, 119.88], ["M9", 60.48, 125.28], ["M9", 60.48, 130.68], ["M9", 82.08, 119.88], ["M9", 82.08, 125.28], ["M9", 82.08, 130.68],
  ["M9", 125.28, 119.88], ["M9", 125.28, 125.28], ["M9", 125.28, 130.68], ["M9", 168.48, 119.88], ["M9", 168.48, 125.28], ["M9", 168.48, 130.68], ["M9", 211.68, 119.88], ["M9", 211.68, 125.28], ["M9", 211.68, 130.68], ["M9", 254.88, 119.88], ["M9", 254.88, 125.28], ["M9", 254.88, 130.68],
  ["M9", 298.08, 119.88], ["M9", 298.08, 125.28], ["M9", 298.08, 130.68], ["M9", 341.28, 119.88], ["M9", 341.28, 125.28], ["M9", 341.28, 130.68], ["M9", 17.28, 163.08], ["M9", 17.28, 168.48], ["M9", 17.28, 173.88], ["M9", 38.88, 163.08], ["M9", 38.88, 168.48], ["M9", 38.88, 173.88],
  ["M9", 60.48, 163.08], ["M9", 60.48, 168.48], ["M9", 60.48, 173.88], ["M9", 82.08, 163.08], ["M9", 82.08, 168.48], ["M9", 82.08, 173.88], ["M9", 125.28, 163.08], ["M9", 125.28, 168.48], ["M9", 125.28, 173.88], ["M9", 168.48, 163.08], ["M9", 168.48, 168.48], ["M9", 168.48, 173.88],
  ["M9", 211.68, 163.08], ["M9", 211.68, 168.48], ["M9", 211.68, 173.88], ["M9", 254.88, 163.08], ["M9", 254.88, 168.48], ["M9", 254.88, 173.88], ["M9", 298.08, 163.08], ["M9", 298.08, 168.48], ["M9", 298.08, 173.88], ["M9", 341.28, 163.08], ["M9", 341.28, 168.48], ["M9", 341.28, 173.88],
  ["M9", 17.28, 206.28], ["M9", 17.28, 211.68], ["M9", 17.28, 217.08], ["M9", 38.88, 206.28], ["M9", 38.88, 211.68], ["M9", 38.88, 217.08], ["M9", 60.48, 206.28], ["M9", 60.48, 211.68], ["M9", 60.48, 217.08], ["M9", 82.08, 206.28], ["M9", 82.08, 211.68], ["M9", 82.08, 217.08],
  ["M9", 125.28, 206.28], ["M9", 125.28, 211.68], ["M9", 125.28, 217.08], ["M9", 168.48, 206.28], ["M9", 168.48, 211.68], ["M9", 168.48, 217.08], ["M9", 211.68, 206.28], ["M9", 211.68, 211.68], ["M9", 211.68, 217.08], ["M9", 254.88, 206.28], ["M9", 254.88, 211.68], ["M9", 254.88, 217.08],
  ["M9", 298.08, 206.28], ["M9", 298.08, 211.68], ["M9", 298.08, 217.08], ["M9", 341.28, 206.28], ["M9", 341.28, 211.68], ["M9", 341.28, 217.08], ["M9", 17.28, 249.48], ["M9", 17.28, 254.88], ["M9", 17.28, 260.28], ["M9", 38.88, 249.48], ["M9", 38.88, 254.88], ["M9", 38.88, 260.28],
  ["M9", 60.48, 249.48], ["M9", 60.48, 254.88], ["M9", 60.48, 260.28], ["M9", 82.08, 249.48], ["M9", 82.08, 254.88], ["M9", 82.08, 260.28], ["M9", 125.28, 249.48], ["M9", 125.28, 254.88], ["M9", 125.28, 260.28], ["M9", 168.48, 249.48], ["M9", 168.48, 254.88], ["M9", 168.48, 260.28],
  ["M9", 211.68, 249.48], ["M9", 211.68, 254.88], ["M9", 211.68, 260.28], ["M9", 254.88, 249.48], ["M9", 254.88, 254.88], ["M9", 254.88, 260.28], ["M9", 298.08, 249.48], ["M9", 298.08, 254.88], ["M9", 298.08, 260.28], ["M9", 341.28, 249.48], ["M9", 341.28, 254.88], ["M9", 341.28, 260.28],
  ["M9", 17.28, 292.68], ["M9", 38.88, 292.68], ["M9", 60.48, 292.68], ["M9", 82.08, 292.68], ["M9", 125.28, 292.68], ["M9", 168.48, 292.68], ["M9", 211.68, 292.68], ["M9", 254.88, 292.68], ["M9", 298.08, 292.68], ["M9", 341.28, 292.68]
]

# Port budgets in shift and on the scan ports
[[timing.port]]
name = ["in_data*", "in_valid", "obs_data*", "obs_valid", "lane_data*", "lane_valid*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Outside shift the scan ports are held by the tester.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["wide", "narrow"]
input_pct = [0, 10]
output_pct = [0, 10]

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# DFT pairing
# The check finds the index-3 butterfly words of the DFT different and leaves the bins that read them
# unpaired, although synthesis keeps every register of the DFT by name and with the RTL's next state.
[[retimed]]
registers = ["u_dft.*"]
reason = "make equivalence-top proves every unit of the top against its RTL, u_dft (bsp_dft8) among them, with the units and lanes as black boxes, then the glue above them and the synthesized top netlist against that build; equiv proves the final netlist against the synthesized one"

# Crossings
# Signals into a lane end in the lane's own synchronizers, which its own configuration lists.
[[crossing]]
scheme = "other"
from = ["lane_rst_n", "mode_narrow", "u_lane_port*.ctl_narrow", "u_lane_port*.u_reset_sync.rst_out_n"]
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
