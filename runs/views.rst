Pin order and hand-off views
============================

Runs pins-1 and views-1. pins-1 is ``make global_place`` from the synthesized netlist of build/acq, with the pins placed from the pin order file (``constraints/acq_pins.tsv``) instead of the floorplan script's own lists, then the floorplan check on the globally placed database. views-1 is ``make views VIEWS_DB=build/acq/final.odb`` on route-2's final database and GDS, the ones that signoff-1 read, with OpenROAD at one thread. Both ran in a build folder of their own, so build/acq was not touched.

Pin order
---------

The floorplan stage now places every signal pin with ``place_pin`` at the track that the pin order file gives it. The order along each edge is the one the script's lists had, and so are the scan pins' positions. The two middle groups are now centred exactly on the middle of their edge, which moves the south group about 23 um east of where ``place_pins`` had put it, and the AHB group is centred on the west edge (372 to 496 um, where it was 344 to 468 um). The floorplan script stops when a port is missing from the file, when the file names a port that the netlist lacks, or when two rows overlap.

The floorplan check now holds the pins to the file: edge, layer, order along the edge and track. On pins-1::

    ok    0 signal ports missing from constraints/acq_pins.tsv, 0 listed there but not in the netlist
    ok    210 signal pins on the edges of the pin order
    ok    signal pins on the layers of the pin order
    ok    north edge: 31 pins in the order of the file
    ok    south edge: 87 pins in the order of the file
    ok    west edge: 92 pins in the order of the file
    ok    210 signal pins on the tracks that the pin order gives
    0 failures, 2 checks skipped

To see the check fail, ``scripts/faults/swapped_pins.tcl`` swaps agc_strobe and agc_gain[6] in a copy of the database (``FAULT_DB=... FAULT_OUT=... openroad -exit scripts/faults/swapped_pins.tcl``, then ``make check-floorplan PLACED=<copy>``)::

    FAIL  north edge: 31 pins in the order of the file agc_gain[6] where agc_strobe belongs
    FAIL  210 signal pins on the tracks that the pin order gives {agc_strobe (0.92 um)} {agc_gain[6] (-0.92 um)}

A copy of the pin order file without hresp and with a made-up port failed the check the same way (``FAIL  1 signal ports missing from constraints/acq_pins.tsv, 1 listed there but not in the netlist hresp adc_spare``) and stopped the floorplan script.

Views
-----

All views go to ``build/acq/handoff``. The timing views are written in six sessions, one for each corner and mode. Each session loads exactly one corner's Liberty and SPEF, because with several corners loaded ``write_timing_model`` gives the fast model the slow corner's clock-to-output. The Liberty models are written in functional mode from the SDC without its ``set_driving_cell`` lines, since the model would otherwise count the driver of every input, clock ports included, into each arc, and the chip counts its own. The whole target took 5.5 minutes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS
     - acq.gds
     - copied from build/acq/final.gds, which sign-off reads
   * - LEF abstract
     - acq.lef
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - acq_ss_100C_1v60.lib, acq_tt_025C_1v80.lib, acq_ff_n40C_1v95.lib
     - ``write_timing_model``, functional mode
   * - netlist
     - acq.v (no taps or fill cells), acq_pg.v (with supply pins, taps and fill)
     - ``write_verilog``
   * - SPEF
     - acq_ss_100C_1v60.spef, acq_tt_025C_1v80.spef, acq_ff_n40C_1v95.spef
     - OpenRCX with the kit's max, nom and min rules
   * - SDC
     - acq_func_CORNER.sdc, acq_shift_CORNER.sdc
     - ``write_sdc`` after reading constraints/acq_func.sdc or acq_shift.sdc

