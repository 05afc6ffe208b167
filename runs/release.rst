The release runs
================

Runs cts-10 to cts-12 and eco-7 judged three changes against what signoff-3 left open: the lockup latch's place (review item C17), the span of the clock leaves (C18) and nets that cross the macro row (C19). Each was judged at the clock tree or on route-4's routed database, before any full run. The two runs after them are whole ``make signoff`` runs, each from a clean checkout with an empty build folder, at eight OpenROAD threads and eight sign-off jobs, with ``SIGNOFF_ARGS=--record``: release-a on the scripts of signoff-3, release-b on the scripts with the three changes.

What signoff-3 left
-------------------

Its slew misses at ss (394 pins) were of three kinds, counted from its max_slew report: 223 antenna diode pins on about 30 nets, about 120 register clock pins and clock buffer inputs, and about 40 repair buffers (``placeNNN``, ``wireNNN``). The diodes sat mostly on two-pin nets between repair buffers on opposite faces of a macro: ``net46365``, from ``wire46451`` at (1,873.6, 212.2) to ``wire46450`` at (1,870.4, 652.8), 440 um apart, was extracted at 319 fF and 1,536 ohm, about 1.6 mm of wire round the macro, with 20 diodes. The clock pins sat on leaves whose 16 registers reached from one macro face to the other through a channel: ``clock_history_4_leaf_2_net`` spans 20 x 443 um, carries 11 diodes and gave 782 ps at tt and 1.21 ns at ss on ``u_history.dout0[20]``, which is also the capture lag of 0.709 ns. ``clock_ahb_leaf_0_net`` spans 656 um along the row.

The setup miss, ``scan_lockup_6_0`` into ``u_history.dout0[32]/SCD``, is a chain hop of about 3.5 mm from ``u_regs.ofdm_word[28]`` to a history capture register. The latch stood beside the launching flop, so the half cycle after it carried 16 repeaters of wire into a register that is clocked early.

Clock tree experiments on place-11
----------------------------------

