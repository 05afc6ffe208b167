# Portlandite-ACQ

Portlandite-ACQ is the DSSS/OFDM acquisition engine of an 802.11b/g WLAN chip. It takes the radio's 40 MS/s I/Q samples through a dual-clock FIFO, removes DC and sets the radio gain, searches for an 802.11b Barker preamble and an 802.11a/g short and long training field at the same time, locks the sampling phase with an early-late loop and the carrier offset with a shared CORDIC, and hands aligned samples to the demodulator. It is one flat block in sky130hd at 80 MHz, with six OpenRAM macros (two history banks, two Barker profiles, two OFDM profiles), four clocks and two modes, laid out as a 5.5:1 strip between the analog front-end and the demodulator.

![Routed block, run route-2: met1 to met5 of the final GDS, drawn by KLayout (`make picture`)](doc/images/route.png)

The design is **not signed off**. The routed GDS of the full design is built by `make gds`, and one full run of the sign-off command has been made on it (run signoff-1, recorded in `runs/signoff.csv`). It ends SIGNOFF FAIL, with every failing item listed in `signoff/pending`: hold in both modes and a single setup endpoint, slew and capacitance, clock slew and port skew, and the clock targets of the project's own clock report. DRC finds no marker and LVS passes. The routed ECO (`make eco`), which repairs from the sign-off command's own extraction, fixed functional hold in run eco-1 but lost setup on nets that it routed again, so it is not yet in the chain to the GDS.

The RTL is frozen at run synth-3 (see the specification, section RTL freeze). The die outline at that netlist and 46% starting utilization is 4,669.92 x 867.68 um, die_area_um2 4,051,996. Later RTL changes need a reason from a report, a review or a failing test.

The design is one flat level, so there is no hierarchy to time flat.

## Targets and results

