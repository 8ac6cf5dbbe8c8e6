# Dronero-BSP: transmit band splitter and group-delay precompensator

Dronero-BSP splits the composite transmit stream of a Ka-band gateway modulator (4.8 GSps, four samples
per 1.2 GHz core cycle) into eight offset carriers with a 2x-oversampled polyphase analysis bank and an
8-point DFT. Each carrier goes through its own lane, which precompensates the group delay of its
upconverter path with a five-tap complex FIR, trims its complex gain, crosses into the upconverter's
clock and drives the upconverter. One NLMS engine at the top trains the lanes one at a time from loopback
captures. The block is built in ASAP7 at SS, 0.63 V, 100 C, as a top level (`bsp_top`) that holds the
bank, the DFT, the engine, the register port and nine SRAMs, and a lane partition (`bsp_lane`) that is
hardened once and placed eight times.

![Routed top of run 023, eight lanes east of the strip with the top's logic and memories](runs/023-top-route.png)

**The block is not signed off.** Release 1.2 is run 023, `make signoff` from a clean checkout of
65899b7 on a new machine of the same kind. The lane gives SIGNOFF PASS in all three modes at every corner.
The top's whole run passes 28 checks; `electrical` is open only on its `port_buffers` item, which counts the
368 ports that join a lane pin as unbuffered because the check does not look inside the lane's view (a fault
of the check, listed in `signoff/pending`, and still so with the command's version 1.6d; `make port-buffers`
finds a buffer behind every one). Its `record` failed because the new placement routes 2.5% more wire than
the figure recorded from run 020; the figures of run 023 are now recorded, and `record` passes on the same
layout in a partial run of the checks that give them (run record 023). Against release 1.1 (run 021), the lane's core sits 0.81 um inside the same die,
so that cells and taps take 61.4% of it where they took 62.4%, and the sizes of the two buffers that delay
the top's clock tree are chosen once the routing stands, which keeps the core skew at 85.0 ps and hold
at every port into the lanes on a placement where the old sizes gave 101.8 ps against the 100 ps limit
(run 022). Our own checks pass but for two targets of the specification that are not its limits: the lane
clock pins' slews and the top's latest flops at 346.5 ps (wide) and 349.7 ps (narrow) against 340 ps
(clock note). The release note (*Dronero-BSP release 1.2*) lists every figure and open item, each figure
here names its run, and the runs table in `runs/` gives the commit of each run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, wide mode | 1.2 GHz at SS | lane setup +22.8 ps; top +27.5 ps; flat across the hierarchy +24.9 ps | run 023 |
| Core clock, narrow mode | 960 MHz at SS | lane +141.8 ps; top +120.9 ps; flat +120.3 ps | run 023 |
| Shift mode | 100 MHz at SS | lane +232.6 ps; top +300.8 ps; flat +226.3 ps | run 023 |
| Hold at FF | 0 ps, 10 ps uncertainty | lane +11.6 ps; top +3.8 ps; flat +6.6 ps | run 023 |
| Lane output samples per 1,000 lane clocks | at least 1,000 | 1,000 | bench `test=workload`, run 023 |
| NLMS iteration at four taps | at most 20 core cycles | 16 | bench `test=workload`, run 023 |
| Insertion, top pin to top flops and SRAMs | 350 ps (target 290 to 340) | 325.2 to 346.5 ps wide, 328.3 to 349.7 ps narrow | run 023, clock note |
| Insertion, top pin to lane flops | 595 ps | 395.4 to 410.2 ps | run 023, clock note |
| Lane `core_clk` pins | matched within 15 ps, slews within 10 ps | within 3.6 ps, slews within 11.8 ps (13.0 at FF) | run 023, clock note |
| Core skew over top, SRAMs and lanes | 100 ps (target 90) | 85.0 ps at SS, 78.3 ps at FF; 153.5 ps with 5% derates | run 023, clock note |
| Skew within a lane domain | 80 ps | 12.3 ps core, 13.3 ps output | run 023, clock note |
| Mux output pulses in the mode-switching simulation | half the faster input's period (10% less with routed delays) | every mux passes without delays and with SS and FF delays; distortion at SS 0.6 ps at the core mux, 1.9 to 6.4 ps at the lane muxes; lane 6's shortest low phase 401.5 ps against 375.0 ps | run 023, `make switching-sim` |
| SLVT share | at most 32% of cells | lane 10.8%, top 15.3% | run 023, `make area-report` |
| Lane utilization | 62% | 61.4% of the core with taps (run 021: 62.4%) | run 023, `make area-report` |
| Outline | lane at most 8,450 um2, top at most 104,000 um2 | 8,397.5 um2 and 103,264 um2 | run 023 |
| Channels between lanes | at most 8 um, plain | 7.81 to 7.99 um, no cells | run 023, `make area-report` |
| Static IR drop | 2% a rail, 1.6% top + 0.4% lane | lane 0.233% VDD, 0.247% VSS; top 1.036% VDD, 1.357% VSS; sums 1.27% and 1.60% | run 023, `make ir-sum` |
| Routing layers | lane to M6, top to M7 | both pass | run 023 |
| DRC, LVS | no error beyond a stock block's | both levels clean | run 023 |
| Scan chains | at most 1,000 flops | lane 853 to 858, top 903 to 915 | run 023, `make scan-sim-lane scan-sim-top` |
| Coverage | 90% of lines and branches | top bench 99.2% lines, 98.2% branches; lane 100% and 99.2% | run 023 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20; lane 26 of 30, 19 of 20 | run 023 |
| Trim level | within 0.1 dB of the lane input | within 0.035 dB, every lane, workload seeds 1 to 12 | run 009 |
| Power on the workload | | 268.5 mW for the block, 19.89 mW a lane (estimates, see below) | run 023 |
| Cells | planned 27,000 a lane, 18,000 top | 28,167 a lane at `TAPS` = 5, 40,472 top; 265,395 placed over all levels | run 023 |

