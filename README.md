# Portlandite-ACQ

Portlandite-ACQ is the DSSS/OFDM acquisition engine of an 802.11b/g WLAN chip. It takes the radio's 40 MS/s I/Q samples through a dual-clock FIFO, removes DC and sets the radio gain, searches for an 802.11b Barker preamble and an 802.11a/g short and long training field at the same time, locks the sampling phase with an early-late loop and the carrier offset with a shared CORDIC, and hands aligned samples to the demodulator. It is one flat block in sky130hd at 80 MHz, with six OpenRAM macros (two history banks, two Barker profiles, two OFDM profiles), four clocks and two modes, laid out as a 5.5:1 strip between the analog front-end and the demodulator.

![Routed block, run release-c: met1 to met5 of the final GDS, drawn by KLayout (`make picture`)](doc/images/route.png)

The design is **not signed off**. Release 1.1 (below) is the routed block of run release-c, one `make signoff` from a clean checkout with an empty build folder. Its sign-off (signoff-7, SIGNOFF OPEN) meets setup, hold and removal at ss, tt and ff in both modes, port-register skew, routing, DRC, LVS, antennas, IR and every function check, and leaves three items open: slew (111 pins at ss, none at tt, most on the skew groups' clock lines), one SRAM output 0.6 fF over its capacitance limit, and clock pin slew (192 ps at tt against 150 ps). The project's own clock report now meets insertion (3.43 ns) and skew (0.47 ns) and the capture lag, and fails on both skew groups at ss (about 0.2 ns late) and on shift-mode insertion and skew (3.65 ns, 0.63 ns). Release 1.1's pending list, with each open item's figure and cause, is the one in its commit.

The flow has moved on since. Its last two full runs are **no release**. release-d (commit f982831, signoff-8) ended **SIGNOFF FAIL**: it cleared clock pin slew, the SRAM output capacitance and every slew miss on a clock net, but the skew groups' feed, a copy of the clk_core clock mux, put a second cell on the clk_core port, which fails the electrical check's rule of a buffer or pad at each port (review item C31). release-e (`make signoff SIGNOFF_ARGS=--record` on commit 81d13e4 in a clean checkout, runs/release.rst) fixed that port (the history lines hang on the mux itself, the profile lines on a buffer beside it), met the capture lag (0.195 ns at ss) and ran a second ECO round, which on release-d's database had left no pin over the slew limit (eco-17). Its sign-off, signoff-9, still ends **SIGNOFF FAIL**: its global route had to clear overflow in the south band round the root, where every group and gate line then carried the trunk's rule of twice the width and spacing, and sent nets far round through the north band, among them a gate copy's branch net (clock insertion 4.057 ns and skew 1.002 ns in the own clock report, port-register skew 0.614 ns against 0.5), two output ports (dm_q[4] at 2.50 ns of slew) and four SRAM outputs (up to 64.6 fF against 27.56). Commit 2e4be37 took that rule off the lines: at global route on the same placement (cts-42) the router cleared its overflow in 13 rounds instead of 62, the branch net runs straight, and insertion (3.423 ns), skew (0.357 ns), shift-mode insertion and skew (3.484 / 0.440 ns) and the capture lag (0.105 ns) all met their limits, with history_early 0.019 ns and profile_early 0.082 ns late. The current commit also feeds each face's profile lines from a clkbuf_16 of its own, takes every line across the macro row at the channel that makes it shortest and splits taps at 150 registers (review item C36): at global route on the same placement (cts-44) every target of the own clock report is met, insertion 3.348 ns, skew 0.293 ns, shift 3.409 / 0.295 ns, profile_early 2.478 to 2.822 ns, history_early 1.873 to 2.053 ns, capture lag 0.073 ns. Neither has had a full run yet. `signoff/pending` at this commit holds release-e's open items; what release-e failed outside the pending list at its run (capacitance and port-register skew) is listed there now, with its cause, and at the end of this page.

The first full pass (route-2, signoff-1) ended SIGNOFF FAIL on setup and hold in both modes, slew, capacitance, clock slew and port skew. The closure work since then, each change judged at the clock tree or at global route before a detailed route: the macro row spans the strip with wide channels and bands of equal height, the clk_core trunk is repeated with one buffer per leg and the same number of stages to every tap, the flow's repair sees both modes, placement times wires with an estimate fitted to the extracted route, the routed ECO repairs on the sign-off command's own extraction and is in the chain to the GDS, a lockup latch ahead of a read-capture register stands beside it, the leaves of the skew groups are bounded in span, the ECO buffers nets that cross the macro row through the nearest channel, each clock gate is copied for each 900 um region of its sinks, each macro clock pin has its own leaf, the history group is fed from the root, the tree builder's idle root buffers are merged into the taps, hclk's tree is driven through a line and branch buffers, scan chains keep their ends off the read-capture registers, and met1 is blocked in the die margins, where the router had run clock and signal wires. Since release 1.1 (release-d): the skew groups' lines end in fork buffers and are fed from a copy of the clock mux, the tree builder's wide leaves are split, hclk's mux stands beside its sinks, the scan_clk delay stages keep adc_clk and hclk 0.3 ns ahead of clk_core in shift mode, and the ECO buffers every SRAM output over 15 fF. Since then (release-e and the current commit): the group lines hang on the mux and a buffer beside it rather than on a copy of the mux, each face of the macro row that a group's leaves lie on has a line of its own, the delay stages are set on the clock tree stage's own global routes, sections of more than 220 registers have two taps, macro pins are padded toward their latest register, a second ECO round repairs the first one's route, the global route stage routes again in a second session when the antenna repair leaves no routes, the ECO routes again clock nets sent far round, and only the trunk carries the wide rule. The runs and their figures are in `runs/` and the table below.

The RTL was frozen at run synth-3 (see the specification, section RTL freeze), which fixed the die outline at 4,669.92 x 867.68 um, die_area_um2 4,051,996. Three RTL changes followed, each from a finding of the routed design and recorded in the design review: registers beside the consumers of static configuration and a word register per memory source in the core read path (C13), tracking through every Barker-coded symbol after the DSSS loop freezes, which brings the payload drift to 0.046 chip (C14), and the OFDM group's clocking (C7, D1). The netlist of run synth-4 has 68,854 logic cells and fills 46.3% of the frozen outline.

The design is one flat level, so there is no hierarchy to time flat.

## Targets and results

Figures of release 1.1, from run release-c: `make signoff SIGNOFF_ARGS=--record` on commit 340dc74 in a clean checkout with an empty build folder, which built every stage, ran the sign-off command (signoff-7, recorded in `runs/signoff.csv`) and the project's own checks on the final database.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL, twelve runs | BENCH PASS | 18 of 18 items | signoff-7 | met |
| Testbench on the synthesized and final netlists | pass | 24 of 24 | signoff-7 gatesim | met |
| ADC throughput (100 x core cycles per sample) | at most 200 | 200 | workload run | met |
| Barker profile interval | at most 1,000 ns | 1,000 ns | workload run | met |
| Timing loop, interpolator input to NCO step | at most 15 cycles | 13 on every iteration | RTL assertion, all runs | met |
| AGC, window end to agc_gain | at most 8 cycles | 7 | RTL assertion, all runs | met |
| DSSS payload drift, 1 Mb/s | at most 0.1 chip (the specification's) | 0.046 chip (936 symbols at 80 ppm); model 0.063 worst over 48 seeds | bench ppm run, drift study | met |
| Coverage of lines and branches | 90% | 98.1% lines, 97.4% branches | signoff-7 coverage | met |
| Mutants caught, all modules / control logic | 26 of 30; 14 of 20 | 26 of 30; 17 of 20 | signoff-7 mutants | met |
| Equivalence, crossings, structure, RTL rules | pass | pass | signoff-7 | met |
| Cell count | about 38,000 (estimate) | 68,854 logic cells at NUM_HYP = 2 | synth-4 | over, see runs/numhyp.rst |
| Die outline | fixed at RTL freeze | 4,669.92 x 867.68 um, goals pass | signoff-7 goals | met |
| Setup, func and shift, ss / tt / ff | WNS at least 0 | +0.183 / +2.876 / +3.934 ns in func, +13.997 ns at ss in shift | signoff-7 | met |
| Hold, func and shift, ss / tt / ff | at least 0 | met at every corner in both modes (worst +0.094 ns, at ff) | signoff-7 | met |
| Removal and recovery | at least 0 | met | signoff-7 | met |
| Slew and capacitance | Liberty's and the SDC's | 111 pins over 0.75 ns at ss (none at tt), 67 of them on the skew groups' clock lines; one SRAM output at 28.2 fF against 27.56 | signoff-7 electrical | open |
| Clock pin slew | 150 ps at tt | 192 ps (89 of 6,578 pins over) | signoff-7 clocks | open |
| Port-register skew | 0.5 ns (func), 1.2 ns (shift) | 0.193 ns at ss; 0.390 ns in shift | signoff-7 clocks | met |
| Insertion delay, func | at most 3.5 ns | 3.432 ns at ss, 1.296 ns at ff | release-c's database, `make clock-report` | met |
| Skew outside the schedule, func | at most 0.6 ns | 0.467 ns at ss, 0.208 ns at ff | same | met |
| Insertion and skew, shift | 3.5 ns; 0.6 ns | 3.646 ns; 0.634 ns at ss (1.353 ns; 0.247 ns at ff) | same, `CLOCK_MODE=shift` | open |
| Scheduled groups against plan | within 0.25 ns at ss and ff | history_early 2.086 to 2.455 ns against 2.000 at ss; profile_early 2.545 to 3.028 ns against 2.600; both met at ff | same | open |
| Read-capture lag behind its macro | at most 0.2 ns | 0.098 ns at ss, 0.044 ns at ff | same | met |
| Utilization, hold buffers | 46% to 55%; under 8% of cell area | 52.0%; 0.30% (201 cells) | same, `make area-report` | met |
| Scan chains, shift simulation | 16 chains shift bit for bit | 16 pass, 188 to 445 flops | same, `make scan-shift` | met |
| No control output unknown after reset (Icarus, four-state) | none | none, on the RTL and on the final netlist | `make xcheck`, `make xcheck-netlist` | met |
| Placement, macros, grid, routing, antennas, parasitics | pass | pass, no open net | signoff-7 | met |
| Static IR drop per rail | at most 3% | 0.41% (7.4 mV), fed at the met4 strap ends | signoff-7 ir | met |
| DRC, LVS | no marker; every pin on its net | 0 markers (sky130A_mr.drc); 11 of 11 LVS items | signoff-7 drc, lvs | met |
| Power on the workload | (estimate about 20 mW of standard cells) | 138.7 mW: 57.2 mW of SRAMs, 81.5 mW of standard cells (26.3 clock) | signoff-7 power | measured |
| Own checks planted as faults | each fails on its damaged copy | 4 of 4 | signoff-7 faults | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, clocks and electrical open on their pending rows | signoff-7 | open |

The last two full runs, release-d (signoff-8) and release-e (signoff-9), with the own checks on their databases, where they differ from release 1.1:

| Target | Limit | release-c (release 1.1) | release-d | release-e | State in release-e |
|---|---|---|---|---|---|
| Setup, func, ss / tt / ff | WNS at least 0 | +0.183 / +2.876 / +3.934 ns | +0.264 / +2.896 / +3.948 ns | +0.153 / +2.920 / +3.968 ns | met |
| Hold, both modes, three corners | at least 0 | +0.094 ns | +0.076 ns (shift, ff) | +0.093 ns (ff) | met |
| Slew at ss / tt | 0.75 ns | 111 / 0 pins over | 49 / 0 | 24 / 3 (dm_q[4] at 2.50 ns) | open |
| Capacitance | Liberty's | one SRAM output at 28.2 fF | none over | 4 SRAM outputs, up to 64.6 fF | failed |
| Clock pin slew at tt | 150 ps | 192 ps | 121 ps | 120 ps | met |
| A buffer or pad at each port | every port that switches | pass | clk_core drives the mux and its copy | pass | met |
| Port-register skew, func, ss | 0.5 ns | 0.193 ns | 0.232 ns | 0.614 ns | failed |
| Insertion / skew, func, ss | 3.5 ns / 0.6 ns | 3.432 / 0.467 ns | 3.475 / 0.360 ns | 4.057 / 1.002 ns | open |
| Insertion / skew, shift, ss | 3.5 ns / 0.6 ns | 3.646 / 0.634 ns | 3.526 / 0.467 ns | 4.114 / 1.002 ns | open |
| history_early / profile_early at ss | plan +- 0.25 ns | 2.086-2.455 / 2.545-3.028 ns | 1.955-2.658 / 2.474-2.959 ns | 1.898-2.256 / 2.340-3.283 ns | open (met at ff) |
| Read-capture lag | 0.2 ns | 0.098 ns | 0.268 ns | 0.195 ns (0.083 ns at ff) | met |
| Utilization, hold buffers | 46-55%; under 8% | 52.0%; 0.30% | 52.0%; 0.38% | 52.1%; 0.44% (293 cells) | met |
| Scan shift, reset four-state simulation of the final netlist | 16 chains; no unknown | pass; pass | pass; pass | pass (16 chains); pass | met |
| Power on the workload | | 138.7 mW | 141.3 mW | 140.1 mW (27.6 mW clock) | measured |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF FAIL (28 passed) | SIGNOFF FAIL (28 passed; clocks and electrical, capacitance and port skew outside the pending list) | failed |

Global-route figures of the current flow (cts-44 on the same placement; not a full run): insertion 3.348 ns, skew 0.293 ns, shift 3.409 / 0.295 ns, capture lag 0.073 ns, history_early 1.873 to 2.053 ns, profile_early 2.478 to 2.822 ns, no clock net over the slew limit, setup -0.633 ns before the routed ECO.

The SRAMs have a typical view only, so every SRAM-dependent timing figure is an estimate. The clock report's own extraction (OpenRCX) and the sign-off command's differ slightly: on the routed database before the ECO, with the sign-off command's extraction, insertion was 3.414 ns and skew 0.455 ns. The run table and its records are in `runs/`; the closure work is in `runs/floorplan.rst`, `runs/clock.rst`, `runs/correlation.rst`, `runs/span.rst`, `runs/eco.rst`, `runs/closure.rst` and `runs/release.rst`.

Open items and known weaknesses at this commit, each described in the specification, the design review or the run records:

- Congestion round the root and the routes it sends far round (review item C35). With every line on the trunk's wide rule, release-e's global route sent a gate branch net, two output ports and four SRAM outputs through the north band and back, which broke insertion (4.057 ns), skew (1.002 ns), port-register skew (0.614 ns), slew (24 pins at ss, 3 at tt) and capacitance (4 SRAM outputs). The lines are now at the default width, which cleared it at global route (cts-42), but no full run has confirmed it. Routing such a net again alone, in the global route or in the ECO, took it the same way.
- The skew groups: history_early reached 1.898 to 2.256 ns against 2.000 +- 0.25 at ss in release-e (0.006 ns late) and profile_early 2.340 to 3.283 ns against 2.600 (both met at ff); at global route in cts-42, 2.269 and 2.932 ns at the latest. The profile lines hang on a buffer beside the mux, a stage later than the history lines, since every line on the mux slowed every other sink (C27, C31).
- Shift-mode insertion and skew: 4.114 ns and 1.002 ns in release-e, on the same branch net (3.484 and 0.440 ns at global route in cts-42).
- The antenna repair in the global route stage can leave the router without routes (EST-0005, three runs of six); the stage then routes again in a second session, which costs about 8 minutes.
- The groups and the capture lag move by 0.1 to 0.2 ns between global routes of the same kind of tree (runs/clock.rst), so a figure near its bound at global route is not a margin.
- The trunk's rule of twice the width and spacing broke at antenna diodes (15 open nets in signoff-2), so the ECO takes it off and routes the trunk again; the clock tree stage still assigns it (review item C16).
- Repair at global route is left to the ECO.
- CCK payloads still run on the held rate after the DSSS loop freezes (worst 1.0 chip over 1,500 symbols at 12 dB); the interface page lists the RTL's questionable behaviours found by its review (the dropped tail at carrier loss, an OFDM hand-off that waits when ofdm_enable is cleared before it starts, TRACK.symbols = 0).
- The cell count is far above the estimate, and a reset pulse on rst_adc_n shorter than two adc_clk cycles is outside the specification.

## Release

Release 1.1 is the commit titled "Release 1.1", **not signed off**. Its flow and constraints are those of commit 340dc74, from which run release-c built everything in a clean checkout with an empty build folder, in one `make signoff SIGNOFF_ARGS=--record`, alone on the machine: the flow to the GDS in 1 h 30 min at eight threads, the sign-off command in about 30 minutes at eight jobs, then the own checks. Since then only documents, records and the pending list have changed. That sign-off, signoff-7 (recorded in `runs/signoff.csv`), ended `SIGNOFF OPEN acq (not signed off): 28 passed; open: clocks, electrical`: what fails, clock pin slew, slew and one SRAM output's capacitance, is all on the pending list, and every pending row had a failure under it. The pending list was then brought to signoff-7's figures; the rows for the clock report's insertion and skew went, since both are met. `signoff run --release` was not run on this database: under the release bars an open item fails. Release 1.0 (run release-b, signoff-5 and signoff-6) is described in runs/release.rst.

The hand-off views (`make views`: GDS, LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF at ss, tt and ff, SDC per mode) were built from release-c's database (views-4, runs/views.rst). `doc/integration.rst` and `doc/skew_schedule.rst` carry that database's figures.

The whole release is rebuilt by `make signoff`, then `make views`, from a clean checkout of its commit. At later commits `make signoff` builds the flow as it now stands: its last two full runs, release-d on commit f982831 and release-e on commit 81d13e4, ended SIGNOFF FAIL (above and runs/release.rst), so release 1.1 stays the release, and no views were built from either. The current commit's flow differs from release-e's in the lines' wiring rule and has not had a full run.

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

Run ci-6 repeated it on the release 1.0 commit, on an otherwise idle machine: every step passed in 14 min 10 s. Run ci-7 repeated it on the release 1.1 commit (2ac0529), in a fresh clone with an empty home folder on an otherwise idle machine: every step passed in 16 min 14 s. Run ci-8 repeated it on commit bd61cdb (the records of release-d), in a fresh clone with an empty home folder, with an eight-thread clock tree run beside it: every step passed in 17 min 7 s. Run ci-10 repeated it on commit 2e4be37, in a fresh clone with an empty home folder, beside a full run's ECO at eight threads: `.ci/run` exited 0 after 15 min 46 s. Run ci-11 repeated it on commit 4ca3e2e (the records of release-e), in a fresh clone with an empty home folder on an otherwise idle machine: `.ci/run` exited 0 after 13 min 0 s. The commit after it adds only this line.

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