The SDC files stand alone. The port budgets count from the register nearest the mean clock arrival, which the constraints find at run time, and ``write_sdc`` writes that register out as a ``-reference_pin``. Sign-off resolves the same register in each corner's session, so the SDC is written once for each corner. Against the effective SDC of each signoff-1 session, every line agrees once capacitance units are allowed for (we write pF, sign-off fF). The reference register is the same at ff in both modes and at tt in functional mode, and differs at ss (both modes) and at tt in shift mode. There the two extractions rank registers that lie within a few ps of the mean in a different order.

The LEF's supply pins are more than the strap ends. The power grid stage made every met4 strap shape a pin, so VPWR and VGND each carry the 0.3 um strap ends on the north and south edges, the straps that run from an edge to the macro row, and the 32 straps that cross the whole block. The abstract covers the block on every layer from nwell to met5.

Read-back
---------

``make views`` reads each view back once. The LEF and the three Liberty models go into OpenROAD (``flow/readback.tcl``)::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: 87 pin shapes, SIGNAL met2 on south edge
    lef: 31 pin shapes, SIGNAL met2 on north edge
    lef: 92 pin shapes, SIGNAL met3 on west edge
    lef: 198 pin shapes, GROUND met4 on north edge
    lef: 198 pin shapes, GROUND met4 on south edge
    lef: 32 pin shapes, GROUND met4 on north and south edge
    lef: 196 pin shapes, POWER met4 on north edge
    lef: 196 pin shapes, POWER met4 on south edge
    lef: 32 pin shapes, POWER met4 on north and south edge
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    lef: obstructions on nwell pwell li1 met1 met2 met3 met4 met5
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 541 arcs
    liberty: acq_ss_100C_1v60, 82 setup
    liberty: acq_ss_100C_1v60, 78 hold
    liberty: acq_ss_100C_1v60, 107 Reg Clk to Q
    liberty: acq_ss_100C_1v60, 3 max clock tree path

The tt and ff models have the same pins and arcs. The 227 pins are the 210 signal bits, the 15 buses and VPWR and VGND, which the model lists as plain inputs without arcs. Besides the clocks, the inputs without a setup arc are test_mode and scan_en, which are held by case analysis, and htrans[0] and hwdata[31:16], which drive nothing in the netlist.

The netlist without supply pins, with its SPEF and the corner's functional SDC, goes into OpenSTA at ss and ff (``flow/readback_sta.tcl``)::

    sta: func ss_100C_1v60, worst setup -0.3480 ns, worst hold -0.2424 ns
    sta: func ff_n40C_1v95, worst setup 3.7164 ns, worst hold -0.1229 ns

The GDS was read once by hand in KLayout's Python module: one top cell, acq, with a bounding box of 0,0 to 4669.92,867.68 um.

Sign-off runs its own extraction, which gives each via layer a resistance before it extracts. Ours, like the clock report's, takes the kit's rules as they are, so the two SPEFs differ. We therefore allowed 50 ps between the read-back and signoff-1, the hold uncertainty of the SDC. Every figure is within 13 ps.

.. list-table::
   :header-rows: 1

   * - Functional mode
     - signoff-1 (ns)
     - views-1 read-back (ns)
     - Difference (ps)
   * - setup at ss
     - -0.3529
     - -0.3480
     - +4.9
   * - hold at ss
     - -0.2543
     - -0.2424
     - +11.9
   * - setup at ff
     - +3.7041
     - +3.7164
     - +12.3
   * - hold at ff
     - -0.1185
     - -0.1229
     - -4.4

Not checked
-----------

The netlist with supply pins was not read back, since LVS is its consumer. The netlist was not timed at tt or in shift mode, and the shift-mode SDC was only compared with sign-off's effective SDC above. The Liberty models were not compared with the flat netlist at the ports (a chip-level run with the model against one with the netlist and SPEF). Every arc that starts or ends at an SRAM rests on the macros' typical view and is an estimate.

Read-back on the database of signoff-3
--------------------------------------

Run views-2, ``make views`` on the final database of route-4 with eco-6, wrote every view again, and the read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 541 arcs
    sta: func ss_100C_1v60, worst setup -0.8808 ns, worst hold 0.4084 ns
    sta: func ff_n40C_1v95, worst setup 3.5711 ns, worst hold 0.0998 ns

