Detailed routing and the first sign-off run
===========================================

Runs route-1, route-2 and signoff-1. route-2 is ``make gds`` from groute-6: detailed route on met1 to met4, antenna rounds, filler cells, the DEF and netlist, and the GDS streamed by KLayout. signoff-1 is ``signoff run signoff/acq.toml -j 14 --record`` on route-2's final database and GDS, both modes at ss, tt and ff, and ``make own-checks`` on the same database.

Detailed route
--------------

The router starts from 39,032 violations, almost all met1 shorts and spacing where the global route put long east-west wires on met1 between the cell pins, and ends with none after eight iterations (39,032, 17,751, 15,810, 2,180, 165, 10, 1, 1, 0), in 30 minutes at eight threads. It lays 3.74 m of wire: 1.30 m on met1, 1.01 m on met2, 1.21 m on met3 and 0.22 m on met4.

route-1 then stopped in its first antenna round::

    [INFO GRT-0015] Inserted 371 diodes.
    [WARNING DPL-0011] Padding check failed (1).
     u_dsss.gen_hyp\[1\].u_corr.u_profile.u_macro_37393
    [ERROR DPL-0033] detailed placement checks failed.

The antenna repair puts each diode wherever it finds room, and one landed beside a tie cell. The tie cells' one-site padding is there to keep legalization from abutting them to the cells that break npc.2, and it was still set when the placement was checked. The stage now checks placement after antenna repair without the padding (route-2). The DRC deck decides whether a diode beside a tie cell is clean.

route-2 repeated the route exactly, then needed two antenna rounds (371 and 16 diodes) and ended with no router violation and no antenna violation.

Routed ECO
----------

The ECO stage (``make eco``) reads the sign-off command's own SPEF of route.odb, repairs slew, setup and hold, legalizes only the new and resized cells, and routes again the nets whose pins changed. On route-2 it resized 63 cells and added 24 buffers and 39 hold buffers, which brought setup to +0.096 ns and hold to +0.052 ns by its own estimate, and 296 nets were routed again. Detailed routing then stopped::

    [ERROR DRT-1231] Pin cfg_dsss_thresh\[14\]_reg/RESET_B does not have access point

on a pin of a net that the ECO had not touched. A new cell can cover the access point that a neighbour's old wire uses, so the stage now also takes the wires off the nets of every cell within 5 um of a changed one (2,362 nets in all), and run eco-1 then routed without a violation in seven iterations and two antenna rounds.

``signoff run --only parasitics,slack,electrical,routing,antenna -D stage=eco`` on eco-1 (build/signoff/acq.eco):

.. list-table::
   :header-rows: 1

   * - Item
     - route-2 (signoff-1)
     - eco-1
   * - setup, func, ss
     - -0.353 ns, 1 endpoint
     - -1.414 ns, 5 endpoints (u_regs.engine_target to rd_word_c)
   * - hold, func, ss / tt / ff
     - -0.254 / -0.263 / -0.118 ns
     - met / -0.047 ns (4) / met
   * - hold, shift, ss
     - -1.405 ns (78)
     - -1.383 ns (67)
   * - slew over 0.75 ns at ss
     - 737 pins, worst 2.88 ns
     - 398 pins, worst 4.67 ns (wire39105)
   * - routing, antennas
     - clean
     - clean

The ECO fixed functional hold, but routing 2,362 nets again moved long wires onto slower routes, so setup and the worst slew got worse. It stays out of the chain to the GDS, and signoff-1's figures stand. A repair of only the nets that the ECO changed, with the neighbours' wires kept and only their blocked pins released, is the next step.

Sign-off
--------

signoff-1 ended SIGNOFF FAIL. Its checks, in the order they finished::

    PASS  lock design size structure bench equiv crossings grid placement coverage macros
          antenna parasitics corners gatesim constrained exceptions sdc power routing mutants ir
    FAIL  electrical   9 of 19 items passed
    FAIL  slack        38 of 48 items passed
    FAIL  clocks       12 of 16 items passed
    FAIL  rtl          7 of 8 items passed
            fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
    PASS  lvs drc faults
    FAIL  goals        3 of 5 items passed
            fail die_area_um2: 4.052e+06 (at most 4.0432e+06)
            fail die_width_um: 4669.9 (at most 4659.8)
    N/A   frozen rebuilt levels record
    SIGNOFF FAIL acq (not signed off): 25 passed; failed: rtl, slack, clocks, electrical, goals

