Runs
====

Every run of the flow that reached a checkpoint, newest last. Timing is at ss_100C_1v60 with 5% OCV (10% on the SRAMs), 0.35 ns setup uncertainty, estimated wires and ideal clocks. Overflow and DRC count stay empty until global and detailed routing exist. Area is the placed utilization of the core (cells, taps and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - NUM_HYP
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1, place-1
     - placement, no setup repair
     - 3
     - 71,702
     - -2.16
     - -82.04
     - +0.06
     - 
     - 
     - 7 macros
     - :doc:`numhyp`
   * - place-2
     - placement, no setup repair
     - 3
     - 73,994
     - -2.32
     - -85.71
     - +0.22
     - 
     - 
     - 7 macros
     - :doc:`place`
   * - synth-2, place-3
     - placement, no setup repair
     - 2
     - 67,276
     - -2.13
     - -38.19
     - +0.38
     - 
     - 
     - 49.5%
     - :doc:`place`
   * - place-4
     - placement with setup repair
     - 2
     - 67,168
     - 0.00
     - 0.00
     - +0.19
     - 
     - 
     - 49.3%
     - :doc:`place`
   * - place-5
     - placement with setup repair
     - 2
     - 67,321
     - -0.06
     - -0.11
     - +0.03
     - 
     - 
     - 49.5%
     - :doc:`place`
   * - cts-2
     - scan and clock tree, setup and hold repair
     - 2
     - 67,321
     - +0.009
     - 0.00
     - +0.152 ss, +0.048 ff
     - 
     - 
     - 
     - :doc:`cts`

The hold figure is the worst hold slack, with ideal clocks before the clock tree.
