# Portlandite-ACQ

Portlandite-ACQ is the DSSS/OFDM acquisition engine of an 802.11b/g WLAN chip. It takes the radio's 40 MS/s I/Q samples through a dual-clock FIFO, removes DC and sets the radio gain, searches for an 802.11b Barker preamble and an 802.11a/g short and long training field at the same time, locks the sampling phase with an early-late loop and the carrier offset with a shared CORDIC, and hands aligned samples to the demodulator. It is one flat block in sky130hd at 80 MHz, with six OpenRAM macros (two history banks, two Barker profiles, two OFDM profiles), four clocks and two modes, laid out as a 5.5:1 strip between the analog front-end and the demodulator.

![Routed block, run release-k: met1 to met5 of the final GDS, drawn by KLayout (`make picture`)](doc/images/route.png)

Run release-k lays out the RTL of release 1.4 (the mends of six faults found at the ports of release 1.2, review items P1 to P6, and the AGC's return to its coarse state when the OFDM short-training run that put it in fine ends) with the clock tree closed: the routed ECO keeps the trunk's rule of twice the width and spacing and routes the trunk again with it (review item C42), a profile line that comes late on placement hangs on the mux (C43), the hclk scan line leads clk_core by 0.1 ns, and a macro clock pin whose capture registers trail it gets clkbuf_2 stages ahead of it (C44). One `make signoff` in a clean checkout of commit b3e13ef with an empty build folder built every stage and ends **SIGNOFF PASS** (signoff-20, 30 checks, recorded in `runs/signoff.csv`): setup, hold, recovery and removal at ss, tt and ff in both modes, slew, capacitance and fanout, clock pin slew, port-register skew, IR drop, routing, antennas, DRC, LVS, clock-domain crossings and every function check. The project's own checks on the same database pass, every figure of the clock report among them: clk_core's insertion 3.335 ns and skew 0.472 ns at ss, hclk's skew 0.138 ns, profile_early 2.422 to 2.756 ns and history_early 1.911 to 2.144 ns inside their windows, the capture lag 0.080 ns, and in shift mode insertion 3.391 ns and skew 0.492 ns. `signoff/pending` is empty. release-k's database, with its hand-off views (views-8), is **release 1.5** (below).

The runs since release 1.1: release-d (signoff-8) and release-e (signoff-9) ended SIGNOFF FAIL, on the clk_core port's second cell and on routes that the global route sent round the congested south band (review items C31, C35); release-f (signoff-10) failed only on pending rows with nothing under them, and its own clock report missed history_early by 0.051 ns and shift-mode insertion by 0.046 ns (C36); release-g (signoff-11) failed only on two scan_clk delay stages over the slew limit (C38), and its own clock report on profile_early, 0.043 ns early after routing (C37). release-h (signoff-12) ended SIGNOFF PASS and became release 1.2, with its own clock report missing shift-mode insertion and skew. release-i (signoff-15) laid out the mends of P1 to P6 and became release 1.3, with its own clock report missing hclk and shift-mode skew after the ECO's repeaters on the hclk branch net. release-j (signoff-18) added the AGC's fine-state exit and became release 1.4, with its own clock report missing clk_core's insertion by 5 ps, profile_early by 16 ps and shift-mode insertion and skew (C42). runs/release.rst records each.

The first full pass (route-2, signoff-1) ended SIGNOFF FAIL on setup and hold in both modes, slew, capacitance, clock slew and port skew. The closure work since then, each change judged at the clock tree or at global route before a detailed route: the macro row spans the strip with wide channels and bands of equal height, the clk_core trunk is repeated with one buffer per leg and the same number of stages to every tap, the flow's repair sees both modes, placement times wires with an estimate fitted to the extracted route, the routed ECO repairs on the sign-off command's own extraction and is in the chain to the GDS, a lockup latch ahead of a read-capture register stands beside it, the leaves of the skew groups are bounded in span, the ECO buffers nets that cross the macro row through the nearest channel, each clock gate is copied for each 900 um region of its sinks, each macro clock pin has its own leaf, the history group is fed from the root, the tree builder's idle root buffers are merged into the taps, hclk's tree is driven through a line and branch buffers, scan chains keep their ends off the read-capture registers, and met1 is blocked in the die margins, where the router had run clock and signal wires. Since release 1.1 (release-d): the skew groups' lines end in fork buffers and are fed from a copy of the clock mux, the tree builder's wide leaves are split, hclk's mux stands beside its sinks, the scan_clk delay stages keep adc_clk and hclk 0.3 ns ahead of clk_core in shift mode, and the ECO buffers every SRAM output over 15 fF. Since then (release-e to release-h): the group lines hang on the mux and a buffer beside it rather than on a copy of the mux, each face of the macro row that a group's leaves lie on has a line of its own, the delay stages are set on the clock tree stage's own global routes, sections of more than 220 registers have two taps, macro pins are padded toward their latest register, a second ECO round repairs the first one's route, the global route stage routes again in a second session when the antenna repair leaves no routes, the ECO routes again clock nets sent far round, and only the trunk carries the wide rule. The runs and their figures are in `runs/` and the table below. Since release-g: the routed ECO puts clock buffers ahead of skew group lines whose sinks all arrive early on the extraction, each scan_clk line has a driver of its own, and the clock report traces lockup latches through hold delay cells. Since release-h: the routed ECO puts a repeater ahead of the far loads of a clock net over the slew limit. Since release-i: hclk's branch buffers are grouped by position on feeds of their own, padded to the latest feed, and a third ECO round repairs the second one's route. Since release-j: the routed ECO routes the trunk again with its wide rule rather than taking the rule off, late profile lines hang on the mux, the hclk scan line leads clk_core by 0.1 ns, and the ECO puts clock buffers ahead of a macro clock pin that leads its capture registers.

The RTL was frozen at run synth-3 (see the specification, section RTL freeze), which fixed the die outline at 4,669.92 x 867.68 um, die_area_um2 4,051,996. Three RTL changes followed, each from a finding of the routed design and recorded in the design review: registers beside the consumers of static configuration and a word register per memory source in the core read path (C13), tracking through every Barker-coded symbol after the DSSS loop freezes, which brings the payload drift to 0.046 chip (C14), and the OFDM group's clocking (C7, D1). Six more came from faults found at the ports of release 1.2 (P1 to P6): the AGC's window restart after each gain change (it is built for 150 ns of radio settling) with its fine-state and hold rules, enable bits that act during a search, rounding in the DC removal, windows of its own for the carrier-loss check, the replay reader's lag guard, and registers reset only by their own domain's reset. One more followed from the model's AGC study: the AGC's fine state on OFDM boundaries ends when the short-training run does. The netlist of run synth-6 has 69,196 logic cells and fills 46.4% of the frozen outline.

The design is one flat level, so there is no hierarchy to time flat.

## Targets and results

Figures of run release-k: `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=12` as above, which ran the sign-off command (signoff-20) and the project's own checks on the final database. The flow and constraints are those of commit b3e13ef.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL, twelve runs | BENCH PASS | 18 of 18 items | signoff-20 | met |
| Testbench on the synthesized and final netlists | pass | 24 of 24 | signoff-20 gatesim | met |
| ADC throughput (100 x core cycles per sample) | at most 200 | 200 | workload run | met |
| Barker profile interval | at most 1,000 ns | 1,000 ns | workload run | met |
| Timing loop, interpolator input to NCO step | at most 15 cycles | 13 on every iteration | RTL assertion, all runs | met |
| AGC, window end to agc_gain | at most 8 cycles | 7 | RTL assertion, all runs | met |
| DSSS payload drift, 1 Mb/s | at most 0.1 chip (the specification's) | 0.046 chip (936 symbols at 80 ppm); model 0.063 worst over 48 seeds | bench ppm run, drift study | met |
| Coverage of lines and branches | 90% | 98.5% of lines, 97.8% of branches | signoff-20 coverage | met |
| Mutants caught, all modules / control logic | 26 of 30; 14 of 20 | 26 of 30; 20 of 20 (survivors listed by the command) | signoff-20 mutants | met |
| Equivalence, crossings, structure, RTL rules | pass | pass | signoff-20 | met |
| Reset-domain crossings (cone check, skewed-reset simulation of acq_regs) | none unsynchronized; no second abort, spurious read or sticky bit | pass (363 registers; 125 trials) | `make rdc` | met |
| Cell count | about 38,000 (estimate) | 69,196 logic cells at NUM_HYP = 2 | synth-6 | over, see runs/numhyp.rst |
| Die outline | fixed at RTL freeze | 4,669.92 x 867.68 um, goals pass | signoff-20 goals | met |
| Setup, func and shift, ss / tt / ff | WNS at least 0 | +0.102 / +3.455 / +4.333 ns in func, +15.004 ns at ss in shift | signoff-20 | met |
| Hold, func and shift, ss / tt / ff | at least 0 | met at every corner in both modes (worst +0.102 ns, ff, both modes) | signoff-20 | met |
| Removal and recovery | at least 0 | met (removal +0.178 ns at worst) | signoff-20 | met |
| Slew, capacitance and fanout | Liberty's and the SDC's | no pin over at any corner in either mode (worst slew 0.603 ns at ss; worst SRAM output 21.74 fF at ss against 27.56) | signoff-20 electrical | met |
| Clock pin slew | 150 ps at tt | 136.5 ps (a lockup latch's gate) | signoff-20 clocks | met |
| Port-register skew | 0.5 ns (clk_core), 0.75 ns (hclk, adc_clk), 1.2 ns (shift) | 0.193 ns (clk_core), 0.108 ns (hclk), 0.038 ns (adc_clk) at ss; 0.263 ns in shift | signoff-20 clocks | met |
| Insertion delay, func | at most 3.5 ns | 3.335 ns at ss, 1.238 ns at ff | release-k's database, `make clock-report` | met |
| Skew outside the schedule, func | at most 0.6 ns | clk_core 0.472 ns at ss, 0.181 ns at ff; hclk 0.138 ns at ss, 0.060 ns at ff; adc_clk 0.081 ns at ss | same | met |
| Insertion and skew, shift | 3.5 ns; 0.6 ns | 3.391 ns; 0.492 ns at ss (1.258 ns; 0.181 ns at ff) | same, `CLOCK_MODE=shift` | met |
| Scheduled groups against plan | within 0.25 ns at ss and ff | profile_early 2.422 to 2.756 ns against 2.600, history_early 1.911 to 2.144 ns against 2.000 at ss; both met at ff | same | met |
| Read-capture lag behind its macro | at most 0.2 ns | 0.080 ns at ss, 0.036 ns at ff | same | met |
| Utilization, hold buffers | 46% to 55%; under 8% of cell area | 52.0%; 0.27% (183 cells) | same, `make area-report` | met |
| Scan chains, shift simulation | 16 chains shift bit for bit | 16 pass, 188 to 442 flops | same, `make scan-shift` | met |
| No control output unknown after reset (Icarus, four-state) | none | none, on the RTL and on the final netlist | `make xcheck`, `make xcheck-netlist` | met |
| Placement, macros, grid, routing, antennas, parasitics | pass | pass, no open net | signoff-20 | met |
| Static IR drop per rail | at most 3% | 0.41% (7.4 mV), fed at the met4 strap ends | signoff-20 ir | met |
| DRC, LVS | no marker; every pin on its net | pass (sky130A_mr.drc); 11 of 11 LVS items | signoff-20 drc, lvs | met |
| Power on the workload | (estimate about 20 mW of standard cells) | 138.7 mW | signoff-20 power | measured |
| Own checks planted as faults | each fails on its damaged copy | 4 of 4 | signoff-20 faults | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 31 | signoff-20, signoff-21 | met |
| Own checks on the same database | pass | all pass | release-k | met |

The full runs of the last three releases, with the own checks on their databases (the earlier ones are in runs/release.rst):

| Target | Limit | release-i (release 1.3, signoff-15) | release-j (release 1.4, signoff-18) | release-k (release 1.5, signoff-20) |
|---|---|---|---|---|
| Setup, func, ss / tt / ff | WNS at least 0 | +0.241 / +3.304 / +4.245 ns | +0.101 / +3.472 / +4.346 ns | +0.102 / +3.455 / +4.333 ns |
| Hold, both modes, three corners | at least 0 | +0.073 ns | +0.098 ns | +0.102 ns |
| Slew at ss / tt | 0.75 ns | 0 / 0 | 0 / 0 | 0 / 0 |
| Capacitance | Liberty's | none over | none over | none over |
| Clock pin slew at tt | 150 ps | 128 ps | 149.8 ps | 136.5 ps |
| Port-register skew, func, ss | 0.5 ns (clk_core), 0.75 ns (hclk) | 0.231 ns (hclk 0.705 ns) | 0.339 ns (hclk 0.110 ns) | 0.193 ns (hclk 0.108 ns) |
| Insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.381 / 0.422 ns (hclk 0.890 ns) | 3.505 / 0.579 ns (hclk 0.143 ns) | 3.335 / 0.472 ns (hclk 0.138 ns) |
| Insertion / skew, shift, ss | 3.5 ns / 0.6 ns | 3.432 / 0.897 ns | 3.560 / 0.903 ns | 3.391 / 0.492 ns |
| history_early / profile_early at ss | plan +- 0.25 ns | 1.877-2.137 / 2.438-2.757 ns | 1.904-2.204 / 2.475-2.866 ns | 1.911-2.144 / 2.422-2.756 ns |
| Read-capture lag | 0.2 ns | 0.070 ns | 0.194 ns | 0.080 ns |
| Utilization, hold buffers | 46-55%; under 8% | 52.0%; 0.41% | 52.0%; 0.37% | 52.0%; 0.27% |
| Power on the workload | | 140.0 mW | 139.0 mW | 138.7 mW |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Own clock report | every figure met | hclk and shift-mode skew missed | clk_core and shift-mode insertion, shift-mode skew, profile_early missed | met |

The SRAMs have a typical view only, so every SRAM-dependent timing figure is an estimate. The clock report's own extraction (OpenRCX) and the sign-off command's differ slightly: on release-j's database the sign-off command put the latest clk_core port register at 3.504 ns (``u_arbiter.dm_cfo[3]_reg``, port-register skew), where the clock report reads 3.505 ns as clk_core's latest flop. The clock report on signoff-17's database was run by hand, on its own extraction, since that sign-off run was stopped before the own checks. The run table and its records are in `runs/`; the closure work is in `runs/floorplan.rst`, `runs/clock.rst`, `runs/correlation.rst`, `runs/span.rst`, `runs/eco.rst`, `runs/closure.rst` and `runs/release.rst`.

Open items and known weaknesses at this commit, each described in the specification, the design review or the run records:

- The clock targets are met on release-k's database with 0.165 ns of insertion to spare at ss (0.109 ns in shift mode) and 0.094 ns between profile_early's latest member and its window's end. The groups, the delay stages and the tap parts move by up to 0.2 ns between a tree's global route and its extraction (runs/clock.rst, review items C37 and C42), so the last step rests on the routed ECO's passes for early lines, late profile lines and lagging macro pins, which judge on the sign-off command's extraction.
- A trunk net whose wires are kept through an ECO round is left open by that round's detailed route (19 trunk and tap nets in eco-35), so each round destroys the trunk's wires and routes it again with its rule of twice the width and spacing (review items C16, C42).
- The antenna repair in the global route stage can leave the router without routes (EST-0005); the stage then routes again in a second session, which costs about 8 minutes.
- Repair at global route is left to the ECO.
- release-k's flow has reached the GDS at twelve OpenROAD threads only; at eight threads (route-15) it gave the same clock figures before the ECO, but its ECO rounds did not finish. route-15's record counts five capture registers over 0.2 ns where route-16, identical in every other figure, lists eight (runs/clock.rst).
- The DSSS entry to the AGC's fine state still has no exit before a decision. Once two DSSS metrics in a row have passed DSSS_THRESH, DSSS boundaries come every symbol until the search ends. The model found no such fine state in 320 ms of noise at 2 LSB rms (32 runs of 10 ms, against 5 false first OFDM boundaries) and none in the AGC study, so the OFDM exit has no DSSS counterpart.
- One of 48 seeds of the ofdm_low case (14 dB) gives a CFO error of 66 codes, outside the case's tolerance of 57, which was set from an earlier model's spread; the committed seed is within it (doc/model.rst, Results).
- The agc_strong case fails on release 1.2's RTL and on the RTL before the hold rule, but no longer fails with the DSSS fine-state guard alone taken out, since the hold rule moved its DSSS grid. Built from noise seed 26, the same case fails one check on every RTL (the CFO register shows a later lock's estimate), which has not been looked into.
- The carrier-loss test (dsss_pos run) fails on release 1.2's RTL only with TRACK.kp = 0 and at a few packet positions; with the default TRACK the old windows kept completing in every setting tried.
- The reset-domain checks (`make rdc`) model reset skew but not metastability, and the skewed-reset simulation covers acq_regs only; the FIFO and the ADC port rest on the cone check and the resets run.
- The reference model drops a gain step of 2 codes or less after clamping, the RTL before (from gain 126 with a step of +5 the RTL moves to 127 and the model stays); no case has met it.
- Setting an enable bit during the other mode's hand-off starts that group, which then searches until the next restart with its detections ignored, and the OFDM group spends its 3.2 us clear before every start of its own. Clearing ofdm_enable again during that clear has no test.
- CCK payloads still run on the held rate after the DSSS loop freezes (worst 1.0 chip over 1,500 symbols at 12 dB); the interface page lists the RTL's questionable behaviours found by its review (the dropped tail at carrier loss, TRACK.symbols = 0).
- The cell count is far above the estimate, and a reset pulse on rst_adc_n shorter than six adc_clk cycles is outside the specification.

## Release

Release 1.5 is the commit titled "Release 1.5": release 1.4's RTL laid out by run release-k, whose flow and constraints are those of commit b3e13ef. It passes the sign-off command (signoff-20, SIGNOFF PASS) and the project's own checks on the same database, with `signoff/pending` empty, and is signed off. Run release-k built every stage in a clean checkout of commit b3e13ef with an empty build folder at twelve OpenROAD threads (to the GDS in 2 h 33 min, then the sign-off command in 66 minutes and the own checks in 17). `signoff run --release` on the same database with the empty pending list, signoff-21, ended `SIGNOFF PASS acq: 31 passed` (its record check compares `runs/signoff.csv`).

The hand-off views (`make views`: GDS, LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF at ss, tt and ff, SDC per mode) were built from release-k's database (views-8, runs/views.rst). `doc/integration.rst` and `doc/skew_schedule.rst` carry that database's figures.

The whole release is rebuilt by `make signoff`, then `make views`, from a clean checkout of its commit. Release 1.4 (run release-j, signoff-18 and signoff-19, views-7), whose own clock report missed clk_core's and shift-mode insertion, shift-mode skew and profile_early and which was therefore not signed off, release 1.3 (run release-i, signoff-15 and signoff-16, views-6), whose RTL lacks the AGC's fine-state exit and whose own clock report missed hclk and shift-mode skew, release 1.2 (run release-h, signoff-12 and signoff-13, views-5), whose RTL has the faults of P1 to P6 and which passed the sign-off command but was not signed off, since its own clock report missed shift-mode insertion and skew, release 1.1 (run release-c) and release 1.0 (run release-b) are described in runs/release.rst.

## Building and testing

The test command is:

    make ci

It runs two halves side by side and fails if any step of either fails. One half is the sign-off command's function checks (lock, design, bench, coverage, mutants), then the four-state reset simulation of the RTL and the reset-domain checks (`make rdc`). The other is the flow through global placement (synthesis, floorplan, power grid, global placement), which stops on an unconstrained endpoint, then the floorplan check script and the early sign-off (`signoff run --early`), both on the globally placed database. Cells are not legal yet at that point, so the floorplan check skips the cells in the macro keep-outs and beside the macro faces (it checks that the rows are cut round the keep-outs and that the faces carry their blockages instead) and the scan chains, and says so in its output. The chains are stitched after placement and checked by the scan shift simulation in `make signoff`.

The budget is four threads, two sign-off jobs for the function checks and two OpenROAD threads for the flow (`CI_JOBS` and `CI_THREADS`). Run ci-5 was `.ci/run` on commit bbcbff6 in a fresh clone, with an empty home folder and no variable but `PATH` set, while two full runs kept the other cores busy. Every step passed in 12 min 40 s:

| Step | Result | Time |
|---|---|---|
| function checks: lock, design 14 of 14, bench 18 of 18, coverage, mutants | pass | bench 225 s, coverage 225 s, mutants 676 s, side by side |
| four-state reset simulation | XCHECK PASS | seconds |
| synthesis, floorplan, power grid, global placement | pass | about 10 minutes |
| floorplan check on the globally placed database | 0 failures, 2 checks skipped (cells in keep-outs and chains, which need legal cells and the scan stage) | seconds |
| early sign-off: lock, placement, exceptions, constrained, sdc | 5 passed | 98 s |
| `.ci/run`, both halves | pass | 12 min 40 s |

Run ci-6 repeated it on the release 1.0 commit, on an otherwise idle machine: every step passed in 14 min 10 s. Run ci-7 repeated it on the release 1.1 commit (2ac0529), in a fresh clone with an empty home folder on an otherwise idle machine: every step passed in 16 min 14 s. Run ci-8 repeated it on commit bd61cdb (the records of release-d), in a fresh clone with an empty home folder, with an eight-thread clock tree run beside it: every step passed in 17 min 7 s. Run ci-10 repeated it on commit 2e4be37, in a fresh clone with an empty home folder, beside a full run's ECO at eight threads: `.ci/run` exited 0 after 15 min 46 s. Run ci-11 repeated it on commit 4ca3e2e (the records of release-e), in a fresh clone with an empty home folder on an otherwise idle machine: `.ci/run` exited 0 after 13 min 0 s. Run ci-12 repeated it on commit bc7a648, in a fresh clone with an empty home folder, beside the start of a full run at eight threads: `.ci/run` exited 0 after 11 min 29 s. Run ci-13 repeated it on commit ef904b3 (the records of release-h), in a fresh clone with an empty home folder, beside the release check and `make views` on release-h's database: `.ci/run` exited 0 after 15 min 9 s. Run ci-14 repeated it on the release 1.2 commit (40f9880), in a fresh clone with an empty home folder on an otherwise idle machine: `.ci/run` exited 0 after 16 min 21 s. Run ci-15 repeated it on commit eebc016 (release-i's flow and RTL), in a fresh clone with an empty home folder, beside release-i's ECO at twelve threads: `.ci/run` exited 0 after 14 min 18 s, with `make rdc` in the function half. Run ci-16 repeated it on commit 9d94067 (release-j's flow and RTL), in a fresh clone with an empty home folder, beside release-j's ECO rounds at twelve threads: `.ci/run` exited 0 after 12 min 45 s. Run ci-17 repeated it on the release 1.4 commit (bc5bdee), in a fresh clone with an empty home folder, beside a four-thread clock tree experiment: `.ci/run` exited 0 after 11 min 27 s. Run ci-18 repeated it on commit b3e13ef (release-k's flow), in a fresh clone with an empty home folder, beside release-k's first 26 minutes at twelve threads: every step printed its pass and make reported no error, in 25 min 59 s; its exit status was not kept. Run ci-19 repeated it on commit be87c61 (release-k's documents; the release commit after it changes records only), in a fresh clone with an empty home folder, beside the release check signoff-21 at twelve jobs: `.ci/run` exited 0 after 27 min 6 s. Both ran longer than the 20 minutes aimed at because the machine was busy; alone it takes 11 to 16 minutes.

The whole flow and the sign-off are run by:

    make signoff

It builds every stage from a clean checkout (synth, floorplan, pdn, global_place, place, scan, cts, groute, route, eco, eco2, eco3, final, gds), then runs the sign-off command on the final database and GDS and the project's own checks on the same database (`make own-checks`: the four-state reset simulation of the final netlist, the reset-domain checks, the scan shift simulation, the clock report and the area report). The eco stage has the sign-off command extract the routed database, repairs on that extraction and routes the changed nets again; eco2 and eco3 do the same once more, each on the previous round's database. When the global route stage's antenna repair leaves the router without routes, the stage ends with status 3 and make routes the design globally again in a second session (`flow/groute_again.tcl`). In run release-c the flow to the GDS took 1 h 30 min at eight threads (global placement 12 minutes, clock tree 10, global route 8, detailed route with the antenna rounds 41, the ECO with its extraction 16), and the sign-off run about 30 minutes at eight jobs, most of it in DRC. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`. Each stage keeps its database under `build/acq/` and is rerun only when the content of its inputs changes. `make picture` draws the pictures in `doc/images/` (copied there by hand), `make skew-table RUN=...` writes `doc/skew_schedule.rst` from a database, and `make cases` regenerates the test cases from the reference model.

Tools this project needs, all invoked from `PATH`:

- `signoff`, the installed sign-off command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD (with OpenRCX), KLayout with its Python module (`$PYTHON_EXE`), Icarus Verilog 13, Verilator 5, the sky130hd and sky130 SRAM macro views under `$PDK_ROOT`, and OpenROAD-flow-scripts under `$FLOW_HOME` for the platform files and the GDS stream utilities.
- Python 3 with NumPy for the reference model and the pictures.

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification: units, budgets, clocks and skew schedule, floorplan, power, test |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/units.rst` | the boundaries between the RTL groups and the fixed instance names |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/integration.rst` | what chip integration needs |
| `doc/model.rst` | what the reference model covers |
| `doc/skew_schedule.rst` | planned and achieved latency of each scheduled clock group (generated) |
| `rtl/` | SystemVerilog, one module per file; top `acq` |
| `tb/` | the self-checking testbench |
| `model/`, `tests/cases/` | the reference model and the cases it generates |
| `constraints/` | SDC for the functional and shift modes |
| `flow/`, `scripts/`, `Makefile` | the flow, one script per stage, and the project's own checks |
| `tests/scan/`, `tests/xcheck/`, `scripts/faults/` | the shift and four-state simulations and the scripts that damage a database to show each check failing |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `runs/` | the run table and records |