Two failures were faults of the configuration, not of the design, and both are corrected. The rtl item: hresetn clears the hclk registers asynchronously, as review item R9 planned, and design.json now says so. The goals: the outline goals were derived with a margin of 11 pitches of 0.46 um, where the floorplan uses the met4 pitch of 0.92 um, so the die is 4,669.92 x 867.68 um (4,051,996 um²), as the floorplan stage built it; the goals and the specification now give that figure. A rerun after both corrections (fix-1: ``signoff run --only rtl,placement,goals``) passes rtl (7 of 7) and the three outline goals; its two throughput goals had no bench run to read. The other failing items stand in ``signoff/pending``. DRC (sky130A_mr.drc, 29 minutes) found no marker, and LVS passed all 11 items. The four planted faults each failed the check they aim at.

.. list-table::
   :header-rows: 1

   * - Item
     - ss
     - tt
     - ff
   * - setup, func
     - -0.353 ns (1 endpoint)
     - met
     - met
   * - hold, func
     - -0.254 ns (6)
     - -0.263 ns (30)
     - -0.118 ns (27)
   * - hold, shift
     - -1.405 ns (78)
     - -0.885 ns (104)
     - -0.601 ns (102)
   * - removal, shift (hresetn)
     - -0.836 ns (37)
     - -0.426 ns (37)
     - -0.252 ns (31)
   * - slew over 0.75 ns
     - 737 pins
     - 113 pins
     - 54 pins
   * - clock pin slew (limit 150 ps at tt)
     - 
     - 1,004 ps, 686 pins
     - 

The setup miss is one path into the correlator's output register, and the functional hold misses are SRAM address pins and correlator registers whose paths the last antenna rounds and legalization moved after the global-route repair. The shift-mode misses have one cause: the flow repairs hold with the functional constraints only, so the FIFO's Gray synchronizers, which cross from adc_clk to clk_core in functional mode, are never repaired as the same-clock paths that they are under scan_clk, and hresetn is never repaired for removal against scan_clk. The slew misses are on nets that antenna repair lengthened and loaded after repair_design had run.

IR drop is 10.5 mV (0.58%) on each rail, fed at both ends of every met4 strap on the north and south edges. Power on the workload is 133.5 mW: 57.3 mW in the SRAMs, and 76.2 mW in the standard cells, of which 22.1 mW is the clock tree, 22.7 mW the sequential cells and 31.4 mW the combinational logic. The specification's estimate of about 20 mW for the standard cells was far too low.

Own checks
----------

``make own-checks`` on route-2's final database. The clock report extracts the routed wires with OpenRCX and the kit's calibre rules (max at ss, min at ff)::

    clock        corner  sinks  mean   min    max    | unscheduled  mean   min    max    skew
    clk_core     ss       5886  3.807  2.294  4.715  |        5544  3.843  3.355  4.715  1.360
    clk_core     ff       5886  1.392  0.817  1.767  |        5544  1.405  1.260  1.767  0.507
    hclk         ss        279  3.015  2.779  3.186  |         279  3.015  2.779  3.186  0.407
    adc_clk      ss        188  1.516  1.503  1.547  |         188  1.516  1.503  1.547  0.044
    history_early  ss      2.253  3.236  2.294  4.560  116
    profile_early  ss      2.853  3.222  2.840  3.645  226
    capture lag  ss     worst 0.413 ns at u_history.dout1\[19\]_reg (325 registers)

.. list-table::
   :header-rows: 1

   * - Check
     - cts-3 (placement parasitics)
     - route-2 (extracted)
     - Limit
   * - clk_core insertion at ss
     - 3.709 ns
     - 4.715 ns
     - 3.5 ns
   * - skew among unscheduled flops at ss
     - 0.418 ns
     - 1.360 ns
     - 0.6 ns
   * - history_early at ss
     - met
     - missed (up to 4.560 ns against 2.253)
     - plan +- 0.25 ns
   * - profile_early at ss
     - missed (2.756 to 3.300 ns)
     - missed (2.840 to 3.645 ns)
     - plan +- 0.25 ns
   * - capture lag at ss
     - 0.135 ns
     - 0.413 ns
     - 0.2 ns
   * - utilization
     - 50.0%
     - 50.8%
     - 46% to 55%
   * - hold buffers
     - 0.17% (100 cells)
     - 0.29% (181 cells)
     - under 8%

The scan shift simulation passes all 16 chains on the final netlist (lengths 188 to 419), and the four-state reset simulation of the final netlist passes. Routing the trunk cost the clock tree a second on its latest branch: the spines' taps and the history group's leaves arrive up to a nanosecond later than placement parasitics said, so the groups and the skew were missed. Each own check was shown failing once on a damaged copy of a database (scripts under ``tests/scan``, ``tests/xcheck`` and ``scripts/faults``), and four of them are planted again by every sign-off run as its faults.

What was not run
----------------

The ECO is not in the chain, so no figure here comes after a repair on extracted parasitics. Shift-mode hold was not repaired. No metal density fill was added, and the sign-off command's density rules were not asked for.
