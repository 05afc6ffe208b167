Chip integration
================

The chip carries one instance of ``acq``, a hard block of 4,671.76 x 867.68 um (a core of 4,651.52 x 845.92 um with a margin of about 10 um for the pins and strap ends, as built in run place-3) in the strip between the analog front-end and the demodulator. Its north edge faces the front-end and its south edge the demodulator. This page lists what the chip needs to place, clock, time and power it. The ports themselves are specified in :doc:`interface`.

Views
-----

The Makefile builds every view from the routed database of this repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout, macros included
   * - LEF
     - the abstract, with signal pins on met2 (north and south edges) and met3 (west edge), and supply pins on met4
   * - Liberty
     - a timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written with only its corner loaded
   * - netlist
     - the gate-level Verilog after routing, with scan
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - one file per mode (func and shift), with a written reason beside each exception
   * - pin order
     - the table below, which the floorplan script follows
   * - skew schedule
     - planned and achieved latency of each scheduled clock group at ss and ff

The SRAM macros have only a typical Liberty view, so the block's timing and power figures that involve them are estimates.

Clocks at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Frequency
     - Relation
   * - clk_core
     - south, middle
     - 80 MHz
     - baseband PLL
   * - adc_clk
     - north, middle
     - 40 MHz
     - forwarded by the radio with the ADC data, asynchronous to the others
   * - hclk
     - west
     - 40 MHz
     - SoC fabric, asynchronous to the others
   * - scan_clk
     - south, middle
     - 25 MHz
     - tester, used in shift mode only

No clock is generated or divided inside the block, and every port is timed on one of these four clocks as delivered at the block's pin. The block's mean clk_core insertion delay is planned at 2.7 ns at ss and comes from the clock tree run. The chip's clock tree must balance its own registers that exchange data with the block against that insertion, which the Liberty model carries.

Resets at the boundary
----------------------

rst_core_n and rst_adc_n can be asserted at any time, asynchronously, and are released through synchronizers inside the block. hresetn must be released synchronously to hclk by the SoC, as AHB-Lite requires, because it drives the hclk domain directly. Its release is timed as recovery and removal within the AHB budget below. Inside the block the core side sees hresetn only through an hclk register and a synchronizer, which the chip does not need to time. What each reset alone does, and that no port accepts a transfer while the logic behind it is in reset, is specified in :doc:`interface`.

test_mode and scan_en must be tied or driven to 0 in functional operation. test_mode is static and selects scan_clk for all three domains and bypasses the reset synchronizers.

Port timing budgets
-------------------

Each budget is the share of the clock period that the chip side of the port uses. An input arrives at most its input delay after the clock edge, and the block makes each output valid its output delay before the next edge. Budgets count from the mean clock arrival at the block's registers, except for the ADC inputs. These are timed against adc_clk at the block's pin, because the radio forwards the clock with the data.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay
     - Reference
   * - adc_i, adc_q, adc_valid
     - adc_clk
     - 1.5 ns, 11.0 ns
     - 
     - adc_clk at the pin
   * - agc_gain, agc_strobe
     - clk_core
     - 
     - 6.0 ns
     - mean arrival
   * - dm_ready (in), dm_valid, dm_i, dm_q, dm_mode, dm_sym, dm_cfo, dm_phase (out)
     - clk_core
     - 0 ns, 5.0 ns
     - 5.0 ns
     - mean arrival
   * - hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready (in), hreadyout, hrdata, hresp (out)
     - hclk
     - 0 ns, 13.0 ns
     - 13.0 ns
     - mean arrival
   * - test_mode, scan_en, scan_in, scan_out
     - scan_clk
     - 0, 25% of the period
     - 25% of the period
     - mean arrival

In shift mode the functional ports also get 25% of the scan_clk period. Each input is assumed to be driven by a sky130_fd_sc_hd__buf_4 and each output to drive 10 fF. A stronger load or a weaker driver on the chip side must be agreed before the views are used.

The chip must route adc_clk and the ADC data so that the data arrives at the block's pins inside the window above. Inside the block the adc_clk tree is kept shallow (the scan clock mux and at most two buffer levels, about 1.5 ns at ss), because hold on the ADC inputs at the pin allows only about 1.7 ns of insertion.

Pin order
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - north, within 100 um of the middle
     - adc_clk, rst_adc_n, adc_valid, adc_i, adc_q, agc_strobe, agc_gain
   * - south, within 150 um of the middle
     - clk_core, scan_clk, rst_core_n, test_mode, scan_en, dm_valid, dm_ready, dm_mode, dm_sym, dm_i, dm_q, dm_cfo, dm_phase
   * - south, west of the middle group
     - scan_in[0] to scan_in[7] and scan_out[0] to scan_out[7], evenly spaced, each input beside its output
   * - south, east of the middle group
     - scan_in[8] to scan_in[15] and scan_out[8] to scan_out[15], likewise
   * - west, along the whole edge
     - hclk, hresetn, hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hreadyout, hresp, hrdata

Each group keeps the order given along its edge. The LEF gives each pin's coordinates, and the east edge has no pins.

Power
-----

The block has one supply, 1.8 V, on two nets, VPWR and VGND. Its supply pins are the ends of its met4 straps at the north and south edges, and the chip's grid continues from them into the neighbouring blocks on met4. The block uses met1 to met5, so the chip routes nothing over it.

The planned power is about 56 mW at tt, about 31 mA on each rail, of which 36 mW is the six macros at 6 mW each and the rest a rough estimate for the standard cells. The power run with the workload's activity replaces the estimate.

The block's share of the IR-drop budget is 3% of the supply on each rail (54 mV), measured from its supply pins. The chip's own grid drop up to those pins adds to it. The chip must therefore deliver the supply to the block's pins within its total budget less 3%.

Skew schedule
-------------

Some clk_core groups inside the block are clocked deliberately early or late (the SRAM macros and their capture registers, and possibly the loop multiplies' capture registers). The table is in the clock section of :doc:`specification`, with planned values at ss and ff, and the achieved values at both corners are recorded from the routed database. It is handed over with the views so that chip-level timing can be traced. No port register belongs to a scheduled group, so the chip sees only the mean insertion delay at the ports, and the Liberty model already includes the schedule. Flat timing of the chip must use the block's SPEF and netlist with propagated clocks, never ideal clocks, or the schedule is lost.