Each ran the scan and clock tree stages on place-11's database (the netlist of synth-4), and the clock report on placement parasitics. cts-12 is the configuration that release-b runs. cts-10 and cts-11 ran on intermediate versions of flow/cts.tcl, which differ from the committed one only in the span arguments of ``cluster_level`` and the tree builder's cluster settings given in the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest branch, mean plan (ss)
     - Insertion / skew (ss)
     - history_early / profile_early (ss)
     - Capture lag (ss)
   * - cts-9 (signoff-3's tree)
     - none
     - 3.358, 3.200
     - not reported at this stage
     - history_4 leaves 2.68 to 3.16 against 2.0 (clock tree log)
     - not reported at this stage
   * - cts-10
     - every leaf within 150 um; the tree builder's clusters 20 within 80 um; latch beside the capture register; scan inputs timed under the functional clocks
     - 3.707, 3.507
     - 3.800 / 0.663
     - 2.269 to 3.117 against 2.307 / 2.891 to 3.072 against 2.907
     - 0.213
   * - cts-11
     - every leaf within 250 um; the tree builder's clusters back at 30 within 100 um
     - 3.702, 3.502
     - 3.722 / 0.584
     - 2.228 to 3.093 against 2.302 / 2.808 to 3.054 against 2.902
     - 0.246
   * - cts-12
     - leaves of the skew groups within 250 um, of adc_clk and hclk within 200 um; the gates' leaves unbounded
     - 3.358, 3.200
     - 3.394 / 0.454
     - 1.971 to 3.092 against 2.000 / 2.547 to 2.804 against 2.600
     - 0.102 (0.030 at ff)

In cts-10 and cts-11 the latest branch is the DSSS loop gate's: bounded in span, its leaves grew in number until the gate drove 28 and 31 branch buffers (16 in cts-12, as in cts-9), and that branch came 0.35 ns after any other and lifted the mean plan with it. cts-12 keeps the bound where signoff-3's clock pins failed, and meets insertion, skew, profile_early and the capture lag on placement parasitics; history_early misses on the far bank's branch, as in cts-9 (its line from the root arrives at 2.8 to 3.1 ns, and delay stages can only make the near bank later).

cts-13 tried one more change on top of cts-12, behind a switch that is off by default (``ACQ_HISTORY_ROOT=1`` in the clock tree stage), so the release runs do not contain it: history_early's branches driven from the root instead of the nearest half point, which saves the band buffer and the half leg. history_early then met its plan (1.850 to 2.088 ns against 2.000 at ss, 0.747 to 0.842 against 0.781 at ff), with insertion 3.389 ns and skew 0.445 ns, but the capture lag came to 0.223 ns at ss on 34 history registers: the near bank's registers were padded to 2.08 ns and its macro pins stayed at 1.94 ns, because the smallest delay stage (about 0.3 ns) cannot close a gap of 0.15 ns. A finer stage for the macro leaves (a clkbuf_2 or a longer wire) is the next attempt.

The latch beside the capture register: under the flow's constraints, which leave scan_en free, cts-10 to cts-12 still showed the latch paths into scan inputs at -1.75 to -1.95 ns at ss, with the latch timed as borrowing most of a half cycle (``time given to startpoint 5.514``). Timed with the functional constraints, which sign-off applies, the same database (cts-11) gave every latch path +3.0 ns or more (``u_history.dout0[32]_reg/SCD``: arrival 10.905 ns, required 14.170 ns). The flow's constraints therefore time the scan inputs under the functional clocks but leave out the paths through the lockup latches.

eco-7 on route-4
----------------

The routed ECO with the channel pass, on route-4's database and the sign-off command's extraction of it, then a partial sign-off (``--only parasitics,slack,electrical,clocks -D stage=eco``).

- The pass, at 0.45 ns on the extraction, found 59 nets that cross the macro row away from a channel and gave each a buf_8 at both mouths of the nearest channel; 390 cells were new, resized or moved and 743 nets were routed again. The route took one session (14 minutes), with no pin without access and no antenna violation after it.
- The first attempts stopped the incremental global route on a pin that no route reached (``GRT-0703``): with the nets edited in the database, before or after the incremental route had started, and then in setup repair, whose buffer removal on the lockup latch paths did the same. The buffers now go in through ``insert_buffer`` after the incremental route has started, and setup repair in the ECO sizes and buffers only.
- Slew at ss: 394 pins over in signoff-3, 190 after eco-7; the worst are now the diodes of ``clock_history_4_leaf_2_net`` (1.208 ns), a clock net that the ECO cannot repair and that cts-12's bound splits.
- Capacitance: unchanged, one pin (``u_ofdm.u_ltf_corr.u_profile.u_macro/dout1[4]``, 34.54 fF against 27.56). The ECO's segmenting of long nets (``repair_net_cmd``) leaves a net driven by a macro pin as it is.
- Setup -0.651 ns on the latch path of the old placement; clock pin slew 598 pins at tt; port skew 0.676 ns. Neither changes without a new tree.

eco-8 repeated eco-7 with a buffer beside a macro output that is over its limit, behind a switch that is off by default (``ACQ_ECO_MACRO_OUTPUTS=1`` in the ECO), so the release runs do not contain it: the loads more than 50 um from the pin (two here, on a net that reaches 480 um to the long training correlator's read path) go behind a buf_4 at the pin. The partial sign-off then found no pin over its capacitance at any corner, and slew at ss at 189 pins; setup -0.852 ns on the old latch path.

release-a
---------

``make signoff SIGNOFF_ARGS=--record`` on commit 29fce59, whose flow is the one that made signoff-3, from a clean checkout with an empty build folder: every stage from synthesis to the GDS, the sign-off command (signoff-4) and the own checks. It repeats signoff-3 exactly, stage by stage (clock tree -0.204 ns at ss, global route -0.523 ns, 572 nets routed again in the ECO) and in every sign-off figure (setup -0.87231 ns on the same latch path, 394 slew pins at ss, 782 ps of clock pin slew), so the flow repeats at a fixed thread count. Its verdict differs from signoff-3's only in the lock check, which passes in a checkout that sits beside the locked limits::

    SIGNOFF OPEN acq (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

release-b
---------

``make signoff SIGNOFF_ARGS=--record`` on commit bbcbff6, from a clean checkout with an empty build folder, beside release-a for its first hour. Stage by stage at ss: placed -0.09 ns, clock tree -0.176 ns (cts-9: -0.204), global route -0.490 ns with no overflow (4.86 m, 30.8% of the resources), routed +0.230 ns on the sign-off command's extraction before the ECO. The ECO buffered 60 nets across the macro row through a channel, changed 268 cells and routed 601 nets again in one session. The flow took 1 h 23 min to the GDS, the sign-off command (signoff-5) about 30 minutes and the own checks about 8::

    SIGNOFF FAIL acq (not signed off): 27 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, record

Both failures are pending rows with nothing left under them: setup at ss is met (+0.188 ns, every endpoint), and so is port-register skew (0.497 ns at ss against 0.5, ``u_dsss.gen_hyp[0].u_corr.dout0[0]``). The sign-off command asked for the two rows to go. Against signoff-3:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3
     - signoff-5
   * - setup, func, ss / tt / ff
     - -0.872 / +2.293 / +3.577 ns
     - +0.188 / +2.766 / +3.926 ns
   * - hold, worst of both modes and three corners
     - +0.097 ns
     - +0.048 ns (shift, ff)
   * - slew at ss, pins over 0.75 ns
     - 394 (worst 1.317 ns)
     - 85 (worst 1.264 ns; 55 on clock nets)
   * - capacitance
     - 1 pin, 34.5 fF against 27.6
     - the same pin, 36.8 fF
   * - clock pin slew at tt
     - 782 ps, 612 of 6,576 pins
     - 329 ps, 474 pins
   * - port-register skew at ss, func / shift
     - 0.676 / 0.832 ns
     - 0.497 / 0.861 ns
   * - IR drop, power
     - 0.41%, 133.9 mW
     - 0.41% (7.4 mV), 134.8 mW (22.5 mW clock)

The own checks on release-b's database: the four-state reset simulation of the final netlist and the scan shift through all 16 chains pass, the area report passes (51.7%, hold buffers 0.29%, 193 cells), and the clock report fails in both modes:

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ss)
     - signoff-3's database
     - release-b's database
   * - insertion, func
     - 3.852 ns
     - 4.235 ns
   * - skew among unscheduled flops, func
     - 0.899 ns
     - 1.221 ns (0.394 ns at ff)
   * - history_early against 2.000
     - 2.294 to 3.834 ns
     - 2.115 to 3.299 ns
   * - profile_early against 2.600
     - 2.612 to 3.379 ns
     - 2.707 to 3.430 ns
   * - capture lag
     - 0.709 ns (0.308 at ff)
     - 0.094 ns (0.026 at ff), met
   * - insertion and skew, shift
     - 4.205 / 1.205 ns
     - 4.274 / 1.235 ns

The late tail is one gate's branch: the 109 flops over 3.6 ns at ss are behind the OFDM search gate, whose sinks (``ofdm_metric``, ``ofdm_boundary``, the search state) lie up to 1.3 mm from the gate, with one leaf 650 um long (``clock_u_ofdm_u_search_clock_gate_main_leaf_2_net``, 1,818 to 2,472 um) and 1.26 ns of slew at the leaves' inputs. The other unscheduled flops lie between 3.015 and 3.6 ns. On placement parasitics the same tree was at 3.394 ns (cts-12). Two causes show in the routed database. The gates' leaves carry no bound on their span (C18), and this is where one is needed next, in a form that does not multiply the gate's branch buffers. And the branch net (``clock_u_ofdm_u_search_clock_gate_main_branch_0_net``) has 2,059 um of wire, 1,008 um of it on met1, 698 on met2, 325 on met3 and 27 on met4 (``report_wire_length -detailed_route`` on route.odb and eco.odb alike); its leaf_2 net has 425 um on met1 of 1,198. Global route's guides already held 1.1 mm of met1 for the branch net, although ``flow/layers.tcl`` gives clock nets met3 to met4 (``set_routing_layers -clock met3-met4``, and the global router found 762 clock nets) and the clock tree stage estimates clock wires on those layers. Why the range did not hold for these nets was not found in this pass; it is the first thing to look at, since met1 has 5.6 times met3's resistance.

signoff-6 and the release bars
------------------------------

With the two rows gone (commit 74ae881), the sign-off command ran again on release-b's database, in the same checkout (``signoff run signoff/acq.toml -j 8 --record``)::

    SIGNOFF OPEN acq (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, record

Every figure equals signoff-5's. The record (``runs/signoff.csv``) holds this run's figures.

``signoff run signoff/acq.toml --release -j 5``, on the same database::

    SIGNOFF FAIL acq (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels

Under the release bars an open item fails, so clocks and electrical fail. The record check failed on two of 17 figures (``setup_slack_ns: 0.18817, recorded as -0.87231``; ``excepted_endpoints: 474, recorded as 460``) because this run started before signoff-6 had rewritten the record, and compared with signoff-3's figures, which the checkout then held. It was not run again with the new record.

What release-b's clock misses were
----------------------------------

The global route of release-b's tree, read layer by layer (``CLOCK_PARASITICS=global_route``, runs/clock.rst), answered the question left above. The search gate's branch net ran 1.3 mm along met1 in the bottom row of gcells, which lies in the 10.9 um between the die's edge and the core, where no cell stands; the scan clock's line did the same. Both are non-leaf clock nets and were given met3 and met4, and elsewhere the router kept to that. The leaf nets, which feed register clock pins, are routed on the signal layers by the router's own rule (74.9 mm of their guides on met1 and 66.2 mm on met2, against 14.9 mm on met3 and met4); that costs little on short leaves and much on long ones. Two causes in the clock tree stage made the long ones: the gates' sinks spread along most of the strip behind one gate each, and the macro clock pins, which lie on opposite corners, shared one leaf buffer because the leaves were clustered by instance centre. The runs that judged the fixes, cts-16 to cts-23 and groute-15 to groute-21, are in runs/clock.rst; the fixes are review items C20 to C26.

release-c
---------

``make signoff SIGNOFF_ARGS=--record`` on commit 340dc74, from a clean checkout with an empty build folder, alone on the machine, at eight OpenROAD threads and eight sign-off jobs. An earlier start on commit b1ebfdc was stopped during its global route, when the port-register finding (C26) and the hclk tree (C25) came up, and its build folder was emptied. Stage by stage at ss: placed -0.09 ns (place-14, the same placement as release-b's), clock tree -0.245 ns (cts-24), global route -0.471 ns with no overflow (4.89 m, 31.3% of the resources; groute-22), routed +0.191 ns on the sign-off command's extraction before the ECO (route-7). The ECO (eco-11) buffered 61 nets across the macro row through a channel, repaired 128 slew misses and one capacitance miss, changed 294 cells, took the wide rule off 131 trunk nets and routed 663 nets again in one session. The flow took 1 h 30 min to the GDS.

The clock report on the routed database before the ECO, on the sign-off command's extraction (route.odb with its route-stage SPEF)::

    clk_core     ss       6123  3.142  2.047  3.414  |        5780  3.176  2.959  3.414  0.455
    clk_core     ff       6123  1.168  0.751  1.296  |        5780  1.181  1.108  1.296  0.188
    profile_early  ss      2.600  2.766  2.480  2.977  227
    history_early  ss      2.000  2.224  2.047  2.402  116
    capture lag  ss     worst 0.100 ns at u_history.dout1\[47\]_reg (325 registers)
    scan_clk     ss       6590  3.200  2.094  3.688  |        6247  3.231  3.007  3.688  0.681   (shift mode)

The sign-off command (signoff-7, recorded in runs/signoff.csv) took about 30 minutes::

    SIGNOFF OPEN acq (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, record

Every failure is under a pending row, and every pending row had failures under it, so no row had to go. Against signoff-5:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-5 (release-b)
     - signoff-7 (release-c)
   * - setup, func, ss / tt / ff
     - +0.188 / +2.766 / +3.926 ns
     - +0.183 / +2.876 / +3.934 ns
   * - hold, worst of both modes and three corners
     - +0.048 ns (shift, ff)
     - +0.094 ns (ff)
   * - slew at ss, pins over 0.75 ns
     - 85 (worst 1.264 ns; 55 on clock nets)
     - 111 (worst 0.920 ns; 67 on clock nets, 27 antenna diodes, 17 signal repeaters); none at tt
   * - capacitance
     - 1 pin, ``u_ofdm.u_ltf_corr.u_profile.u_macro/dout1[4]``, 36.8 fF against 27.6
     - 1 pin, ``u_history.u_bank1.u_macro/dout1[27]``, 28.2 fF against 27.56
   * - clock pin slew at tt
     - 329 ps, 474 of 6,576 pins
     - 192 ps, 89 of 6,578 pins
   * - port-register skew at ss, func / shift
     - 0.497 / 0.861 ns
     - 0.193 / 0.390 ns
   * - IR drop, power
     - 0.41% (7.4 mV), 134.8 mW (22.5 mW clock)
     - 0.41% (7.4 mV), 138.7 mW (26.3 mW clock)

The own checks on release-c's database: the four-state reset simulation of the final netlist and the scan shift through all 16 chains pass, the area report passes (52.0%, hold buffers 0.30%, 201 cells), and the clock report (OpenRCX extraction) fails on the groups at ss and on shift mode:

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ss)
     - release-b's database
     - release-c's database
   * - insertion, func
     - 4.235 ns
     - 3.432 ns, met (1.296 ns at ff)
   * - skew among unscheduled flops, func
     - 1.221 ns (0.394 ns at ff)
     - 0.467 ns (0.208 ns at ff), met
   * - history_early against 2.000
     - 2.115 to 3.299 ns
     - 2.086 to 2.455 ns (met at ff: 0.761 to 0.903 against 0.783)
   * - profile_early against 2.600
     - 2.707 to 3.430 ns
     - 2.545 to 3.028 ns (met at ff: 0.953 to 1.116 against 1.017)
   * - capture lag
     - 0.094 ns (0.026 at ff)
     - 0.098 ns (0.044 at ff), met
   * - insertion and skew, shift
     - 4.274 / 1.235 ns
     - 3.646 / 0.634 ns

What is left on the clock nets comes from the skew groups' lines. A group's line ends in every leaf of its macro: up to 19 leaf buffers, since the capture registers stand along the macro's face and the leaves are bounded to 250 um. The far history bank's line, driven from the root over about 2 mm, reaches its leaves at 0.92 ns of slew, which makes the slew misses on clock nets and keeps both groups 0.2 ns late at ss. A buffer at the line's end costs the groups a stage (cts-19), and separate lines for the pin and register leaves lose the capture lag (cts-22); a line that forks into two or three branch buffers, each driving the leaves of one face, before the last repeater stage is the next thing to judge at global route.

Not done for this release: ``signoff run --release`` was not run on release-c's database (under the release bars an open item fails, so its verdict would be FAIL); the views were built from release-c's database (views-4, runs/views.rst).

release-d
---------

Runs cts-25 to cts-34 (runs/clock.rst) and eco-12 and eco-13 (runs/eco.rst) judged the changes against what signoff-7 left open, on release-c's placed database and on its routed one. release-d is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder, alone on the machine but for experiment runs of four to six threads beside it, at eight OpenROAD threads and eight sign-off jobs. It started on commit f1b342b and was stopped in its clock tree stage when cts-34 showed adc_clk last in shift mode; after commit ac60a59 (adc_clk's lead) it restarted in the same folder, where synthesis, floorplan, grid, placement and scan were kept since their inputs had not changed (their databases are byte for byte those of release-c: the same netlist and placement). During its detailed route the ECO changes of commits 05f153f and f982831 (the latter back to the 0.75 ns segmenting limit) were pulled into the checkout, before its ECO stage read them, so the run as a whole is that of commit f982831. The flow took about 1 h 35 min to the GDS.

Stage by stage at ss: clock tree -0.294 ns (cts-35, 364 delay stages, 15 tree builder leaves split), global route -0.679 ns with no overflow (4.89 m, 31.3% of the resources; groute-32), routed +0.186 ns on the sign-off command's extraction before the ECO (route-8). The ECO (eco-14) buffered 60 nets across the macro row through a channel, seven SRAM outputs over 15 fF and one long net, changed 315 cells, took the wide rule off 165 trunk and line nets and routed 754 nets again.

The sign-off command (signoff-8, recorded in runs/signoff.csv) took about 32 minutes::

    SIGNOFF FAIL acq (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, record

clocks failed only on its pending row for clock pin slew, under which nothing fails any more, and electrical on its capacitance row for the same reason, on slew (pending) and on one new item: ``port_buffers: 1 ports meet logic with no buffer or pad between: clk_core``. The clk_core port now drives the clock mux and its copy for the skew groups (review item C31). Against signoff-7:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-7 (release-c)
     - signoff-8 (release-d)
   * - setup, func, ss / tt / ff
     - +0.183 / +2.876 / +3.934 ns
     - +0.264 / +2.896 / +3.948 ns
   * - hold, worst of both modes and three corners
     - +0.094 ns (ff)
     - +0.076 ns (shift, ff)
   * - slew at ss, pins over 0.75 ns
     - 111 (67 on clock nets)
     - 49 (none on clock nets; 36 antenna diodes, 13 signal repeaters), worst 0.949 ns
   * - capacitance
     - 1 pin, 28.2 fF against 27.56
     - none
   * - clock pin slew at tt
     - 192 ps, 89 of 6,578 pins
     - 121 ps, none over
   * - port buffers
     - pass
     - clk_core fails (two clock muxes on the port)
   * - port-register skew at ss, func / shift
     - 0.193 / 0.390 ns
     - 0.232 / 0.239 ns
   * - IR drop, power
     - 0.41% (7.4 mV), 138.7 mW (26.3 mW clock)
     - 0.41% (7.5 mV), 141.3 mW (28.9 mW clock)

The own checks on release-d's database: the four-state reset simulation of the final netlist and the scan shift through all 16 chains pass, the area report passes (52.0%, hold buffers 0.38%, 253 cells), and the clock report (OpenRCX extraction)::

    clk_core     ss       6123  3.242  1.955  3.475  |        5780  3.282  3.116  3.475  0.360
    clk_core     ff       6123  1.197  0.734  1.297  |        5780  1.211  1.141  1.297  0.156
    hclk         ss        279  2.442  2.330  2.487  |         279  2.442  2.330  2.487  0.157
    profile_early  ss      2.600  2.683  2.474  2.959  227
    history_early  ss      2.000  2.311  1.955  2.658  116
    capture lag  ss     worst 0.268 ns at u_history.dout1\[14\]_reg (325 registers)
    scan_clk     ss       6590  3.285  2.006  3.526  |        6247  3.322  3.059  3.526  0.467   (shift mode)

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ss)
     - release-c's database
     - release-d's database
   * - insertion, func
     - 3.432 ns, met
     - 3.475 ns, met (1.297 ns at ff)
   * - skew among unscheduled flops, func
     - 0.467 ns, met
     - 0.360 ns (0.156 ns at ff), met
   * - history_early against 2.000
     - 2.086 to 2.455 ns
     - 1.955 to 2.658 ns (met at ff: 0.734 to 0.978 against 0.782)
   * - profile_early against 2.600
     - 2.545 to 3.028 ns
     - 2.474 to 2.959 ns (met at ff: 0.932 to 1.103 against 1.016)
   * - capture lag
     - 0.098 ns, met
     - 0.268 ns at history bank 1's port 1 (0.083 ns at ff)
   * - insertion and skew, shift
     - 3.646 / 0.634 ns
     - 3.526 / 0.467 ns

release-d clears the sign-off command's clock pin slew and capacitance and every slew miss on a clock net, and meets shift-mode skew, but it is no release: the port rule fails outside the pending list, so the verdict is SIGNOFF FAIL, and the capture lag, met in release-c, is missed. Both come from the skew groups' new distribution. The group feed's mux copy is the port's second load; a clock buffer at the clk_core pin ahead of both muxes satisfies the rule at the cost of one stage on every clk_core sink (run cts-36, below). The capture lag and the late end of history_early come from the forks that reach a macro's far face: their wire round the macro is invisible to the placement estimate on which the delay stages are set, so those registers come 0.2 to 0.4 ns after the forks beside the line's end and after their macro pin. Release 1.1 (release-c) therefore stays the release.

Not done: ``signoff run --release`` and ``make views`` were not run on release-d's database.

release-e
---------

Runs cts-40 to cts-41 and groute-36 to groute-42 (runs/clock.rst) and eco-15 to eco-17 (runs/eco.rst) judged the changes against what signoff-8 left open. release-e is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder, at eight OpenROAD threads and eight sign-off jobs, with experiment runs of four to six threads and a CI run beside it. It started on commit 39e38a3 at 15:25 and was stopped when its global route stage began, because that stage's same-session second route was found to give unusable timing (groute-39, groute-40); after commit 81d13e4 (the second session, and the ECO's routing again of clock nets sent far round) it restarted in the same folder at 16:29, where everything up to the clock tree was kept by content (the clock tree database byte for byte cts-41's). The flow took about 2 h 35 min to the GDS without the pause: clock tree 23 minutes, global route 16 with its second session, detailed route with the antenna rounds 60, the first ECO round with its extraction 22 and the second 14. Commit 2e4be37 (the lines at the default width, cts-42) came during its detailed route and was not pulled: release-e is the flow of commit 81d13e4.

Stage by stage at ss: clock tree -0.139 ns (232 delay stages), global route -0.723 ns before the antenna repair, which left the router without routes (EST-0005), and -0.667 ns after the second session; routed -0.183 ns on the sign-off command's extraction before the ECO. The first ECO round (eco-18) routed 8 clock nets again that went far round, buffered 60 nets across the macro row through a channel and eight SRAM outputs, changed 325 cells and routed 749 nets again (-0.042 ns at ss on the extraction of its result); the second (eco-19) routed 13 clock nets again, buffered 4 nets through a channel, took 46 drivers one size up, changed 127 cells and routed 285 nets again. The gate copy's branch net that went round in groute-36 and groute-39 went round again here, and the ECO's routes took it the same way: on the first round's database the clock report read 4.032 ns of insertion at ss.

The sign-off command (signoff-9, recorded in runs/signoff.csv) took about 26 minutes::

    SIGNOFF FAIL acq (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, record

The port rule passes again (review item C31). electrical fails on slew, which is pending (24 pins at ss, 3 at tt, 2 at ff), and on capacitance, which was not: four SRAM outputs, up to 64.6 fF on ``u_ofdm.u_autocorr.u_profile.u_macro/dout1[2]`` against 27.56 fF. clocks fails on port-register skew in functional mode at ss, 0.614 ns against 0.5 (``agc_boundary_reg`` at 3.923 ns against a mean of 3.31 ns). All three come from routes that the global route sent far round through the congested south band by the root and the north band: the output ports ``dm_q[4]`` and ``dm_q[7]`` (guides up to y = 807 um from a pin on the south edge, the same from the global route to the final database; 2.50 and 2.19 ns of slew at ss), the OFDM search gate copy's branch net (1.19 ns at its far leaf, and the late port register), the south trunk's first half net (0.94 ns at its loads) and the SRAM output nets. Against signoff-8:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-8 (release-d)
     - signoff-9 (release-e)
   * - setup, func, ss / tt / ff
     - +0.264 / +2.896 / +3.948 ns
     - +0.153 / +2.920 / +3.968 ns
   * - hold, worst of both modes and three corners
     - +0.076 ns (shift, ff)
     - +0.093 ns (ff)
   * - slew, pins over 0.75 ns at ss / tt / ff
     - 49 / 0 / 0
     - 24 / 3 / 2, worst dm_q[4] at 2.502 ns
   * - capacitance
     - none
     - 4 SRAM outputs, up to 64.6 fF against 27.56
   * - clock pin slew at tt
     - 121 ps
     - 120 ps
   * - port buffers
     - clk_core fails
     - pass
   * - port-register skew at ss, func
     - 0.232 ns
     - 0.614 ns
   * - IR drop, power on the workload
     - 0.41%, 141.3 mW
     - 0.41% (7.4 mV), 140.1 mW (27.6 mW clock)
   * - DRC, LVS, antennas, routing
     - pass
     - pass (DRC 0 markers, LVS 11 of 11)

The clock report on the final database (extracted by OpenRCX)::

    clk_core     ss       6123  3.308  1.898  4.057  |        5780  3.354  3.055  4.057  1.002
    profile_early  ss      2.600  2.765  2.340  3.283  227
    history_early  ss      2.000  2.061  1.898  2.256  116
    capture lag  ss     worst 0.195 ns at u_history.dout0\[14\]_reg (325 registers)
    scan_clk     ss       6590  3.356  1.955  4.114  |        6247  3.398  3.112  4.114  1.002   (shift mode)

Insertion and skew fail on the branch net, in both modes; the capture lag is met at ss and ff (0.195 and 0.083 ns); history_early is 0.006 ns late at ss and profile_early 0.433 ns, both met at ff. release-e is no release. The lines' share of the south band round the root is what broke it: commit 2e4be37, made while this run routed, takes the trunk's rule off the lines, and at global route on the same placement (cts-42) cleared the overflow in 13 rounds, laid the branch net straight and met insertion, skew and both in shift mode. It needs a full run.

The other own checks on the final database: the four-state reset simulation of the final netlist passes, all 16 scan chains shift bit for bit, utilization is 52.1% and hold buffers 0.44% of the standard-cell area (293 cells).

Not done: ``signoff run --release`` and ``make views`` were not run on release-e's database.


release-f
---------

release-f is ``make signoff SIGNOFF_ARGS=--record`` on commit 318d5dd (the flow of commit 2e4be37: the lines at the default width) in a clean checkout with an empty build folder, at eight OpenROAD threads and eight sign-off jobs, with experiment runs at six threads and, from its sign-off on, a second full run beside it. It began at 19:26 and reached the GDS at 21:08, 1 h 42 min: synthesis to scan 14 minutes, clock tree 16 (its database byte for byte cts-42's), global route 6 with no second session, detailed route with the antenna rounds 42, the first ECO round with its extraction 14 and the second 8. The sign-off command then took 26 minutes and the own checks 8.

Stage by stage at ss: clock tree -0.219 ns, global route -0.645 ns (13 rounds to clear the overflow), routed +0.282 ns on the sign-off command's extraction before the ECO, with hold at ff -0.018 ns, which the first ECO round repaired (+0.100 ns on its estimate). The first ECO round (eco-20) routed 12 clock nets again whose guides reached far beyond their pins, buffered 58 nets across the macro row through a channel, changed 274 cells and routed 555 nets again; the second (eco-21) took 51 drivers of nets from 0.70 ns to the slew limit one size up, changed 67 cells and routed 155 nets again (+0.274 ns at ss on the extraction of the first round's result).

The sign-off command (signoff-10)::

    SIGNOFF FAIL acq (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, record

Both failures are pending rows with nothing under them, which the command asks to remove: no pin is over the slew limit at any corner in either mode (worst ``u_ofdm.u_autocorr.u_profile.u_macro/addr1[1]`` at 0.694 ns at ss), none over its capacitance limit (the worst SRAM output 12.06 fF at tt against 27.56), and port-register skew is 0.325 ns at ss against 0.5 (``agc_boundary_reg``). Every other check passes: setup +0.273 / +2.891 / +3.947 ns at ss / tt / ff in functional mode and +14.037 ns at ss in shift mode, hold +0.050 ns at worst (ff, both modes), clock pin slew 120 ps at tt, IR drop 0.41% (7.4 mV), DRC 0 markers, LVS 11 of 11, power on the workload 139.7 mW (27.3 mW clock). The rows went in commit 10a3ec5; signoff-10 was not run again with the shorter list.

The clock report on the final database (extracted by OpenRCX)::

    clk_core     ss       6123  3.163  1.910  3.491  |        5780  3.206  2.937  3.491  0.554
    profile_early  ss      2.600  2.654  2.434  2.803  227
    history_early  ss      2.000  2.057  1.910  2.301  116
    capture lag  ss     worst 0.096 ns at u_history.dout1\[3\]_reg (325 registers)
    scan_clk     ss       6590  3.217  1.966  3.546  |        6247  3.256  2.992  3.546  0.554   (shift mode)

Insertion (3.491 ns), skew (0.554 ns), profile_early and the capture lag meet their limits; history_early is 0.051 ns late at ss (met at ff, 0.709 to 0.866 ns against 0.780), and shift-mode insertion is 3.546 ns against 3.5 (skew 0.554 ns, met). Both misses sit on the latest branches that runs cts-43 and cts-44 found (review item C36): the tap parts of about 200 registers with two tree levels below them set the insertion in both modes (``u_regs.sample_count[25]_reg`` at 3.546 ns in shift mode), and history bank 0's north line ran through the channel west of the bank.

The other own checks on the final database: the four-state reset simulation of the final netlist passes, all 16 scan chains shift bit for bit, utilization is 52.0% and hold buffers 0.34% of the standard-cell area (225 cells).

Not done: ``signoff run --release`` and ``make views`` were not run on release-f's database.

release-g
---------

release-g is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` on commit 8fa58e7 (the flow of commit 736334f: a clkbuf_16 feed for each face's profile lines, lines across the row at the channel that makes them shortest, taps split at 150 registers) in a clean checkout with an empty build folder, at eight OpenROAD threads, alone on the machine but for the CI run ci-12 in its first 12 minutes, with stages place-17, cts-45, groute-48, route-11, eco-22, eco-23 and signoff-11. It began at 22:12 and reached the GDS at 23:41, 1 h 29 min: synthesis to scan 11 minutes, clock tree 13, global route 6 with no second session, detailed route with the antenna rounds 33, the first ECO round with its extraction 15 and the second 11. The sign-off command took 24 minutes at 14 jobs and the own checks 5. An earlier start of the same flow (on commit 10a3ec5) was stopped in detailed route when the machine restarted, and left no record.

Its global route gave the same figures as groute-46 (cts-44 on the same placement): setup -0.633 ns at ss before the routed ECO, hold at ff -0.006 ns. Routed, on the sign-off command's extraction, setup was +0.329 ns and hold at ff -0.085 ns; the first ECO round (eco-22) routed 7 clock nets again that went far round, buffered 59 nets across the macro row through a channel and 7 SRAM outputs, changed 310 cells and routed 633 nets again; the second (eco-23) took 51 drivers one size up, changed 73 cells and routed 173 nets again.

The sign-off command (signoff-11)::

    SIGNOFF FAIL acq (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

electrical fails on slew at ss in both modes, outside the pending list: three pins over 0.75 ns, the worst ``clock_delay_21747031/A`` at 0.909 ns and ``clock_delay_21347027/A`` at 0.809 ns. Both are the first delay stages on the scan_clk lines, beside the hclk mux in a channel of the row (1,455, 408 um) and beside the adc_clk mux at the north edge (2,297, 663 um), and both hang on the port buffer's own net, which reaches both muxes from the south edge with about 1.9 mm of wire: the repeater rule of one clkbuf_16 for each 1,500 um holds for one line on a net, not for two (review item C38). Every other check passes: setup +0.305 / +2.917 / +3.960 ns at ss / tt / ff in functional mode and +14.080 ns at ss in shift mode, hold +0.070 ns at worst (ff, both modes), removal +0.113 ns at worst, port-register skew 0.205 ns at ss (0.258 ns under scan_clk against 1.2), clock pin slew 119 ps at tt, no pin over its capacitance limit (the worst SRAM output 13.41 fF at tt against 27.56), IR drop 0.41% (7.4 mV), DRC 0 markers, LVS 11 of 11, power on the workload 139.3 mW.

The clock report on the final database (extracted by OpenRCX)::

    clk_core     ss       6123  3.137  1.887  3.405  |        5781  3.184  2.677  3.405  0.729
    profile_early  ss      2.600  2.522  2.307  2.725  226
    history_early  ss      2.000  1.988  1.887  2.050  116
    capture lag  ss     worst 0.091 ns at u_ofdm.ltf_bus_data\[5\]_reg (325 registers)
    scan_clk     ss       6590  3.200  1.941  3.460  |        6248  3.244  2.732  3.460  0.729   (shift mode)

Insertion (3.405 ns; 3.460 ns in shift mode), history_early and the capture lag meet their limits. Two failures:

- profile_early starts at 2.307 ns against 2.350. The south lines of the two end profiles came out of detailed routing earlier than the clock tree stage had set them on its global routes: their members reached 2.268 to 2.468 ns at ss on the extraction of route.odb, against 2.465 to 2.592 ns on placement-estimated wires of the global route database, while the other lines moved by -0.05 to +0.16 ns (review item C37).
- Skew among unscheduled flops reads 0.729 ns because of one sink: the lockup latch ``scan_lockup_0_1``, 2.677 ns at ss, which the clock tree stage had hung on profile line 2 because the register that launches into it is a profile capture register. Hold repair put a dlygate4sd3 between that register and the latch, and the report, which traces a latch to its launching register through buffers only, lost it from the group (review item C39). With the latch in its group the same database reads 0.495 ns of skew (scan_clk 0.495 ns as well), profile_early 2.307 to 2.725 ns over 227 members, and one failure, profile_early.

The other own checks on the final database: the four-state reset simulation of the final netlist passes, all 16 scan chains shift bit for bit, utilization is 52.0% and hold buffers 0.37% of the standard-cell area (247 cells).

What changed after it: the routed ECO puts clock buffers ahead of group lines whose sinks all arrive early on the extraction (tried on release-g's route.odb with the sign-off command's extraction: a clkbuf_8 ahead of each end profile's south line driver moved profile_early to 2.425 to 2.727 ns at ss and 0.909 to 1.034 ns at ff, capture lag 0.092 ns), the clock report traces through hold delay cells, and each scan_clk line has a clkbuf_16 of its own behind the port buffer (commits a431b7d, d580575 and f5d559c). release-g is no release.

The ECO as it now stands was then run on release-g's routed database in the same build folder (``make build/acq/eco2.odb`` with the ECO scripts of commit f5d559c; rounds eco-24 and eco-25, a trial, since the scan_clk lines there are still release-g's). Its first try, on commit a431b7d, counted all 124,900 cells as changed and sent 88,607 nets to be routed again: the group pass's variables overwrote the ECO's list of cells before the ECO. It was stopped, and the pass now runs in a procedure of its own. eco-24 put one clkbuf_8 ahead of each end profile's south line driver (profile line 3: 2.325 to 2.510 ns at ss, then 2.519 to 2.704; profile line 0: 2.255 to 2.497, then 2.455 to 2.697 ns, on the sign-off command's extraction), changed 310 cells and routed 631 nets again; eco-25 found no early group line, took 51 drivers one size up and routed 177 nets again. The clock report on eco-25's database::

    clk_core     ss       6123  3.136  1.887  3.396  |        5780  3.181  2.912  3.396  0.485
    profile_early  ss      2.600  2.584  2.409  2.772  227
    history_early  ss      2.000  1.989  1.887  2.054  116
    capture lag  ss     worst 0.092 ns at u_ofdm.ltf_bus_data\[5\]_reg (325 registers)
    0 failures

The sign-off command was not run on it.

Not done: ``signoff run --release`` and ``make views`` were not run on release-g's database.

release-h
---------

release-h is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` in a clean checkout of commit d580575 with an empty build folder, at eight OpenROAD threads, with stages place-18, cts-46, groute-49, route-12, eco-26, eco-27 and signoff-12. At 01:20, while its global route had ended and its detailed route ran, the checkout was fast-forwarded to commit f5d559c, which changes only the ECO's skew group pass (flow/eco_groups.tcl, the fix above) and records; the eco stage, which began at 01:54, ran with it. The trial ECO on release-g's database ran beside it from 01:20 to 01:55. It began at 00:30 and reached the GDS at 02:31, 2 h 1 min: synthesis to scan 17 minutes, clock tree 21, global route 7, detailed route with the antenna rounds 39, the first ECO round with its extraction 22 and the second 15. The sign-off command at 14 jobs and the own checks after it took 39 minutes together.

Stage by stage at ss: clock tree -0.218 ns, global route -0.636 ns (hold at ff +0.042 ns), routed -0.081 ns on the sign-off command's extraction before the ECO (hold at ff -0.004 ns). The first ECO round (eco-26) routed 9 clock nets again that went far round, buffered 61 nets across the macro row through a channel and 4 SRAM outputs, put one clkbuf_8 ahead of each end profile's south line driver (profile line 3: 2.347 to 2.530 ns at ss, then 2.542 to 2.725; profile line 0: 2.246 to 2.481, then 2.447 to 2.682 ns), changed 292 cells and routed 593 nets again; the second (eco-27) found no early group line, took 50 drivers one size up, changed 78 cells and routed 187 nets again.

The sign-off command (signoff-12, recorded in runs/signoff.csv)::

    SIGNOFF PASS acq: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.095 / +2.873 / +3.941 ns at ss / tt / ff in functional mode and +13.998 ns at ss in shift mode; hold +0.067 ns at worst (shift mode, ff); removal +0.110 ns at worst; no pin over the slew limit at any corner in either mode (worst ``u_ofdm.u_autocorr.u_profile.u_macro/addr1[1]`` at 0.664 ns at ss) and none over its capacitance limit (worst SRAM output 14.45 fF at tt against 27.56); port-register skew 0.181 ns at ss (0.318 ns under scan_clk against 1.2); clock pin slew 121 ps at tt; IR drop 0.41% (7.4 mV); DRC and LVS pass (11 of 11); power on the workload 139.3 mW. The scan_clk delay stages that failed release-g's electrical check now see no slew miss (review item C38).

The clock report on the final database (extracted by OpenRCX)::

    clk_core     ss       6123  3.185  1.903  3.487  |        5780  3.231  3.028  3.487  0.459
    profile_early  ss      2.600  2.594  2.465  2.782  227
    history_early  ss      2.000  2.003  1.903  2.067  116
    capture lag  ss     worst 0.092 ns at u_ofdm.ltf_bus_data\[5\]_reg (325 registers)
    scan_clk     ss       6590  3.222  1.957  3.542  |        6247  3.264  2.888  3.542  0.654   (shift mode)
    FAIL  scan_clk insertion 3.542 ns at ss (limit 3.5)
    FAIL  scan_clk skew 0.654 ns among unscheduled flops at ss (limit 0.6)

In functional mode every target is met: insertion 3.487 ns, skew 0.459 ns, profile_early 2.465 to 2.782 ns and history_early 1.903 to 2.067 ns at ss (0.922 to 1.050 and 0.712 to 0.771 ns at ff), capture lag 0.092 ns. Shift mode misses insertion by 0.042 ns and skew by 0.054 ns at ss (both met at ff). The latest sinks are the 55 registers behind the DSSS correlator 1 gate's main branch (3.460 to 3.487 ns), behind a delay stage that the clock tree stage set on its global routes; the next latest branch ends at 3.427 ns. Shift mode adds the scan mux (0.055 ns), and the hclk and adc_clk domains, which the clock tree stage brings 0.3 ns ahead of clk_core's mean under scan_clk, start the spread at 2.888 ns. Against release-g, clk_core's mean came 0.05 ns later and its latest branch 0.08 ns later; each clock tree stage sets its delay stages on its own global routes, and the two runs' trees differ from the scan lines on.

The other own checks on the final database: the four-state reset simulation of the final netlist passes, all 16 scan chains shift bit for bit, utilization is 52.0% and hold buffers 0.37% of the standard-cell area (250 cells).

``doc/images/route.png`` and ``doc/images/congestion.png`` are now release-h's final GDS and global route (groute-49: peak 0.99 horizontal and 1.04 vertical of the open tracks, 4 gcells over); its placement draws the same picture as ``doc/images/place.png``.

After it, in its checkout (fast-forwarded to commit ef904b3, the records of this run, so that the pending list is the one above): ``signoff run signoff/acq.toml --release -j 12`` on the same build (signoff-13) ended ``SIGNOFF PASS acq: 31 passed; not applicable: frozen, rebuilt, levels``, its record check comparing runs/signoff.csv with the run's figures, and ``make views`` wrote the hand-off views (views-5, runs/views.rst). release-h is release 1.2.

release-i
---------

release-i lays out the RTL with the six mends of review items P1 to P6 (synth-5: 69,353 logic cells, 6,651 flops). It is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 THREADS=12`` in a clean checkout of commit 2b36643 with an empty build folder, at twelve OpenROAD threads, with stages place-19, cts-47, groute-50, route-13, eco-28, eco-29 and signoff-14. It began at 00:56 and reached the GDS at 02:08, 1 h 12 min: synthesis to scan 13 minutes, clock tree 11, global route 7, detailed route with the antenna rounds 22, the two ECO rounds with their extractions 19. The sign-off command and the own checks took 30 minutes.

Stage by stage at ss: clock tree -0.172 ns, global route -0.583 ns (hold at ff +0.023 ns), routed -0.089 ns on the sign-off command's extraction before the ECO (hold at ff +0.004 ns). The first ECO round (eco-28) routed 9 clock nets again that went far round, buffered 44 nets across the macro row through a channel, changed 226 cells and routed 478 nets again. The second (eco-29) took 55 drivers one size up, put one clock buffer ahead of a profile_early leaf that had come out early (2.394 ns at ss, then 2.608 ns), changed 65 cells and routed 170 nets again.

signoff-14 (recorded in runs/signoff.csv, then replaced by signoff-15's figures)::

    SIGNOFF FAIL acq (not signed off): 28 passed; failed: crossings, electrical; not applicable: frozen, rebuilt, levels, record

Setup +0.196 / +3.325 / +4.255 ns at ss / tt / ff in functional mode and +14.782 ns at ss in shift mode; hold +0.102 ns at worst (ff); removal +0.146 ns at worst; clock pin slew 128 ps at tt; port-register skew 0.233 ns at ss (0.294 ns under scan_clk); IR drop 0.41%; DRC and LVS pass; power 140.0 mW. Two checks failed:

- electrical: 13 pins over the slew limit at ss, all on one hclk net: ``clock_ahb_branch_0/A 1.049 ns (at most 0.75)``. clock_ahb_local drives the twelve hclk branch buffers, which reach from x = 89 um (the AHB port registers' branch) to x = 1,808 um, and the ECO's repair passes leave clock nets alone. The RTL's register file mend moved the AHB port registers' branch 1,340 um west of the local buffer.
- crossings: the adc_clk scan chain ends on ``port_q[9]_reg`` in this netlist, not on the ``port_i[7]_reg`` that the scan-out entry named, and ``rst_adc_n``, which now resets no register, matched nothing in the shift-mode reset entry.

The own checks on signoff-14's database all passed: the clock report met every target in both modes (functional insertion 3.383 ns, skew 0.408 ns, profile_early 2.438 to 2.755 ns, history_early 1.877 to 2.139 ns at ss, capture lag 0.070 ns; shift mode insertion 3.433 ns and skew 0.577 ns at ss), the scan shift simulation passed all 16 chains, the four-state reset simulation of the final netlist and the reset-domain checks passed, utilization 52.0% and hold buffers 0.33% (219 cells).

The fix: the routed ECO gets a pass for clock nets (flow/eco_clock_slew.tcl). Each clock net with a pin over 0.6 ns at ss gets a clkbuf_16 ahead of its loads more than 300 um from the driver, one on each side, placed at the nearest of those loads. The sign-off configuration names ``port_q[9]_reg`` as the adc_clk chain's end and drops rst_adc_n from the shift-mode reset entry. Both are in commit fe75138. The checkout was fast-forwarded to that commit at 02:30, while signoff-14 ran its last checks (the planted faults and the record, which read none of the changed files), and ``make signoff`` was run again at 02:39 in the same build folder, which rebuilt only the ECO rounds and what follows them (eco-30, eco-31, signoff-15).
