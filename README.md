# Dronero-BSP: transmit band splitter and group-delay precompensator

Dronero-BSP splits the composite transmit stream of a Ka-band gateway modulator (4.8 GSps, four samples
per 1.2 GHz core cycle) into eight offset carriers with a 2x-oversampled polyphase analysis bank and an
8-point DFT. Each carrier goes through its own lane, which precompensates the group delay of its
upconverter path with a five-tap complex FIR, trims its complex gain, crosses into the upconverter's
clock and drives the upconverter. One NLMS engine at the top trains the lanes one at a time from loopback
captures. The block is built in ASAP7 at SS, 0.63 V, 100 C, as a top level (`bsp_top`) that holds the
bank, the DFT, the engine, the register port and nine SRAMs, and a lane partition (`bsp_lane`) that is
hardened once and placed eight times.

![Routed top, eight lanes east of the strip with the top's logic and memories](runs/005-top-route.png)

**The block is not signed off.** The lane passes every check of its whole sign-off run but the record of its power, which was recorded again; the top is routed but misses
clock insertion and skew, IR drop, flat timing on the scan ports and the west lanes' output budget (see
Open below). Each figure names the run that made it, and `runs/table.rst` gives the commit of each run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, wide mode | 1.2 GHz at SS | lane setup +29.4 ps (sign-off); top -31.2 ps inside the top, -40.6 ps at the west lanes' outputs | runs 004, 005 |
| Core clock, narrow mode | 960 MHz at SS | lane setup +184.5 ps (sign-off); top met inside the top; -118 ps on scan inputs into the lanes | runs 004, 005 |
| Hold at FF | 0 ps, 10 ps uncertainty | lane +11.5 ps; top +10.6 ps, -50.9 ps on 23 lane scan inputs | runs 004, 005 |
| Lane output samples per 1,000 lane clocks | at least 1,000 | 1,000 | bench `test=workload` |
| NLMS iteration at four taps | at most 20 core cycles | 16 | bench `test=workload` |
| Insertion, top pin to top flops and SRAMs | 350 ps | 329 to 449 ps | run 005, `make clocks-top` |
| Insertion, top pin to lane flops | 595 ps | 354 to 450 ps | run 005 |
| Core skew over top, SRAMs and lanes | 100 ps | 121 ps with 5% derates, 62 ps between the middles | run 005 |
| Skew within a lane domain | 80 ps | 11.7 ps core, 13.0 ps output | run 004, `make clocks-lane` |
| SLVT share | at most 32% of cells | lane 13.0%, top 12.7% | `make area-report` |
| Lane utilization | 62% | 59.3% | run 004 |
| Channels between lanes | at most 8 um, plain | 7.97, 7.85 and 8.09 um, no cells | `make area-report` |
| Static IR drop | 2% a rail, 1.6% top + 0.4% lane | lane 0.34% VDD, 0.35% VSS; top 3.71% VDD, 6.52% VSS | runs 004, 005, `make ir-sum` |
| Routing layers | lane to M6, top to M7 | lane passes; top routing check passes | runs 004, 005 |
| Scan chains | at most 1,000 flops | lane 862 to 864, top 72 to 982 | `make scan-sim-lane scan-sim-top` |
| Coverage | 90% of lines and branches | 99.1% lines, 97.9% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30, 17 of 20; lane 26 of 30, 19 of 20 | sign-off `mutants` |
| Cells | planned 27,000 a lane, 18,000 top | 27,745 a lane at `TAPS` = 5, 39,920 top | runs 000, 004 |

SRAM timing and power rest on typical-only views and on 4 mW for each active SRAM, taken from an abstract
model, so every SRAM path figure and the IR figures are estimates.

## Building and testing

The test command, which `.ci/run` calls on every landing, is

    make test

It runs the sign-off command on the design, the testbench, coverage and mutants, places the lane, proves
its placed netlist equal to the RTL (or reports the listed no-answer, see Open), runs the early sign-off of both levels and holds the placed lane to
its floorplan and scan targets. It took 39 minutes on four threads on a clean clone at commit 0e17fb8.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of each, and then the project's
own checks on the routed netlists: clock insertion and skew by mode, flat timing across the hierarchy, the
IR sum over both levels, utilization, channels and SLVT share, the scan shift through every chain, the
four-state reset simulation and the gate-level mode-switching simulation. It takes a few hours.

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
- RTL of both levels at full size, with `TAPS` = 5 from the first cell count (run 000).
- The testbench: eight runs, all passing on the RTL and from random starts, 26 of 30 mutants caught.
- Constraints of both levels in the three modes; early sign-off passes on both levels.
- Placement of both levels within 5% of the period (run 002).
- The lane routed to GDS with its views; its whole sign-off run passes 26 checks and failed only on the
  recorded power, which the testbench's new workload moved by 4.3% and which was recorded again (run 006).
- The top routed to GDS with the lanes merged (run 005).
- The project's own checks exist and were each seen to fail on a bad input.

## Open

The open items of the sign-off command stand in `signoff/pending`. Beyond them:

- Top, setup: 18 endpoints inside the top miss by up to 31.2 ps in the wide mode on the last layout,
  which global routing had passed with a 5 ps margin (run 005).
- Top, west lanes' outputs: `lane_data` and `lane_valid` of lanes 1, 3, 5 and 7 miss their 50% budget
  at the pin by up to 40.6 ps, because their clock and outputs each cross about 160 um of channel and
  the lane's clock-to-output takes 350 ps.
- Scan into the lanes: lane chain 5 starts in the lane's output domain, so the lane views time
  `scan_in[5]` against `lane_clk` and the top's scan inputs cross into `lane_clk` with no bound that can
  hold; hold at the lanes' scan inputs misses by 50.9 ps at FF. The fix is to stitch the output-domain
  flops into the middle of a chain.
- Clock tree: top flops at 329 to 449 ps against 350 ps, and core skew 121 ps against 100 ps with 5%
  derates, because the lanes' own trees take 150 to 192 ps.
- Static IR drop at the top: 3.71% on VDD and 6.52% on VSS against 1.6%, mostly at the SRAMs. The
  strip needs wider M5 and M6 straps. The lane's figure is taken with its pins fed whole, not at the
  top's strap crossings as the design review asks (R9).
- DRC of the top has not finished; the windows that ran show GCUT.AUX.1 in the strip's fill and M2.A.1
  and M4.W.5 at the reference capture SRAMs' pins. Crossings, the rtl check and the gate-level runs
  have not run on the routed top, and the switching simulation has run on placed netlists only.
- The equivalence check of the placed lane gives no answer within its budget since the lane's reset
  changes; the sign-off run proves the routed lane against its synthesized netlist and the RTL.
- Slew on the east lanes' `scan_en` and `test_mode` pins (up to 571 ps against 282 ps), and 368 ports
  that join a lane pin across a plain channel, where the lane's own port buffer is not seen by the check.
- Channels between lanes are 7.85 to 8.09 um, because each lane is snapped to the grid on its own.
- The trim holds the level within 0.1 dB with bench seeds 1, 2, 4 and 5; seed 3 gives 0.108 dB on lane 6.
  The lag search's |Re| + |Im| measure can pick a neighbouring lag on narrow carriers (specification,
  "Lag search").

## RTL freeze

The RTL is frozen at commit fdecbed, the last change to `rtl/` and `sim/`. The routed runs of both levels
since then have asked for no RTL change. From here on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit message, and coverage stays in the landing checks.
