# Portlandite-ACQ

Portlandite-ACQ is the DSSS/OFDM acquisition engine of an 802.11b/g WLAN chip. It takes the radio's 40 MS/s I/Q samples through a dual-clock FIFO, removes DC and sets the radio gain, searches for an 802.11b Barker preamble and an 802.11a/g short and long training field at the same time, locks the sampling phase with an early-late loop and the carrier offset with a shared CORDIC, and hands aligned samples to the demodulator. It is one flat block in sky130hd at 80 MHz, with six OpenRAM macros (two history banks, two Barker profiles, two OFDM profiles), four clocks and two modes, laid out as a 5.5:1 strip between the analog front-end and the demodulator.

![Routed block, run release-h: met1 to met5 of the final GDS, drawn by KLayout (`make picture`)](doc/images/route.png)

Run release-h, one `make signoff` from a clean checkout of commit d580575 with an empty build folder (fast-forwarded to commit f5d559c, which changes only the routed ECO's skew group pass, before its eco stage began; runs/release.rst), ends **SIGNOFF PASS** (signoff-12, 30 checks, recorded in `runs/signoff.csv`): setup, hold, recovery and removal at ss, tt and ff in both modes, slew, capacitance and fanout, clock pin slew, port-register skew, IR drop, routing, antennas, DRC, LVS and every function check. The project's own checks on the same database pass but for one: the clock report meets every functional-mode target (insertion 3.487 ns, skew 0.459 ns, both skew groups within their windows at ss and ff, capture lag 0.092 ns) and misses shift-mode insertion (3.542 ns against 3.5) and skew (0.654 ns against 0.6) at ss. That miss stands in `signoff/pending` (row shift_clock) with its figure and cause. `signoff run --release` on the same database and pending list (signoff-13) ends `SIGNOFF PASS acq: 31 passed`. release-h's database, with its hand-off views (views-5), is **release 1.2** (below); release 1.1, the routed block of run release-c, had ended SIGNOFF OPEN (signoff-7) on clock pin slew, slew and one SRAM output's capacitance.

The runs since release 1.1: release-d (signoff-8) and release-e (signoff-9) ended SIGNOFF FAIL, on the clk_core port's second cell and on routes that the global route sent round the congested south band (review items C31, C35); release-f (signoff-10) failed only on pending rows with nothing under them, and its own clock report missed history_early by 0.051 ns and shift-mode insertion by 0.046 ns (C36); release-g (signoff-11) failed only on two scan_clk delay stages over the slew limit (C38), and its own clock report on profile_early, 0.043 ns early after routing (C37). runs/release.rst records each.

The first full pass (route-2, signoff-1) ended SIGNOFF FAIL on setup and hold in both modes, slew, capacitance, clock slew and port skew. The closure work since then, each change judged at the clock tree or at global route before a detailed route: the macro row spans the strip with wide channels and bands of equal height, the clk_core trunk is repeated with one buffer per leg and the same number of stages to every tap, the flow's repair sees both modes, placement times wires with an estimate fitted to the extracted route, the routed ECO repairs on the sign-off command's own extraction and is in the chain to the GDS, a lockup latch ahead of a read-capture register stands beside it, the leaves of the skew groups are bounded in span, the ECO buffers nets that cross the macro row through the nearest channel, each clock gate is copied for each 900 um region of its sinks, each macro clock pin has its own leaf, the history group is fed from the root, the tree builder's idle root buffers are merged into the taps, hclk's tree is driven through a line and branch buffers, scan chains keep their ends off the read-capture registers, and met1 is blocked in the die margins, where the router had run clock and signal wires. Since release 1.1 (release-d): the skew groups' lines end in fork buffers and are fed from a copy of the clock mux, the tree builder's wide leaves are split, hclk's mux stands beside its sinks, the scan_clk delay stages keep adc_clk and hclk 0.3 ns ahead of clk_core in shift mode, and the ECO buffers every SRAM output over 15 fF. Since then (release-e to release-h): the group lines hang on the mux and a buffer beside it rather than on a copy of the mux, each face of the macro row that a group's leaves lie on has a line of its own, the delay stages are set on the clock tree stage's own global routes, sections of more than 220 registers have two taps, macro pins are padded toward their latest register, a second ECO round repairs the first one's route, the global route stage routes again in a second session when the antenna repair leaves no routes, the ECO routes again clock nets sent far round, and only the trunk carries the wide rule. The runs and their figures are in `runs/` and the table below. Since release-g: the routed ECO puts clock buffers ahead of skew group lines whose sinks all arrive early on the extraction, each scan_clk line has a driver of its own, and the clock report traces lockup latches through hold delay cells.

The RTL was frozen at run synth-3 (see the specification, section RTL freeze), which fixed the die outline at 4,669.92 x 867.68 um, die_area_um2 4,051,996. Three RTL changes followed, each from a finding of the routed design and recorded in the design review: registers beside the consumers of static configuration and a word register per memory source in the core read path (C13), tracking through every Barker-coded symbol after the DSSS loop freezes, which brings the payload drift to 0.046 chip (C14), and the OFDM group's clocking (C7, D1). The netlist of run synth-4 has 68,854 logic cells and fills 46.3% of the frozen outline.

The design is one flat level, so there is no hierarchy to time flat.

## Targets and results

Figures of run release-h: `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14` as above, which built every stage, ran the sign-off command (signoff-12) and the project's own checks on the final database. The flow and constraints are those of commit f5d559c.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL, twelve runs | BENCH PASS | 18 of 18 items | signoff-12 | met |
| Testbench on the synthesized and final netlists | pass | 24 of 24 | signoff-12 gatesim | met |
| ADC throughput (100 x core cycles per sample) | at most 200 | 200 | workload run | met |
| Barker profile interval | at most 1,000 ns | 1,000 ns | workload run | met |
| Timing loop, interpolator input to NCO step | at most 15 cycles | 13 on every iteration | RTL assertion, all runs | met |
| AGC, window end to agc_gain | at most 8 cycles | 7 | RTL assertion, all runs | met |
| DSSS payload drift, 1 Mb/s | at most 0.1 chip (the specification's) | 0.046 chip (936 symbols at 80 ppm); model 0.063 worst over 48 seeds | bench ppm run, drift study | met |
| Coverage of lines and branches | 90% | pass | signoff-12 coverage | met |
| Mutants caught, all modules / control logic | 26 of 30; 14 of 20 | 26 of 30; 17 of 20 (survivors listed by the command) | signoff-12 mutants | met |
| Equivalence, crossings, structure, RTL rules | pass | pass | signoff-12 | met |
| Cell count | about 38,000 (estimate) | 68,854 logic cells at NUM_HYP = 2 | synth-4 | over, see runs/numhyp.rst |
| Die outline | fixed at RTL freeze | 4,669.92 x 867.68 um, goals pass | signoff-12 goals | met |
| Setup, func and shift, ss / tt / ff | WNS at least 0 | +0.095 / +2.873 / +3.941 ns in func, +13.998 ns at ss in shift | signoff-12 | met |
| Hold, func and shift, ss / tt / ff | at least 0 | met at every corner in both modes (worst +0.067 ns, shift mode at ff) | signoff-12 | met |
| Removal and recovery | at least 0 | met (removal +0.110 ns at worst) | signoff-12 | met |
| Slew, capacitance and fanout | Liberty's and the SDC's | no pin over at any corner in either mode (worst slew 0.664 ns at ss; worst SRAM output 14.45 fF at tt against 27.56) | signoff-12 electrical | met |
| Clock pin slew | 150 ps at tt | 121 ps | signoff-12 clocks | met |
| Port-register skew | 0.5 ns (func), 1.2 ns (shift) | 0.181 ns at ss; 0.318 ns in shift | signoff-12 clocks | met |
| Insertion delay, func | at most 3.5 ns | 3.487 ns at ss, 1.281 ns at ff | release-h's database, `make clock-report` | met |
| Skew outside the schedule, func | at most 0.6 ns | 0.459 ns at ss, 0.167 ns at ff | same | met |
| Insertion and skew, shift | 3.5 ns; 0.6 ns | 3.542 ns; 0.654 ns at ss (1.301 ns; 0.221 ns at ff) | same, `CLOCK_MODE=shift` | open (pending) |
| Scheduled groups against plan | within 0.25 ns at ss and ff | profile_early 2.465 to 2.782 ns against 2.600, history_early 1.903 to 2.067 ns against 2.000 at ss; both met at ff | same | met |
| Read-capture lag behind its macro | at most 0.2 ns | 0.092 ns at ss, 0.034 ns at ff | same | met |
| Utilization, hold buffers | 46% to 55%; under 8% of cell area | 52.0%; 0.37% (250 cells) | same, `make area-report` | met |
| Scan chains, shift simulation | 16 chains shift bit for bit | 16 pass, 188 to 445 flops | same, `make scan-shift` | met |
| No control output unknown after reset (Icarus, four-state) | none | none, on the RTL and on the final netlist | `make xcheck`, `make xcheck-netlist` | met |
| Placement, macros, grid, routing, antennas, parasitics | pass | pass, no open net | signoff-12 | met |
| Static IR drop per rail | at most 3% | 0.41% (7.4 mV), fed at the met4 strap ends | signoff-12 ir | met |
| DRC, LVS | no marker; every pin on its net | pass (sky130A_mr.drc); 11 of 11 LVS items | signoff-12 drc, lvs | met |
| Power on the workload | (estimate about 20 mW of standard cells) | 139.3 mW | signoff-12 power | measured |
| Own checks planted as faults | each fails on its damaged copy | 4 of 4 | signoff-12 faults | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; with `--release`, 31 | signoff-12, signoff-13 | met |
| Own checks on the signed-off database | pass | all but the shift-mode clock report | release-h | open (pending) |

The full runs since release 1.1, with the own checks on their databases:

| Target | Limit | release-c (release 1.1) | release-f | release-g | release-h |
|---|---|---|---|---|---|
| Setup, func, ss / tt / ff | WNS at least 0 | +0.183 / +2.876 / +3.934 ns | +0.273 / +2.891 / +3.947 ns | +0.305 / +2.917 / +3.960 ns | +0.095 / +2.873 / +3.941 ns |
| Hold, both modes, three corners | at least 0 | +0.094 ns | +0.050 ns | +0.070 ns | +0.067 ns |
| Slew at ss / tt | 0.75 ns | 111 / 0 pins over | 0 / 0 | 3 / 0 (scan_clk delay stages, 0.909 ns) | 0 / 0 |
| Capacitance | Liberty's | one SRAM output at 28.2 fF | none over | none over | none over |
| Clock pin slew at tt | 150 ps | 192 ps | 120 ps | 119 ps | 121 ps |
| Port-register skew, func, ss | 0.5 ns | 0.193 ns | 0.325 ns | 0.205 ns | 0.181 ns |
| Insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.432 / 0.467 ns | 3.491 / 0.554 ns | 3.405 / 0.729 ns (0.495 ns with the latch of C39 in its group) | 3.487 / 0.459 ns |
| Insertion / skew, shift, ss | 3.5 ns / 0.6 ns | 3.646 / 0.634 ns | 3.546 / 0.554 ns | 3.460 / 0.729 ns | 3.542 / 0.654 ns |
| history_early / profile_early at ss | plan +- 0.25 ns | 2.086-2.455 / 2.545-3.028 ns | 1.910-2.301 / 2.434-2.803 ns | 1.887-2.050 / 2.307-2.725 ns | 1.903-2.067 / 2.465-2.782 ns |
| Read-capture lag | 0.2 ns | 0.098 ns | 0.096 ns | 0.091 ns | 0.092 ns |
| Utilization, hold buffers | 46-55%; under 8% | 52.0%; 0.30% | 52.0%; 0.34% | 52.0%; 0.37% | 52.0%; 0.37% |
| Power on the workload | | 138.7 mW | 139.7 mW | 139.3 mW | 139.3 mW |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF FAIL (stale pending rows) | SIGNOFF FAIL (electrical) | SIGNOFF PASS |

The SRAMs have a typical view only, so every SRAM-dependent timing figure is an estimate. The clock report's own extraction (OpenRCX) and the sign-off command's differ slightly: on release-h's database the sign-off command put the latest register under scan_clk at 3.542 ns as well (``u_dsss.gen_hyp[1].u_corr.acc_state[0]_reg``, port-register skew). The run table and its records are in `runs/`; the closure work is in `runs/floorplan.rst`, `runs/clock.rst`, `runs/correlation.rst`, `runs/span.rst`, `runs/eco.rst`, `runs/closure.rst` and `runs/release.rst`.

Open items and known weaknesses at this commit, each described in the specification, the design review or the run records:

- Shift-mode insertion and skew (pending row shift_clock): 3.542 ns and 0.654 ns at ss in release-h, against 3.5 and 0.6. The latest sinks sit behind one gate branch's delay stage, which the clock tree stage sets on its global routes and which routing made 0.06 ns later than the next latest branch; the hclk and adc_clk domains lead clk_core by 0.3 ns under scan_clk. release-g's database met shift-mode insertion (3.460 ns). Not yet tried: resetting that delay stage on the extraction in the routed ECO, as the skew groups' are (review item C37), and a smaller lead.
- Functional insertion is 3.487 ns against 3.5, and the groups and delay stages move by up to 0.2 ns between a tree's global route and its extraction (runs/clock.rst, review item C37), so insertion has no margin.
- release-h's eco stage ran with a checkout fast-forwarded from d580575 to f5d559c during its detailed route; no run has built f5d559c's flow from an empty build folder in one go.
- The antenna repair in the global route stage can leave the router without routes (EST-0005); the stage then routes again in a second session, which costs about 8 minutes.
- The trunk's rule of twice the width and spacing broke at antenna diodes (15 open nets in signoff-2), so the ECO takes it off and routes the trunk again; the clock tree stage still assigns it (review item C16).
- Repair at global route is left to the ECO.
- CCK payloads still run on the held rate after the DSSS loop freezes (worst 1.0 chip over 1,500 symbols at 12 dB); the interface page lists the RTL's questionable behaviours found by its review (the dropped tail at carrier loss, TRACK.symbols = 0).
- The cell count is far above the estimate, and a reset pulse on rst_adc_n shorter than six adc_clk cycles is outside the specification.

## Release

Release 1.2 is the commit titled "Release 1.2". It passes the sign-off command (SIGNOFF PASS), and it is not signed off while the pending row shift_clock stands, because the project's own clock report misses shift-mode insertion and skew on its database. Its flow and constraints are those of commit f5d559c. Run release-h built every stage in a clean checkout of commit d580575 with an empty build folder, in one `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`, its checkout fast-forwarded to f5d559c (a fix to the routed ECO's skew group pass) before the eco stage began: the flow to the GDS in 2 h 1 min at eight threads, the sign-off command and the own checks in 39 minutes. That sign-off, signoff-12 (recorded in `runs/signoff.csv`), ended `SIGNOFF PASS acq: 30 passed`, and `signoff run --release` on the same database and pending list, signoff-13, ended `SIGNOFF PASS acq: 31 passed` (its record check compares `runs/signoff.csv`). The pending list holds one row, the own clock report's shift-mode insertion and skew (above), which the sign-off command does not judge. No run has yet built f5d559c's flow from an empty build folder without the fast-forward.

The hand-off views (`make views`: GDS, LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF at ss, tt and ff, SDC per mode) were built from release-h's database (views-5, runs/views.rst). `doc/integration.rst` and `doc/skew_schedule.rst` carry that database's figures.

The whole release is rebuilt by `make signoff`, then `make views`, from a clean checkout of its commit. Release 1.1 (run release-c, signoff-7, views-4) and release 1.0 (run release-b) are described in runs/release.rst.

## Building and testing

The test command is:

    make ci

It runs two halves side by side and fails if any step of either fails. One half is the sign-off command's function checks (lock, design, bench, coverage, mutants), then the four-state reset simulation of the RTL. The other is the flow through global placement (synthesis, floorplan, power grid, global placement), which stops on an unconstrained endpoint, then the floorplan check script and the early sign-off (`signoff run --early`), both on the globally placed database. Cells are not legal yet at that point, so the floorplan check skips the cells in the macro keep-outs and beside the macro faces (it checks that the rows are cut round the keep-outs and that the faces carry their blockages instead) and the scan chains, and says so in its output. The chains are stitched after placement and checked by the scan shift simulation in `make signoff`.

The budget is four threads, two sign-off jobs for the function checks and two OpenROAD threads for the flow (`CI_JOBS` and `CI_THREADS`). Run ci-5 was `.ci/run` on commit bbcbff6 in a fresh clone, with an empty home folder and no variable but `PATH` set, while two full runs kept the other cores busy. Every step passed in 12 min 40 s:

| Step | Result | Time |
|---|---|---|
| function checks: lock, design 14 of 14, bench 18 of 18, coverage, mutants | pass | bench 225 s, coverage 225 s, mutants 676 s, side by side |
| four-state reset simulation | XCHECK PASS | seconds |
| synthesis, floorplan, power grid, global placement | pass | about 10 minutes |
| floorplan check on the globally placed database | 0 failures, 2 checks skipped (cells in keep-outs and chains, which need legal cells and the scan stage) | seconds |
| early sign-off: lock, placement, exceptions, constrained, sdc | 5 passed | 98 s |
| `.ci/run`, both halves | pass | 12 min 40 s |

Run ci-6 repeated it on the release 1.0 commit, on an otherwise idle machine: every step passed in 14 min 10 s. Run ci-7 repeated it on the release 1.1 commit (2ac0529), in a fresh clone with an empty home folder on an otherwise idle machine: every step passed in 16 min 14 s. Run ci-8 repeated it on commit bd61cdb (the records of release-d), in a fresh clone with an empty home folder, with an eight-thread clock tree run beside it: every step passed in 17 min 7 s. Run ci-10 repeated it on commit 2e4be37, in a fresh clone with an empty home folder, beside a full run's ECO at eight threads: `.ci/run` exited 0 after 15 min 46 s. Run ci-11 repeated it on commit 4ca3e2e (the records of release-e), in a fresh clone with an empty home folder on an otherwise idle machine: `.ci/run` exited 0 after 13 min 0 s. Run ci-12 repeated it on commit bc7a648, in a fresh clone with an empty home folder, beside the start of a full run at eight threads: `.ci/run` exited 0 after 11 min 29 s. Run ci-13 repeated it on commit ef904b3 (the records of release-h), in a fresh clone with an empty home folder, beside the release check and `make views` on release-h's database: `.ci/run` exited 0 after 15 min 9 s. Run ci-14 repeated it on the release 1.2 commit (40f9880), in a fresh clone with an empty home folder on an otherwise idle machine: `.ci/run` exited 0 after 16 min 21 s. The commit after it adds only this line.

The whole flow and the sign-off are run by:

    make signoff

It builds every stage from a clean checkout (synth, floorplan, pdn, global_place, place, scan, cts, groute, route, eco, eco2, final, gds), then runs the sign-off command on the final database and GDS and the project's own checks on the same database (`make own-checks`: the four-state reset simulation of the final netlist, the scan shift simulation, the clock report and the area report). The eco stage has the sign-off command extract the routed database, repairs on that extraction and routes the changed nets again; eco2 does the same once more on the first round's database. When the global route stage's antenna repair leaves the router without routes, the stage ends with status 3 and make routes the design globally again in a second session (`flow/groute_again.tcl`). In run release-c the flow to the GDS took 1 h 30 min at eight threads (global placement 12 minutes, clock tree 10, global route 8, detailed route with the antenna rounds 41, the ECO with its extraction 16), and the sign-off run about 30 minutes at eight jobs, most of it in DRC. `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv`. Each stage keeps its database under `build/acq/` and is rerun only when the content of its inputs changes. `make picture` draws the pictures in `doc/images/` (copied there by hand), `make skew-table RUN=...` writes `doc/skew_schedule.rst` from a database, and `make cases` regenerates the test cases from the reference model.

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
