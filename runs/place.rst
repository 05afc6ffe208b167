Placement runs
==============

place-1 and place-2 (NUM_HYP = 3) and place-3 (NUM_HYP = 2) ran global placement, electrical repair and legalization, without setup repair. place-4 adds setup repair and takes the hresetn crossing from a register. Timing is at ss with 5% OCV, 10% on the SRAMs, 0.35 ns uncertainty and estimated wires.

place-3
-------

Two things failed. The worst path was not in the core clock at all::

    max_delay/setup group path delay
    u_regs.u_host_reset_c.meta_reg/RESET_B   12.87   15.19   -2.32 (VIOLATED)

hresetn carries the AHB input budget of 13 ns, and the core's synchronizer of hresetn took it straight from the port, so a bound of one core period (12.5 ns, the longest the limits allow) could never be met. The core now sees hresetn through an hclk flop (host_alive in acq_regs), which is cleared by hresetn at once and set one hclk edge after its release, so the crossing starts at a register. The behaviour at the ports does not change.

In clk_core, 126 endpoints failed, worst -0.69 ns on the Farrow's last multiply and add into the on-time chip register. Of the 126, 78 were in the OFDM autocorrelator's divider and product and 23 in dsss_chip_i and dsss_chip_q::

    u_dsss.u_farrow.s3_mu6[12]_reg/CLK ... dsss_chip_q[7]_reg/D   12.34 arrival, 11.65 required, -0.69

No setup repair had run yet, so we added repair_timing (setup, 0.05 ns margin) at ideal clocks before legalization, and a second repair_design after it for the slews that upsizing leaves.

place-4
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - WNS, all groups (ns)
     - -2.13
     - 0.00
   * - TNS (ns)
     - -38.19
     - 0.00
   * - clk_core WNS (ns)
     - -0.69
     - 0.00
   * - worst hold, ideal clocks (ns)
     - +0.38
     - +0.19
   * - placed utilization
     - 49.5%
     - 49.3%
   * - global placement time
     - 23 min
     - 22 min

Worst setup slack into each loop unit (place-4, place_loop.txt): NCO +3.62, Farrow +0.18, correlators and squarers +0.25, early-late detector +2.39, loop filter +0.42. The SRAM read paths from the falling edge into their capture registers have +3.25 ns at worst (u_history.dout1[24], port 1 of history bank 1).

With the planned loop_late offset of +0.5 ns on the squarer and normalization capture registers only (place_loop_late.txt), the paths into them keep +0.75 ns, but the path out of the normalization product into the loop filter falls to +0.09 ns, and hold out of them keeps +0.79 ns. Placement therefore does not need loop_late, so its offset stays at 0 and the group is left unbuilt.

What was not checked: six pins still exceed the SDC's 0.75 ns slew limit by up to 0.04 ns at the placement estimate, and hold waits for the clock tree. The floorplan check (scripts/check_floorplan.tcl) passes on place-4, and fails as it should on a copy with history bank 0 turned to R0 and unfixed::

    FAIL  u_history.u_bank0.u_macro orientation R0 (MX)
    FAIL  u_history.u_bank0.u_macro fixed (PLACED)
    FAIL  u_history.u_bank0.u_macro: 15 met3 pins off the met3 tracks
    FAIL  macros share their south edge
    FAIL  10155 cells in the 5 um macro keep-outs
    6 failures

place-5
-------

The same flow after two changes: the arbiter keeps the last hand-off sample on the port instead of loading an unwritten stage entry (found by the four-state simulation), and the constraint on clk_core to adc_clk paths is gone because there are none. Synthesis gives 67,321 logic cells. Setup at ss ends at WNS -0.06 ns and TNS -0.11 ns, within the 0.63 ns (5% of the period) that this stage allows, on one path into the loop filter::

    == u_dsss.u_loop_filter     -0.06   slack (VIOLATED)
    == u_dsss.u_farrow           0.07   slack (MET)
    == u_dsss.gen_hyp*           0.48   slack (MET)

The SRAM read paths keep +2.84 ns. The floorplan check passes (53 items). The clock tree run after it is in :doc:`cts`.
