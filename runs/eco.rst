Routed ECO in the chain
=======================

Runs eco-2 to eco-4. The routed ECO now sits between the detailed route and the fill: ``make eco`` extracts route.odb with the sign-off command (``--only parasitics -D stage=route``), repairs on that extraction, routes again only the nets whose pins changed, and ``make final`` reads eco.odb. Each run here started from route-2's database and signoff-1's SPEF (route-2 plus fill, with the same wires), at four threads, and was judged by ``signoff run --only parasitics,slack,electrical,routing,antenna -D stage=eco`` on its eco.odb (runs so-3 and so-4). The flow constraints with scan_clk defined and scan_en and test_mode free (constraints/acq_flow.sdc, read by flow/corners.tcl) were in place for all three, so hold repair saw both modes.

How the ECO works
-----------------

The SPEF goes in over a placement estimate of every net. The resizer then times the untouched nets on the extracted values and estimates only the nets that it changes, with the flow's correlated wire estimate. In eco-1 the SPEF alone was read, so the new nets were timed on wire load models only (``EST-0027 no estimated parasitics. Using wire load models``), and repair_design put a clkbuf_1 on a long wire that was fine by its count and drove 238 fF with 4.4 ns of slew once routed (wire39104). buf_1 and clkbuf_1 are also kept out of the ECO.

The repair runs repair_design, then buffers the nets that are still over the slew or capacitance limit, then setup and hold repair against the union of both modes, then repair_design once more. The routed database already has its antenna diodes, so the slew and capacitance that sign-off reads on them are repaired here.

After legalization with the unchanged cells locked, the wires are taken off only the nets that touch a new, resized or moved cell, and the nets that gained or lost a pin. eco-1 also released every net of every cell within 5 um of a change (2,362 nets), and the long ones came back on slower routes.

Pin access
----------

Every run stopped once in its first detailed route on the same untouched pin, as eco-1 had::

    [ERROR DRT-1231] Pin cfg_dsss_thresh\[14\]_reg/RESET_B does not have access point

The router raises this when a worker holds a pin whose access points all lie outside the worker. We think this happens where an old wire lands on a pin at a spot that the new pin access no longer offers, but we have not shown it. The error names one pin, so we release that pin's net (net33253, a reset buffer net) and route again.

In eco-2 the retry ran in the same session. The second detailed_route kept the state of the aborted one, started from 2,942 violations and stopped at 990 (926 shorts, mostly new nets against old wires, several of them at points exactly 48.3 um apart), then ran 60 iterations without changing a thing::

    [INFO DRT-0199]   Number of violations = 990.
    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 990.

We stopped eco-2. The route now runs in its own session (flow/eco_route.tcl). When the router stops on pin access, the script releases the named net, writes the database back and ends with status 3, and make starts another session, up to six. In eco-3 the second session routed clean from 1,952 violations in seven iterations, one antenna round added 24 diodes and routed clean again, and no antenna violation was left. Each session spends about five minutes on pin access at four threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item (sign-off command)
     - signoff-1 (route-2, no ECO)
     - eco-1
     - eco-3
     - eco-4
   * - nets routed again
     - 
     - 2,362
     - 771
     - 870
   * - setup, func, ss
     - -0.353 ns (1 endpoint)
     - -1.414 ns (5)
     - +0.161 ns
     - +0.142 ns
   * - hold, func, ss / tt / ff
     - -0.254 / -0.263 / -0.118 ns
     - +0.136 / -0.047 / +0.048 ns
     - +0.189 / +0.083 / +0.099 ns
     - +0.189 / +0.009 / +0.077 ns
   * - hold, shift, ss / tt / ff
     - -1.405 / -0.885 / -0.601 ns (78 to 104)
     - -1.383 / -0.868 / -0.593 ns
     - -0.155 / -0.157 / -0.100 ns (3 to 5)
     - -0.147 / -0.154 / -0.097 ns (3 to 5)
   * - removal, shift, ss / tt / ff
     - -0.836 / -0.426 / -0.252 ns (hresetn, 37)
     - -0.791 / -0.404 / -0.240 ns
     - -0.423 / -0.249 / -0.146 ns (rst_core_n, 11)
     - -0.411 / -0.246 / -0.143 ns (rst_core_n, 20)
   * - slew over 0.75 ns, ss / tt / ff
     - 737 / 113 / 54 pins, worst 2.88 ns
     - 398 / 110 / 61, worst 4.67 ns
     - 338 / 88 / 43, worst 2.81 ns
     - 236 / 50 / 23, worst 2.67 ns on a clock net
   * - capacitance, ss / tt / ff
     - 9 / 3 / 0 pins
     - 14 / 8 / 3
     - 7 / 2 / 0 (SRAM outputs)
     - 1 / 1 / 0 (one SRAM output)
   * - routing, antennas
     - clean
     - clean
     - clean
     - clean