Figures from run signoff-1 (`signoff run signoff/acq.toml`, on route-2's final database and GDS) unless another run is named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL, twelve runs | BENCH PASS | 12 of 12 pass | signoff-1 | met |
| Testbench on the synthesized and final netlists | pass from random starts and all ones | 24 of 24 | signoff-1 gatesim | met |
| ADC throughput (100 x core cycles per sample) | at most 200 | 200 | workload run | met |
| Barker profile interval | at most 1,000 ns | 1,000 ns | workload run | met |
| Timing loop, interpolator input to NCO step | at most 15 cycles | 13 on every iteration | RTL assertion, all runs | met |
| AGC, window end to agc_gain | at most 8 cycles | 7 | RTL assertion, all runs | met |
| Coverage of lines and branches | 90% | 98.1% lines, 97.3% branches | signoff-1 coverage | met |
| Mutants caught, all modules | 26 of 30 | 26 of 30 | signoff-1 mutants | met |
| Mutants caught, control logic | 14 of 20 | 17 of 20 | signoff-1 mutants | met |
| Equivalence, crossings, structure | pass | pass | signoff-1 | met |
| Final netlist against the RTL | pass | signoff-1 failed only on design.json's reset flag for hresetn; passes after the correction (7 of 7) | signoff-1, rerun fix-1 | met |
| Cell count | about 38,000 (estimate) | 67,102 logic cells at NUM_HYP = 2 | synth-3 | over, see runs/numhyp.rst |
| Die outline at RTL freeze | 46% at the floorplan, 5.5:1 | 4,669.92 x 867.68 um, 46.0% (signoff-1's goals used a wrong margin and failed; they pass in fix-1) | synth-3, fix-1 | met |
| Setup, func, ss | WNS at least 0 | -0.353 ns, one endpoint | signoff-1 | open |
| Hold, func, ss / tt / ff | at least 0 | -0.254 / -0.263 / -0.118 ns (6 / 30 / 27 endpoints) | signoff-1 | open |
| Hold and removal, shift | at least 0 | hold -1.405 ns ss (78 endpoints), removal -0.836 ns ss (37) | signoff-1 | open |
| Slew and capacitance | Liberty's and the SDC's | 737 pins over 0.75 ns at ss, 9 over capacitance | signoff-1 electrical | open |
| Clock pins, slew and port skew | 150 ps at tt; 500 ps | 1,004 ps; 0.636 ns at ss | signoff-1 clocks | open |
| Insertion delay | at most 3.5 ns | 4.715 ns at ss | signoff-1's database, `make clock-report` | open |
| Skew outside the schedule | at most 0.6 ns | 1.360 ns at ss, 0.507 ns at ff | same | open |
| Scheduled groups against plan | within 0.25 ns | history_early and profile_early missed at ss | same | open |
| Read-capture lag behind its macro | at most 0.2 ns | 0.413 ns ss, 0.205 ns ff | same | open |
| Utilization, hold buffers | 46% to 55%; under 8% of cell area | 50.8%; 0.29% (181 cells) | same, `make area-report` | met |
| Scan chains, shift simulation | 16 chains shift bit for bit | 16 pass, 188 to 419 flops | same, `make scan-shift` | met |
| No control output unknown after reset (Icarus, four-state) | none | none, on the RTL and on the final netlist | `make xcheck`, `make xcheck-netlist` | met |
| Placement, macros, grid, routing, antennas | pass | pass, 0 router violations | signoff-1 | met |
| Static IR drop per rail | at most 3% | 0.58% (10.5 mV), fed at the met4 strap ends | signoff-1 ir | met |
| DRC, LVS | no marker; every pin on its net | 0 markers (sky130A_mr.drc); 11 of 11 LVS items | signoff-1 drc, lvs | met |
| Power on the workload | (estimate about 20 mW of standard cells) | 133.5 mW: 76.2 mW of standard cells (22.1 clock), 57.3 mW of SRAMs | signoff-1 power | measured |
| Own checks planted as faults | each fails on its damaged copy | 4 of 4 | signoff-1 faults | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL | signoff-1 | open |

The SRAMs have a typical view only, so every SRAM-dependent timing figure is an estimate. `signoff/pending` lists each open item with its figure. The run table and its records are in `runs/`.

Known weaknesses, each described in the specification or the run records: the placement's wire estimate sees neither the detours round the macro row nor the resistance of met1, so setup fell from about 0 at the clock tree to -4 ns at global route and was repaired only to -0.75 ns; the clock trunk's spines and taps lost their balance once routed (insertion 4.7 ns, skew 1.36 ns); the flow repairs hold in functional mode only, so paths that cross domains in functional mode miss hold under scan_clk; the routed ECO is not in the chain, because it lost setup on the nets that it routed again; the DSSS payload drift after the loop freezes reaches up to 1.1 chip over 1,500 symbols at 12 dB and 50 ppm (median 0.3 chip); the cell count is far above the estimate; a reset pulse on rst_adc_n shorter than two adc_clk cycles is outside the specification; and some SRAM read-capture registers lie far from their macros behind repair buffers.

## Building and testing

The test command is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the four-state reset simulation on the RTL, then synthesis, floorplan, power grid, global placement and legalized placement with setup repair, the floorplan check script and the early sign-off on the placed database. It takes about 40 minutes on eight cores, against an aim of 20, most of it in global placement and placement repair of 75,000 cells.

The whole flow and the sign-off are run by:

    make signoff

It builds every stage from a clean checkout (synth, floorplan, pdn, global_place, place, scan, cts, groute, route, final, gds), then runs the sign-off command on the final database and GDS and the project's own checks on the same database (`make own-checks`: the four-state reset simulation of the final netlist, the scan shift simulation, the clock report and the area report). On this machine the flow to the GDS took about an hour and a half at eight threads (global routing with its repair 30 minutes, detailed routing with the antenna rounds 40 minutes), and the sign-off run 31 minutes at 14 jobs, half of it in DRC. Each stage keeps its database under `build/acq/` and is rerun only when the content of its inputs changes. `make picture` draws the pictures in `doc/images/` (copied there by hand), `make skew-table RUN=...` writes `doc/skew_schedule.rst` from a database, and `make cases` regenerates the test cases from the reference model.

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