.. list-table::
   :header-rows: 1

   * - Functional mode
     - signoff-3 (ns)
     - Read-back (ns)
     - Difference (ps)
   * - Setup at ss
     - -0.8723
     - -0.8808
     - -8.5
   * - Hold at ss
     - +0.4088
     - +0.4084
     - -0.4
   * - Setup at ff
     - +3.5765
     - +3.5711
     - -5.4
   * - Hold at ff
     - +0.0982
     - +0.0998
     - +1.6

All four agree within the stated 50 ps.

Read-back on the database of release-b
--------------------------------------

The views of release 1.0: ``make views`` in release-b's checkout, on its final database and GDS (views-3, OpenROAD at four threads), after its ``make signoff``. The read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 541 arcs
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 541 arcs
    sta: func ss_100C_1v60, worst setup 0.1886 ns, worst hold 0.3592 ns
    sta: func ff_n40C_1v95, worst setup 3.9250 ns, worst hold 0.0849 ns

.. list-table::
   :header-rows: 1

   * - Functional mode
     - signoff-5 (ns)
     - Read-back (ns)
     - Difference (ps)
   * - Setup at ss
     - +0.1882
     - +0.1886
     - +0.4
   * - Hold at ss
     - +0.3610
     - +0.3592
     - -1.8
   * - Setup at ff
     - +3.9264
     - +3.9250
     - -1.4
   * - Hold at ff
     - +0.0829
     - +0.0849
     - +2.0

All four agree within the stated 50 ps. The GDS, read once in KLayout's Python module, has one top cell, acq, with a bounding box of 0,0 to 4669.92,867.68 um and 496 cells in all.

Read-back on the database of release-c
--------------------------------------

The views of release 1.1: ``make views`` in release-c's checkout, on its final database and GDS (views-4, OpenROAD at eight threads), after its ``make signoff``. The read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 541 arcs
    liberty: acq_tt_025C_1v80, 227 pins, 273 arc sets with 541 arcs
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 541 arcs
    sta: func ss_100C_1v60, worst setup 0.1844 ns, worst hold 0.3715 ns
    sta: func ff_n40C_1v95, worst setup 3.9336 ns, worst hold 0.0924 ns

.. list-table::
   :header-rows: 1

   * - Functional mode
     - signoff-7 (ns)
     - Read-back (ns)
     - Difference (ps)
   * - Setup at ss
     - +0.1829
     - +0.1844
     - +1.5
   * - Hold at ss
     - +0.3724
     - +0.3715
     - -0.9
   * - Setup at ff
     - +3.9337
     - +3.9336
     - -0.1
   * - Hold at ff
     - +0.0938
     - +0.0924
     - -1.4

All four agree within the stated 50 ps. The GDS, read once in KLayout's Python module, has one top cell, acq, with a bounding box of 0,0 to 4669.92,867.68 um and 496 cells in all.

Read-back on the database of release-h
--------------------------------------

``make views`` in release-h's checkout (then at commit ef904b3, whose flow is f5d559c's), on its final database and GDS (views-5, OpenROAD at eight threads, at low priority beside the CI run ci-13 and the release check), after its ``make signoff``. The read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 541 arcs
    liberty: acq_tt_025C_1v80, 227 pins, 273 arc sets with 541 arcs
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 541 arcs
    sta: func ss_100C_1v60, worst setup 0.0954 ns, worst hold 0.4036 ns
    sta: func ff_n40C_1v95, worst setup 3.9402 ns, worst hold 0.1032 ns

The read-back's worst hold counts recovery and removal too: at ss it is the removal check on ``u_ahb.error_tail_reg/RESET_B``, and its worst clk_core hold is 0.50 ns on ``u_dsss.u_farrow.in_tags[2]_reg``, as in signoff-12.

