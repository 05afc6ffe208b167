First synthesis and the choice of NUM_HYP
=========================================

Runs synth-1 and synth-2 (flow/synth.tcl, Yosys with the delay-oriented ABC script at 12.5 ns, ss_100C_1v60 Liberty).

The plan sets the number of sampling-phase hypotheses at the first synthesis, to bring the cell count nearest the 38,000 estimate. The full RTL at NUM_HYP = 3 came out at almost twice that::

    synth-1 (NUM_HYP = 3)              synth-2 (NUM_HYP = 2)
    cells 73794                        cells 69313
    buffers 2090                       buffers 2035
    flops 6850                         flops 6328
    macros 7                           macros 6
    logic_cells 71702                  logic_cells 67276

A scratch synthesis at NUM_HYP = 4 gave 79,428 cells. Each hypothesis costs one correlator with its accumulator (about 4,500 to 6,000 cells here) and one profile macro, so every value of NUM_HYP misses the estimate, and 2 misses it least.

.. list-table::
   :header-rows: 1

   * - NUM_HYP
     - Logic cells
     - Off the estimate
   * - 2
     - 67,276
     - +29,276 (+77%)
   * - 3
     - 71,702
     - +33,702 (+89%)
   * - 4
     - about 77,000
     - about +39,000

We therefore set NUM_HYP = 2. Two hypotheses have no middle one, so the loop uses the quarter-chip re-centring of the specification, and a third Farrow slot gives the on-time chip. The loop stays at 13 cycles.

Why the count is high: the delay-oriented mapping builds adders and multipliers from many small gates (the default ABC script gives about 50,000 cells for the same RTL at NUM_HYP = 3), and several units are larger than planned. The Farrow holds six multipliers and came to about 16,800 cells against 3,500, each correlator to about 7,200 against 5,000, the DSSS search to 6,700 against 1,500 (its metric divider), and the OFDM autocorrelator to about 7,300 against 2,500 (an exact divider at one sample every three cycles). No function was cut and nothing was added to reach a size. Cell area with scan is 0.478 mm2, close to what the plan assumed, so the floorplan sizes hold.
