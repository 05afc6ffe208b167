Global routing
==============

Runs groute-1 to groute-6: ``make groute`` on the clock tree database, with timing at ss and ff on global-route parasitics (the platform's per-layer RC). groute-1 and groute-2 ran on cts-2's database, groute-3 to groute-6 on cts-3, which carries the test-mode reset fix (review item C6). Every run that finished routed met1 to met4 without overflow.

Long wires on met1
------------------

At placement and after the clock tree, timing uses an estimate that takes every wire at the mean of met2 and met3. The global router puts much of the strip's long east-west traffic on met1, whose wires have 5.6 times the resistance of met3's, and it detours the nets that cross the macro row through the channels. Setup at ss fell from about 0 at the clock tree to -3 to -4 ns before repair::

    global route                 ss max worst -4.148 tns -376.053      (groute-3 and groute-6)
    u_dsss.u_search.current_q[11]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   15.18   19.33   -4.15 (VIOLATED)
    agc_short_reg/D (sky130_fd_sc_hd__sdfrtp_1)   15.41   18.26   -2.85 (VIOLATED)

In the worst path of groute-1, from a configuration register at the west end to the AGC decision in the arbiter, seven buffers and gates that drive long wires take 5.2 ns of the 12.8 ns data path, with 1.43 ns in one a211oi_2. The launch clock also arrives 0.52 ns after the capture clock there, since the north and south taps are not balanced against each other.

Repair on routed wires
----------------------

repair_design and repair_timing on global-route parasitics bring setup back to about -0.09 ns by their own estimate, but legalizing the new cells and routing their nets again costs up to 1.9 ns of it. Antenna repair also moves wires: the strip's long nets and the SRAM inputs break the antenna ratio on 900 to 1,300 nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup ss after repair (ns, WNS / TNS)
     - Hold ff (ns)
     - Result
   * - groute-1
     - repair, then antennas (margin 30, 6,435 diodes)
     - -0.865 / -15.8, then -1.761 / -53.0 after antennas
     - -0.150
     - routed, timing not kept
   * - groute-2
     - antennas first (margin 20, 5,222 diodes), then repair
     - -2.769 / -352 before repair
     - -0.745
     - repair stopped on an inconsistent parasitics state (EST-0104)
   * - groute-3
     - cts-3, two rounds of repair
     - -1.999 / -13.9 after round 1
     - -0.176
     - round 2 stopped the router (GRT-0228, edge usage 65535)
   * - groute-4
     - met1 reduced by 0.8, 30% critical nets steered up
     - 
     - 
     - overflow not cleared after 55 extra iterations, stopped
   * - groute-5
     - met1 reduced by 0.55, 30% critical nets steered up
     - -5.978 / -568 before repair, hold -1.87 at ss
     - -1.203
     - incremental route after repair congested (GRT-0116)
   * - groute-6
     - met1 reduced by 0.45, one round of repair, then antennas (margin 10, 3,225 diodes)
     - -1.999 / -13.9, then -0.751 / -1.77 after antennas
     - -0.163
     - kept, routed as route-1

groute-6 uses 31.6% of the derated tracks (met1 40.7%, met2 31.1%, met3 37.2%, met4 11.7%) with no overflow, 4.99 m of wire. Antenna repair ended with 42 nets still over the ratio before detailed routing, which repairs the rest.

Channels
--------

The congestion picture of groute-6 (drawn by ``scripts/congestion_map.tcl`` and ``flow/congestion.py``; ``doc/images/congestion.png`` now holds that of groute-49, release-h) shows the global route's guides as a share of each gcell's open tracks, horizontal layers above and vertical below, macros outlined. Each channel between macros carries its vertical nets at 70 to 100% of the open met2 and met4 tracks, most of all on its west side where the port 0 pins face in, and the channel between the OFDM profiles is the quietest. The picture leaves the supply straps and pin blockages out of the capacity, so its 182 gcells above 1.0 are not overflow; the router itself reported none. The bands above and below the row carry the horizontal traffic at up to the full met1 and met3 share near the middle, where the loop and the arbiter sit.

What was not done
-----------------

The root cause, placement that sees neither the detours nor the resistance of met1, is not fixed. Steering critical nets to met3 and met4 (groute-5) made the clock and data routes worse, and a pessimistic wire estimate at placement was not tried, since it needs every stage from global placement again. The routed ECO, which repairs from the sign-off command's own extraction, takes the place of a second round of repair here.