SRAM timing and power rest on typical-only views and on 4 mW for each active SRAM, taken from an abstract
model, so every SRAM path figure, the power and the IR figures are estimates.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make test

It runs eight steps in three columns side by side. Each step is a make of its own with a fixed number of
threads, so that no more than 15 threads are busy at once: 5 for `function`, 7 for the lane's column and 3
for the top's. A step starts once the steps before it in its column have ended, and takes the files of the
steps that it needs as built, so that no two makes update the same stamp.

| Step | What it checks | Threads | Starts after | Minutes |
|---|---|---|---|---|
| `function` | sign-off on the design, the testbench, coverage and mutants | 5 | | 11.3 |
| `place-lane` | synthesis, floorplan and placement of the lane | 7 | | 1.6 |
| `synth-top` | synthesis of the top | 3 | | 0.8 |
| `equivalence-lane` | the placed lane's netlist against its RTL | 4 | `place-lane` | 0.4 |
| `early-lane` | early sign-off of the placed lane | 3 | `place-lane` | 5.4 |
| `check-floorplan-lane` | the placed lane against its floorplan and scan targets | 3 | `early-lane` | 0.0 |
| `equivalence-top` | the top's synthesized netlist against its RTL, unit by unit | 3 | `synth-top` | 1.4 |
| `early-top` | early sign-off of the top's synthesized netlist with the lane's placed views | 3 | `equivalence-top`, `place-lane` | 8.2 |

Each step writes its log to `build/test/STEP.log`. Make prints each step's verdict and minutes as it ends,
and writes a table of all of them to `build/test/summary.txt`. The landing fails when any step fails. A step that needs
a failed one is not run, and fails too. A step that passes with an item of `signoff/pending` is shown as
open, which does not fail the landing.