.. list-table::
   :header-rows: 1

   * - Functional mode
     - signoff-12 (ns)
     - Read-back (ns)
     - Difference (ps)
   * - Setup at ss
     - +0.0945
     - +0.0954
     - +0.9
   * - Hold and removal at ss (removal)
     - +0.4010
     - +0.4036
     - +2.6
   * - Setup at ff
     - +3.9413
     - +3.9402
     - -1.1
   * - Hold at ff
     - +0.1031
     - +0.1032
     - +0.1

All four agree within the stated 50 ps. The GDS was not read back in KLayout for views-5; it is a copy of the final.gds that signoff-12 read.

views-6
-------

``make views THREADS=2`` in release-i's checkout (at commit eebc016, whose flow built the database), on its final database and GDS, after signoff-15 and beside its own checks (views-6). The read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 542 arcs
    liberty: acq_tt_025C_1v80, 227 pins, 273 arc sets with 542 arcs
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 542 arcs
    sta: func ss_100C_1v60, worst setup 0.2460 ns, worst hold 0.4335 ns
    sta: func ff_n40C_1v95, worst setup 4.2460 ns, worst hold 0.1028 ns

Against signoff-15 (setup +0.2413 ns at ss and +4.2449 ns at ff, hold and removal +0.4335 ns at ss and hold +0.1029 ns at ff) the read-back differs by 4.7 ps in setup at ss and by less than 1.2 ps elsewhere, within the stated 50 ps. The GDS was not read back in KLayout; it is a copy of the final.gds that signoff-15 read.

views-7
-------

``make views THREADS=6`` in release-j's checkout (at commit 9d94067, whose flow built the database), on its final database and GDS, after signoff-18 and its own checks (views-7). The read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 542 arcs
    liberty: acq_tt_025C_1v80, 227 pins, 273 arc sets with 542 arcs
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 542 arcs
    sta: func ss_100C_1v60, worst setup 0.1025 ns, worst hold 0.4601 ns
    sta: func ff_n40C_1v95, worst setup 4.3468 ns, worst hold 0.1007 ns

Against signoff-18 (setup +0.1014 ns at ss and +4.3455 ns at ff, hold and removal +0.4573 ns at ss and hold +0.0998 ns at ff) the read-back differs by 1.1 ps in setup at ss, 1.3 ps at ff, and by less than 3 ps in hold, within the stated 50 ps. The GDS was not read back in KLayout; it is a copy of the final.gds that signoff-18 read.


views-8
-------

``make views`` in release-k's checkout (at commit b3e13ef, whose flow built the database; the checkout moved to commit e4b81c5, which changes records only, while it ran), on its final database and GDS, after signoff-20 and its own checks, beside the release check signoff-21 (views-8). Each corner's timing view was written by an OpenROAD session with only that corner loaded. The read-back gave::

    lef: acq 4669.92 x 867.68 um, class BLOCK
    lef: north edge, 31 signal pins, in the order of the pin order file
    lef: south edge, 87 signal pins, in the order of the pin order file
    lef: west edge, 92 signal pins, in the order of the pin order file
    liberty: acq_ss_100C_1v60, 227 pins, 273 arc sets with 542 arcs
    liberty: acq_tt_025C_1v80, 227 pins, 273 arc sets with 542 arcs
    liberty: acq_ff_n40C_1v95, 227 pins, 273 arc sets with 542 arcs
    sta: func ss_100C_1v60, worst setup 0.1025 ns, worst hold 0.4550 ns
    sta: func ff_n40C_1v95, worst setup 4.3340 ns, worst hold 0.1029 ns

Against signoff-20 (setup +0.1023 ns at ss and +4.3332 ns at ff, hold and removal +0.4543 ns at ss and hold +0.1015 ns at ff) the read-back differs by 0.2 ps in setup at ss, 0.8 ps at ff, and by less than 1.5 ps in hold, within the stated 50 ps. The GDS was not read back in KLayout; it is a copy of the final.gds that signoff-20 read.