eco-3 met setup and functional hold at every corner, and shift-mode hold fell from 78 endpoints and -1.405 ns to 3 endpoints and -0.155 ns. Hold repair found 192 endpoints against both modes, the worst the FIFO's Gray synchronizer under scan_clk (-1.405 ns), and inserted 278 hold buffers. It left 38 data nets and 19 clock nets over the slew limit. The worst data net (net31855, 2.81 ns) runs 1.2 mm from a buf_12 to one a31oi_4 and carries 637 fF of routed wire, about three times what its straight-line length gives at the platform's met1 figure. repair_design saw it by its extracted slew but judged its buffering by the estimate, which called it fine.

eco-4 gives the resizer the flow's correlated wire estimate (flow/wire_rc.tcl) in place of the platform's met1 figure, and then cuts each net that is still over into segments of its driver-to-load distance divided by the square root of its slew over 0.6 ns, at least two, with rsz::repair_net_cmd. repair_design then inserted 71 buffers in the same 116 nets (24 in eco-3). 13 nets were taken up and 11 of them got two buffers each. The other two got none, and one of those, the SRAM output u_ofdm.u_ltf_corr.u_profile.u_macro/dout0[5], is the one capacitance miss left (29.9 fF against 27.6). Hold repair found 191 endpoints, as in eco-3, but needed 70 hold buffers where eco-3 needed 278. We have not found out why. No data net is left over 1.5 ns (the worst data pin is ANTENNA_920/DIODE at 1.45 ns), and 11 data nets remain over 0.75 ns beside the 19 clock nets. Hold at tt met by 9 ps only. flow/eco.tcl is eco-4's.

::

    [INFO RSZ-0038] Inserted 71 buffers in 116 nets.
    ECO: net net38334, 825 um to its farthest load, 2 segments
    [INFO RSZ-0055] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 70 hold buffers.
    ECO: 432 new, resized or moved cells, 869 nets routed again

What is left, and what was not run
----------------------------------

The shift-mode misses that remain start at rst_adc_n and rst_core_n. The flow constraints give the scan-mode input budget to hresetn and the data inputs but not to these two resets, so repair never sees them against scan_clk, while the sign-off shift constraints do. They need the two ports in the flow constraints' scan input list.

Of the slew misses, the clock nets are left to the clock tree stage: repair_design does not touch clock nets, and the trunk's taps and gate branches drive long routed wires (signoff-1 row acq:clocks:slew). The SRAM output pins over their capacitance limit drive their read-capture registers, which some placements put far from the macro.

The sign-off runs on eco-3 and eco-4 fail the pending rows for functional setup and hold, because nothing fails under them any more. Those rows go once ``make signoff`` has confirmed it on the chain.

Hold at tt is not in the ECO's own timing, which loads ss and ff only. It met in eco-3 and eco-4 with a hold margin of 0.1 ns at both corners, in eco-4 by 9 ps.

On eco-4 we also ran the rest of the chain by hand: flow/final.tcl read eco.odb and placed 275,354 filler cells, flow/gds.py streamed the GDS, and ``signoff run --only drc,lvs -D stage=final`` passed both (DRC 3 of 3 items in 25 minutes, LVS 11 of 11). The extraction that ``make eco`` itself asks for (``--only parasitics -D stage=route``) was run once on route-2 and wrote the three SPEF files, but the runs here read signoff-1's SPEF instead. ``make signoff`` has not been run through the new chain, so the full sign-off and the project's own checks on the ECO'd database are still to come.

SRAM outputs and a slew margin: eco-12 and eco-13
-------------------------------------------------

