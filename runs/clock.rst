Repeated clock trunk and both modes in the flow
===============================================

The first routed design (route-2, signoff-1) missed every clock target of the clock report and two of the sign-off command's clock checks: 4.715 ns of insertion at ss against 3.5, 1.360 ns of skew against 0.6, both skew groups off their plan, capture lag 0.413 ns against 0.2, 1,004 ps of clock pin slew at tt against 150, and port-register skew of 0.636 ns (1.641 ns in shift). Its trunk drove each spine from one clkbuf_16 over about 2.3 mm of unrepeated wire to clkbuf_8 taps, and the global router laid the spines as leaf nets, because they also fed register clock pins: ``clock_north_west_net`` had guides of 868 um on met1 and 869 um on met2 besides its 1,872 um on met3. Separately, signoff-1 found shift-mode hold at -1.405 ns and hresetn removal at -0.836 ns, because every repair in the flow had seen the functional constraints only.

The redesign is described in the specification (sections Clocks and modes, and Clock tree and skew schedule). This record gives the runs that shaped it. All figures are on placement parasitics at ss unless marked, from the clock report (``make clock-report``) or the clock tree stage's own log.

Runs
----

cts-4 (place-7, on the new floorplan, old wire estimate)
    Forked trunk, every fork with one buffer per leg, but every group, gate and scan line driven from the root, and one copy of the OFDM gate for both OFDM profile macros. The clock report::

        clk_core     ss       5886  3.422  2.166  3.684  |        5544  3.459  3.321  3.615  0.294
        FAIL  clk_core insertion 3.684 ns at ss (limit 3.5)
        FAIL  profile_early at ss spans 2.774 to 3.684 ns, plan 2.829 +- 0.25
        capture lag  ss     worst 0.244 ns at u_ofdm.past_i\[1\]_reg (325 registers)
        scan_clk     ss       6353  3.499  2.211  4.315  |        6011  3.535  3.366  4.315  0.949   (shift mode)

    The unscheduled skew came down to 0.294 ns, but the latest branches were the gated ones: the OFDM group's single gate drove 1,500 flops through 16 branch buffers and reached 3.63 ns, and the profile gate copy put both OFDM macros 0.5 to 0.7 ns behind their plan. In shift mode the hclk domain, built by the tree builder in three levels behind a 2.3 mm scan_clk line, came 0.8 ns after clk_core. The mux, loaded with every driver of the root, gave about 1 ns. Hold was repaired in both modes (131 buffers; +0.270 ns at ss, +0.084 ns at ff), and setup was -0.438 ns.

