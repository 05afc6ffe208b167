# Portlandite-ACQ

Portlandite-ACQ is the DSSS/OFDM acquisition engine of an 802.11b/g WLAN chip. It takes the radio's 40 MS/s I/Q samples through a dual-clock FIFO, removes DC and sets the radio gain, searches for an 802.11b Barker preamble and an 802.11a/g short and long training field at the same time, locks the sampling phase with an early-late loop and the carrier offset with a shared CORDIC, and hands aligned samples to the demodulator. It is one flat block in sky130hd at 80 MHz, with six OpenRAM macros (two history banks, two Barker profiles, two OFDM profiles), four clocks and two modes, laid out as a 5.5:1 strip between the analog front-end and the demodulator.

![Placed block, run place-5: registers coloured by unit (blue DSSS, green OFDM, orange ingress and history, red arbiter, purple registers), other cells grey, macros outlined; drawn by `make picture`](doc/images/place.png)

The design is **not signed off**. This state ends at the clock tree, which misses its insertion, skew and profile_early targets; routing, GDS and the full sign-off run come next.

## Targets and results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Testbench on the RTL, twelve runs | BENCH PASS | 12 of 12 pass | signoff `--only bench` | met |
| ADC throughput (100 x core cycles per sample) | at most 200 | 200 | workload run | met |
| Barker profile interval | at most 1,000 ns | 1,000 ns | workload run | met |
| Timing loop, interpolator input to NCO step | at most 15 cycles | 13 on every iteration | RTL assertion, all runs | met |
| AGC, window end to agc_gain | at most 8 cycles | 7 | RTL assertion, all runs | met |
| Chip steps apart | at least 7 cycles | 7 or more | RTL assertion, all runs | met |
| Coverage of lines and branches | 90% | passes | signoff `--only coverage` | met |
| No control output unknown after reset (Icarus, four-state) | none | none | `make xcheck` | met |
| Clock-domain crossings and netlist structure | every crossing listed | pass on the placed netlist | signoff `--only crossings,structure -D stage=place` | met before scan stitching |
| Mutants caught, all modules | 26 of 30 | 24 of 30 | signoff `--only mutants` | open |
| Mutants caught, control logic | 14 of 20 | passes | signoff `--only mutants` | met |
| Cell count | about 38,000 (estimate) | 67,321 logic cells at NUM_HYP = 2 | synth of place-5 | over, see runs/numhyp.rst |
| Core outline | 5.5:1, 46% at the floorplan | 5.50:1, 46.0%, 49.5% placed | place-5 | met |
| Setup at ss, 1.60 V, 100 C, 5% OCV, 0.35 ns | WNS at least 0 | -0.06 ns at placement, ideal clocks (stage allowance -0.63 ns) | place-5 | open |
| Setup and hold after the clock tree, ss and ff | at least 0 | setup +0.009 ns ss, hold +0.152 ns ss and +0.048 ns ff (placement parasitics) | cts-2 | estimate, not routed |
| Insertion delay | at most 3.5 ns | 3.841 ns at ss | cts-2, `make clock-report` | open |
| Skew outside the schedule | at most 0.6 ns | 0.781 ns at ss | cts-2 | open |
| Scheduled groups against plan | within 0.25 ns | history_early met; profile_early spans 2.777 to 3.335 ns against 2.866 | cts-2 | open |
| Read-capture lag behind its macro | at most 0.2 ns | 0.137 ns ss, 0.049 ns ff | cts-2 | met |
| Hold buffers | under 8% of cell area | 130 cells (cts-1: 0.21%) | cts-2 | met |
| Scan chains | 16, each in one domain | 16 traced, 188 to 419 flops | cts-2, `make check-floorplan` | met |
| Static IR drop per rail | at most 3% | not run | | open |
| DRC, LVS, full sign-off | SIGNOFF PASS | not run | | open |

Placement timing uses estimated wires and ideal clocks, and the SRAMs have a typical view only, so every SRAM-dependent figure is an estimate. `signoff/pending` lists each open item with its figure. The run table and its records are in `runs/`.

Known weaknesses, each described in the specification: the DSSS payload drift after the loop freezes reaches up to 1.1 chip over 1,500 symbols at 12 dB and 50 ppm (median 0.3 chip), because the rate held after the freeze is estimated from only 96 noisy symbols; the cell count is far above the estimate, mostly in the Farrow's multipliers and the exact dividers; a reset pulse on rst_adc_n shorter than two adc_clk cycles is outside the specification; and some SRAM read-capture registers are placed up to 350 um from their macros behind repair buffers, which the flow must prevent before routing.

## Building and testing

The test command is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants), the four-state reset simulation, then synthesis, floorplan, power grid, global placement and legalized placement with setup repair, the floorplan check script and the early sign-off on the placed database. It takes about 45 minutes on eight cores. `make place` runs the flow through legalized placement with setup repair, `make picture` draws the layout picture, and `make cases` regenerates the test cases from the reference model.

Tools this project needs, all invoked from `PATH`:

- `signoff`, the installed sign-off command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD, Verilator 5, and the sky130hd and sky130 SRAM macro views under `$PDK_ROOT`.
- Python 3 with NumPy for the reference model and the picture (`$PYTHON_EXE`).

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification: units, budgets, clocks and skew schedule, floorplan, power, test |
| `doc/interface.rst` | everything seen at the ports and registers |
| `doc/units.rst` | the boundaries between the RTL groups and the fixed instance names |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/integration.rst` | what chip integration needs |
| `doc/model.rst` | what the reference model covers |
| `rtl/` | SystemVerilog, one module per file; top `acq` |
| `tb/` | the self-checking testbench |
| `model/`, `tests/cases/` | the reference model and the cases it generates |
| `constraints/` | SDC for the functional and shift modes |
| `flow/`, `scripts/`, `Makefile` | the flow, one script per stage, and the floorplan check |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `runs/` | the run table and records |
