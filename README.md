# Dronero-BSP: transmit band splitter and group-delay precompensator

Dronero-BSP splits the composite transmit stream of a Ka-band gateway modulator (4.8 GSps, four samples
per 1.2 GHz core cycle) into eight offset carriers with a 2x-oversampled polyphase analysis bank and an
8-point DFT. Each carrier goes through its own lane, which precompensates the group delay of its
upconverter path with a five-tap complex FIR, trims its complex gain, crosses into the upconverter's
clock and drives the upconverter. One NLMS engine at the top trains the lanes one at a time from loopback
captures. The block is built in ASAP7 at SS, 0.63 V, 100 C, as a top level (`bsp_top`) that holds the
bank, the DFT, the engine, the register port and nine SRAMs, and a lane partition (`bsp_lane`) that is
hardened once and placed eight times.

![Routed top, eight lanes east of the strip with the top's logic and memories](runs/017-top-route.png)

**The block is not signed off.** The lane signs off: its whole sign-off run gives SIGNOFF PASS in all
three modes at every corner (run 015). The top's whole run on the redrawn lane (run 017) passes 27 checks
but not `electrical` and `ir`. `electrical` found two east lanes' `ctl_mute` pins 5 to 31 ps over the lane
view's slew limit, and counts the ports that join a lane pin as unbuffered, because it does not look inside
the lane. `ir` stopped on one bump point that the run's configuration still placed beyond the redrawn die.
With the points written for the new die (eefc6c6), `ir` passes alone on that layout (1.09% on VDD, 1.37% on
VSS against 1.6%). With the east lanes' controls held to M6 and M7 (8188176, run 018), `electrical` finds
no slew over its limit and `slack` passes, but no whole run of the top has been made on the current
commit. Our own checks pass but for the lane's utilization (62.4% against 62%) and three clock targets,
while the specification's clock limits hold (see Open). The figures of runs 017 and 018 come from a second
checkout of commits 7d16122 and 8188176, with the lane's build copied in. Each figure names the run that
made it, and `runs/table.rst` gives the commit of each run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, wide mode | 1.2 GHz at SS | lane setup +20.2 ps; top +38.0 ps; flat across the hierarchy +23.1 ps | runs 015, 017, `make flat-timing` |
| Core clock, narrow mode | 960 MHz at SS | lane +139.3 ps; top +130.3 ps; flat +128.9 ps | runs 015, 017 |
| Hold at FF | 0 ps, 10 ps uncertainty | lane +11.2 ps; top +5.9 ps; flat +7.1 ps | runs 015, 017 |
| Lane output samples per 1,000 lane clocks | at least 1,000 | 1,000 | bench `test=workload` |
| NLMS iteration at four taps | at most 20 core cycles | 16 | bench `test=workload` |
| Insertion, top pin to top flops and SRAMs | 350 ps (target 290 to 340) | 318.1 to 346.5 ps | run 017, `make clocks-top` |
| Insertion, top pin to lane flops | 595 ps | 397.4 to 412.3 ps | run 017 |
| Lane `core_clk` pins | matched within 15 ps, slews within 10 ps | within 4.7 ps, slews within 11.2 ps | run 017 |
| Core skew over top, SRAMs and lanes | 100 ps (target 90) | 94.2 ps at SS, 86.1 ps at FF; 155.7 ps with 5% derates | run 017 |
| Skew within a lane domain | 80 ps | 10.2 ps core, output domain within 1.4 ps of the core in narrow | run 015, `make clocks-lane` |
| SLVT share | at most 32% of cells | lane 11.2%, top 8.5% | run 017, `make area-report` |
| Lane utilization | 62% | 62.4% of the core (62.0% by the sign-off's cell area) | run 015 |
| Outline | lane at most 8,450 um2, top at most 104,000 um2 | 8,397.5 um2 and 103,264 um2 | runs 015, 017 |
| Channels between lanes | at most 8 um, plain | 7.81 to 7.99 um, no cells | `make area-report` |
| Static IR drop | 2% a rail, 1.6% top + 0.4% lane | lane 0.245% VDD, 0.232% VSS (fed at the M7 crossings); top 1.09% VDD, 1.37% VSS; sums 1.34% and 1.60% | runs 015, 017, `make ir-sum` |
| Routing layers | lane to M6, top to M7 | both pass | runs 015, 017 |
| Scan chains | at most 1,000 flops | lane 853 to 858, top 903 to 915 | `make scan-sim-lane scan-sim-top` |
| Coverage | 90% of lines and branches | top bench 99.1% lines, 98.0% branches | sign-off `coverage`, run 017 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20 (run 017); lane 26 of 30, 19 of 20 (run 015) | sign-off `mutants`, runs 015, 017 |
| Trim level | within 0.1 dB of the lane input | within 0.035 dB, every lane, workload seeds 1 to 12 | bench `test=workload`, run 009 |
| Cells | planned 27,000 a lane, 18,000 top | 28,167 a lane at `TAPS` = 5, 40,430 top; 265,351 placed over all levels | runs 015, 017 |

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
| `function` | sign-off on the design, the testbench, coverage and mutants | 5 | | 22.8 |
| `place-lane` | synthesis, floorplan and placement of the lane | 7 | | 6.8 |
| `synth-top` | synthesis of the top | 3 | | 3.3 |
| `equivalence-lane` | the placed lane's netlist against its RTL | 4 | `place-lane` | 2.1 |
| `early-lane` | early sign-off of the placed lane | 3 | `place-lane` | 12.3 |
| `check-floorplan-lane` | the placed lane against its floorplan and scan targets | 3 | `early-lane` | 0.0 |
| `equivalence-top` | the top's synthesized netlist against its RTL, unit by unit | 3 | `synth-top` | 6.0 |
| `early-top` | early sign-off of the top's synthesized netlist with the lane's placed views | 3 | `equivalence-top`, `place-lane` | 14.4 |

Each step writes its log to `build/test/STEP.log`. Make prints each step's verdict and minutes as it ends,
and writes a table of all of them to `build/test/summary.txt`. The landing fails when any step fails. A step that needs
a failed one is not run, and fails too. A step that passes with an item of `signoff/pending` is shown as
open, which does not fail the landing.

The minutes above come from `.ci/run` on a clean clone at commit 7d16122 with an empty HOME, which passed
all eight steps in 23.7 minutes. The clone ran under `nice -n 5` while two whole sign-off runs of the top
loaded the same 15 cores, and the figures include that contention. Earlier, one after the other on four
threads, the six steps of that time took 43 minutes.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of each, and then the project's
own checks on the routed netlists: clock insertion and skew by mode, flat timing across the hierarchy, the
IR sum over both levels, utilization, channels and SLVT share, the buffers behind the ports that join a
lane pin, four DRC rules on the uncut GDS, the scan shift through every chain, the four-state reset
simulation and the gate-level mode-switching simulation. Independent steps overlap in four phases (the
lane's back end; the lane's sign-off beside the top's back end; the top's sign-off beside the gate-level
checks; the checks that read both runs), each step with its log and verdict in `build/signoff_steps`. It
takes a few hours. The DRC rules need a Python with the `klayout` module, named by `PYTHON_EXE`. The
release run pins its threads:

    make signoff THREADS=8 LANE_SIGNOFF_JOBS=6 TOP_SIGNOFF_JOBS=10 CHECK_THREADS=4

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`. `build/` is a plain folder in a fresh checkout.

## Hand-off views

    make handoff

copies the signed-off layouts of both levels into `build/handoff/`, writes their constraints by mode, reads
every file back with the tool that an integrator would use and lists the result in
`build/handoff/MANIFEST.txt`. It builds no stage of the flow. A missing file stops it with its name, before
anything is copied.

| File | From |
|---|---|
| `LEVEL.odb` | the flow's final database (`6_final.odb`), in the layout tool's schema |
| `LEVEL_openroad.odb` | the sign-off run's database of the same layout, which OpenROAD reads |
| `LEVEL.gds` | the final GDS; the top's has the eight lanes merged in |
| `LEVEL.v` | the final netlist |
| `LEVEL_SS.spef`, `_FF`, `_TT` | the sign-off run's extraction (TT where the run wrote it) |
| `LEVEL_wide.sdc`, `_narrow`, `_shift` | `constraints/LEVEL.sdc` written out as plain SDC |
| `bsp_lane.lef`, `bsp_lane_{slow,typical,fast}.lib` | the lane's abstract from `build/bsp_lane/views` |

The SPEF comes from the newest sign-off run of each level that holds an extraction, picked as `make
flat-timing` picks it (`build/signoff/bsp_lane*` and `bsp_top*`). `HANDOFF_LANE_RUN` and `HANDOFF_TOP_RUN`
can name another run. Every sign-off run records the SHA-256 of the files it judged, and the target stops
when the run was made on another final DEF or GDS than the one in `build/LEVEL/final`, or, for the top, on
other lane views. The three SPEF files of a level are the same file, because ASAP7 has one set of RC rules.
The SDC is written in OpenROAD on the routed netlist with the SS Liberty and SPEF, after `clock_tree_built`
is set, so that each port delay counts from a register's clock pin (`-reference_pin`) as it does after the
tree, and with every clock propagated. The lane's `views` mode is not handed off. It only serves to write
the lane's timing views, with both branches of the lane mux live and no drivers on the clock pins, which no
integrator times the lane in.

The read-back runs one reader at a time on two threads:

| View | Reader | Passes when |
|---|---|---|
| lane LEF | OpenROAD `read_lef`, after the kit's LEF | `bsp_lane` is a block, every pin has shapes, no warning |
| lane Liberty, each corner | OpenROAD `read_liberty` | it has timing arcs and exactly the LEF's signal pins |
| netlists | OpenROAD `link_design` with the kit's LEF and SS Liberty, the top with the lane's abstract | it links, and the top has eight lanes |
| SPEF, each corner | OpenROAD `read_spef` on the netlist linked with that corner's Liberty | no warning, and every driver with a load is annotated |
| SDC, each mode | OpenROAD `read_sdc` on the linked netlist | no warning or error (an unmatched pin or port is one) |
| `LEVEL_openroad.odb` | OpenROAD `read_db` | the block has the level's name and routed nets |
| `LEVEL.odb` | the layout tool's `read_db` (see `tools/README.rst`) | as above |
| GDS | KLayout | one top cell with shapes; in the top's, `bsp_lane` placed eight times with the lane GDS's own shapes |

The table goes to `build/handoff/readback.txt`, and the target fails when any view fails or has no result
(a reader that crashes or runs past `HANDOFF_TIMEOUT`). The manifest is written only after a clean
read-back. It gives the commit and whether the tree was clean, each sign-off run's verdict line, and the
size, SHA-256 and source of every file. `HANDOFF_FAULT=truncate` cuts the handed-off copy of the lane LEF
(or of `HANDOFF_FAULT_FILE`) to half its size before the read-back, and the target must then fail.

OpenROAD cannot read the flow's databases (schema 0.139 against its 0.129), which is why the sign-off run's
database goes along. The top's GDS carries each standard cell and via that it shares with the lane twice,
as two identical sets of shapes, because the merge keeps the lane's copy beside the top's.

On the current build `make handoff` stops on the top: the newest top run with an extraction,
`build/signoff/bsp_top_full`, was made on an earlier layout of the top (its final DEF differs by SHA-256),
and only `build/signoff/top_elec` (slack and electrical alone, SIGNOFF FAIL on `electrical`) was made on the
current one. With `HANDOFF_TOP_RUN=build/signoff/top_elec` all 24 views read back and the manifest lists 25
files (807 MB), in 12.6 minutes beside another long run. With `HANDOFF_FAULT=truncate` the lane LEF, the three Liberty files checked against
it and every top session that reads it fail, and so does the target. A truncated GDS fails in the KLayout
reader when the script is run alone, and has not been planted through the target.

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

- Specification, interface and design review, with the reference model ahead of the RTL.
- RTL of both levels at full size, with `TAPS` = 5 from the first cell count (run 000), frozen at fdecbed
  and changed since only by the two fixes of run 009, each behind a failing test.
- The testbench: eleven runs, all passing on the RTL and on both levels' final netlists (sign-off `bench`
  and `gatesim`, runs 015 and 017), 28 of 30 mutants caught at the top. A twelfth run, `test=start_switch`,
  and directed cases in the others make every place where requests meet that the ports can reach, as the
  interface lists them. `test=start_switch` failed on the RTL of f9b26a0, which lost a START written in the
  first cycle of a mode switch; the register file now refuses it.
- Constraints of both levels in the three modes, with `lane_clk` created in every mode and the reason
  written beside it.
- The lane redrawn at 62% (8,397.5 um2) and signed off: its whole sign-off run gives SIGNOFF PASS in all
  three modes at every corner (run 015, b2a6e22).
- The top redrawn on that lane (103,264 um2) with a lane clock trunk of matched wires built after the top's
  tree (runs 013 to 017). Its whole sign-off run (run 017) passes setup and hold in every mode and
  corner, DRC on the deck's windows, LVS, crossings, equivalence, rtl, clocks, constraints and exceptions,
  the bench and the gate-level runs on the final netlist, power, routing, the grid, the lane's level and the
  outline goal; `ir` passes alone on the same layout.
- Equivalence decides at both levels: the placed lane in 24 to 34 s (run 012), the top unit by unit with
  the lanes as black boxes in 67 to 81 s (run 011), and the landing steps fail on any answer but a proof.
- Besides the sign-off deck, four DRC rules that its windows can break at their edges (GCUT.AUX.1, M2.A.1,
  M3.A.1, M4.W.5) hold on the uncut GDS of both levels (`make drc-unclipped`, run 017).
- The project's own checks on the routed netlists of runs 015 and 017: flat timing across the hierarchy in
  all three modes at SS and FF, the scan shift through all 58 chains with every clock running, the
  four-state reset in both modes, the switching simulation (wide, narrow and wide with a lane clock stopped
  high and a lane reset in mid-traffic), the buffers behind the 368 ports that join a lane pin, the floorplan
  and scan targets of both levels, SLVT share and channels, and the lane clock pins' match, all pass. Each
  was seen to fail once on a bad input.

## Open

The open items of the sign-off command stand in `signoff/pending`, and those of our own checks under keys
without a colon. In short:

- No whole sign-off run of the top has been made on the current commit. Run 017 passed 27 checks and
  stopped in `ir` on a stale bump point, `ir` passed alone after eefc6c6, and run 018 (8188176) cleared the
  `ctl_mute` slew misses of run 017 in `electrical` with `slack` still met. The rest of the whole run and
  our gate-level checks were not repeated on run 018's layout.
- Sign-off `port_buffers` counts the 368 ports that join a lane pin as unbuffered, because it does not look
  inside the lane's view. Each meets one buffer at the lane's own pin (`make port-buffers`, run 017).
  Listed as a fault of the check.
- Clock targets: the specification's limits hold (top flops and SRAMs 318.1 to 346.5 ps against 350 ps,
  core skew 94.2 ps at SS and 86.1 ps at FF against 100 ps, lane flops up to 412.3 ps against 595 ps), but
  the lane pin slews spread over 11.2 ps against 10, the skew at SS misses the 90 ps target and the top's
  latest flops the 340 ps target. The lane path is longer than the plan's: about 124 ps from the mux to the
  pins over default-width wire, and 182 ps inside the lane, against 130 and 140 ps (specification, "Clock
  tree budget").
- The lane's utilization counts 62.4% of its core with taps, against 62%. The sign-off's cell area gives
  62.0%, and an outline at 62.0% with taps counted would take the specification's whole 8,450 um2.

## RTL freeze

The RTL was frozen at commit fdecbed. Three failing tests have since changed it, each named in its commit: the bench
runs `test=workload,seed=4` (trim level, a0e9477, `rtl/lane/`), `test=lag_narrow` (lag search, eb811e0,
`rtl/top/`) and `test=start_switch` (a START in the first cycle of a mode switch, `rtl/top/`). From here on, an RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and coverage stays in the landing checks.
