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

   * - synth-3, place-6
     - placement with setup repair, after the test-mode reset fix
     - 2
     - 67,102
     - +0.01
     - 0.00
     - +0.19
     - 
     - 
     - 50.0%
     - :doc:`route`
   * - cts-3
     - scan and clock tree, setup and hold repair
     - 2
     - 67,102
     - -0.016
     - -0.02
     - +0.245 ss, +0.076 ff
     - 
     - 
     - 50.0%
     - :doc:`route`
   * - groute-1 to groute-5
     - global route, repair experiments
     - 2
     - 67,321 and 67,102
     - -0.75 to -2.77
     - 
     - 
     - 0 where finished
     - 
     - 
     - :doc:`route`
   * - groute-6
     - global route, one repair round, antenna repair
     - 2
     - 67,102
     - -0.751
     - -1.77
     - +0.209 ss, -0.163 ff
     - 0
     - 
     - 
     - :doc:`route`
   * - route-1
     - detailed route, 0 violations after 8 iterations, then stopped by the placement check after the first antenna round
     - 2
     - 67,102
     - 
     - 
     - 
     - 0
     - 0
     - 
     - :doc:`signoff`
   * - eco-1
     - routed ECO on route-2, not in the chain
     - 2
     - 67,102
     - -1.414
     - -2.42
     - met ss and ff, -0.047 tt
     - 
     - 0 (router)
     - 
     - :doc:`signoff`
   * - route-2, signoff-1
     - detailed route and antenna rounds, fill, GDS, full sign-off run
     - 2
     - 67,102
     - -0.353
     - -0.35
     - -0.254 ss, -0.118 ff
     - 0
     - 0 (router and sky130A_mr.drc)
     - 50.8%
     - :doc:`signoff`
   * - eco-2 to eco-4
     - routed ECO on route-2 releasing only changed nets, chain to the GDS; eco-4 best
     - 2
     - 67,102
     - +0.142
     - 0
     - met func; shift -0.147 ss (reset ports)
     - 
     - 0 (router and sky130A_mr.drc)
     - 
     - :doc:`eco`
   * - place-7, cts-4, groute-7
     - macro row across the strip, first forked trunk, both modes in repair; old wire estimate
     - 2
     - 67,545
     - -0.517
     - -6.27
     - +0.271 ss, +0.091 ff
     - 0
     - 
     - 
     - :doc:`floorplan`, :doc:`clock`
   * - cts-5
     - trunk fed from half points, new wire estimate, on place-7; stopped during padding
     - 2
     - 67,545
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - place-8, cts-6
     - a profile gate copy per OFDM macro; failed twice in the clock tree stage, then stopped
     - 2
     - 67,274
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - synth-4, place-9, cts-7
     - the closure netlist (registers beside consumers, drift tracking, OFDM gate per unit); row 50 um from the east edge
     - 2
     - 68,854
     - -0.682
     - -9.11
     - +0.399 ss, +0.091 ff
     - 
     - 
     - 46.3% at the floorplan
     - :doc:`clock`
   * - groute-8
     - global route of cts-7, failed with 82 edges in overflow under history bank 0 after 100 extra iterations
     - 2
     - 68,854
     - 
     - 
     - 
     - 82
     - 
     - 
     - :doc:`floorplan`
   * - groute-9
     - global route of cts-7 keeping 181 edges of overflow; repair_design crawled through the incremental router, stopped
     - 2
     - 68,854
     - 
     - 
     - 
     - 181
     - 
     - 
     - :doc:`floorplan`
   * - groute-10
     - global route of cts-7 without repair, 129 edges of overflow kept; stopped in antenna repair after 35 minutes
     - 2
     - 68,854
     - 
     - 
     - 
     - 129
     - 
     - 
     - :doc:`floorplan`
   * - place-10, cts-8, groute-11
     - bands of equal height; constraints with the reset bound fault, so only placement and routing figures stand
     - 2
     - 68,854
     - -0.09 (placement)
     - -1.23
     - 
     - 0
     - 
     - 
     - :doc:`floorplan`
   * - place-11, cts-9, groute-12
     - bands of equal height, both modes, no repair at global route
     - 2
     - 68,854
     - -0.501
     - -27.67
     - -0.041 ss, -0.194 ff
     - 0
     - 
     - 
     - :doc:`floorplan`, :doc:`clock`
   * - route-4, eco-5
     - detailed route (0 violations, antenna rounds to 0), routed ECO on the sign-off extraction (244 cells, 482 nets routed again), fill, GDS
     - 2
     - 68,854
     - +0.249 before the ECO
     - 0
     - +0.102 ss, -0.035 ff before, +0.101 ff after (estimated)
     - 0
     - 0 (router)
     - 
     - :doc:`signoff`
   * - signoff-2
     - full sign-off on route-4 with eco-5
     - 2
     - 68,854
     - -1.477
     - -1.48
     - -0.158 ss, -0.168 ff
     - 
     - 55 (met3 and met4 minimum area)
     - 51.6%
     - :doc:`closure`
   * - eco-6, signoff-3
     - routed ECO again with the trunk's rule taken off (572 nets), fill, GDS, full sign-off
     - 2
     - 68,854
     - -0.872
     - -0.87
     - met ss, tt and ff in both modes
     - 
     - 0 (router and sky130A_mr.drc)
     - 51.6%
     - :doc:`closure`

   * - cts-10, cts-11
     - clock tree on place-11 with every leaf bounded in span (150 um, then 250 um); latch beside the capture register
     - 2
     - 68,854
     - -1.799, -1.753 (lockup latch paths in the flow's constraints)
     - -16.67, -22.41
     - +0.281, +0.332 ss
     - 
     - 
     - 
     - :doc:`release`
   * - cts-12
     - clock tree on place-11, leaves of the skew groups, adc_clk and hclk bounded in span (the configuration of release-b)
     - 2
     - 68,854
     - -1.953 (the same latch paths)
     - -19.33
     - +0.205 ss, +0.094 ff
     - 
     - 
     - 
     - :doc:`release`
   * - cts-13
     - cts-12 with history_early fed from the root (``ACQ_HISTORY_ROOT=1``)
     - 2
     - 68,854
     - -0.371
     - -3.73
     - +0.201 ss, +0.088 ff
     - 
     - 
     - 
     - :doc:`release`
   * - eco-7
     - routed ECO on route-4 with the channel pass (59 nets), routed in one session, partial sign-off
     - 2
     - 68,854
     - -0.651
     - -0.65
     - +0.077
     - 
     - 0 (router)
     - 
     - :doc:`release`
   * - eco-8
     - eco-7 with a buffer beside a macro output over its capacitance (``ACQ_ECO_MACRO_OUTPUTS=1``), partial sign-off
     - 2
     - 68,854
     - -0.852
     - -0.85
     - +0.076
     - 
     - 0 (router)
     - 
     - :doc:`release`
   * - release-a: place-12, cts-14, groute-13, route-5, eco-9, signoff-4
     - ``make signoff SIGNOFF_ARGS=--record`` on commit 29fce59 (signoff-3's scripts) from a clean checkout with an empty build folder; every stage and every figure equal to signoff-3's
     - 2
     - 68,854
     - -0.872
     - -0.87
     - met ss, tt and ff in both modes
     - 0
     - 0 (router and sky130A_mr.drc)
     - 51.6%
     - :doc:`release`
   * - ci-5
     - ``.ci/run`` on commit bbcbff6 in a fresh clone, empty home folder: every step passed in 12 min 40 s
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - release-b: place-13, cts-15, groute-14, route-6, eco-10, signoff-5
     - ``make signoff SIGNOFF_ARGS=--record`` on commit bbcbff6 from a clean checkout with an empty build folder (latch beside the capture register, bounded group leaves, channel buffers in the ECO); placed -0.09, clock tree -0.176, global route -0.490 ns at ss, routed +0.230 ns before the ECO (60 channel nets, 268 cells, 601 nets routed again); signoff-5 SIGNOFF FAIL on two pending rows with nothing left under them, electrical open
     - 2
     - 68,854
     - +0.188
     - 0
     - met ss, tt and ff in both modes
     - 0
     - 0 (router and sky130A_mr.drc)
     - 51.7%
     - :doc:`release`
   * - signoff-6
     - the sign-off command on release-b's database with the pending list of commit 74ae881: SIGNOFF OPEN (28 passed; clocks and electrical open); then ``--release`` on the same database: SIGNOFF FAIL (clocks, electrical, and the record, which still held signoff-3's figures); views-3 (``make views`` on the same database, read back within 2 ps)
     - 2
     - 68,854
     - +0.188
     - 
     - 
     - 
     - 
     - 51.7%
     - :doc:`release`
   * - ci-6
     - ``.ci/run`` on the release commit in a fresh clone, empty home folder: every step passed in 14 min 10 s
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - cts-16, groute-15
     - clock tree and global route on release-b's placement (place-13): gate copies by region, leaf buffer per macro clock pin, met1 blocked in the die margins; global-route clock report: insertion 3.797 ns, skew 0.713 ns
     - 2
     - 68,854
     - -0.559 (global route)
     - -30.40
     - -0.211 ss, -0.149 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-17
     - cts-16 with tap root buffers merged, history_early from the root and a feed buffer for the gates at each half point; insertion 3.698 ns on placement parasitics, not taken
     - 2
     - 68,854
     - -0.270
     - -3.55
     - +0.211 ss, +0.094 ff
     - 
     - 
     - 
     - :doc:`clock`
   * - cts-18, groute-16
     - cts-17 without the feed buffers, gate leaves driven through branch buffers unless few and close; global-route clock report: insertion 3.644 ns, skew 0.763 ns
     - 2
     - 68,854
     - -0.609 (global route)
     - -35.05
     - -0.058 ss, -0.064 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-19, groute-17
     - cts-18 with a buffer at the end of each group line; both groups later, not taken
     - 2
     - 68,854
     - -0.537 (global route)
     - -30.25
     - -0.163 ss, -0.122 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-20, groute-18
     - cts-18 with clkbuf_16 delay stages in front of whole taps; global-route clock report: insertion 3.529 ns, skew 0.664 ns
     - 2
     - 68,854
     - -0.527 (global route)
     - -27.44
     - -0.118 ss, -0.113 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-21, groute-19
     - cts-20 with stray first-level registers given a leaf of their own (taken); global-route clock report: insertion 3.530 ns, skew 0.436 ns, history_early 2.008 to 2.367 ns, profile_early 2.580 to 3.184 ns
     - 2
     - 68,854
     - -0.534 (global route)
     - -27.97
     - -0.101 ss, -0.093 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-22, groute-20
     - cts-21 with separate lines for each group's pin leaves and register leaves; capture lag 0.313 ns, not taken
     - 2
     - 68,854
     - -0.754 (global route)
     - -29.54
     - -0.126 ss, -0.112 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-23, groute-21
     - cts-21 with the hclk tree driven from a root buffer beside its mux through a line and branch buffers (taken); global-route clock report: shift-mode insertion 3.840 ns and skew 0.691 ns (4.350 and 1.196 ns in groute-19), clk_core 3.546 ns and 0.451 ns
     - 2
     - 68,854
     - -0.561 (global route)
     - -27.50
     - +0.134 ss, +0.003 ff
     - 0
     - 
     - 
     - :doc:`clock`

   * - release-c: place-14, cts-24, groute-22, route-7, eco-11, signoff-7
     - ``make signoff SIGNOFF_ARGS=--record`` on commit 340dc74 from a clean checkout with an empty build folder (gate copies, pin leaves, history from the root, merged tap roots, hclk tree, chain ends off the capture registers, met1 out of the die margins, macro outputs in the ECO); placed -0.09, clock tree -0.245, global route -0.471 ns at ss, routed +0.191 ns before the ECO (61 channel nets, 294 cells, 663 nets routed again); signoff-7 SIGNOFF OPEN (28 passed; clocks and electrical open); clock report: insertion 3.432 ns, skew 0.467 ns at ss, met. An earlier start on commit b1ebfdc was stopped during its global route
     - 2
     - 68,854
     - +0.183
     - 0
     - met ss, tt and ff in both modes
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`

   * - ci-7
     - ``.ci/run`` on the release 1.1 commit (2ac0529) in a fresh clone, empty home folder: every step passed in 16 min 14 s
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - README


   * - cts-25, groute-23
     - release-c's placement; group lines end in forks at the middle of their leaves, tree builder leaves split by position, clkbuf_16 adc_clk leaves; global-route clock report: profile_early 2.624 to 3.343 ns, history_early 2.175 to 2.489 ns, register clock pins over 150 ps at tt 17 (328 in groute-22)
     - 2
     - 68,854
     - -0.557 (global route)
     - -26.12
     - +0.016 ss, -0.082 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-26, groute-24
     - cts-25 with hclk's branch buffers at the middle of their leaves; shift-mode insertion 3.734 ns and skew 0.546 ns (3.932 and 0.749 ns in groute-23)
     - 2
     - 68,854
     - -0.557 (global route)
     - -28.08
     - -0.105 ss, -0.053 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-27, groute-25
     - group drivers on the clock mux, forks beside each line's last stage; profile_early 2.548 to 2.923 ns, history_early 1.901 to 2.567 ns, capture lag 0.356 ns, insertion 3.623 ns; not taken
     - 2
     - 68,854
     - -0.522 (global route)
     - -25.71
     - -0.083 ss, -0.057 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-28, groute-26
     - cts-25's forks fed from the clock mux; history_early 2.029 to 2.362 ns, profile_early 2.638 to 3.025 ns, insertion 3.635 ns; not taken
     - 2
     - 68,854
     - -0.575 (global route)
     - -26.09
     - -0.236 ss, -0.107 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-29, groute-27
     - cts-26 with hclk's mux beside its sinks; shift-mode insertion 3.552 ns and skew 0.367 ns
     - 2
     - 68,854
     - -0.566 (global route)
     - -28.19
     - +0.133 ss, +0.062 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-30, groute-28
     - forks beside the line's last stage, old feed, 700 um line segments; history_early 1.976 to 2.778 ns; not taken
     - 2
     - 68,854
     - -0.564 (global route)
     - -27.06
     - +0.207 ss, +0.055 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-31
     - forks for up to ten leaves within 600 um, 700 um segments; global route stopped
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - cts-32, groute-29
     - group drivers on a copy of the clock mux, forks for five leaves within 250 um; history_early up to 3.046 ns, capture lag 0.809 ns; not taken
     - 2
     - 68,854
     - -0.707 (global route)
     - -29.14
     - +0.027 ss, -0.017 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-33, groute-30
     - cts-32 with forks within 400 um, a buffer beside the hclk mux, clkbuf_16 hclk leaves (taken); insertion 3.490 ns, skew 0.347 ns, profile_early 2.604 to 2.958 ns, history_early 1.964 to 2.493 ns, capture lag 0.184 ns, no clock pin over the slew limits; shift mode 3.763 and 0.566 ns
     - 2
     - 68,854
     - -0.665 (global route)
     - -26.09
     - -0.047 ss, -0.010 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-34, groute-31
     - cts-33 with hclk 0.3 ns ahead in shift mode; shift mode 3.637 and 0.436 ns (adc_clk last); insertion 3.458 ns, skew 0.319 ns, profile_early 2.608 to 2.961 ns, history_early 1.935 to 2.535 ns, capture lag 0.214 ns
     - 2
     - 68,854
     - -0.636 (global route)
     - -28.15
     - +0.277 ss, +0.050 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - eco-12
     - ECO on release-c's routed database: SRAM outputs over 15 fF buffered (seven), long nets segmented from 0.65 ns (167 nets); not routed
     - 2
     - 68,854
     - +0.220 (estimated after repair)
     - 0
     - +0.102 ff (estimated)
     - 
     - 
     - 
     - :doc:`eco`
   * - eco-13
     - eco-12 with the 0.65 ns limit only on nets of 200 um and more (102 nets), routed; sign-off electrical check on it: no capacitance miss, 113 slew misses at ss (46 signal and diode pins, as before); the margin dropped
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - :doc:`eco`
   * - release-d: place-15, cts-35, groute-32, route-8, eco-14, signoff-8
     - ``make signoff SIGNOFF_ARGS=--record`` on commit f982831 in a clean checkout (see runs/release.rst for the restart at the clock tree and the ECO commits pulled during the detailed route): group feed on a copy of the clock mux, forks at the lines' ends, tree builder leaves split, hclk mux beside its sinks, shift-mode leads, SRAM outputs over 15 fF buffered; clock tree -0.294, global route -0.679 ns, routed +0.186 ns before the ECO; signoff-8 SIGNOFF FAIL (28 passed; clock pin slew and capacitance met, 49 slew misses at ss, none on clock nets; the clk_core port drives two muxes, port rule failed); clock report: insertion 3.475 ns, skew 0.360 ns, capture lag 0.268 ns (missed), shift 3.526 / 0.467 ns
     - 2
     - 68,854
     - +0.264
     - 0
     - met ss, tt and ff in both modes (+0.076 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - cts-36, groute-33
     - release-d's script with a clock buffer at the clk_core pin ahead of both muxes; insertion 3.723 ns, skew 0.578 ns, history_early up to 3.105 ns, capture lag 0.800 ns at global route; not taken
     - 2
     - 68,854
     - -0.487 (global route)
     - -22.97
     - +0.047 ss, +0.000 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - ci-8
     - ``.ci/run`` on commit bd61cdb in a fresh clone, empty home folder, beside an eight-thread clock tree run: every step passed in 17 min 7 s
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - cts-37
     - release-d's script with the far face's forks behind a buffer of their own; on placement parasitics the far faces' branches are one stage too late (2.259 ns against 2.000, 2.944 against 2.600); global route stopped with EST-0005 after antenna repair; not taken
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - cts-38, groute-34
     - release-d's script with the delay stages set on global-route parasitics; profile_early 2.474 to 2.788 ns (met), history_early 1.847 to 2.752 ns (one single-leaf fork late), capture lag 0.698 ns on that register, insertion 3.509 ns, skew 0.432 ns, shift 3.564 / 0.549 ns
     - 2
     - 68,854
     - -0.616 (global route)
     - -27.03
     - +0.317 ss, +0.047 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-39, groute-35
     - cts-38 with a line for each face of the row that a group's leaves lie on; profile_early 2.478 to 2.777 ns (met), history_early 1.947 to 2.368 ns, capture lag 0.237 ns, insertion 3.529 ns, skew 0.471 ns, shift 3.592 / 0.481 ns
     - 2
     - 68,854
     - -0.740 (global route)
     - -39.38
     - +0.217 ss, +0.027 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - eco-15
     - a second ECO round on release-d's ECO'd database (eco-14) from the sign-off command's extraction of it; sign-off electrical check: 7 slew misses at ss (0.7506 to 0.7549 ns), none over capacitance
     - 2
     - 68,854
     - +0.260 (estimate)
     - 0.000
     - +0.076 ff (estimate)
     - 
     - 0 (router)
     - 
     - :doc:`eco`
   * - eco-16
     - eco-15 with the second round held to 0.72 ns; 11 slew misses (worst 0.805 ns); dropped
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - :doc:`eco`
   * - eco-17
     - eco-15 with the drivers of nets from 0.70 ns to the limit one size up (60 drivers); sign-off electrical check: no slew or capacitance miss; taken
     - 2
     - 68,854
     - +0.260 (estimate)
     - 0.000
     - +0.076 ff (estimate)
     - 
     - 0 (router)
     - 
     - :doc:`eco`
   * - cts-40, groute-36
     - cts-39 with the groups on a buffer beside the mux in place of the mux copy, sections over 220 registers under two taps; history_early 1.839 to 2.619 ns, profile_early 2.571 to 2.905 ns, capture lag 0.136 ns, insertion 3.972 ns (one gated branch net routed round through the north band), skew 0.974 ns
     - 2
     - 68,854
     - -0.486 (global route)
     - -26.37
     - +0.019 ss, -0.246 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-41, groute-39
     - cts-40 with the history lines on the mux; history_early 1.835 to 2.219 ns (met), profile_early 2.588 to 2.919 ns, capture lag 0.177 ns, insertion 4.037 ns (the same branch net); the stage's timing after its second route unusable (EST-0026); groute-37, -38, -40 and -41 in the record
     - 2
     - 68,854
     - -0.723 (global route, before antennas)
     - -29.55
     - +0.218 ss, +0.024 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-42, groute-43
     - cts-41 with the lines at the default width; insertion 3.423 ns, skew 0.357 ns, shift 3.484 / 0.440 ns, capture lag 0.105 ns (all met), history_early 1.841 to 2.269 ns, profile_early 2.622 to 2.932 ns; no clock net over the slew limit
     - 2
     - 68,854
     - -0.645 (global route)
     - -24.29
     - +0.250 ss, +0.026 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - release-e: place-15, cts-41, groute-44, route-9, eco-18, eco-19, signoff-9
     - ``make signoff SIGNOFF_ARGS=--record`` on commit 81d13e4 in a clean checkout (started on 39e38a3, stopped as its global route stage began and restarted in the same folder; see runs/release.rst): history lines on the mux, profile lines on a buffer beside it, a line per face, delay stages on global routes, big taps split, macro pins padded toward their latest register, global route again in a second session (used), a second ECO round; clock tree -0.139 ns, global route -0.667 ns, routed -0.183 ns before the ECO; signoff-9 SIGNOFF FAIL (28 passed; port rule met; slew 24 / 3 / 2 pins at ss / tt / ff, 4 SRAM outputs over capacitance and port-register skew 0.614 ns, all from routes sent round through the north band); clock report: insertion 4.057 ns, skew 1.002 ns, capture lag 0.195 ns (met), shift 4.114 / 1.002 ns
     - 2
     - 68,854
     - +0.153
     - 0
     - met ss, tt and ff in both modes (+0.093 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.1%
     - :doc:`release`
   * - release-f: place-16, cts-42, groute-47, route-10, eco-20, eco-21, signoff-10
     - ``make signoff SIGNOFF_ARGS=--record`` on commit 318d5dd (the flow of 2e4be37, lines at the default width) in a clean checkout; clock tree -0.219 ns, global route -0.645 ns, routed +0.282 ns before the ECO; signoff-10 SIGNOFF FAIL only on three pending rows with nothing under them (slew, capacitance, port-register skew: no pin over at any corner, port skew 0.325 ns); every other check passes; clock report: insertion 3.491 ns, skew 0.554 ns, profile_early 2.434 to 2.803 ns, capture lag 0.096 ns (met), history_early up to 2.301 ns (0.051 late), shift insertion 3.546 ns (missed)
     - 2
     - 68,854
     - +0.273
     - 0
     - met ss, tt and ff in both modes (+0.050 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - cts-43, groute-45
     - cts-42 with a clkbuf_16 feed for each face's profile lines and lines crossing the row at the channel that makes them shortest; profile_early 2.479 to 2.847 ns, history_early 1.895 to 2.051 ns (both met), capture lag 0.073 ns; insertion 3.486 ns, skew 0.438 ns, shift 3.547 / 0.569 ns (shift insertion missed), set by tap parts of about 200 registers with two tree levels
     - 2
     - 68,854
     - -0.675 (global route)
     - -23.73
     - +0.294 ss, +0.071 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-44, groute-46
     - cts-43 with taps split at 150 registers; every own clock target met at global route: insertion 3.348 ns, skew 0.293 ns, shift 3.409 / 0.295 ns, profile_early 2.478 to 2.822 ns, history_early 1.873 to 2.053 ns, capture lag 0.073 ns; no clock net over the slew limit
     - 2
     - 68,854
     - -0.633 (global route)
     - -22.92
     - +0.215 ss, -0.006 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - release-g: place-17, cts-45, groute-48, route-11, eco-22, eco-23, signoff-11
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` on commit 8fa58e7 (the flow of 736334f: face feeds, shortest channels, taps split at 150) in a clean checkout; its global route equals groute-46 (-0.633 ns), routed +0.329 ns before the ECO; signoff-11 SIGNOFF FAIL only on electrical: 3 pins over the slew limit at ss, the first delay stages of both scan_clk lines, which share the port buffer's net (0.909 ns); every other check passes; clock report: insertion 3.405 ns, shift 3.460 ns, history_early, capture lag 0.091 ns (met); profile_early from 2.307 ns (0.043 early, end profiles' south lines); skew 0.729 ns on one lockup latch that the report lost from its group behind a hold delay cell (0.495 ns with it)
     - 2
     - 68,854
     - +0.305
     - 0
     - met ss, tt and ff in both modes (+0.070 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - eco-24, eco-25
     - the ECO of commit f5d559c on release-g's routed database (a trial): a clkbuf_8 ahead of each end profile's south line driver; clock report on eco-25's database: insertion 3.396 ns, skew 0.485 ns, profile_early 2.409 to 2.772 ns, history_early 1.887 to 2.054 ns, capture lag 0.092 ns, no failure; the sign-off command not run
     - 2
     - 68,854
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release`
   * - release-h: place-18, cts-46, groute-49, route-12, eco-26, eco-27, signoff-12
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` in a clean checkout of d580575 (scan lines with drivers of their own), fast-forwarded to f5d559c (the ECO's group pass in a procedure) before its eco stage; clock tree -0.218 ns, global route -0.636 ns, routed -0.081 ns before the ECO; the ECO put a clkbuf_8 ahead of each end profile's south line; signoff-12 SIGNOFF PASS (30 passed); clock report: functional mode met (insertion 3.487 ns, skew 0.459 ns, profile_early 2.465 to 2.782 ns, history_early 1.903 to 2.067 ns, capture lag 0.092 ns); shift mode 3.542 / 0.654 ns (missed)
     - 2
     - 68,854
     - +0.095
     - 0
     - met ss, tt and ff in both modes (+0.067 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - signoff-13, views-5
     - ``signoff run --release`` on release-h's database with the pending list of commit ef904b3: SIGNOFF PASS (31 passed, record included); ``make views`` on the same database, read-back within 2.6 ps of signoff-12; release 1.2
     - 2
     - 68,854
     - +0.095
     - 0
     - met ss, tt and ff in both modes (+0.067 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`views`
   * - release-i: synth-5, place-19, cts-47, groute-50, route-13, eco-28, eco-29, signoff-14
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=12`` in a clean checkout of 2b36643 (the mends of review items P1 to P6); clock tree -0.172 ns, global route -0.583 ns, routed -0.089 ns before the ECO; signoff-14 SIGNOFF FAIL on electrical (13 hclk branch pins at up to 1.049 ns of slew, review item C40) and crossings (stale scan-out and reset entries); clock report met every target (insertion 3.383 ns, skew 0.408 ns, hclk 0.201 ns, shift mode 3.433 / 0.577 ns)
     - 2
     - 69,353
     - +0.196
     - 0
     - met ss, tt and ff in both modes (+0.102 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - release-i: eco-30, eco-31, signoff-15
     - ``make signoff`` again in the same build folder at eebc016 (the ECO's clock-net pass), which rebuilt the ECO rounds on route-13; two repeaters on the hclk branch net in each round; signoff-15 SIGNOFF PASS (30 passed); clock report: clk_core met (insertion 3.381 ns, skew 0.422 ns, groups and capture lag met), shift-mode insertion 3.432 ns met; hclk skew 0.890 ns and shift-mode skew 0.897 ns (missed)
     - 2
     - 69,353
     - +0.241
     - 0
     - met ss, tt and ff in both modes (+0.073 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - signoff-16
     - ``signoff run --release`` on release-i's database with the pending list of the release-i record: SIGNOFF PASS (31 passed, record included); release 1.3
     - 2
     - 69,353
     - +0.241
     - 0
     - met ss, tt and ff in both modes (+0.073 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - views-6
     - ``make views`` on release-i's database (signoff-15); read-back setup +0.246 ns at ss and +4.246 ns at ff, hold +0.434 and +0.103 ns
     - 2
     - 69,353
     - +0.241
     - 0
     - met ss, tt and ff in both modes (+0.073 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`views`
   * - cts-48, groute-51
     - release-i's scanned database with the hclk branches on feeds of their own, every feed behind the local buffer; hclk 3.109 to 3.312 ns at global route (skew 0.204 ns), shift mode 3.433 / 0.467 ns; no clock pin over the slew limit
     - 2
     - 69,353
     - -0.673 (global route)
     - -36.38
     - +0.264 ss, +0.013 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - release-j: synth-6, place-20, cts-49, groute-52, route-14, eco-32, eco-33, signoff-17
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=12`` in a clean checkout of 550d658 (the AGC's fine-state exit, hclk feeds); clock tree -0.142 ns, global route -0.700 ns, routed +0.138 ns before the ECO; signoff-17 stopped before DRC, with electrical failed (one net of the second ECO round at 0.881 ns of slew, review item C41) and crossings failed (the adc_clk chain's new last flop); clock report: clk_core 3.493 / 0.568 ns, hclk skew 0.143 ns, profile_early to 2.866 ns, shift mode 3.549 / 0.892 ns
     - 2
     - 69,196
     - slack check passed
     - 0
     - slack check passed
     - 0
     - not run
     - 
     - :doc:`release`
   * - release-j: eco-32, eco-33, eco-34, signoff-18
     - ``make signoff`` again in the same build folder at 9d94067 (a third ECO round, the scan-out entry by pattern), which rebuilt the three ECO rounds on route-14; signoff-18 SIGNOFF PASS (30 passed); clock report: hclk skew 0.143 ns, clk_core skew 0.579 ns, history_early and capture lag (0.194 ns) met; clk_core insertion 3.505 ns, profile_early to 2.866 ns, shift mode 3.560 / 0.903 ns (missed)
     - 2
     - 69,196
     - +0.101
     - 0
     - met ss, tt and ff in both modes (+0.098 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - cts-50, groute-53
     - release-j's scanned database with the hclk scan line's lead at 0.1 ns (one clkbuf_8 on the line); shift-mode skew 0.480 ns at global route (0.698 ns in groute-52), insertion 3.424 ns; clk_core 3.363 / 0.322 ns
     - 2
     - 69,196
     - -0.674 (global route)
     - -38.74
     - -0.088 ss, -0.017 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - cts-51
     - the tree builder alone on release-j's scanned database with clusters of 150 um; every tap net got the same number of leaves as with 100 um (16 under south tap 3's parts)
     - 2
     - 69,196
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - cts-52, groute-54
     - release-j's scanned database with sections split at 100 registers: south tap 3 in eight parts of 60 under 8 leaves each, quarter net 12 loads; clk_core 3.374 / 0.352 ns, hclk skew 0.280 ns, shift mode 3.435 / 0.723 ns at global route
     - 2
     - 69,196
     - -0.689 (global route)
     - -40.64
     - -0.393 ss, -0.123 ff
     - 0
     - 
     - 
     - :doc:`clock`
   * - signoff-19
     - ``signoff run --release`` on release-j's database with the pending list of commit 474749e: SIGNOFF PASS (31 passed, record included); release 1.4
     - 2
     - 69,196
     - +0.101
     - 0
     - met ss, tt and ff in both modes (+0.098 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - views-7
     - ``make views`` on release-j's database (signoff-18); read-back setup +0.1025 ns at ss and +4.3468 ns at ff, hold +0.4601 and +0.1007 ns
     - 2
     - 69,196
     - +0.101
     - 0
     - met ss, tt and ff in both modes (+0.098 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`views`
   * - eco-35
     - first ECO round on release-j's route.odb with the trunk's rule and wires kept: 19 trunk and tap nets left open by the round's detailed route, parasitics check failed, round stopped
     - 2
     - 69,196
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - eco-36
     - first ECO round on release-j's route.odb with the trunk's rule kept and its wires destroyed: no open net, 42 trunk nets routed again with the rule; clock report on its extraction: clk_core 3.315 / 0.476 ns, profile_early 2.444 to 2.871 ns, shift mode 3.370 / 0.698 ns
     - 2
     - 69,196
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - cts-53
     - release-j's scanned database with late profile lines moved to the mux after the first global route: stopped by EST-0104 at the first delay stage
     - 2
     - 69,196
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - cts-54, groute-55
     - release-k's first start at eight threads on copies of release-j's scanned database: profile 0's north line on the mux, hclk scan lead 0.1 ns, 187 delay cells; at global route clk_core 3.364 / 0.282 ns, hclk skew 0.147 ns, profile_early 2.509 to 2.837 ns, capture lag 0.195 ns, shift mode 3.425 / 0.498 ns
     - 2
     - 69,196
     - -0.621 (global route)
     - 
     - 
     - 0
     - 
     - 
     - :doc:`clock`
   * - route-15, eco-37, eco-38
     - cts-54's detailed route: +0.116 ns at ss before the ECO; clock report on its extraction: clk_core 3.339 / 0.474 ns, profile_early 2.416 to 2.739 ns, shift mode 3.394 / 0.477 ns, capture lag 0.224 ns (missed); its ECO chain without the macro pin pass stopped in the third round; a second chain ended with the machine
     - 2
     - 69,196
     - +0.116 (routed)
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock`
   * - release-k: synth-6, place-20, cts-55, groute-56, route-16, eco-39, eco-40, eco-41, signoff-20
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=12`` in a clean checkout of b3e13ef with an empty build folder (late profile lines on the mux, hclk scan lead 0.1 ns, the trunk routed again with its rule in the ECO, clkbuf_2 stages ahead of a lagging macro clock pin); synthesis and placement repeated synth-6 and place-20; global route -0.621 ns, routed +0.116 ns before the ECO; signoff-20 SIGNOFF PASS (30 passed); clock report: clk_core 3.335 / 0.472 ns, hclk skew 0.138 ns, profile_early 2.422 to 2.756 ns, history_early 1.911 to 2.144 ns, capture lag 0.080 ns, shift mode 3.391 / 0.492 ns, all met
     - 2
     - 69,196
     - +0.102
     - 0
     - met ss, tt and ff in both modes (+0.102 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - views-8
     - ``make views`` on release-k's database (signoff-20); read-back setup +0.1025 ns at ss and +4.3340 ns at ff, hold +0.4550 and +0.1029 ns
     - 2
     - 69,196
     - +0.102
     - 0
     - met ss, tt and ff in both modes (+0.102 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`views`
   * - signoff-21
     - ``signoff run --release`` on release-k's database with the empty pending list of commit e4b81c5: SIGNOFF PASS (31 passed, record included); release 1.5
     - 2
     - 69,196
     - +0.102
     - 0
     - met ss, tt and ff in both modes (+0.102 ns)
     - 0
     - 0 (router and sky130A_mr.drc)
     - 52.0%
     - :doc:`release`
   * - ci-18
     - ``.ci/run`` in a fresh clone of b3e13ef with an empty home folder, beside release-k's first 26 minutes: every step printed its pass, no make error, 25 min 59 s; exit status not kept
     - 2
     - 69,196
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - ci-19
     - ``.ci/run`` in a fresh clone of be87c61 with an empty home folder, beside signoff-21 at twelve jobs: exit 0 after 27 min 6 s
     - 2
     - 69,196
     - 
     - 
     - 
     - 
     - 
     - 
     - README

The hold figure is the worst hold slack, with ideal clocks before the clock tree. From groute-1 on, timing is at ss and ff with global-route parasitics and the built clock tree, and from signoff-1 on it is the sign-off command's, with extracted parasitics, in functional mode (both modes for hold from signoff-2 on).