cts-5 (cts-4's placement, trunk v2, stopped during its padding)
    Groups and gates fed from the nearest half point, lines driven from their first stage, the new wire estimate. With the clock wire estimate taken from route-2's extracted spines (1.04 ohm/um), the latest branch reached 4.88 ns; those spines' resistance came from their met1 and met2 legs, which the new trunk doesn't have, so the clock estimate went back to met3 and met4. Rerun with that, the OFDM gate's branches still came last, at 3.43 to 3.99 ns.

cts-6 (place-8)
    Failed twice, once on an error of our own in the script (a procedure removed with the section that defined it) and once because the script was edited while the session read it, and was then stopped to leave the machine to the final netlist's run. From then on, experiments run from a copy of the scripts.

cts-7 (synth-4, place-9, the final netlist)
    The OFDM group has a gate per unit, every profile macro is on the ungated clock with its own branch, the mux drives three root buffers, and hclk has a shallow tree like adc_clk's. Before padding the latest branch was 3.538 ns (a long training correlator branch), most were 3.15 to 3.36 ns, and the mean was brought to 3.338 ns. The clock report::

        clk_core     ss       6121  3.325  1.916  3.613  |        5779  3.373  2.766  3.613  0.847
        FAIL  clk_core insertion 3.613 ns at ss (limit 3.5)
        FAIL  clk_core skew 0.847 ns among unscheduled flops at ss (limit 0.6)
        clk_core     ff       6121  1.293  0.779  1.432  |        5779  1.310  1.109  1.432  0.322
        hclk         ss        279  2.310  2.245  2.907  |         279  2.310  2.245  2.907  0.662
        profile_early  ss      2.738  2.722  2.624  2.804  226
        history_early  ss      2.138  2.126  1.916  2.225  116
        capture lag  ss     worst 0.116 ns at u_dsss.gen_hyp\[0\].u_corr.dout0\[0\]_reg (325 registers)
        scan_clk     ss       6588  3.391  1.958  4.472  |        6246  3.436  2.809  4.472  1.663   (shift mode)

    Both groups and the capture registers now meet their plan at ss and ff. The skew comes from four flops that the tree builder hung straight on a first-level buffer of its tree (``u_regs.shadow[91]`` at 2.766 ns, two DSSS search registers at 2.82 ns, one arbiter register at 2.92 ns); without them the unscheduled flops span 3.10 to 3.61 ns. Setup was -0.682 ns after repair in both modes, hold +0.399 ns at ss and +0.091 ns at ff (227 hold buffers). In shift mode the hclk domain still came last: its 2.7 mm scan_clk line and the leaf furthest from its root put it at up to 4.47 ns. The stage's own log was overwritten by a rerun that was stopped at once; the reports and the figures above survived.

cts-8 (place-10, bands of equal height)
    Run from a copy of the constraints in which the reset ports' functional 12.5 ns bound also applied under scan_clk, on top of the 10 ns tester budget, so recovery paths showed -5.14 ns and the stage's setup repair worked on them. The fault was corrected in the constraints before the routed ECO of the final run; cts-8's timing is void.

Gate copies and macro pin leaves (after release-b)
--------------------------------------------------

release-b's database missed insertion (4.235 ns), skew (1.221 ns), both groups and the clock pin slew once extracted. Read from that database and from a global route of its clock tree (``make clock-report CLOCKED=build/acq/groute.odb`` with ``CLOCK_PARASITICS=global_route`` in the environment, which times the guides layer by layer):

- The gates' sinks lie along most of the strip: the DSSS loop gate's 1,239 registers over 2.5 mm, the OFDM search gate's 206 over 2.4 mm, the long training correlator's 355 over 1.7 mm. One gate at their centroid gave leaves and branch wires of up to 1.3 mm.
- Each macro's two clock pins sit on opposite corners (up to 650 um apart in x and 375 um in y), but the leaves were clustered by instance centre, so both pins looked like one point: one buffer beside the macro's middle drove both corners over 0.9 to 1.8 mm of routed wire with up to 30 antenna diodes (``clock_history_5_macro_0_0_net``: 1,283 um, 780 um of it on met1). That put the far history bank 1.3 ns behind its plan. Review item C18 had said such a macro gets a leaf per pin; the script did not do it.
- The global router gives the clock layers (met3, met4) only to clock nets that feed no register: of the 762 clock nets, the 427 leaf nets had 74.9 mm of guides on met1 and 66.2 mm on met2 against 14.9 mm on met3 and met4. That is the router's rule, and short leaves suffer little from it; long leaves do.
- Between the die's edge and the core (10.9 um) the router ran nets along met1 in the bottom row of gcells, where no cell is: the scan clock's line for 1.3 mm and the OFDM search gate's branch, although both are non-leaf clock nets with met3 and met4 as their layers; 2.4 mm of clock and 9.0 mm of signal wire lay there.

Runs, each from release-b's placement (place-13), clock tree and global route only; figures are the clock report's at ss, on placement parasitics for cts and on global-route parasitics for groute. release-b's own global route, measured the same way (groute-14): insertion 3.841 ns, skew 0.852 ns, profile_early 2.798 to 3.453 ns, history_early 2.128 to 3.308 ns, capture lag 0.090 ns.

cts-16, groute-15
    Each gate's sinks split by band and then halved until no part spans more than 900 um (half perimeter), with a copy of the gate (same enable and test enable) for every part past the first: 38 copies of 8 gates. Gate leaves bounded to 300 um. Leaves clustered by pin position, so each macro pin has its own leaf buffer. met1 blocked in the south and north die margins before global route. Placement: insertion 3.473 ns, skew 0.445 ns, history_early 2.016 to 3.093 ns (far bank, fed from a half point). Global route: insertion 3.797 ns, skew 0.713 ns, profile_early 2.771 to 3.293 ns, history_early 2.176 to 3.186 ns; setup -0.559 ns at ss (-0.577 ns in groute-14). No clock or signal wire on met1 in the margins. The latest branches were a gate copy of the long training correlator that drove five leaves spread over 900 um itself (0.28 pF, 1.25 ns of slew, 1.16 ns through the gate), and the taps, behind a root buffer that the tree builder puts beside each tap and that drives nothing else (0.28 ns). The half points' nets drove up to 17 loads (0.44 pF, 0.66 ns of slew).

cts-17
    cts-16 with the tree builder's root buffers merged into the taps, history_early fed from the root, and the gates fed through one feed buffer at each half point. history_early met its plan (2.198 to 2.357 ns against 2.286) and the capture lag was 0.151 ns, but the feed added a stage to every gated branch, and the gated ones came last: insertion 3.698 ns, mean target 3.486 ns. Not taken.

cts-18, groute-16
    cts-17 without the feed buffers, and a gate drives its leaves itself only if there are at most five within 300 um, else through branch buffers beside it. Placement: insertion 3.499 ns, skew 0.669 ns, history_early met, profile_early 2.497 to 2.916 ns. Global route: insertion 3.644 ns, skew 0.763 ns, profile_early 2.579 to 3.172 ns, history_early 2.018 to 2.283 ns, capture lag 0.112 ns. The latest was a tap whose padding stage was a clkbuf_8 that drove the tap's whole tree (eight buffers, 0.46 ns of slew). The long training correlator's profile branch: its driver carried the line and 14 leaves (0.70 pF, 1.05 ns of slew, 1.15 ns).

cts-19, groute-17
    cts-18 with a buffer at the end of each group's line to drive the leaves. It added a stage where the groups have none to spare: global route gave profile_early 2.632 to 3.498 ns and history_early 2.256 to 2.864 ns. Not taken.

cts-20, groute-18
    cts-18 with clkbuf_16 as the only delay stage in front of a whole net (a tap). Placement: insertion 3.347 ns, skew 0.517 ns. Global route: insertion 3.529 ns, skew 0.664 ns, profile_early 2.580 to 3.183 ns, history_early 2.092 to 2.368 ns, capture lag 0.117 ns; setup -0.527 ns. The skew came from one register, ``dsss_bus_addr[5]``, that the tree builder hung on a first-level net beside 11 leaf buffers, 0.25 ns before the rest of its tap (as in cts-7).

cts-21, groute-19 (taken: commit "Flow: clock gates copied by region ...")
    cts-20 with such registers given a leaf buffer of their own (one here). Placement: insertion 3.347 ns, skew 0.337 ns, profile_early 2.502 to 2.916 ns, history_early 1.997 to 2.156 ns (met), capture lag 0.096 ns. Global route::

        clk_core     ss       6121  3.252  2.008  3.530  |        5779  3.287  3.095  3.530  0.436
        clk_core     ff       6121  1.267  0.716  1.414  |        5779  1.279  1.205  1.414  0.209
        profile_early  ss      2.600  2.885  2.580  3.184  226
        history_early  ss      2.000  2.265  2.008  2.367  116
        capture lag  ss     worst 0.176 ns at u_history.dout1\[32\]_reg (325 registers)
        scan_clk     ss       6588  3.356  2.067  4.350  |        6246  3.390  3.154  4.350  1.196   (shift mode)

    Setup -0.534 ns at ss, hold -0.118 ns at ss before the routed ECO. In shift mode the hclk domain comes last: its own tree takes 2.70 ns at ss (the clock mux drives 0.39 pF of wire to a root buffer in the middle of the sinks, 0.89 ns, and that root drives 21 leaves, 1.05 ns), behind the scan_clk line.

cts-22, groute-20
    cts-21 with separate drivers and lines for each group's macro pin leaves and its register leaves. profile_early 2.571 to 3.138 ns, but the capture lag rose to 0.313 ns at ss (``u_ofdm.ltf_bus_data[16]``): the two lines no longer share their delay. Not taken.

cts-23, groute-21 (taken: commit "Flow: hclk tree driven from a root buffer ...")
    cts-21 with the hclk tree rebuilt: a root buffer beside the clock mux drives a line to the middle of the sinks, where branch buffers drive up to five leaves each. Placement: hclk 1.746 ns at ss (2.354 ns in cts-21), shift-mode insertion 3.490 ns and skew 0.432 ns (3.955 and 0.715 ns). Global route::

        clk_core     ss       6121  3.255  2.027  3.546  |        5779  3.288  3.095  3.546  0.451
        hclk         ss        279  1.927  1.871  2.236  |         279  1.927  1.871  2.236  0.365
        scan_clk     ss       6588  3.320  2.082  3.840  |        6246  3.351  3.149  3.840  0.691   (shift mode)

    The clk_core tree is built by the same script as in cts-21, but the route near the first history bank differed: history_early came to 2.027 to 2.592 ns and the capture lag of that bank's port 1 registers to 0.273 ns at ss (0.176 ns in groute-19). The groups and the capture lag move by 0.1 to 0.2 ns between global routes of the same tree, so a figure near its bound at global route is not a margin.

Release-c's misses at global route
-----------------------------------

Release-c's database missed the slew limit at ss on 67 clock pins, the clock pin slew limit at tt on 89, both skew groups at ss and the shift-mode insertion. Its own global route (groute-22), read by the same clock report and by two counts from global-route parasitics (clock-net input pins over 0.75 ns at ss, register clock pins over 150 ps at tt; the latter counts 328 pins where the extraction gave 89, on the same nets), shows the causes:

- the skew groups' lines ended in up to 21 leaf buffers round both faces of their macro, so each line's last stage carried about 0.6 pF (history bank 1's: 1,641 um of pins' spread and 19 leaves), with 0.9 to 1.0 ns of slew at its leaves and 0.7 to 1.05 ns of delay in that one stage; the leaves behind it lost another 0.3 ns to that slew;
- register clock pin slew at tt: of the 89 pins, 11 hang on one first-level net of the tree builder under south tap 5 that drove registers over 505 um itself, 30 on a tree builder leaf of 30 registers, and 48 on two clkbuf_8 adc_clk leaves of 24;
- in shift mode scan_clk ran 2.3 mm from the south edge to the hclk mux at the west edge, and hclk 1.4 mm back east to its sinks, so the hclk registers came last.

Every run below starts from release-c's placed and scanned database (place-14 and its scan stage); figures are on global-route parasitics at ss. groute-22, release-c's own global route::

    clk_core     ss       6121  ...                    max 3.526
    profile_early  ss      2.600  2.925  2.570  3.152  226
    history_early  ss      2.000  2.246  2.122  2.390  116
    capture lag  ss     worst 0.097 ns

cts-25, groute-23
    Each group's line ends in fork buffers at the middle of up to six leaves within 400 um; leaves of the tree builder over 24 registers or 250 um split by position under clkbuf_16 of their own on the same input net; adc_clk leaves clkbuf_16. Register clock pins over 150 ps at tt: 328 to 17 (all on one clkbuf_8 hclk leaf). But the line's last stage still carried the wire round the macro to the forks (0.62 pF on the second Barker profile's), and the fork added a stage: profile_early 2.624 to 3.343 ns, history_early 2.175 to 2.489 ns. 15 group pins over 0.75 ns at ss. Not taken.

cts-26, groute-24
    cts-25 with hclk's branch buffers at the middle of their leaves: hclk's spread 0.385 to 0.176 ns, shift-mode insertion 3.932 to 3.734 ns and skew 0.749 to 0.546 ns; hclk still came last in shift mode. Taken in part (the branch buffers).

cts-27, groute-25
    The groups' line drivers on the clock mux's output, 0.45 ns sooner than from the root or a half point at placement, and the forks beside the line's last stage, each for up to five leaves within 400 um. Group pins over 0.75 ns at ss: 6 (none on the groups). profile_early 2.548 to 2.923 ns; history_early 1.901 to 2.567 ns and capture lag 0.356 ns at history bank 0, whose far forks carried 0.3 to 0.35 pF round the macro; clk_core's insertion 3.623 ns, since the six more loads slowed the mux by 0.11 ns (0.30 to 0.41 ns) for every sink. Not taken.

cts-28, groute-26
    cts-25's forks with cts-27's feed from the mux: history_early 2.029 to 2.362 ns, profile_early 2.638 to 3.025 ns, capture lag 0.149 ns, insertion 3.635 ns, 20 pins over 0.75 ns at ss. Not taken.

cts-29, groute-27
    cts-26 with hclk's mux moved beside its sinks, fed by a root buffer at the pin and a 1.4 mm line, so that scan_clk reaches it over about 1.2 mm. Shift-mode insertion 3.552 ns and skew 0.367 ns; hclk's mean 2.642 ns in functional mode (1.927 ns before), but the mux then drove the branch buffers itself, with 0.8 ns of slew on the way to the port registers' branch, 750 um to the west. Taken with a buffer beside the mux.

cts-30, groute-28
    Forks beside the line's last stage with the old feed (root and half points) and lines repeated every 700 um: profile_early 2.594 to 3.274 ns, history_early 1.976 to 2.778 ns. Not taken.

cts-31
    Forks at the middle of up to ten leaves within 600 um with 700 um line segments; its placement estimate put every group later than cts-25's, and its global route was stopped.

cts-32, groute-29
    The group drivers on a copy of the clock mux beside it (same inputs and select), which leaves the mux's load as it was, and forks beside the line's last stage for up to five leaves within 250 um. A fork for a single macro-pin leaf on the far corner carried 0.58 pF: history_early up to 3.046 ns and capture lag 0.809 ns. Not taken.

cts-33, groute-30 (taken: commit "Flow: skew groups fed from a copy of the clock mux ...")
    cts-32 with forks for up to five leaves within 400 um, a buffer beside the hclk mux, and clkbuf_16 hclk leaves::

        clk_core     ss       6123  3.263  1.964  3.490  |        5780  3.302  3.142  3.490  0.347
        hclk         ss        279  2.595  2.469  2.636  |         279  2.595  2.469  2.636  0.167
        profile_early  ss      2.600  2.779  2.604  2.958  227
        history_early  ss      2.000  2.256  1.964  2.493  116
        capture lag  ss     worst 0.184 ns at u_ofdm.autocorr_bus_data\[1\]_reg (325 registers)
        scan_clk     ss       6590  3.342  2.018  3.763  |        6247  3.379  3.197  3.763  0.566   (shift mode)

    No clock pin over 0.75 ns at ss and no register clock pin over 150 ps at tt. Both groups are still late at ss: the forks that reach the far face of their macro carry 0.2 to 0.37 pF, whose wire round the macro the placement estimate that sets the delay stages does not see, and they come 0.2 to 0.4 ns after the forks beside the line's end. The mux copy passed the sign-off command's equivalence, structure and crossings checks on this run's clock tree database. In shift mode the hclk domain came 0.35 ns after its placement estimate (clk_core within 0.05 ns), so the tree stage brings hclk to 0.3 ns short of clk_core's scan_clk mean (run cts-34). Setup at global route -0.665 ns (``u_ofdm.u_ltf_corr.turned_q[11]``, between two copies of the long training correlator's gate, 0.33 ns of skew), against -0.471 ns in groute-22.

cts-34, groute-31
    cts-33 with hclk brought to 0.3 ns short of clk_core's scan_clk mean. Shift mode 3.637 ns and 0.436 ns at ss: adc_clk's domain, 0.3 ns after its placement estimate, now came last, so adc_clk gets the same lead (taken: commit "Flow: adc_clk 0.3 ns ahead in shift mode too", not run before the release run). Functional mode: insertion 3.458 ns, skew 0.319 ns, profile_early 2.608 to 2.961 ns, history_early 1.935 to 2.535 ns, capture lag 0.214 ns at history bank 0 (0.184 ns in groute-30, from the same script: the global routes differ), no clock pin over the slew limits.

cts-36, groute-33
    After release-d (signoff-8) failed the port rule on clk_core, which now drives the clock mux and its copy (review item C31): cts-34's script with adc_clk's lead and a clkbuf_16 at the clk_core pin ahead of both muxes. The stage moved every sink: the latest unscheduled branch 3.486 ns before padding (3.266 ns in cts-33), the mean target 3.286 ns, insertion 3.723 ns and skew 0.578 ns at global route. history_early reached 3.105 ns and the capture lag 0.800 ns (``u_history.dout1[27]``), on a fork that serves only the far bank's macro pin leaf on the far corner, as in cts-32. Not taken.

cts-37
    release-d's script with each group's leaves split by the face of the macro row they lie on: the near face's forks beside the line's end as before, the far face's forks at the middle of their leaves behind one buffer at the line's end, so that the wire round the macro has a stage of its own. On placement parasitics, before any delay stage, the far faces' branches came one stage too late for their plans: the far history bank's at 2.259 ns against 2.000, the long training correlator's profile at 2.944 ns against 2.600. Its global route stopped in the groute stage with EST-0005 (no global route to estimate from) after the antenna repair's reroute, which no other run has shown; not taken.

cts-38, groute-34
    release-d's script with the delay stages of the branches and macro pins set on global-route parasitics: the clock tree stage routes the design globally (75 s a round at eight threads) before it measures the branches and again after each round of delay stages, in place of the placement estimate. The shift-mode stages stay on placement parasitics with their 0.3 ns lead. The stage took 16 minutes (7 in cts-34)::

        clk_core     ss       6123  3.201  1.847  3.509  |        5780  3.246  3.077  3.509  0.432
        profile_early  ss      2.600  2.650  2.474  2.788  227
        history_early  ss      2.000  2.057  1.847  2.752  116
        capture lag  ss     worst 0.698 ns at u_history.dout1\[27\]_reg (325 registers)
        scan_clk     ss       6590  3.247  1.901  3.564  |        6247  3.288  3.015  3.564  0.549   (shift mode)

    profile_early meets its plan at global route for the first time, and every history fork but one lies within 1.847 to 2.289 ns; the one left is a fork for a single leaf, the far history bank's capture register ``u_history.dout1[27]``, which stands beside its SRAM pin on the bank's south face while the line ends on the north face: 0.567 pF of wire round the macro, 2.752 ns. The same register made cts-32's and cts-36's capture lag. The global routes inside the stage differ from round to round by up to 0.14 ns on a branch that no delay stage touched. Not taken yet: it needs a full run.

cts-39, groute-35
    cts-38 with a line of its own for each face of the macro row that a group's leaves lie on, each from its own driver on the group feed to the middle of that face's leaves, with its forks at its end::

        clk_core     ss       6123  3.213  1.947  3.529  |        5780  3.259  3.059  3.529  0.471
        profile_early  ss      2.603  2.598  2.478  2.777  227
        history_early  ss      2.003  2.127  1.947  2.368  116
        capture lag  ss     worst 0.237 ns at u_dsss.gen_hyp\[0\].u_corr.bus_rd_data\[29\]_reg (325 registers)
        scan_clk     ss       6590  3.271  2.009  3.592  |        6247  3.313  3.110  3.592  0.481   (shift mode)

    The far-face register is gone from the late end (history_early's latest 2.368 ns against 2.752 in groute-34), and profile_early meets its plan again; the latest history branch is now the near bank's north face, whose line from the root crosses the row through a channel (2.29 to 2.36 ns on the stage's own global route, before any delay stage). Insertion 3.529 ns and setup -0.740 ns at global route (-0.616 ns in groute-34). Not taken yet: the north faces' lines and the insertion need work, then a full run.

cts-40, groute-36
    cts-39 without the mux copy on the clk_core port (review item C31): every group line on a clkbuf_8 beside the mux (the group feed), sections of more than 220 registers under two taps at the middle of their halves, and a first macro pin trim. The stage took 32 minutes beside other runs. At global route::

        clk_core     ss       6123  3.162  1.839  3.972  |        5780  3.198  2.998  3.972  0.974
        profile_early  ss      2.600  2.749  2.571  2.905  227
        history_early  ss      2.000  2.149  1.839  2.619  116
        capture lag  ss     worst 0.136 ns at u_history.dout1\[27\]_reg (325 registers)
        scan_clk     ss       6590  3.217  1.894  4.028  |        6247  3.250  3.053  4.028  0.974   (shift mode)

    The taps now end at 3.04 to 3.29 ns (south tap 3 at 3.43 ns mean in cts-39), and the latest branch before padding was 3.267 ns (3.403). On the feed every group came about 0.3 ns later than on the mux copy before any delay stage (history 1.92 to 2.70 ns against 1.62 to 2.36 in cts-39). Four sinks set the insertion at 3.972 ns: the groute stage's router sent the OFDM search gate copy 5's branch net, from (1,947, 166) to leaves at 1,685, 1,746 and 2,468 um, up to the north band and back (guides to y = 786 um, 0.58 pF against 1,732 um of guides in groute-35), with 1.21 ns of slew at its far leaf; the clock tree stage's own global route had laid it straight. The router needed 62 extra rounds to clear overflow (33 in groute-35, 13 in release-d's groute-32). The trim swapped drivers and read their pins on the session's timing, which after a swap had no wire on the swapped nets, so it saw each pin come earlier: it now works from Liberty estimates and measures once. Setup -0.486 ns at global route. Not taken.

cts-41 (groute-37 to groute-42)
    cts-40 with the four history lines on the mux itself and the profile lines on the feed, macro pins padded to 0.12 ns before their latest register, and the trim on estimates. Before any delay stage history reached 1.46 to 2.20 ns (the mux carries four drivers rather than the copy's twelve) and the profiles 2.27 to 2.93 ns; the latest branch was south tap 3's first half at 3.388 ns. Its global route stage stopped with EST-0005 after the antenna repair, as cts-37's had, the third round of which had inserted 74 diodes; with check_antennas moved behind the reports it stopped the same way (groute-37), and a second session's incremental route stopped on congestion (groute-38, at six threads). Routed globally again in the same session, without (groute-39) and with (groute-40) the pins' access points found again, the route read -4.804 ns of setup on nets whose routes missed moved pins (EST-0026), so the stage now writes the database as it stands and routes it again in a session of its own. groute-39's clock report, from the guides::

        clk_core     ss       6123  3.182  1.835  4.037  |        5780  3.222  3.048  4.037  0.988
        profile_early  ss      2.600  2.755  2.588  2.919  227
        history_early  ss      2.000  2.048  1.835  2.219  116
        capture lag  ss     worst 0.177 ns at u_history.dout0\[13\]_reg (325 registers)

    history_early meets its plan at ss and ff and the capture lag is met; profile_early is 0.07 ns late at its latest. The same branch net as in groute-36 set the insertion (4.037 ns, 0.68 pF). Routing it again on its own, once everything else was routed, took it the same way round (groute-41; so did eight more clock nets whose guides reach over 100 um beyond their pins, most of them lines and forks that go round a macro), so the routed ECO now routes such nets again after the trunk nets have given up their wider wires. Taken into the next full run.

cts-42, groute-43
    cts-41 with the non-default rule on the trunk's nets only, and the group and gate lines at the default width. The stage took 17 minutes at six threads beside a full run, and the global route needed 13 rounds to clear its overflow (62 in groute-36), with no stop after the antenna repair::

        clk_core     ss       6123  3.194  1.841  3.423  |        5780  3.234  3.066  3.423  0.357
        profile_early  ss      2.600  2.777  2.622  2.932  227
        history_early  ss      2.000  2.041  1.841  2.269  116
        capture lag  ss     worst 0.105 ns at u_history.dout1\[3\]_reg (325 registers)
        scan_clk     ss       6590  3.248  1.902  3.484  |        6247  3.284  3.045  3.484  0.440   (shift mode)

    Insertion, skew, the capture lag and shift-mode insertion and skew meet their limits at global route, no clock net is over the slew limit at ss and no register clock pin over 150 ps at tt; history_early is 0.019 ns late at its latest and profile_early 0.082 ns; setup -0.645 ns. The branch net that went round in cts-40 and cts-41 runs straight. Taken (commit "Flow: the wide rule on the trunk only ..."), after release-e had started from cts-41's script; not yet through a full run.

cts-43, groute-45
    cts-42 with the profile lines on a clkbuf_16 for each face of the row in place of one clkbuf_8 for all eight (a stage of 0.42 ns at ss, 60 fF of input pins), and each line that changes band crossing the row in the channel that makes it shortest (review item C36). An estimate on cts-42's global route, swapping the feed and moving the north drivers in one session and estimating again, gave the north lines 0.16 ns and the south lines 0.08 ns earlier and every other sink 0.011 ns later. Before any delay stage the profiles' north lines reached 2.51 to 2.84 ns (2.71 to 2.93 ns in cts-42) and the history lines 1.52 to 1.83 ns (1.49 to 2.21 ns); the far history bank's north line, now through the channel beside the root, needs no repeater. The stage took 14 minutes and the global route 7, at six threads beside a full run::

        clk_core     ss       6123  3.191  1.895  3.486  |        5780  3.238  3.048  3.486  0.438
        profile_early  ss      2.600  2.620  2.479  2.847  227
        history_early  ss      2.000  1.977  1.895  2.051  116
        capture lag  ss     worst 0.073 ns at u_dsss.gen_hyp\[1\].u_corr.bus_rd_data\[0\]_reg (325 registers)
        scan_clk     ss       6590  3.240  1.956  3.547  |        6247  3.283  2.978  3.547  0.569   (shift mode)

    Both groups meet their plans, but the insertion rose to 3.486 ns and shift-mode insertion to 3.547 ns (over 3.5): the mux carried 0.025 ns more and the latest registers were those of south tap 3's first part (205 registers), where the tree builder had put two levels below the tap (tap input 2.213 ns, first level 2.658 ns, leaf 3.076 ns). The four latest branches before any delay stage were all tap parts of 183 to 206 registers with two levels (3.34 to 3.40 ns), while parts of up to 124 registers got one level and came at 3.11 to 3.22 ns. Not taken alone.

cts-44, groute-46
    cts-43 with sections of more than 150 registers split into parts of 150 or fewer (220 before). Before any delay stage the latest branch was a DSSS loop gate copy's branch at 3.331 ns, the latest tap part 3.296 ns. The stage took 16 minutes and the global route 10, at six threads beside a full run; the global route stage needed no second session::

        clk_core     ss       6123  3.176  1.873  3.348  |        5780  3.222  3.055  3.348  0.293
        profile_early  ss      2.600  2.637  2.478  2.822  227
        history_early  ss      2.000  1.961  1.873  2.053  116
        capture lag  ss     worst 0.073 ns at u_history.dout1\[47\]_reg (325 registers)
        scan_clk     ss       6590  3.236  1.935  3.409  |        6247  3.278  3.114  3.409  0.295   (shift mode)

    Every target of the own clock report is met at global route, at ss and ff, in both modes: insertion 3.348 ns, skew 0.293 ns, shift 3.409 / 0.295 ns, profile_early 0.028 ns inside its window at the latest, history_early 0.197 ns, capture lag 0.073 ns. No clock net is over the slew limit at ss and no register clock pin over 150 ps at tt; setup -0.633 ns, hold at ff -0.006 ns (both left to the routed ECO, as in every run). Taken (commit "Flow: a clkbuf_16 feed for each face's profile lines ..."), and started as a full run (release-g).

The hclk branch net of release-i
--------------------------------

release-i's routed database failed the slew limit on clock_ahb_local_net (13 pins at up to 1.049 ns at ss, review item C40), and the routed ECO's repeaters on that net then put the far hclk branches 0.89 ns after the near ones. The run below starts from release-i's scanned database (place-19 and its scan stage), with the hclk branch buffers grouped by position into parts of up to four within 400 um, each part fed from a driver beside the local buffer over a line repeated every 800 um, and each feed padded in the schedule rounds to the latest one.

cts-48, groute-51
    Before padding the seven feeds came at 2.19 to 2.53 ns and the western one, which drives the AHB port registers' branch 1,340 um away through one repeater, at 3.115 ns on the stage's own global route (clock_ahb_feed_2 0.50 ns, its repeater 0.61 ns, against about 0.3 ns for a near feed). After five rounds the feeds lay at 3.11 to 3.28 ns: their stages gave less than the shared estimates, which then fell and let later rounds pad past the target. 259 delay cells (232 in cts-47). The clock report at global route (``CLOCK_PARASITICS=global_route``)::

        clk_core     ss       6209  3.154  1.829  3.372  |        5866  3.197  3.035  3.372  0.337
        hclk         ss        282  3.247  3.109  3.312  |         282  3.247  3.109  3.312  0.204
        scan_clk     ss       6679  3.212  1.890  3.433  |        6336  3.251  2.966  3.433  0.467   (shift mode)

    hclk's skew is 0.204 ns and no clock pin is over the slew limit at global route, but hclk's insertion rose by about 0.5 ns, which left the hclk domain in shift mode later than clk_core's mean (3.223 against 3.198 ns in the stage's log, with no delay stage on its scan line), and setup at global route was -0.673 ns (-0.583 in groute-50). profile_early missed its window at ss (2.492 to 2.930 ns); cts-47's database, read by the same report on placement parasitics, missed it too (2.417 to 2.871 ns), and release-i met it after the routed ECO. Taken with two changes (commit "Clock tree: hclk branches grouped by position ..."): a feed that needs a repeater hangs on the mux output, a stage ahead of the others, and the feeds' stages are left out of the shared estimates. Started as a full run (release-j) without a run of its own.

Shift mode and south tap 3 in release-j
---------------------------------------

release-j's clock tree (cts-49, with the mux-fed western hclk feed) brought hclk to 2.765 to 2.844 ns in its schedule rounds and left it 0.39 ns short of clk_core's mean in shift mode (2.790 against 3.184 ns on placement parasitics), less than a stage short of the 0.3 ns lead, so its scan line got no delay stage. Two runs on release-j's scanned database:

cts-50, groute-53
    The hclk scan line's lead at 0.1 ns instead of 0.3. The line got one clkbuf_8 (2.790 to 3.000 ns in shift mode on placement parasitics). At global route (``CLOCK_PARASITICS=global_route``)::

        clk_core     ss       6210  3.178  1.876  3.363  |        5867  3.221  3.041  3.363  0.322
        hclk         ss        282  2.789  2.678  2.856  |         282  2.789  2.678  2.856  0.178
        scan_clk     ss       6680  3.225  1.937  3.424  |        6337  3.264  2.943  3.424  0.480   (shift mode)

    against 0.698 ns of shift-mode skew in release-j's own global route (groute-52, scan_clk from 2.716 ns). Not taken into a full run, because release-j's extraction showed clk_core's latest branch 0.2 ns later than at global route, which this change does not move (below).

cts-51
    The tree builder alone, with its clusters bounded at 150 um instead of 100. Every tap net got as many leaf buffers as with 100 um: 16 under each of south tap 3's four parts of 120 registers and under north tap 1's two parts, 8 under the parts of 106 to 111 registers. The bound does not decide the leaf count here. Not taken.

cts-52, groute-54
    Sections of more than 100 registers split into parts of 100 or fewer (150 before). South tap 3's 480 registers then lie in eight parts of 60, each under 8 tree builder leaves (its part buffers' nets span 31 to 106 um), and clock_south_quarter_1_net carries 12 loads instead of 8. At global route (``CLOCK_PARASITICS=global_route``)::

        clk_core     ss       6210  3.178  1.909  3.374  |        5867  3.222  3.022  3.374  0.352
        hclk         ss        282  2.816  2.672  2.951  |         282  2.816  2.672  2.951  0.280
        scan_clk     ss       6680  3.216  1.970  3.435  |        6337  3.255  2.711  3.435  0.723   (shift mode)

    On the guides the tap parts read as they did in groute-52 (3.22 to 3.29 ns before padding, against 3.23 to 3.27), which is where release-j's extraction later differed by 0.2 ns, so global route cannot judge this change; hclk's skew came out at 0.280 ns (0.142 in groute-52), profile_early again over its window (to 2.995 ns), and hold at ss -0.393 ns at global route (left to the routed ECO, as every run's). Not in a full run.

On release-j's extraction, south tap 3's four parts were clk_core's latest branches (means 3.56 to 3.65 ns by the late arrival at ss, against 3.28 ns at global route in the clock tree stage). Each part's buffer drove its 16 leaves with 0.198 pF in 0.90 ns, behind the quarter buffer's 0.97 ns (release-i: 8 leaves, 0.104 pF, 0.70 ns). That sets clk_core's insertion (review item C42).

The trunk through the routed ECO
--------------------------------

The clock report on release-j's route.odb, before any ECO round, with the sign-off command's extraction of it (``SPEF_SS`` and ``SPEF_FF``)::

    clk_core     ss       6210  3.064  1.902  3.321  |        5867  3.105  2.830  3.321  0.491
    profile_early  ss      2.600  2.558  2.364  2.844  227
    scan_clk     ss       6680  3.102  1.957  3.377  |        6337  3.139  2.666  3.377  0.711   (shift mode)

against 3.505 ns of insertion on its final database. Along the path to ``stat_cfo[10]_reg`` at ss the quarter buffer's input wire went from 0.149 to 0.215 ns and its output wire to south tap 3's first part from 0.047 to 0.200 ns (0.278 to 0.321 pF of wire), and the branch from 3.273 to 3.572 ns: the first ECO round takes the trunk's rule of twice the width and spacing off and routes the trunk again at the default width. The rule came off after run eco-5, whose route left 15 trunk nets open at antenna diodes; the routing check passes release-j's route.odb, where the main route laid the trunk with the rule. Three trials on release-j's route.odb, each with the sign-off command's extraction of its first round:

eco-35
    The trunk keeps its rule and its wires. The round's detailed route left 19 trunk and tap nets with no or partial parasitics (``clock_south_tap_3_0_net`` among them), whose pins had not changed; the parasitics check failed and the round stopped there.

eco-36
    The trunk keeps its rule and loses its wires, so the router lays it afresh with the rule, as the main route does. The parasitics check passes (no open net), 42 trunk nets and 9 clock nets that went far round were routed again, and the clock report on eco.odb reads::

        clk_core     ss       6210  3.089  1.906  3.315  |        5867  3.128  2.839  3.315  0.476
        profile_early  ss      2.600  2.641  2.444  2.871  227
        scan_clk     ss       6680  3.125  1.961  3.370  |        6337  3.159  2.673  3.370  0.698   (shift mode)

    clk_core's insertion falls from 3.505 to 3.315 ns. profile_early and shift-mode skew still miss on this tree (release-j's). Taken (commit "Clock tree: late profile lines move to the mux ...").

Late profile lines and the hclk scan lead (release-k)
-----------------------------------------------------

release-j's clock tree stage put profile 0's north line, 2.5 mm from its driver at the root, at 2.68 to 2.99 ns before padding against a plan of 2.60 ns, and its capture registers were profile_early's latest members on the extraction. A profile line whose latest branch is more than 0.125 ns (half the window) after the plan before any delay stage now has its driver moved from the face's group feed to the mux, a stage earlier; the hclk scan line's lead is 0.1 ns (cts-50).

cts-53
    The move made after the first global route: the next global route left pins without routes (EST-0026, over 1,000 warnings) and the first delay stage stopped the session (EST-0104, inconsistent parasitics state). The move now comes before the first global route, on placement parasitics.

cts-54, groute-55
    On placement parasitics profile 0's north line reached 2.944 ns and moved to the mux; profile 3's north line reached 2.711 ns and stayed on its feed. After padding, profile 0's north forks came at 2.56 to 2.75 ns and profile 3's at 2.74 to 2.79 ns; the hclk scan line got one stage. 187 clock delay cells. At global route (``CLOCK_PARASITICS=global_route``)::

        clk_core     ss       6210  3.189  1.905  3.364  |        5867  3.233  3.083  3.364  0.282
        hclk         ss        282  2.787  2.677  2.823  |         282  2.787  2.677  2.823  0.147
        profile_early  ss      2.600  2.644  2.509  2.837  227
        history_early  ss      2.000  2.028  1.905  2.132  116
        capture lag  ss     worst 0.195 ns at u_ofdm.ltf_bus_data\[28\]_reg (325 registers)
        scan_clk     ss       6680  3.234  1.965  3.425  |        6337  3.274  2.927  3.425  0.498   (shift mode)

    Every target of the clock report is met at global route, profile_early by 0.013 ns at its latest (profile 3's north line). Since the move works on placement parasitics, the routed ECO now judges each profile line on the extraction as well: a line on a group feed whose latest sink is less than 0.05 ns inside the window at ss or ff moves to the mux, if its sinks then stay 0.05 ns inside (flow/eco_groups.tcl). On eco-36's database that pass leaves profile 0's north line (2.589 to 2.860 ns) on its feed, since 0.328 ns less would take its earliest sink out of the window.

route-15
    The route.odb of release-k's first start (cts-54 and groute-55 at eight threads, on copies of release-j's scanned database), with the sign-off command's extraction of it (``SPEF_SS`` and ``SPEF_FF``), before any ECO round::

        clk_core     ss       6210  3.048  1.902  3.339  |        5867  3.088  2.864  3.339  0.474
        hclk         ss        282  2.680  2.573  2.713  |         282  2.680  2.573  2.713  0.140
        profile_early  ss      2.600  2.553  2.416  2.739  227
        history_early  ss      2.000  2.017  1.902  2.147  116
        FAIL  u_ofdm.ltf_bus_data\[0\]_reg trails u_ofdm.u_ltf_corr.u_profile.u_macro/clk1 by 0.224 ns at ss (limit 0.2)
        scan_clk     ss       6680  3.097  1.957  3.394  |        6337  3.133  2.917  3.394  0.477   (shift mode)

    Insertion, skew, both groups and shift mode are met; the long training profile's capture registers, on profile 0's leaves from 2.416 to 2.663 ns, trail its clk1 pin (2.439 ns, behind the clkbuf_4 that the clock tree stage's trim left) by up to 0.224 ns (five registers over 0.2). A smaller driver gains nothing on that pin (0.007 pF: clkbuf_2 2.407 ns, clkbuf_1 2.425 ns), and one clkbuf_2 ahead of it took the pin to 2.611 ns and the lag to 0.052 ns at ss and 0.031 ns at ff (trial on the same database). The routed ECO now gives a macro clock pin whose capture registers trail it by more than 0.17 ns clkbuf_2 stages ahead of it, measured after each (review item C44). The first ECO chain on route-15 (eco-37, eco-38), on the flow without that pass, was stopped in its third round; the second, with it, ended with its machine, and its build folder with it.

route-16, eco-39
    release-k from an empty build folder at twelve threads (runs/release.rst): its clock tree stage moved the same line (2.944 ns on placement) and its global route read -0.621 ns at ss, as groute-55, and the clock report on its route.odb with the sign-off command's extraction gave route-15's figures for insertion, skew, both groups, the capture lag (0.224 ns) and shift mode; it lists eight capture registers over 0.2 ns, where route-15's record above says five. In the first ECO round (eco-39) the late-line pass moved nothing, the early pass added nothing, and the macro pass put one clkbuf_2 ahead of the long training profile's clk1 pin (2.439 to 2.611 ns at ss; 32 capture registers) and routed 42 trunk nets again with their rule. The clock report on eco.odb with the sign-off command's extraction of it::

        clk_core     ss       6210  3.064  1.911  3.335  |        5867  3.105  2.864  3.335  0.471
        hclk         ss        282  2.690  2.583  2.722  |         282  2.690  2.583  2.722  0.140
        profile_early  ss      2.600  2.552  2.399  2.728  227
        history_early  ss      2.000  2.014  1.911  2.142  116
        capture lag  ss     worst 0.081 ns at u_dsss.gen_hyp\[1\].u_corr.bus_rd_data\[1\]_reg (325 registers)
        scan_clk     ss       6680  3.111  1.966  3.391  |        6337  3.148  2.899  3.391  0.491   (shift mode)

    Every target of the clock report is met after the first round, at ss and at ff (clk_core 1.238 / 0.180 ns, shift mode 1.258 / 0.180 ns at ff).

Not checked
-----------

Every figure above is on placement parasitics or, where marked, global-route parasitics or the sign-off command's extraction, and the SRAMs have a typical view only, so their clock pins' arrivals at ss and ff are estimates.
