Scan and clock tree
===================

Run cts-2: ``make cts`` on place-5, then ``make clock-report`` and ``make check-floorplan PLACED=build/acq/cts.odb``. Timing uses placement parasitics and the SRAMs' typical view, so every figure here is an estimate until the routed database is extracted. A first run, cts-1, was made on place-4 while the scripts were written.

Scan
----

Sixteen chains, 14 on clk_core (418 or 419 flops), one on hclk (279) and one on adc_clk (188), 6,330 flops and 11 lockup latches. The floorplan check traces every chain from scan_in[k] to scan_out[k]. cts-1 ended the hclk chain on the first stage of a synchronizer (``u_regs.u_event_sync.meta[1]``), because the script's pattern did not allow for the escaped brackets of a bus bit in the database; cts-2 ends it on ``u_regs.event_seen[1]``.

Clock tree
----------

From clock_report (``FAIL`` lines are the script's own)::

    clock        corner  sinks  mean   min    max    | unscheduled  mean   min    max    skew
    clk_core     ss       5886  3.475  2.192  3.841  |        5544  3.521  3.060  3.841  0.781
    FAIL  clk_core insertion 3.841 ns at ss (limit 3.5)
    FAIL  clk_core skew 0.781 ns among unscheduled flops at ss (limit 0.6)
    clk_core     ff       5886  1.342  0.851  1.522  |        5544  1.359  1.186  1.522  0.336
    hclk         ss        279  2.554  2.341  2.836  |         279  2.554  2.341  2.836  0.496
    adc_clk      ss        188  1.566  1.543  1.596  |         188  1.566  1.543  1.596  0.053
    profile_early  ss      2.866  2.963  2.777  3.335  226
    FAIL  profile_early at ss spans 2.777 to 3.335 ns, plan 2.866 +- 0.25
    history_early  ss      2.266  2.237  2.192  2.363  116
    capture lag  ss     worst 0.137 ns at u_dsss.gen_hyp\[0\].u_corr.dout0\[4\]_reg (325 registers)

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - cts-1
     - cts-2
   * - clk_core insertion at ss
     - 3.5 ns
     - 3.606
     - 3.841
   * - skew among unscheduled flops at ss
     - 0.6 ns
     - 0.637
     - 0.781
   * - history_early against its plan (ss)
     - within 0.25 ns
     - met
     - met
   * - profile_early against its plan (ss)
     - within 0.25 ns
     - missed (OFDM half)
     - missed (OFDM half)
   * - capture register lag behind its macro, ss / ff
     - 0.2 ns
     - 0.136 / 0.071
     - 0.137 / 0.049
   * - setup at ss after repair
     - 0
     - +0.004
     - +0.009
   * - hold at ss / ff after repair
     - 0
     - +0.231 / +0.062
     - +0.152 / +0.048
   * - hold buffers
     - under 8% of cell area
     - 135 cells, 0.21%
     - 130 cells

What limits it: the gated trees are deep, at 0.35 to 0.6 ns a stage at ss, so the loop and OFDM branches reach 3.2 to 3.6 ns before any padding, and the mean that every branch is padded to ends near 3.5 ns instead of the planned 2.7 ns. The OFDM profiles and their capture registers sit behind the OFDM group's clock gate, so they cannot run 0.6 ns ahead of that gate's own flops without a gate of their own. 29 clock pins exceed the 0.75 ns slew limit, on the delay cells that pad the branches. Placement also left some read-capture registers 100 to 350 um from their macros with repair buffers after the dout pins, which breaks the plan's rule of no logic between a macro and its capture register; they must be placed beside their macros by script before global placement. These are the next work, before routing.