The minutes above come from `.ci/run` on a clean clone at commit b8d3d56 with an empty HOME, on an idle
machine, which passed all eight steps in 11.3 minutes (11.6 minutes at 51c8813, which adds the trial of run
record 024; 12.9 minutes at 24a3332 beside one gate-level
simulation; 26.1 minutes at 6ca8010 beside a whole sign-off run of the top and two simulations).

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of each, and then the project's
own checks on the routed netlists: clock insertion and skew by mode, flat timing across the hierarchy, the
IR sum over both levels, utilization, channels and SLVT share, the buffers behind the ports that join a
lane pin, four DRC rules on the uncut GDS, the scan shift through every chain, the four-state reset
simulation and the gate-level mode-switching simulation, without delays and with the routed delays at SS
and FF. Independent steps overlap in four phases (the lane's back end; the lane's sign-off beside the top's
back end; the top's sign-off beside the gate-level checks; the checks that read both runs, then the
switching simulations side by side, whose SDF takes both runs' extraction), each step with its log and verdict in
`build/signoff_steps`. Run 023 took 2 hours 17 minutes: 1 hour 33 minutes to the checks, then 43 minutes for the
three switching runs, which go side by side on two threads each (1 hour 42 minutes one after the other in run 021). The DRC rules need a Python with the `klayout` module, named by `PYTHON_EXE`. The
release run pins its threads:

    make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`. `build/` is a plain folder in a fresh checkout.

## Hand-off views

    make handoff

copies the signed-off layouts of both levels into `build/handoff/` (databases, GDS with the lanes merged
and the lane alone, netlists, SPEF by corner, the SDC of each level for wide, narrow and shift, and the
lane's LEF and Liberty at each corner), reads every file back with the tool that an integrator would use,
and writes a manifest with each file's size and SHA-256. It builds no stage of the flow, and stops when a
sign-off run was made on another layout than the one it hands off. *Dronero-BSP integration notes*,
section "Hand-off views", lists the views, their sources and the read-back. On the layouts of run 023 all
25 views (804.9 MB) read back in 8.5 minutes (run record 023). Where the newest sign-off run of a level is
not its whole run, `HANDOFF_TOP_RUN` (or `HANDOFF_LANE_RUN`) names the run to cite.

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
| `scripts/` | floorplan check, flat timing, IR sum, area report, pictures, hand-off manifest and read-back |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |

## Done

- Specification, interface, design review, clock note and integration notes, with the reference model
  ahead of the RTL.
- RTL of both levels at full size, with `TAPS` = 5 from the first cell count (run 000), frozen at fdecbed
  and changed since only by three fixes, each behind a failing test (see "RTL freeze").
- The testbench: twelve runs, all passing on the RTL and on both levels' final netlists (sign-off `bench`
  and `gatesim`, run 023). Every place where two requests meet on one address or resource that the ports
  can reach has a bench case, and the interface names it; `make bench-faults` plants seven faults in the
  checks of those cases and each is caught.
- Constraints of both levels in the three modes, with `lane_clk` created in every mode and the reason
  written beside it.
- Both levels built from a clean checkout by `make signoff` (run 023): the lane (8,397.5 um2, its core
  61.4% full with taps) gives SIGNOFF PASS; the top (103,264 um2), with a lane clock trunk of matched wires
  built after the top's tree, passes setup and hold in every mode and corner, DRC, LVS, IR, crossings,
  equivalence, rtl, clocks, constraints and exceptions, the bench and gate-level runs, coverage, mutants,
  power, routing, the grid, the lane's level and the outline goal, and `record` on the figures of run 023.
  Once the top is routed, a hook of the route step rebuilds the core mux's OR3x4 as a NOR3 and an inverter
  whose rise and fall match, so that the core clock keeps its duty cycle (run 021), and then chooses the
  sizes of the two buffers that delay the top's tree on the layout's own extraction (run 023). The lane's
  rebuilt layout repeats bit for bit (runs 019 to 021, and runs 022 and 023 with its new core), and run
  023's top repeats run 022's up to that hook.
- Equivalence decides at both levels: the placed lane in 24 to 34 s (run 012), the top unit by unit with
  the lanes as black boxes in 67 to 81 s (run 011), and the landing steps fail on any answer but a proof.
- Our own checks on the routed netlists of run 023: flat timing across the hierarchy in all three modes at
  SS and FF, the IR sum, the scan shift through all 58 chains with every clock running, the four-state reset
  in both modes, the switching simulation without delays and with SS and FF delays, the buffers behind the 368
  ports that join a lane pin, four DRC rules on the uncut GDS of both levels, the floorplan and scan targets
  of both levels, SLVT share and channels. Each was seen to fail once on a bad input.
- Hand-off views and their read-back (`make handoff`), and releases 1.0 (run 020), 1.1 (run 021) and 1.2
  (run 023, *Dronero-BSP release 1.2*).

## Open

The open items of the sign-off command stand in `signoff/pending`, and those of our own checks under keys
without a colon. In short:

- Sign-off `port_buffers` counts the 368 ports that join a lane pin as unbuffered, because it does not look
  inside the lane's view. Each meets one buffer at the lane's own pin (`make port-buffers`, run 023). Listed
  as a fault of the check, and tried again with the command's version 1.6d on the layouts of runs 020 to
  023.
- Clock targets (`make clocks-top`): the specification's limits hold, and so do the targets for the lane
  pins' match (3.6 ps) and the core skew (85.0 ps at SS), but the lane pins' slews spread over 11.8 ps at SS
  and 13.0 ps at FF against 10 ps, and the top's flops and SRAMs reach 346.5 ps in wide and 349.7 ps in
  narrow mode against 340 ps (run 023). The router keeps the trunk's wires at the default width, and the
  west lanes' matched wires take their extra length as turns. Hold at the top's port registers into the
  lanes' input pins sets how late the top's tree must be, and the tree spreads over 21 ps, so its latest
  sinks pass 340 ps; the pair of root buffers that best meets both targets leaves those ports 2.4 ps short
  of hold (clock note). Attempts: runs 013 to 018, 021 and 023. A trial on run 023's layout (run record
  024, `make hold-eco-trial`) padded the 20 ports under 2 ps with a buffer each and set the root delay for
  the targets: skew 92.9 ps, the top's sinks up to 338.0 ps wide and 341.2 ps narrow, hold +1.98 ps at FF;
  it is not yet in the flow.

## RTL freeze

The RTL was frozen at commit fdecbed. Three failing tests have since changed it, each named in its commit: the bench
runs `test=workload,seed=4` (trim level, a0e9477, `rtl/lane/`), `test=lag_narrow` (lag search, eb811e0,
`rtl/top/`) and `test=start_switch` (a START in the first cycle of a mode switch, `rtl/top/`). A fourth,
for the switching simulation with SS delays (c07ca0e, the core mux's OR as a NOR3 and an inverter), was taken
back (f161ccb) because the changed netlist gave the clock tree a worse draw; that fix is made in the layout
instead (e39bdf5). From here on, an RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and coverage stays in the landing checks.
