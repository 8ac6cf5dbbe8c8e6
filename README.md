# Dronero-BSP: transmit band splitter and group-delay precompensator

Dronero-BSP splits the composite transmit stream of a Ka-band gateway modulator (4.8 GSps, four samples
per 1.2 GHz core cycle) into eight offset carriers with a 2x-oversampled polyphase analysis bank and an
8-point DFT. Each carrier goes through its own lane, which precompensates the group delay of its
upconverter path with a five-tap complex FIR, trims its complex gain, crosses into the upconverter's
clock and drives the upconverter. One NLMS engine at the top trains the lanes one at a time from loopback
captures. The block is built in ASAP7 at SS, 0.63 V, 100 C, as a top level (`bsp_top`) that holds the
bank, the DFT, the engine, the register port and nine SRAMs, and a lane partition (`bsp_lane`) that is
hardened once and placed eight times.

![Routed top, eight lanes east of the strip with the top's logic and memories](runs/008-top-route.png)

**The block is not signed off.** The lane signs off (SIGNOFF PASS, run 007). The top's whole run (run 008)
passes every check but `electrical` and `rtl`: slew at two lane test pins misses, and `port_buffers` cannot see
the lane's own pin buffers. `rtl` passes on that layout since `u_dft` is listed as retimed on the proof of
`make equivalence-top` (run 011). Our own clock insertion and skew targets and flat hold at one scan
output miss too (see Open below). Both routed runs predate the trim and lag search changes of run 009,
which touch the lane's RTL, so both levels must be built again. Each figure names the run that made it,
and `runs/table.rst` gives the commit of each run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, wide mode | 1.2 GHz at SS | lane setup +22.1 ps; top +31.4 ps; flat across the hierarchy +28.0 ps | runs 007, 008, `make flat-timing` |
| Core clock, narrow mode | 960 MHz at SS | lane +141.5 ps; top +124.0 ps; flat +133.9 ps | runs 007, 008 |
| Hold at FF | 0 ps, 10 ps uncertainty | lane +12.8 ps; top +13.6 ps; flat -12.5 ps at the top's `scan_out[5]` | runs 007, 008 |
| Lane output samples per 1,000 lane clocks | at least 1,000 | 1,000 | bench `test=workload` |
| NLMS iteration at four taps | at most 20 core cycles | 16 | bench `test=workload` |
| Insertion, top pin to top flops and SRAMs | 350 ps | 276 to 363 ps | run 008, `make clocks-top` |
| Insertion, top pin to lane flops | 595 ps | 331 to 437 ps | run 008 |
| Core skew over top, SRAMs and lanes | 100 ps | 161 ps with 5% derates, 106 ps between the middles | run 008 |
| Skew within a lane domain | 80 ps | 12.1 ps core, 11.5 ps output | run 007, `make clocks-lane` |
| SLVT share | at most 32% of cells | lane 13.8%, top 15.3% | `make area-report` |
| Lane utilization | 62% | 59.9% | run 007 |
| Channels between lanes | at most 8 um, plain | 7.81 to 7.97 um, no cells | `make area-report` |
| Static IR drop | 2% a rail, 1.6% top + 0.4% lane | lane 0.34% VDD, 0.35% VSS (fed at the M7 crossings); top 1.13% VDD, 1.33% VSS; sums 1.47% and 1.68% | runs 007, 008, `make ir-sum` |
| Routing layers | lane to M6, top to M7 | both pass | runs 007, 008 |
| Scan chains | at most 1,000 flops | lane 857 to 865, top 884 to 892 | `make scan-sim-lane scan-sim-top` |
| Coverage | 90% of lines and branches | top bench 99.1% lines, 98.0% branches; lane 100% and 99.1% | sign-off `coverage`, top at eb811e0, lane in run 007 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20; lane 26 of 30, 19 of 20 | sign-off `mutants`, top at eb811e0, lane in run 007 |
| Trim level | within 0.1 dB of the lane input | within 0.035 dB, every lane, workload seeds 1 to 12 | bench `test=workload`, run 009 |
| Cells | planned 27,000 a lane, 18,000 top | 28,342 a lane at `TAPS` = 5, 39,530 top; 265,493 placed over all levels | runs 007, 008 |

SRAM timing and power rest on typical-only views and on 4 mW for each active SRAM, taken from an abstract
model, so every SRAM path figure and the IR figures are estimates.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make test

It runs eight steps in three columns side by side. Each step is a make of its own with a fixed number of
threads, so that no more than 15 threads are busy at once: 5 for `function`, 7 for the lane's column and 3
for the top's. A step starts once the steps before it in its column have ended, and takes the files of the
steps that it needs as built, so that no two makes update the same stamp.

| Step | What it checks | Threads | Starts after | Minutes |
|---|---|---|---|---|
| `function` | sign-off on the design, the testbench, coverage and mutants | 5 | | 16.7 |
| `place-lane` | synthesis, floorplan and placement of the lane | 7 | | 3.7 |
| `synth-top` | synthesis of the top | 3 | | 1.6 |
| `equivalence-lane` | the placed lane's netlist against its RTL | 4 | `place-lane` | 15.3 |
| `early-lane` | early sign-off of the placed lane | 3 | `place-lane` | 9.8 |
| `check-floorplan-lane` | the placed lane against its floorplan and scan targets | 3 | `early-lane` | 0.0 |
| `equivalence-top` | the top's synthesized netlist against its RTL, unit by unit | 3 | `synth-top` | 3.4 |
| `early-top` | early sign-off of the top's synthesized netlist with the lane's placed views | 3 | `equivalence-top`, `place-lane` | 12.2 |

Each step writes its log to `build/test/STEP.log`. Make prints each step's verdict and minutes as it ends,
and writes a table of all of them to `build/test/summary.txt`. The landing fails when any step fails. A step that needs
a failed one is not run, and fails too. A step that passes with an item of `signoff/pending` is shown as
open, which does not fail the landing. The proof of the placed lane is such an item (see Open).

The minutes above come from `.ci/run` on a clean clone at commit b6a3718, which took 19.0 minutes in all,
against 43 minutes for the six earlier steps one after the other on four threads. The clone ran under
`nice -n 10` on a machine that other jobs were loading at the same time (load average 12 to 22 on its 15
cores), and the figures include that contention.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of each, and then the project's
own checks on the routed netlists: clock insertion and skew by mode, flat timing across the hierarchy, the
IR sum over both levels, utilization, channels and SLVT share, the buffers behind the ports that join a
lane pin, four DRC rules on the uncut GDS, the scan shift through every chain, the four-state reset
simulation and the gate-level mode-switching simulation. It takes a few hours. The DRC rules need a Python
with the `klayout` module, named by `PYTHON_EXE`.

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`. `build/` is a plain folder in a fresh checkout.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/`, `top/` |
| `sim/` | the project's models of the two SRAM macros |
| `model/` | bit-exact Python reference model and the prototype filter generator |
| `tb/` | the self-checking top-level testbench and its own model |
| `tests/` | generated test cases, the scan, reset and switching simulations |
| `constraints/` | SDC of both levels for the modes `wide`, `narrow` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts and settings |
| `scripts/` | floorplan check, flat timing, IR sum, area report, pictures |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |

## Done

- Specification, interface and design review, with the reference model ahead of the RTL.
- RTL of both levels at full size, with `TAPS` = 5 from the first cell count (run 000), frozen at fdecbed.
- The testbench: eleven runs, all passing on the RTL at eb811e0, 28 of 30 mutants caught. The eight older
  runs also passed from random starts on earlier RTL. The three added at a647b0f (the workload with seeds 3
  and 4, and `test=lag_narrow`) have not yet run from random starts.
- Constraints of both levels in the three modes; early sign-off passes on both levels.
- The lane signs off: its whole sign-off run gives SIGNOFF PASS in all three modes at every corner (run 007).
- The top routed to GDS with the eight lanes merged; its whole sign-off run passes setup and hold in every
  mode and corner (+31.4 ps wide at SS, +13.6 ps at FF), static IR drop (1.13% VDD, 1.33% VSS), DRC on the
  deck's 224 windows, LVS, crossings, equivalence, clocks, constraints and exceptions, the bench on the
  final netlist, power, routing, the grid and the lane's level (run 008).
- Besides the sign-off deck, four DRC rules that its windows can break at their edges (GCUT.AUX.1, M2.A.1,
  M3.A.1, M4.W.5; seen in earlier windowed runs only on window edges) are held on the uncut GDS of both
  levels (`make drc-unclipped`).
- The project's own checks ran on the routed netlists of runs 007 and 008 and pass, but for clock
  insertion and skew and flat hold: the IR sum of both levels (1.47% VDD, 1.68% VSS), the scan shift through all 58 chains with every clock
  running, the four-state reset in both modes, the switching simulation (wide, narrow and wide with a lane
  clock stopped high and a lane reset in mid-traffic), the port buffers behind the lane pins, the four DRC
  rules that the windowed deck can break at its edges, utilization, channels and SLVT share. Each was seen to
  fail once on a bad input.

## Open

The open items of the sign-off command stand in `signoff/pending`, and those of our own checks under keys
without a colon. In short:

- Slew at the east lanes' `test_mode` pins: 365 ps at `u_lane4` and 319.4 ps at `u_lane0` against 319 ps.
  The nets cross up to 230 um of plain channel from the strip's edge, three times the minimum width on M4
  to M7. Wider wires shorted at the east edge's crowded pins.
- Clock tree: the top's flops and SRAMs at 276 to 363 ps against 350 ps, and 161 ps of core skew against
  100 ps, because the lane pins arrive at 176 to 240 ps and the lanes' own trees add 155 to 198 ps.
- Flat timing across the hierarchy: hold at FF misses by 12.5 ps at the top's `scan_out[5]`, where the
  mean arrival that the port budget counts from includes the lanes' later flops. Setup is met flat.
- Sign-off `port_buffers` counts the 368 ports that join a lane pin as unbuffered, because it does not look
  inside the lane's view. Each meets one buffer at the lane's own pin (`make port-buffers`). Listed as a
  fault of the check.
- The lane's RTL changed at a0e9477 (the trim's magnitude step) and the top's at eb811e0 (the lag search's
  metric), after the routed runs 007 and 008. The lane must be synthesized and laid out again and the top
  routed with it, so every layout figure above belongs to the RTL before these commits.

## RTL freeze

The RTL was frozen at commit fdecbed. The routed runs of both levels since then have asked for no RTL
change. Two failing tests have since changed it, each named in its commit: the bench run
`test=workload,seed=4` (trim level, a0e9477, `rtl/lane/`) and `test=lag_narrow` (lag search, eb811e0,
`rtl/top/`). From here on, an RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and coverage stays in the landing checks.