Release-c's sign-off (signoff-7) found one SRAM output over its capacitance limit, ``u_history.u_bank1.u_macro/dout1[27]`` at 28.2 fF against 27.56 fF, which the ECO had not buffered because its estimate was under, and 44 signal and antenna diode pins between 0.75 and 0.92 ns at ss on nets that the ECO had left under 0.75 ns (``net37675`` from ``place37761`` at (1,386, 402) to ``place37760`` at (838, 405), 548 um along the row through a Barker profile macro, and ``net42181`` from (971, 176) to (945, 631), across it). Both runs start from release-c's routed database with its route-stage extraction and run ``flow/eco.tcl`` and ``flow/eco_route.tcl``.

- eco-12: every SRAM output over 15 fF at ss gets a buffer beside its pin for its loads beyond 50 um (seven outputs, all of the long training correlator's profile and the one above), and the segmenting limit is 0.65 ns for every net: 167 nets cut (3 in eco-11), most of them short. Not routed.
- eco-13: the same with the 0.65 ns limit only on nets whose farthest load is 200 um away or more: 102 nets cut, 498 cells new, resized or moved and 969 nets routed again (663 in eco-11); the ECO route took 29 minutes. The sign-off command's parasitics and electrical checks on the result (``--only parasitics,electrical -D stage=eco``): no pin over its capacitance limit (the capacitance row had nothing under it), and 113 pins over 0.75 ns at ss, 46 of them signal and diode pins against 44, on the same nets, worst ``wire47713/A`` at 1.229 ns, a repeater pair on opposite faces of the same macro.

The SRAM output pass stays in the flow; the slew margin does not.

A second ECO round: eco-15 to eco-17
------------------------------------

Release-d's sign-off (signoff-8) left 49 signal and antenna diode pins over 0.75 ns at ss, none on a clock net: the first round had taken the routed database from 1,014 pins over to 49, and those 49 were on nets that it had cut or whose neighbours its route had moved (``place35416`` to ``u_dsss.gen_hyp[1].u_corr.power[8]_reg``, 0.265 pF across the macro row with 11 diodes, 0.76 ns; ``place43833``, a buf_2 on 0.099 pF with five diodes, 0.95 ns at the diodes). Each run starts from release-d's ECO'd database (eco-14) and the sign-off command's extraction of it (``--only parasitics -D stage=eco``, 3.5 minutes), runs ``flow/eco.tcl`` and ``flow/eco_route.tcl`` again as a second round that writes ``eco2.odb``, and is judged by the sign-off command's electrical check on the result (``--only electrical -D stage=eco2``).

- eco-15: the second round as the first: 3 nets buffered through a channel, 5 nets segmented, 25 cells new, resized or moved and 41 nets routed again, 12.5 minutes. 7 pins over, at 0.7506 to 0.7549 ns (worst ``wire46191/A``); each had been at 0.746 to 0.748 ns before the round, and the round's route moved them.
- eco-16: the second round's repair held to 0.72 ns: 65 cells, 125 nets routed again, 21 minutes. 11 pins over, worst ``ANTENNA_2668/DIODE`` at 0.805 ns on a segment that the round had made. Not taken.
- eco-17: eco-15 with the drivers of nets from 0.70 ns up to the limit taken one size up (60 drivers; buffers, clock cells and flops aside), which moves no wire but the driver's own pins: 85 cells, 184 nets routed again, 12 minutes, no DRC and no antenna violation left. No pin over the slew limit and none over capacitance; estimated setup +0.260 ns at ss and hold +0.076 ns at ff, as before the round.

The chain now runs the second round after the first (``make eco2``, which the final stage reads). It costs the extraction and about 15 minutes.

In release-e the two rounds ran in the chain (eco-18 and eco-19, runs/release.rst): the second took 46 drivers one size up and routed 285 nets again. That run's sign-off still found 24 pins over the slew limit at ss and four SRAM outputs over their capacitance limit, but on nets whose global route had gone round through the north band (``dm_q[4]``: guides up to y = 807 um from a pin on the south edge, the same from the global route to the final database), which no ECO round touched; the ECO also routed again every clock net whose guides reach more than 100 um beyond its pins (8 in the first round, 13 in the second), and the gate branch net that set the insertion took the same way again.
