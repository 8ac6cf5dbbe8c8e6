# Dronero-BSP: transmit band splitter and group-delay precompensator

Dronero-BSP splits the composite transmit stream of a Ka-band gateway modulator (4.8 GSps, four samples
per 1.2 GHz core cycle) into eight offset carriers with a 2x-oversampled polyphase analysis bank and an
8-point DFT. Each carrier goes through its own lane, which precompensates the group delay of its
upconverter path with a five-tap complex FIR, trims its complex gain, crosses into the upconverter's
clock and drives the upconverter. One NLMS engine at the top trains the lanes one at a time from loopback
captures. The block is built in ASAP7 at SS, 0.63 V, 100 C, as a top level (`bsp_top`) that holds the
bank, the DFT, the engine, the register port and nine SRAMs, and a lane partition (`bsp_lane`) that is
hardened once and placed eight times.

![Routed top of run 035, release 1.5's layout, eight lanes east of the strip, the port buffer rows along the east and south edges](runs/035-top-route.png)

**Both levels give SIGNOFF PASS in wide, narrow and shift at SS, TT and FF.** Release 1.5 is run 035,
`make signoff` from a clean checkout of 7c3aa33 (the lane 28 checks, the top 30, `record` included), and
run 036 signed off the same layout again at 7f56399 with a bench that makes every lane's FIFO overflow and
underflow. Run 037 rebuilt both levels from a clean checkout of 3a971b4, on a new machine, with a bench
that stops a training by ABORT in the middle of its observation capture and checks that the next training
captures 512 words from its own start: SIGNOFF PASS at both levels again, with both DEFs bit for bit those
of run 035. Against release 1.4, release 1.5 lays out one RTL fix: the registers of each lane's event flags at the top
now clear with the core reset, so a core reset pulse that holds no rising core clock edge leaves
`LANE_DROP` and `LANE_COUNT` at 0. `test=rst_core` gives such pulses at five offsets in each mode and failed
before the fix, and `make signoff` now also runs that test on both routed netlists. The lane's layout is
that of release 1.4, bit for bit. Our own checks pass but one: the mode-switching simulation, judged against
half the faster input's period with no allowance, passes without delays and fails with SS and FF delays on
every mux output's duty-cycle distortion alone (see Open, and `signoff/pending`). Commit of these figures:
the current one.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, wide mode | 1.2 GHz at SS | lane setup +20.6 ps; top +12.4 ps; flat across the hierarchy +13.5 ps | run 035 |
| Core clock, narrow mode | 960 MHz at SS | lane +139.3 ps; top +56.2 ps; flat +55.3 ps | run 035 |
| Shift mode | 100 MHz at SS | lane +236.7 ps; top +262.9 ps; flat +235.1 ps | run 035 |
| Hold at FF | 0 ps, 10 ps uncertainty | lane +10.8 ps; top +8.9 ps wide, +10.0 ps narrow, +7.4 ps shift; flat +10.3 ps | run 035 |
| reg_rdata settled before reg_ack rises | one core cycle | reg_ack rises a core cycle after reg_rdata loads; reg_rdata bound to 600 ps at the pins, +262.9 ps slack at SS (shift) | run 035 |
| Lane output samples per 1,000 lane clocks | at least 1,000 | 1,000 | bench `test=workload`, run 035 |
| NLMS iteration at four taps | at most 20 core cycles | 16 | bench `test=workload`, run 035 |
| Insertion, top pin to top flops and SRAMs | 350 ps (target 290 to 340) | 324.8 to 346.3 ps wide, 328.0 to 349.5 ps narrow | run 035, clock note |
| Insertion, top pin to lane flops | 595 ps (target 320 to 360) | 390.1 to 413.8 ps | run 035, clock note |
| Lane `core_clk` pins | matched within 15 ps, slews within 10 ps | within 4.5 ps, slews within 8.0 ps (4.6 and 9.1 ps at FF) | run 035, clock note |
| Core skew over top, SRAMs and lanes | 100 ps (target 70) | 85.7 ps at SS (85.8 narrow), 81.4 ps at FF; 154.5 ps with 5% derates | run 035, clock note |
| Skew within a lane domain | 80 ps (target 40 in the output domain) | 15.9 ps core (18.6 at FF), 10.0 ps output | run 035, clock note |
| Mux output pulses in the mode-switching simulation | half the faster input's period | without delays: pass; with SS and FF delays: **missed** on every mux by its duty-cycle distortion, lane 6's shortest low phase 400.3 ps at SS against 416.7 ps | run 035, `make switching-sim` |
| SLVT share | at most 32% of cells | lane 13.8%, top 18.6% | run 035, `make area-report` |
| Lane utilization | 62% | 61.4% of the core with taps | run 035, `make area-report` |
| Outline | lane at most 8,450 um2, top at most 104,000 um2 | 8,397.5 um2 and 103,986.7 um2 | run 035 |
| Channels between lanes | at most 8 um, plain | 7.81 to 7.99 um, no cells | run 035, `make area-report` |
| Static IR drop | 2% a rail, 1.6% top + 0.4% lane | lane 0.251% VDD, 0.251% VSS; top 1.038% VDD, 1.369% VSS; sums 1.29% and 1.62% | run 035, `make ir-sum` |
| Routing layers | lane to M6, top to M7 | both pass | run 035 |
| DRC, LVS | no error beyond a stock block's | both levels clean | run 035 |
| Scan chains | at most 1,000 flops | lane 851 to 858, top 903 to 915 | run 035, `make scan-sim-lane scan-sim-top` |
| Coverage | 90% of lines and branches | top bench 99.2% lines, 98.2% branches; lane 100% and 99.2% | runs 035 to 037 |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 17 of 20; lane 28 of 30, 19 of 20 | runs 036 and 037 |
| Trim level | within 0.1 dB of the lane input | power of the lane's output against that of its input delayed by the set's main tap, over 2,400 samples from the 1,200th after a load: within 0.035 dB, every lane, workload seeds 1 to 12 | run 009 |
| Power on the workload | | 270.8 mW for the block, 20.01 mW a lane (estimates, see below) | run 035 |
| Cells | planned 27,000 a lane, 18,000 top | 28,085 a lane at `TAPS` = 5, 40,523 top as synthesized; 31,419 placed in a lane and 50,040 at the top, 480 of them spare gates and their ties | run 035 |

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
| `function` | sign-off on the design, the testbench, coverage and mutants | 5 | | 8.7 |
| `place-lane` | synthesis, floorplan and placement of the lane | 7 | | 0.7 |
| `synth-top` | synthesis of the top | 3 | | 0.3 |
| `equivalence-lane` | the placed lane's netlist against its RTL | 4 | `place-lane` | 0.2 |
| `early-lane` | early sign-off of the placed lane | 3 | `place-lane` | 2.6 |
| `check-floorplan-lane` | the placed lane against its floorplan and scan targets | 3 | `early-lane` | 0.0 |
| `equivalence-top` | the top's synthesized netlist against its RTL, unit by unit | 3 | `synth-top` | 0.6 |
| `early-top` | early sign-off of the top's synthesized netlist with the lane's placed views | 3 | `equivalence-top`, `place-lane` | 3.9 |

Each step writes its log to `build/test/STEP.log`. Make prints each step's verdict and minutes as it ends,
and writes a table of all of them to `build/test/summary.txt`. The landing fails when any step fails. A step that needs
a failed one is not run, and fails too. A step that passes with an item of `signoff/pending` is shown as
open, which does not fail the landing.

The minutes above come from `.ci/run` on a clean clone at commit 891c3ea with an empty HOME, on an idle
machine, which passed all eight steps in 8.7 minutes (26.1 minutes at 6ca8010 beside a whole sign-off run of
the top and two simulations).

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of each, and then the project's
own checks on the routed netlists: clock insertion and skew by mode, flat timing across the hierarchy, the
IR sum over both levels, utilization, channels and SLVT share, four DRC rules on the uncut GDS, the scan shift through every chain, the four-state reset
simulation, the bench's `test=rst_core` on both netlists (`make bench-gate`) and the gate-level mode-switching simulation, without delays and with the routed delays at SS
and FF. Independent steps overlap in four phases (the lane's back end; the lane's sign-off beside the top's
back end; the top's sign-off beside the gate-level checks; the checks that read both runs, then the
switching simulations side by side, whose SDF takes both runs' extraction), each step with its log and verdict in
`build/signoff_steps`. Run 035 took 1 hour 23 minutes: 53 minutes to the checks, then 30 minutes for the
three switching runs, which go side by side on two threads each. The DRC rules need a Python with the `klayout` module, named by `PYTHON_EXE`. The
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
section "Hand-off views", lists the views, their sources and the read-back. On the layouts of run 035 all
25 views (812.7 MB) read back in 5.6 minutes (run record 035). Where the newest sign-off run of a level is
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
  and changed since only by fixes, each behind a failing test (see "RTL freeze").
- The testbench: twelve runs, all passing on the RTL and on both levels' final netlists (sign-off `bench`
  and `gatesim`, run 037), and `test=rst_core` also on both routed netlists in our own step `bench-gate`
  (runs 035 to 037). Every place where two requests meet on one address or resource that the ports
  can reach has a bench case, and the interface names it. The register port, STATUS and the short lane
  resets are checked on every access, core resets shorter than a core period at five offsets in each mode,
  and every lane's overflow and underflow count. A training aborted in the middle of its observation
  capture is followed by one whose captures are read in full. `make bench-faults` plants seventeen faults
  in the checks of those cases and each is caught (3a971b4).
- Constraints of both levels in the three modes, with `lane_clk` created in every mode and the reason
  written beside it.
- Both levels built from a clean checkout by `make signoff` and signed off in all three modes at SS, TT
  and FF (release 1.5, run 035; run 036 on the same layout with the bench of 7f56399; run 037, the same
  layout rebuilt from a clean checkout of 3a971b4 with the current bench): the lane (8,397.5 um2,
  its core 61.4% full with taps) passes 28 checks and the top (103,986.7 um2) 30, among them `electrical`
  with its `port_buffers` item, DRC, LVS, IR, crossings, equivalence, rtl, clocks, the bench and gate-level
  runs, coverage, mutants, power, routing, the grid, the outline goal, `levels` and `record`. Every port that
  meets a lane pin has a buffer of the top in fenced rows beside its pin, and 400 spare gates stand in the
  strip. Once the top is routed, hooks of the route step rebuild the core mux's OR3x4 as a NOR3 and an
  inverter (run 021), choose the sizes of the two buffers that delay the top's tree on the layout's own
  extraction, pad hold in rounds and pad the slew of lane inputs near their limit (run 030). Clean builds
  repeat the databases bit for bit (runs 027, 031, 032 and 033, run 035 that of run 034, and run 037 that
  of run 035 on another machine), so the figures
  that `record` reads can be taken ahead of a release run.
- Equivalence decides at both levels: the placed lane in 24 to 34 s (run 012), the top unit by unit with
  the lanes as black boxes in 67 to 81 s (run 011), and the landing steps fail on any answer but a proof.
- Our own checks on the routed netlists of runs 035 and 037, all passing but the switching runs with delays: clock
  insertion and skew against the specification's limits (with every target and aim printed beside them),
  flat timing across the hierarchy in all three modes at SS and FF, the IR sum, the scan shift through all
  58 chains with every clock running, the four-state reset in both modes, the switching simulation without
  delays, `test=rst_core` on both netlists, four DRC rules on the uncut GDS of both levels, the floorplan and scan targets of both levels
  (channels plain), SLVT share, channels and the spare count. Each was seen to fail once on a bad input.
- Hand-off views and their read-back (`make handoff`, run 035), and releases 1.0 (run 020), 1.1 (run 021),
  1.2 (run 023), 1.3 (run 026), 1.4 (run 031) and 1.5 (run 035, *Dronero-BSP release 1.5*).

## Open

- Mode switching with routed delays (runs 029, 031, 033, 035 and 037): every mux output misses half the faster
  input's period by its steady-state duty-cycle distortion, at SS the core mux by 0.5 ps, the observation
  mux by 2.6 ps, the lane muxes by 7.6 to 8.7 ps, and lane 6 by 16.4 ps (400.3 ps) while its reset passes
  the core clock; at FF by 0.6, 2.2, 1.6 to 1.8 and 9.2 ps (run 035). No model or port error. The distortion
  comes from unequal rise and fall delays along every clock path (the lane_clk port buffer and the lane mux's
  ICG, AND and OR cells, and for lane 6 the core clock along the top's trunk and the lane's core branch),
  and no static timing check bounds it. Listed in `signoff/pending`.
- Weak points of the bench: the short lane reset case shows the old FIFO fault only for pulses that end
  0.68 to 0.92 ns after the core edge; the held-reload check sees RELOAD_BUSY high again only at a later
  read. The short core resets are placed at fixed times after a core edge, so a much shorter
  `+period_ns` than the default could put an edge inside a pulse, and nothing guards against that. Two
  checks of `test=rst_lane` have not been seen to fail on a planted fault: no underflow during the lane
  clock stop, and no overflow while the lane clocks run fast. Mutants that no port sequence shows are listed in *Top-level testbench*, section
  "Mutants that the ports cannot show".

The open items of the sign-off command stand in `signoff/pending`, and those of our own checks under keys
without a colon. The clock targets and aims, which `make clocks-top` reports and does not fail on, are
missed in part (run 035): the top's latest sinks reach 346.3 ps wide and 349.5 ps narrow against the
340 ps target and aim, the core skew is 85.7 ps at SS against the 70 ps target (the 90 ps aim is met), the
lane flops end at 410.5 to 413.8 ps against 320 to 360 ps, and the pin-to-mux and lane tree segments take
about 111 ps and 175 ps against 70 ps and 140 ps. The lane side is about 60 ps later than the plan, so the
skew and the top's latest narrow sink add up to about 435 ps for every pair of root buffers, against 430 ps
for both aims; the chooser holds the limits instead. The lane pins' match and slews, and the output
domain's skew, meet their targets. The west lanes' output ports have +12.4 ps of their wide-mode budget at
SS (run 035), since each port buffer sits at the end of 140 um of channel.

## RTL freeze

The RTL was frozen at commit fdecbed. Failing tests have since changed it, each named in its commit: the bench
runs `test=workload,seed=4` (trim level, a0e9477, `rtl/lane/`), `test=lag_narrow` (lag search, eb811e0,
`rtl/top/`) and `test=start_switch` (a START in the first cycle of a mode switch, `rtl/top/`), and the bench
cases of five faults mended in 7220f09: the lane FIFO after a lane reset shorter than a core period
(`rtl/lane/`), TRAIN_DONE and TRAIN_ABORTED a cycle behind TRAIN_BUSY, READY a cycle behind RELOAD_BUSY, a
one-cycle gap in RELOAD_BUSY before a held RELOAD, and reg_rdata changing on the edge that raises reg_ack
(`rtl/top/`). A fourth,
for the switching simulation with SS delays (c07ca0e, the core mux's OR as a NOR3 and an inverter), was taken
back (f161ccb) because the changed netlist gave the clock tree a worse draw; that fix is made in the layout
instead (e39bdf5). The short core resets of `test=rst_core` changed it once more in 98ed5b2: the
registers of each lane's event flags at the top clear with the core reset (`rtl/top/`). From here on, an RTL change needs a reason from a report, a review or a failing test, named
in its commit message, and coverage stays in the landing checks.
