Design review
=============

The plan in :doc:`specification` was reviewed against the requirements before design work began. Each finding below comes with the case that failed, and the plan was changed for each of them without easing a requirement. Findings R1 to R20 are from the first review. S1 to S6 are from the review of the revised plan. C1 to C6 were found later, in the built design, by synthesis, the benches, the reference model, placement and the scan shift simulation, and each changed the architecture, so they are listed the same way.

The last column names the bench run, RTL assertion or flow run that covers each finding. Flow runs carry their names from the run table, and where a run still misses its target, its figure is given and the finding stays open. signoff-1 is the first full run of the sign-off command, on the routed database of route-2; release-b (signoff-5) is the run of release 1.0.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One interpolation a cycle puts the late neighbour out of the Farrow in cycle 6 at NUM_HYP = 3, so the loop took 16 cycles (17 at NUM_HYP = 4). Waiting for the next chip step added up to 7 more.
     - serious
     - Early and late neighbours take the first two Farrow slots, the on-time phase is re-centred to a middle hypothesis, one pre-looked-up gain factor, shift gains in the PI, correction in the next cycle. 13 cycles. Re-centring revised for NUM_HYP = 2 by C1.
     - loop latency assertion, placement run
   * - R2
     - Counted from the FIFO output, the AGC took 9 cycles, and it had no boundary to settle on during acquisition or the short training field.
     - serious
     - Log2 in one stage, 7 cycles. Coarse, fine, frozen and tracking states.
     - AGC latency assertion, agc_low, ofdm_pos, ofdm_neg
   * - R3
     - With all squarer and normalizer registers in loop_late, the multiply between two of them gained nothing.
     - serious
     - loop_late holds only the register that captures each multiply.
     - placement run place-4 (loop_late not needed, so the group is left unbuilt), skew schedule of route-2 (no loop_late members)
   * - R4
     - The macro drops its read data about 1 ns after its next rising edge. With the macro 1.5 ns ahead of its capture register, the register took X, and STA does not see it.
     - serious
     - Capture registers on the macro's clock leaf, at most 0.2 ns behind its clock pin, advanced together with it.
     - capture-lag check of the clock report on route-2 (open: 0.413 ns at ss and 0.205 ns at ff against 0.2 ns), signoff-1 gate-level runs with the kit's macro model (24 of 24 pass, but without cell delays, so they cannot show the late capture)
   * - R5
     - Advancing the far macros 1.5 ns pushed the mean latency to 3.3 ns or more and loop_late past the 3.5 ns insertion limit.
     - serious
     - Mean 2.7 ns, history -1.2 ns, profiles -0.6 ns, loop_late at most +0.5 ns, at ss.
     - clock report on cts-3 and route-2 (open: in route-2 the insertion is 4.715 ns at ss against 3.5 ns, and both early groups miss their plan at ss)
   * - R6
     - Buffer delay is about 2.6 times shorter at ff, so one planned value per group missed by up to 0.9 ns there.
     - serious
     - Planned latency derived from the built stages and published for ss and ff, each corner held to its value.
     - skew schedule table from route-2 (open: history_early missed at ss and ff, profile_early at ss)
   * - R7
     - With 10-bit pointers a replay 1,032 samples behind looked 8 behind and delivered data 25.6 us too new.
     - serious
     - 11-bit pointers with a lap bit. Overflow ends the hand-off, sets a sticky status bit and restarts the search.
     - overflow
   * - R8
     - rst_adc_n alone moved the FIFO write pointer from 5 to 0, so the reader saw 11 entries. rst_core_n alone made the reader repeat 5 entries.
     - serious
     - Either reset clears both FIFO sides, each released in its own domain. Revised by S6.
     - resets
   * - R9
     - With hresetn through a synchronizer, a write in the first hclk cycle after reset got OKAY and was lost.
     - serious
     - hresetn drives the hclk domain directly, timed as recovery and removal. The core side sees it through an hclk register (C5).
     - resets, ahb
   * - R10
     - A fixed 1-in-4 write slot drains exactly half a sample a cycle, so a 20 ppm fast adc_clk overflowed the FIFO after about 5 ms.
     - serious
     - Ingress drains the FIFO whenever it is not empty, and history writes have priority on port 0.
     - ppm
   * - R11
     - The DBPSK data sign in the DSSS differential product made the sum tend to zero and one symbol wrong by pi half the time.
     - serious
     - The sign is removed before the CORDIC.
     - dsss_pos, dsss_neg
   * - R12
     - With no packet end the engine handed off noise, and the next search saw the old profiles.
     - serious
     - The hand-off ends on carrier loss, maximum length or abort, and profiles and delay lines are cleared before the next search.
     - back_to_back
   * - R13
     - A port 1 read of the word that port 0 writes in the same cycle returns undefined data.
     - minor
     - The port 1 read is held one cycle on an address match.
     - ahb
   * - R14
     - The read budget left out the scan flop's setup and the OCV, so 6.8 ns was really 6.1 ns.
     - minor
     - Replaced by the R4 fix, with plain capture registers beside each macro.
     - placement run
   * - R15
     - A 1.0 ns adc_clk insertion target cannot be met through the scan mux and two buffer levels. The real limit is hold on the ADC inputs, about 1.7 ns.
     - minor
     - A shallow adc_clk tree of about 1.5 ns.
     - signoff-1 timing of the ADC inputs at ss and ff (hold met, +0.18 ns at ss at worst, with adc_clk arriving at 1.52 ns on average)
   * - R16
     - A chip step paced only by data could follow the last one after 6 cycles and break the profile access schedule.
     - minor
     - Chip steps at least 7 cycles apart.
     - chip spacing assertion
   * - R17
     - The OFDM replay runs at least 320 samples behind, and the decimator's delay line held live samples at the switch.
     - minor
     - The replay primes the decimator and keeps its phase. The specification states the stall that the history absorbs.
     - stall
   * - R18
     - Mirrored macros put some port 1 address pins on the port 0 face, and nothing routes over a macro on met1 to met4.
     - minor
     - The 60 um channels carry those nets.
     - global route run groute-6 (no overflow) and its congestion map, detailed route route-2 (no violation)
   * - R19
     - dm_cfo had no OFDM scale, and scaled to 4 us it wrapped at about 124 kHz.
     - minor
     - The interface defines the unit and range of dm_cfo in each mode.
     - dsss_pos, dsss_neg, ofdm_pos, ofdm_neg
   * - R20
     - No cell meets the 0.04 ns transition limit that the SRAM views put on address and mask pins.
     - minor
     - Those pins are listed as macro pins held to the SDC's limit, with the reason.
     - signoff-1 electrical check (open: the listed pins are judged against the SDC's 0.75 ns, and 7 address pins still exceed it at ss, by up to 0.19 ns)

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Carrier loss seen on the live stream ended the hand-off while a lagging reader still had part of the packet to deliver.
     - serious
     - The history index at which the first low window began is recorded, and the hand-off ends when the active reader reaches it.
     - stall, back_to_back
   * - S2
     - Freezing the loop also dropped its clock-rate correction, so long DSSS payloads drifted off the chip.
     - serious
     - The freeze stops detector updates and the proportional term only, and the held integral term is added once per symbol until the hand-off ends. The rate held from 96 symbols was still too noisy at low SNR (1.31 chips of drift over 1,500 symbols at 12 dB and 50 ppm in the drift study), so a frozen loop now keeps tracking every symbol that passes a Barker gate on its early plus late power, two symbols in a row, and holds only on the others. A 1 Mb/s payload stays within 0.063 chip in the drift study. A CCK payload still runs on the held rate (worst 1.0 chip), which stays open item 5 of the specification.
     - dsss_drift (bench runner: a 1 Mb/s packet within 0.1 chip and a CCK packet on the held rate; not yet among the twelve sign-off runs), ppm, the drift study
   * - S3
     - The AGC's windows suited only 1 us Barker symbols. OFDM fine windows never completed, and DSSS tracking stepped the gain inside CCK symbols.
     - serious
     - 32-sample windows in the OFDM fine state. The DSSS gain is held from the start of the hand-off to its end.
     - agc_low, dsss_pos, dsss_neg, AGC latency assertion
   * - S4
     - A core reset during an AHB access to core logic could leave the toggle handshake with unequal parity on its two sides and hang the bus.
     - serious
     - Either reset clears both sides of each handshake. Core-domain accesses during a core reset end with ERROR.
     - resets
   * - S5
     - NUM_HYP = 2 has no middle hypothesis, and the loop then takes more than 15 cycles.
     - serious
     - NUM_HYP = 2 was chosen by the cell count, and the quarter-chip re-centring is built (C1).
     - loop latency assertion, dsss_pos, dsss_neg, ppm, back_to_back
   * - S6
     - rst_adc_n cleared clk_core flops asynchronously while the logic they feed kept running.
     - serious
     - rst_adc_n reaches clk_core only through a synchronizer, as a synchronous clear of the FIFO read side, which also ends the hand-off and restarts the search. The FIFO write pointer is reset only by rst_core_n, so it never jumps.
     - resets, signoff-1 crossings check (pass)

Changes after the first synthesis
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The cell count chose NUM_HYP = 2 (67,276 cells in run synth-2 against 71,702 at 3 in synth-1). Two hypotheses have no middle one, so the early and late neighbours of the on-time phase fall in two chips and the loop passes 15 cycles.
     - serious
     - Hypotheses at 0 and 1/2 chip in the search. At lock the NCO is re-centred so that hypothesis 0 sits a quarter chip before the on-time point and hypothesis 1 a quarter chip after it, both in one chip and in the first two Farrow slots. A third Farrow slot interpolates the on-time chip for the hand-off. The CFO product uses the sum of the early and late correlations at the peak lag. 13 cycles on every iteration.
     - loop latency assertion on every iteration, dsss_pos, dsss_neg, ppm, back_to_back
   * - C2
     - With the early-late powers normalized to a fixed reference gain, the loop gain followed the antenna power. The detector slope measured 1,800 at gain word 40, 123 at 64, 3 at 96 and 0.18 at 120, so the loop held over only about 17 dB. Found on a scratch bench of the DSSS loop (not kept) and in the reference model.
     - serious
     - The powers are normalized relative to the gain word at lock, by 2^((g_lock - g)/6). The slope then measures 2.75 at gain words 40, 96 and 120, against a design value of 3.
     - dsss_pos, dsss_neg, ppm, the reference model's el_normalize study
   * - C3
     - In the reference model a one-code dither of the AGC changed the gain in every window. Each change restarted the OFDM plateau count, so OFDM was never detected.
     - serious
     - Steps of round(e * 193/256) in the coarse state and round(e * 193/512) in fine and tracking. Steps of 2 codes or less are dropped.
     - ofdm_pos, ofdm_neg, agc_low, AGC latency assertion
   * - C4
     - A first DSSS boundary found on noise moved the AGC to fine steps before the OFDM short training arrived, so the gain had not settled for the plateau search.
     - serious
     - A DSSS boundary moves the AGC to fine only after two metrics in a row above DSSS_THRESH, and only once a window has left the gain unchanged. DSSS detection needs four consecutive metrics above the threshold.
     - agc_low, ofdm_pos, ofdm_neg, back_to_back
   * - C5
     - Timed from the port, the crossing of hresetn into the core-side reset synchronizer included the 13 ns AHB input budget and could never meet its 12.5 ns bound (-2.13 ns in run place-3).
     - serious
     - hresetn reaches the synchronizer through an hclk register (host_alive). Nothing changes at the port.
     - placement run after place-3, resets, ahb, signoff-1 crossings check (pass)
   * - C6
     - In test mode the core-side reset synchronizer passed host_alive, itself a scan flop, straight to the core half of the register handshakes. Every 0 shifted through host_alive cleared those flops, which broke scan chains 4 and 7 in the shift simulation of the stitched netlist.
     - serious
     - In test mode the synchronizer takes the hresetn pin, which the tester holds, so no scan flop drives an asynchronous reset. The functional path is unchanged.
     - scan shift simulation (``make scan-shift``), resets, ahb
   * - C7
     - The first routed design's clock trunk drove each spine from one clkbuf_16 over about 2.3 mm of unrepeated wire, and its spines also fed register clock pins, so the global router laid them partly on met1 and met2. Routed, it gave 4.715 ns of insertion, 1.360 ns of skew, 1,004 ps of clock pin slew at tt, both skew groups off their plan and 0.413 ns of capture lag (signoff-1 and its clock report).
     - serious
     - A forked trunk with one clkbuf_16 for each leg of each fork and four stages from the mux to every tap, behind three root buffers; groups and gates fed from the root or the nearest half point over repeated lines; met3 and met4 at twice the width and spacing; every macro on the ungated clock with a branch of its own; a gate for each OFDM unit; read-capture registers placed beside their macro pins.
     - clock report on cts-7 (met the groups and capture lag), on signoff-3's database (insertion 3.85 ns, skew 0.90 ns, groups and capture lag missed on single history leaves) on release-b's (insertion 4.24 ns and skew 1.22 ns on the OFDM search gate's branch, both groups late, capture lag met) and on release-c's after C20 to C26 (insertion 3.43 ns and skew 0.47 ns, met; both groups about 0.2 ns late at ss, open), signoff clocks check
   * - C8
     - Every repair in the flow used the functional constraints, so signoff-1 found shift-mode hold at -1.405 ns and hresetn removal at -0.836 ns, on paths that cross domains in functional mode and share scan_clk in shift.
     - serious
     - The flow repairs against one set of constraints that holds both modes (acq_flow.sdc); adc_clk and hclk are brought to clk_core's scan_clk arrival by delay stages on the scan inputs of their muxes. hclk stays late in shift mode, see D5.
     - signoff-3: hold and removal met at ss, tt and ff in both modes
   * - C9
     - Placement timed every wire at the mean of met2 and met3, while the router laid a third of the wire on met1 and detoured the nets that cross the row: setup fell by 3 to 4 ns from the clock tree to global route.
     - serious
     - A wire estimate fitted to route-2's extraction, horizontal and vertical apart, at placement and the clock tree, and repair of every net over 600 um at placement.
     - runs/correlation.rst; placed -0.204 ns (cts-9) against global-routed -0.523 ns (groute-12)
   * - C10
     - The centred row left about a sixth of the core unused and put all horizontal traffic in the two bands, with every 60 um channel at 70 to 100% of its vertical tracks.
     - serious
     - The row spans the core from 150 um to 50 um from its ends, with five channels of 232.48 um that hold logic; 20 um soft blockages along the macro faces only.
     - groute-6 against groute-7 and groute-12 (runs/floorplan.rst); bands of equal height after groute-8 failed
   * - C11
     - Slew and capacitance were repaired before the antenna diodes went in: 737 pins over 0.75 ns and 9 over capacitance in signoff-1.
     - serious
     - Electrical repair in the routed ECO on the sign-off command's own extraction, after the antenna rounds.
     - signoff-3 electrical check: 394 pins over at ss, one SRAM output over capacitance; release-b with C18 and C19: 85 pins, the same SRAM output; release-c: 111 pins, 67 on the skew groups' lines, and another SRAM output by 0.6 fF; open
   * - C12
     - The routed ECO released the wires of every neighbour within 5 um of a changed cell (2,362 nets in eco-1) and lost setup on them, so it was kept out of the chain.
     - serious
     - Only the nets whose pins changed or moved lose their wires; nets the router reports without pin access are released in further rounds. The ECO is in the chain to the GDS.
     - eco-2 to eco-6 (runs/eco.rst, runs/closure.rst), signoff-3
   * - C13
     - Paths from static configuration and through the core read mux crossed the strip twice in one cycle (-1.414 ns on engine_target to rd_word_c in eco-1).
     - minor
     - A copy of the thresholds and limits in the arbiter, a word register per memory source before the read select, registered count pulses. Memory reads take one more core cycle.
     - runs/span.rst, the ahb run's ordering checks, acq_regs assertions
   * - C14
     - The held DSSS rate after the loop froze left up to 1.11 chips of drift over 1,500 symbols at 12 dB and 50 ppm, against the specification's 0.1 chip, and the dsss_drift case did not run in the bench.
     - serious
     - After the freeze the loop keeps tracking every symbol that passes a Barker power gate (two in a row at 3/4 of the reference). The drift study chose it (48 seeds: median 0.041, worst 0.063 chip at 1 Mb/s). CCK payloads stay on the held rate and remain open.
     - drift study (model/drift_study.py), dsss_drift case in the ppm run (0.046 chip)
   * - C15
     - The specification's status and this table still spoke of a next milestone and marked runs that had since been made as next.
     - minor
     - Each row names the run that covers it and its result.
     - this table, the specification's open items
   * - C16
     - In run route-4 the detailed router left 15 clock trunk nets, all with the rule of twice the width and spacing, open at antenna diodes that it had added, and broke met3 and met4 minimum area on them, while its own check reported no violation. Sign-off's routing and LVS checks found the opens (signoff-2), and the extraction could not annotate those nets.
     - serious
     - The main route lays the trunk with the rule, and the routed ECO destroys the trunk's wires and routes its nets again with the rule, from no wires (C42). Up to release-j the ECO took the rule off instead, which slowed the trunk by up to 0.15 ns.
     - signoff-3 routing, lvs and parasitics checks; release-k (signoff-20): routing, lvs and parasitics pass with the trunk on the rule
   * - C17
     - The flow's constraints kept the scan inputs (SCD) out of the functional clocks on the reasoning that functional mode holds scan_en at 0, but sign-off's functional mode times them, and a lockup latch's path into a history capture register's scan input missed setup by 1.477 ns (signoff-2).
     - serious
     - A lockup latch ahead of a read-capture register stands beside that register, so the chain hop's wire (about 3.5 mm here) lies on the full-cycle path into the latch, not on the half cycle after it. The flow times the scan inputs under the functional clocks, except the paths through the lockup latches, which with scan_en free are timed as borrowing (-1.75 ns in the flow's constraints, +3.0 ns in the functional ones, on cts-11).
     - release-b (signoff-5): setup met at ss, tt and ff in both modes (+0.188 ns at ss); the latch paths are timed by sign-off's functional mode. Closed
   * - C18
     - Leaves of a skew group held up to 16 registers wherever they lay, so one reached from a history macro's south face to its north face through a channel (20 x 443 um, 11 antenna diodes), and an hclk leaf reached 656 um along the row: 782 ps of clock pin slew at tt, 1.21 ns at ss and 0.709 ns of capture lag on ``u_history.dout0[20]`` (signoff-3).
     - serious
     - The leaves of the skew groups are bounded to 250 um of span, those of adc_clk and hclk to 200 um; a macro whose clock pins lie on opposite corners gets a leaf for each. The gates' leaves stay unbounded, since a bound there put the DSSS loop gate's branch 0.35 ns later than any other (cts-10, cts-11).
     - cts-12 on placement parasitics (capture lag 0.102 ns); release-b, extracted: capture lag 0.094 ns at ss and 0.026 ns at ff (met), clock pin slew 782 to 329 ps at tt (474 pins still over, on the gates' and the tree builder's leaves, which carried no bound), and 192 ps on 89 pins in release-c after C20 (open). The bounded leaves put more leaf inputs on each group's line: 17 on the far history bank's, whose net reached 1.23 ns of slew at ss
   * - C19
     - Nets between placement repeaters on opposite faces of a macro were routed round it through the nearest channel (``net46365``: 440 um apart, 319 fF and 1,536 ohm extracted, 20 antenna diodes), and made most of signoff-3's 394 slew misses at ss; the routed ECO's segmenting by driver-to-load distance put its new buffers on the same two faces.
     - serious
     - The routed ECO gives each net across the row with more than 0.45 ns of extracted slew a buffer at both mouths of the nearest channel, before its other repairs; eco-7 on route-4 did so for 59 nets and brought the slew misses at ss from 394 to 190 pins, the rest on clock leaves (C18).
     - eco-7 on route-4; release-b (signoff-5): 85 pins over at ss, 55 of them on clock nets (open)
   * - C20
     - The clock gates' sinks lie along most of the strip (the DSSS loop gate's 1,239 registers over 2.5 mm, the OFDM search gate's 206 over 2.4 mm), so one gate at their centroid left leaves and branch wires of up to 1.3 mm: the search gate's branch set release-b's insertion (4.235 ns) and skew (1.221 ns), with 1.26 ns of slew at its leaves' inputs.
     - serious
     - Each gate's sinks are split by band and halved until no part spans more than 900 um, and every part past the first gets a copy of the gate with the same enable and test enable (38 copies of 8 gates), placed and fed like any gate. Gate leaves are bounded to 300 um, and a gate drives its leaves itself only where there are at most five within 300 um. The sign-off command's equivalence check proves gates as enables.
     - cts-16 to cts-21 and groute-15 to groute-19 (runs/clock.rst); release-c (signoff-7's database, extracted): insertion 3.432 ns and skew 0.467 ns at ss, met
   * - C21
     - A macro's two clock pins lie on opposite corners, but the leaves were clustered by instance centre, so both pins looked like one point and one buffer beside the macro's middle drove both corners over 0.9 to 1.8 mm of routed wire (release-b's database). C18's leaf per pin had not been built. The far history bank came 1.3 ns behind its plan.
     - serious
     - Loads are clustered by pin position, so each clock pin has its own leaf buffer beside it, and each pin is brought to its registers' mean on its own. history_early is fed from the root, which cts-13 had shown meets the group; with the pin leaves the near bank's capture lag is met as well.
     - cts-16, cts-21, groute-19 (history_early 2.008 to 2.367 ns against 2.128 to 3.308 ns in groute-14); release-c: history_early 2.086 to 2.455 ns at ss, 0.2 ns late on the far bank's line (open), met at ff; capture lag 0.098 ns
   * - C22
     - The global router ran nets along met1 in the 10.9 um between the die's edge and the core, where no cell stands: the scan clock's line for 1.3 mm and the OFDM search gate's branch, although non-leaf clock nets are given met3 and met4, and 9.0 mm of signal wire (global route of release-b's tree).
     - minor
     - met1 is blocked in the south and north die margins before global route; the ports use met2 and met3.
     - groute-15 and later: no wire on met1 in the margins
   * - C23
     - The tree builder put a root buffer beside each tap that drives nothing else (0.28 ns at ss on the latest branches), hung a register on a first-level net beside the leaf buffers (0.25 ns before its tap, as in cts-7), and the delay stage in front of a tap could be a clkbuf_8 that drove the whole tap tree (0.46 ns of slew).
     - minor
     - The root buffer is merged into its tap; such a register gets a leaf buffer of its own; a stage in front of a whole net is a clkbuf_16.
     - cts-18 to cts-21: skew 0.852 to 0.436 ns at ss on global-route parasitics; release-c: skew 0.467 ns at ss, extracted
   * - C24
     - The routed ECO's segmenting left a net driven by an SRAM output as it was, so one output stayed over its capacitance (36.8 fF against 27.6 fF in signoff-5).
     - minor
     - The loads more than 50 um from such an output go behind a buffer at the pin (eco-8, now in the chain).
     - eco-8 on route-4; release-c: signoff-5's pin is under its limit; another SRAM output, ``u_history.u_bank1.u_macro/dout1[27]``, came 0.6 fF over once the ECO routed again, where its estimate had been under (open)
   * - C25
     - In shift mode hclk's flops came last, behind the scan_clk line and an hclk tree of 2.70 ns at ss: the clock mux drove 0.39 pF of wire to a root buffer in the middle of the sinks (0.89 ns) and that root drove 21 leaves (1.05 ns). Shift-mode insertion 4.35 ns and skew 1.20 ns on global-route parasitics (groute-19); 4.27 and 1.24 ns in release-b.
     - serious
     - A root buffer beside the mux drives a line to the middle of the sinks, where branch buffers drive up to five leaves each.
     - cts-23, groute-21 (shift mode 3.84 and 0.69 ns on global-route parasitics); release-c: hclk 1.84 ns at ss; shift mode 3.646 ns and 0.634 ns at ss (open)
   * - C26
     - Each chain's first and last flops are port registers (scan_in, scan_out), which the sign-off command holds within 0.5 ns of the mean clock arrival, and the stitching let chains start and end on read-capture registers, which the skew schedule puts 0.6 or 1.2 ns before the mean. release-b's port skew passed by 3 ps (``u_dsss.gen_hyp[0].u_corr.dout0[0]``, 0.497 ns) only because its profile group came late.
     - serious
     - Chains neither start nor end on a capture register, as on a synchronizer stage; a boundary moves by up to 100 flops to avoid one.
     - scan stage on place-13 (no chain end on a capture register; three ends moved); release-c (signoff-7): port-register skew 0.193 ns at ss, 0.390 ns in shift
   * - C27
     - Each skew group's line ended in up to 21 leaf buffers round both faces of its macro, so its last stage carried about 0.6 pF: 0.9 to 1.0 ns of slew at ss on 67 clock pins (release-c, the bulk of the electrical check's slew misses), 0.7 to 1.05 ns in that one stage, and both groups up to 0.55 ns after their plans at global route (groute-22), 0.2 ns at ss once extracted.
     - serious
     - The groups' line drivers hang on a copy of the clock mux beside it (same inputs and select), one stage ahead of the root buffers; each line ends in fork buffers beside its last stage, each for up to five leaves within 400 um. On the mux itself the six drivers slowed every sink by 0.11 ns (groute-25, groute-26); forks at the middle of their leaves left the wire on the line's last stage (groute-23).
     - cts-25 to cts-34 and groute-23 to groute-31 (runs/clock.rst); release-d (signoff-8's database, extracted): no clock net over the slew limit at ss (67 pins in release-c), insertion 3.475 ns and skew 0.360 ns (met); profile_early 2.474 to 2.959 ns and history_early 1.955 to 2.658 ns at ss, both still late (met at ff), and the capture lag missed at 0.268 ns on history bank 1's far-face forks (open); the mux copy broke the port rule (C31). At global route only: delay stages set on global-route parasitics met profile_early (cts-38), and a line for each face of the row brought history_early to 1.947 to 2.368 ns and the capture lag to 0.237 ns (cts-39)
   * - C28
     - 89 register clock pins over 150 ps at tt in release-c: a first-level net of the tree builder's that drove 11 registers over 505 um (192 ps), a leaf of 30 registers, and two clkbuf_8 adc_clk leaves of 24.
     - minor
     - Tree builder leaves of more than 24 registers or 250 um are split by position under clkbuf_16 of their own on the same input net; adc_clk and hclk leaves are clkbuf_16.
     - groute-23 and later: register clock pins over 150 ps at tt on global-route parasitics 328 (groute-22) to none (groute-30); release-d (signoff-8): 121 ps at tt, no pin over (met)
   * - C29
     - With hclk's mux beside its pin on the west edge, scan_clk ran 2.3 mm to it and hclk 1.4 mm back to its sinks, so in shift mode the hclk registers set the insertion (3.646 ns at ss in release-c, 3.73 ns at global route in groute-24), and one branch buffer at the middle of the sinks drove the port registers' leaves 750 um away together with three leaves beside it (hclk spread 0.385 ns).
     - serious
     - A root buffer at the pin drives a line to the middle of the sinks, where the mux and one buffer beside it drive branch buffers at the middle of their leaves; the scan_clk delay stages bring hclk to 0.3 ns short of clk_core's scan_clk mean, since at global route hclk came 0.35 ns after its placement estimate.
     - groute-24 (hclk spread 0.176 ns), groute-27 (shift mode 3.552 ns and 0.367 ns), groute-30 (3.763 ns, before the lead), groute-31 (3.637 ns, adc_clk then last, so it got the lead too); release-d: shift mode 3.526 ns (open, on clk_core's own flops) and 0.467 ns (met), hclk spread 0.157 ns
   * - C30
     - The routed ECO buffered an SRAM output only where its estimate was over the capacitance limit, and segmented only nets over the slew limit, so one output came out of the ECO route at 28.2 fF against 27.56 fF, and 44 signal and diode pins at 0.75 to 0.92 ns (release-c).
     - minor
     - Every SRAM output over 15 fF at ss (seven in release-c's routed database) gets its far loads behind a buffer at the pin. Segmenting nets of 200 um and more from 0.65 ns instead of 0.75 ns was tried and dropped: it cut 102 nets and left the same pins over (46 against 44), mostly on nets between repeaters on opposite faces of a macro, which stay open.
     - eco-12 and eco-13 on release-c's routed database, with the sign-off command's electrical check on eco-13 (nothing under the capacitance row; slew as before); release-d (signoff-8): no capacitance miss (met), 49 signal and diode pins over the slew limit at ss (open)
   * - C31
     - The skew groups' feed (C27) is a copy of the clk_core clock mux with the same inputs, so the clk_core port drives two cells, and the sign-off command's electrical check fails its rule of a buffer or pad at each port that switches (signoff-8, release-d), outside the pending list.
     - serious
     - The mux copy goes. The four history lines (two banks, one line for each face of the row) hang on the clock mux itself, which costs the other sinks about 0.06 ns, and the profile lines on a clkbuf_8 beside the mux (the group feed). A clock buffer at the pin ahead of both muxes had cost every clk_core sink a stage (cts-36, groute-33), and every line on the feed put the groups 0.3 ns later (cts-40).
     - cts-40, cts-41 (history_early 1.835 to 2.219 ns at ss, met, on groute-39's guides; profile_early up to 2.919 ns); release-e (signoff-9): the port rule passes; history_early 1.898 to 2.256 ns and profile_early 2.340 to 3.283 ns at ss on its final database (own extraction), both met at ff
   * - C32
     - South tap 3 drove 411 registers through the tree builder's two levels and set the latest branch before any delay stage, 3.403 ns against 3.26 to 3.29 ns for the next taps (cts-39), and with it the mean target and the insertion.
     - minor
     - A section of more than 220 registers is halved by position under two taps at the middle of their halves, on the same quarter net.
     - cts-40: taps 3.04 to 3.29 ns, latest branch 3.267 ns before padding; release-e: the taps were not the latest branches; insertion set by the branch net of C35; release-h: insertion 3.487 ns at ss, set by a gate branch, not a tap (met)
   * - C33
     - A delay stage is 0.3 ns or more at ss, and each macro pin was padded to 0.05 ns before the mean of its registers, so its latest register could trail it by more than 0.2 ns: 0.237 ns at global route (cts-39), 0.268 ns extracted in release-d.
     - minor
     - Each macro pin is padded to 0.12 ns before its latest register where that is later, and a buffer that drives one pin alone may go down to clkbuf_8 or clkbuf_4 where the latest register still trails it by more than 0.15 ns.
     - cts-41 (groute-39): capture lag 0.177 ns at ss on the guides; release-e: capture lag 0.195 ns at ss and 0.083 ns at ff, met (0.268 ns in release-d)
   * - C34
     - The routed ECO took the routed database from 1,014 pins over the slew limit at ss to 49, but its own route moved the nets it cut and their neighbours, and those 49 stayed (signoff-8).
     - minor
     - A second ECO round works from the sign-off command's extraction of the first round's database; in it the drivers of nets from 0.70 ns to the limit go one size up. Holding the round to 0.72 ns instead made new segments that came out over (eco-16).
     - eco-15 (7 pins), eco-17 (none) on release-d's database with the sign-off command's electrical check; release-e (signoff-9): the second round ran in the chain (46 drivers up), but that run's global route had sent nets round the congested south band by the root: 24 pins over at ss, among them two output ports (dm_q[4] at 2.50 ns) and the clock nets of C35, and four SRAM outputs over their capacitance limit (up to 64.6 fF), against none in eco-17; release-f (signoff-10) and release-h (signoff-12): no pin over the slew or capacitance limit at any corner (met)
   * - C35
     - The global route stage's antenna repair can leave the router with no routes (EST-0005, cts-37 and cts-41), and a global route in the same session then timed nets whose routes missed moved pins (-4.8 ns, EST-0026). Separately, the router sent one gated branch net up to the north band and back (0.68 pF, insertion 3.97 to 4.04 ns, groute-36 and groute-39), and routing it again alone took the same way.
     - serious
     - The stage writes the database and routes it again in a session of its own (-0.667 ns, groute-42). The routed ECO routes again every clock net whose guides reach more than 100 um beyond its pins, after the trunk nets have given up their wider wires. The group and gate lines lose the trunk's rule of twice the width and spacing, which had filled the south band's met3 round the root (62 rounds to clear overflow, against 13 with the lines at the default width).
     - groute-42; cts-42 (groute-43): the branch net straight, insertion 3.423 ns at global route, no stop after the antenna repair; release-e (the flow before the lines lost the rule): the second session ran; the branch net went round again, and the ECO's routes took it the same way: insertion 4.057 ns, skew 1.002 ns, port-register skew 0.614 ns at ss; release-f and release-h, with the lines at the default width: no net sent round, insertion 3.491 and 3.487 ns, port-register skew 0.325 and 0.181 ns at ss (met)
   * - C36
     - With the lines at the default width (cts-42, global route), profile_early still reached 2.932 ns against 2.600 +- 0.25 at ss: all eight profile line drivers (60 fF of input pins) hung on one clkbuf_8, a stage of 0.42 ns, and a line that changed band took the channel nearest its target even where that lay beyond the target, so the far history bank's north line ran 660 um further than through the channel beside the root and the middle profiles' north lines about 580 um further. With both fixed (cts-43), the four tap parts of 183 to 206 registers, which the tree builder gave two levels, set the insertion at 3.486 ns and shift-mode insertion at 3.547 ns.
     - serious
     - The profile lines hang on a clkbuf_16 for each face of the row beside the mux; a line crosses the row in the channel that makes it shortest, the one nearest its target among equals; a section of more than 150 registers is split into parts of 150 or fewer.
     - cts-43 (groute-45): profile_early 2.479 to 2.847 ns, history_early 1.895 to 2.051 ns (both met), insertion 3.486 ns, shift-mode 3.547 ns (missed); cts-44 (groute-46): every own clock target met at global route (insertion 3.348 ns, skew 0.293 ns, shift 3.409 / 0.295 ns, profile_early 2.478 to 2.822 ns, history_early 1.873 to 2.053 ns, capture lag 0.073 ns); release-g: insertion 3.405 ns and shift-mode 3.460 ns (met), history_early met, profile_early from 2.307 ns (C37); release-h: every functional target met, shift-mode insertion 3.542 ns and skew 0.654 ns at ss (missed, on the pending list)
   * - C37
     - The clock tree stage sets each group line's delay stages on its own global routes, and routed the two end profiles' south lines came out 0.15 to 0.19 ns earlier: profile_early started at 2.307 ns against 2.350 at ss in release-g (2.478 ns at global route in groute-46), while the other lines moved by -0.05 to +0.16 ns.
     - serious
     - The routed ECO measures each group buffer's sinks on the sign-off command's extraction and puts clkbuf_8 stages ahead of the largest cone whose sinks all arrive more than 0.05 ns short of the window, while its latest sink stays 0.05 ns inside at ss and ff and no read-capture register in it trails its macro's clock pin by more than 0.17 ns.
     - trial on release-g's route.odb with the sign-off command's extraction: one clkbuf_8 ahead of each end profile's south line driver, profile_early 2.425 to 2.727 ns at ss, capture lag 0.092 ns; in the ECO of release-g's routed database (eco-24, eco-25): profile_early 2.409 to 2.772 ns at ss, 0.911 to 1.042 ns at ff, capture lag 0.092 ns, insertion 3.396 ns, skew 0.485 ns (clock report, no failure); release-h (eco-26): one clkbuf_8 ahead of each end profile's south line, profile_early 2.465 to 2.782 ns at ss and 0.922 to 1.050 ns at ff on the final database, capture lag 0.092 ns (met)
   * - C38
     - Both scan_clk lines hung on the port buffer's own net, which then carried about 1.9 mm of wire to the hclk mux in a channel of the row and the adc_clk mux at the north edge: 0.909 and 0.809 ns of slew at ss at the first delay stages beside the muxes, which the sign-off command's electrical check fails (signoff-11, release-g). The repeater rule of 1,500 um for each clkbuf_16 holds for one line on a net.
     - serious
     - Each scan_clk line gets a clkbuf_16 of its own beside the port buffer, which keeps one cell on the port.
     - release-h (signoff-12): electrical passes, no pin over the slew limit at any corner in either mode
   * - C39
     - The clock report puts a lockup latch in the group of the register that launches into it, tracing back through buffers only. In release-g hold repair put a dlygate4sd3 between a profile capture register and its latch, which the clock tree stage had hung on the profile line, so the report counted the latch among the unscheduled flops and read 0.729 ns of skew against 0.6 (0.495 ns with the latch in its group). Read-capture registers are traced the same way.
     - minor
     - The report traces latches and capture registers through the delay cells that hold repair uses (dlygate, clkdlybuf, dlymetal) as through buffers.
     - release-g's database read again: skew 0.495 ns, 227 profile_early members, 325 capture registers as before; release-h: skew 0.459 ns at ss, 227 profile_early members
   * - C40
     - clock_ahb_local drives the twelve hclk branch buffers on one net, which reached from x = 89 um to 1,808 um once the register file's reset mend moved the AHB port registers' branch 1,340 um west of it: 13 pins at up to 1.049 ns of slew at ss (signoff-14, release-i). The routed ECO's slew repair passes over clock nets.
     - serious
     - The clock tree stage groups the hclk branch buffers by position, up to four within 400 um, and feeds each group from a driver beside the local buffer over a line repeated every 800 um; a feed that needs a repeater hangs on the mux output. The schedule rounds pad every feed to the latest one. The routed ECO still puts a clkbuf_16 ahead of the far loads of any clock net over the slew limit (flow/eco_clock_slew.tcl).
     - release-i's second pass (signoff-15): no pin over the slew limit, but the ECO's repeaters spread hclk over 0.890 ns at ss; cts-48 (groute-51): hclk skew 0.204 ns at global route; release-j (signoff-18): no clock pin over the slew limit, the ECO added no clock repeater, hclk 2.566 to 2.709 ns at ss (skew 0.143 ns, met) and hclk port-register skew 0.110 ns (0.705 ns in release-i)
   * - C41
     - The second ECO round's repair_design put a buf_4 on a net across the macro row, and that round's route took the new segment round through a channel 300 um away: 0.881 ns of slew at ss on wire47501/A, which the sign-off command's electrical check fails (signoff-17, release-j's first pass). No round followed to repair it.
     - serious
     - A third ECO round (eco3) repairs from the sign-off command's extraction of the second round's database, with the second round's rules; the final stage reads its database.
     - release-j (eco-34): the net buffered at both mouths of its channel, 7 cells changed and 25 nets routed again; signoff-18: no pin over the slew limit at any corner in either mode (worst 0.617 ns at ss)
   * - C42
     - South tap 3 held 480 registers in release-j, split into four parts of 120, under 16 tree builder leaves each, and those parts set clk_core's insertion at 3.505 ns at ss against 3.5 on the final database (3.560 ns in shift mode). On release-j's route.odb the same branch came at 3.273 ns and the insertion at 3.321 ns (the sign-off command's extraction of each): the first ECO round took the trunk's rule of twice the width and spacing off and routed the trunk again at the default width, which took the quarter net's wire to the tap parts from 0.047 to 0.200 ns.
     - serious
     - The routed ECO keeps the trunk's rule and routes the trunk nets again with it, from no wires (flow/eco.tcl). With the rule and the wires both kept, the round's detailed route left 19 trunk and tap nets open whose pins had not changed (eco-35).
     - eco-36 on release-j's route.odb: no open net, insertion 3.315 ns at ss after the first round (3.505 ns before); release-k (signoff-20's database): clk_core 3.335 ns and skew 0.472 ns at ss, shift mode 3.391 / 0.492 ns, met
   * - C43
     - Each profile line hangs on the group feed of its face. Profile 0's north line, 2.5 mm from its driver, brought its branches to 2.68 to 2.99 ns before padding against a plan of 2.60 ns (cts-49), and its capture registers set profile_early's latest member at 2.866 ns at ss on release-j's final database, past the window's end at 2.85 ns.
     - serious
     - The clock tree stage moves a profile line whose latest branch is more than 0.125 ns after the plan on placement parasitics to the mux, a stage earlier, before the first global route; the routed ECO moves a line on a feed whose latest sink is less than 0.05 ns inside the window on the extraction, where its sinks stay 0.05 ns inside (flow/eco_groups.tcl).
     - cts-54 (groute-55): profile 0's north line moved, profile_early 2.509 to 2.837 ns at ss at global route; route-15: 2.416 to 2.739 ns on the extraction; release-k (signoff-20's database): profile_early 2.422 to 2.756 ns at ss and 0.909 to 1.040 ns at ff, met
   * - C44
     - With profile 0's north line on the mux (C43), the long training profile's capture registers lay on leaves from 2.416 to 2.663 ns at ss and its clk1 pin at 2.439 ns on release-k's route.odb: a capture lag of 0.224 ns against 0.2. The clock tree stage's trim had taken the pin's driver to clkbuf_4, and a smaller one gains nothing on a pin of 0.007 pF.
     - serious
     - The routed ECO puts clkbuf_2 stages ahead of a macro clock pin whose capture registers trail it by more than 0.17 ns at ss or ff, measured after each, while the pin stays 0.05 ns inside its group's window and not after its latest register (flow/eco_groups.tcl).
     - trial on route-15 with its extraction: one clkbuf_2, pin at 2.611 ns, lag 0.052 ns at ss and 0.031 ns at ff; release-k: one clkbuf_2 in the first ECO round (eco-39, pin 2.439 to 2.611 ns at ss); capture lag 0.080 ns at ss and 0.036 ns at ff on signoff-20's database, met

Review of the closure redesign
------------------------------

The clock trunk, the handling of both modes in the flow and the reworked floorplan were written into the specification and reviewed by a reviewer who had only the requirements and those sections. Its findings, each with the failing case it showed:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The OFDM profile macros behind a copy of the group gate reach about 2.81 to 2.97 ns at ss against profile_early's 2.6 +- 0.25 ns, and the copy drives more than the 120 fF the stage table assumed.
     - serious
     - Every profile macro is on the ungated clock, as the Barker and history macros are, with a branch of its own.
     - clock report on cts-7 (profile_early 2.624 to 2.804 ns against 2.738)
   * - D2
     - Read as written, a line was a driver plus a repeater, so the latest gated branch came to 3.55 ns at ss before routing.
     - serious
     - The driver is the line's first stage; the latest gated branch is 3.32 ns by the stage table, and the mux now drives three root buffers instead of every driver.
     - cts-7: latest branch 3.54 ns before padding
   * - D3
     - A macro's 32-bit port needs at least two leaves of capture registers, so a rule of one leaf for macro and registers cannot be built, and the 1 ns data drop comes from a typical view.
     - serious
     - The rule is a bound per register against its macro's clock pin (at most 0.2 ns later), checked by the clock report at ss and ff; all leaves of a macro hang on one net.
     - clock report: capture lag 0.116 ns ss, 0.041 ns ff on cts-7
   * - D4
     - With scan_en free, the flow also times the functional D paths under scan_clk, which is the capture cycle, and no sign-off mode checks it.
     - serious
     - Kept on purpose: a scan test needs capture hold. Its hold buffers count in the 8% budget. Stated in the specification.
     - area report (hold buffers)
   * - D5
     - The requirements hold insertion and skew in both modes, and hclk, fed over a 2.3 mm scan_clk line, arrives after clk_core in shift mode.
     - serious
     - hclk got a shallow tree. It still arrives up to 1 ns late in shift (cts-7: scan_clk insertion 4.47 ns, skew 1.66 ns at ss); open.
     - clock report in shift mode (``CLOCK_MODE=shift``); open item
   * - D6
     - The clock tree stage would time the NDR trunk with the signal estimate or with route-2's spine figure, which came from met1 and met2 legs.
     - minor
     - Clock nets are estimated on met3 and met4.
     - cts-5 (4.88 ns with route-2's spine figure), cts-7
   * - D7
     - The hresetn false path, read without its clock, would remove the only real check of hresetn into core flops.
     - minor
     - It is qualified to captures by clk_core; recovery and removal under scan_clk stay timed. Stated in the specification.
     - signoff shift-mode removal
   * - D8
     - The hold exposure next to the early groups was counted at ff only and without the shift-mode chain hops out of capture registers.
     - minor
     - The specification counts ss, ff and shift; the area report checks the budget.
     - area report
   * - D9
     - The ff plan used a ratio (0.386) that neither the text's figures nor the stage table (0.45) give.
     - minor
     - The ratio's source is stated (the first tree on this floorplan), and each corner's published value comes from the tree built.
     - clock report at ff
   * - D10
     - loop_late can add at most 0.3 ns under the insertion limit.
     - minor
     - loop_late is not needed (0); if it were, the launching registers would be advanced instead.
     - cts-7 slack report
   * - D11
     - A row flush with the east edge leaves the last macro's port 1 control pins facing the die edge with no room to reach them; the row's length was also misstated.
     - serious
     - The row ends 50 um from the east edge; channels 232.48 um; the table corrected.
     - floorplan check in CI (ci-4), groute-12
   * - D12
     - Placing each macro by its pins' tracks keeps a shared south edge only if the macros' pin offsets agree.
     - minor
     - The floorplan check holds the shared south edge.
     - floorplan check (pass on place-9)

Review of the interface page
----------------------------

:doc:`interface` was read by a reviewer who had only that page and the requirements and tried to write the testbench's checks from it. It could write about a third of them. Each gap was closed on the page from the RTL, measured from the ports where it matters, with two probe simulations (not kept) for the figures marked as measured there. Where the RTL's behaviour is questionable against the requirements, the page states it and the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Events were timed by internal cycles (a sample counted, a word written, a window ended), so no read-back value near a change and not the AGC's 8-cycle bound could be checked from the ports.
     - serious
     - Latencies from the adc_clk edge that takes a sample (history write, SAMPLE_COUNT, agc_gain) and the clk_core edge at which a core read takes its word, as ranges.
     - page only; ahb run (read values), AGC latency assertion
   * - I2
     - rst_adc_n ended a hand-off "at once" in one place and after three or four clk_core edges in another.
     - serious
     - One statement: dm_valid is 0 from the fourth clk_core edge after rst_adc_n falls.
     - resets run
   * - I3
     - The overflow point, the reader's rate during a hand-off, the longest memory read and the history bank mapping were not defined.
     - serious
     - Read and write indices defined, the end cycle on overflow, transfer rates per mode, bank mapping and the bound on port 1 waits.
     - overflow and stall runs; page only for the bounds
   * - I4
     - No bound from detection to the first dm_valid, and the ends of a hand-off (carrier loss with its drain, LENGTH, abort, rst_adc_n, and their combinations) were off by a cycle or ambiguous.
     - serious
     - Start bounds per mode and the exact end cycle for each cause and each combination. The RTL drops up to three OFDM outputs or two DSSS chips at a carrier-loss end, which the specification's "whole packet" did not say; stated as is.
     - back_to_back, stall, overflow runs; open: the dropped tail
   * - I5
     - Which configuration writes share one copy to the core, and when, was vague, and the first copy after a core reset was misstated.
     - serious
     - The exact rule for launching a copy and what it carries; 137.5 to 187.5 ns after a core reset.
     - ahb run (configuration ordering checks)
   * - I6
     - The AGC's gain could not be computed (log2 in Q5.3, zero power, window alignment, partial windows), and its states had no visible start and end.
     - serious
     - Exact log2 and step formulas, window rules, a row per state with the events that start and end it. The tracking state moves the gain while the loop tracks; stated as is.
     - agc_low, ofdm runs; open: whether tracking meets the requirements' freeze during timing acquisition
   * - I7
     - The metrics, the profile and history word layouts, the DSSS interpolation and dm_cfo's accuracy and sign were incomplete or defined elsewhere.
     - serious
     - Formulas with zero denominators and ties, every word layout, the interpolation formula and dm_cfo's range and sign on the page.
     - dsss and ofdm runs; page only for the layouts
   * - I8
     - Clearing ofdm_enable during or just before an OFDM hand-off, abort with no hand-off, and TRACK.symbols = 0 had no stated outcome.
     - serious
     - Stated on the page. A decided OFDM search runs to its hand-off whatever ofdm_enable, and an enable bit set during a search starts that group's own search. TRACK.symbols = 0 disables tracking, listed as a weakness.
     - dsss_pos and agc_low runs (enable bit set during a search); page only for the rest; open: TRACK.symbols = 0
   * - I9
     - STATUS in the first hclk cycles after hresetn, and an access to the core in the first cycle after rst_core_n, had no outcome measured from the ports.
     - serious
     - Windows from the port events. A core access in the first cycle after rst_core_n answers ERROR until STATUS.core_in_reset clears (87.5 to 125 ns), then OKAY.
     - resets run (first access after rst_core_n)
   * - I10
     - Minor gaps: wait-state ranges without the near-coincidence edge, references outside the page, unaligned and reserved-bit accesses, PACKETS counting, dm_mode in the gaps of a hand-off.
     - minor
     - Stated on the page.
     - ahb run; page only

Faults found at the ports of release 1.2
----------------------------------------

Six faults were found on release 1.2's RTL by driving the ports against the requirements and :doc:`interface`. Each was mended at its cause, and each has a test that fails on release 1.2's RTL and passes on the mended one. The mends went into one new layout (runs/release.rst, release-i). One more cause of P1 was found by the model study after release 1.3: a false first OFDM boundary on noise kept the AGC in its fine state until the next decision. Its test (agc_cut case) fails on release 1.3's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A strong OFDM packet after a quiet channel was lost. The window after a gain step still held about six samples taken at the old gain, so the coarse AGC overshot and settled after 4.7 us of the short training field, too late for the plateau. A strong short training field could also lift two DSSS metrics over the threshold and send the AGC into half steps before it had settled.
     - serious
     - The AGC is built for 150 ns of radio settling: every agc_gain change restarts the window, which counts only samples that leave the FIFO 19 cycles or more after the change. DSSS boundaries move the AGC to its fine state only after two DSSS metrics in a row above the threshold and only while the latest window left the gain unchanged. A clipped coarse window left a late 3-code correction, so only gain changes of 4 codes or more hold the OFDM metric, which a 3-code step moves by at most a factor of 2^(3/12). A fine state on OFDM boundaries returns to coarse at the first metric after the first boundary that is at or below OFDM_THRESH and not held.
     - agc_low run (agc_strong case, four packets at 28 to 40 dB through a 150 ns radio, and agc_cut case, a 40 dB packet after a first boundary on 1.9 us of short training at 4 dB); model study over 20 to 40 dB, 0 of 2,200 lost with 40 seeds with the ideal and the 150 ns radio (40 of 2,200 without the return to coarse, all on one noise seed). The agc_strong case no longer fails without the DSSS fine-state guard alone, since the hold rule moved its DSSS grid
   * - P2
     - With ofdm_enable cleared and set again during a search, or dsss_enable set during a search that began without it, that mode was never detected until the next restart. Clearing ofdm_enable between an OFDM decision and its hand-off left the engine waiting.
     - serious
     - Setting the bit of a stopped group starts that group's own search from the copy (OFDM after its 3.2 us clear), and a decided OFDM search runs on to its hand-off.
     - agc_low, dsss_pos and ofdm_pos runs
   * - P3
     - The DC removal rounded both shifts down and added about +2.5 LSB of DC, so noise of 2 to 4 LSB rms at full gain gave OFDM decisions.
     - serious
     - Both shifts round to nearest (128 and 512 added before the shifts).
     - agc_low run (quiet noise at 3 and 2 LSB rms, history mean and formula)
   * - P4
     - A DSSS carrier loss between the decision and the hand-off was missed, and the hand-off started after the carrier had gone. The loss check counted the AGC's tracking windows, which restart on every symbol boundary, so with boundaries under 40 samples apart no window completed.
     - serious
     - Carrier loss has 40-sample windows of its own, with their own power sum and log2, which run free from the mode decision in both modes.
     - dsss_pos run (a packet cut after 12 symbols, with TRACK.kp = 0, restarts the search with no hand-off); the default TRACK did not show the fault on release 1.2
   * - P5
     - A replay that started 1,024 or more samples behind the writer (long-training search ended at its limit) made priming reads that the history's lag assertion stopped, although the hand-off ends by overflow before any transfer.
     - minor
     - The decimator's reader makes no read while the lag is 1,024 or more. The assertion is unchanged.
     - overflow run (a packet with no long training field)
   * - P6
     - hresetn alone could give the running core a second abort, a spurious memory read or a sticky STATUS bit with no event, because flops of one reset took combinations of flops that another reset clears at any moment. The sample FIFO's write pointer took the ADC port's valid flop, which rst_adc_n cleared at once, in the same way.
     - serious
     - Every register is reset only by its own domain's reset, and the other side's reset reaches it through a synchronizer (link_idle for hresetn, a two-flop enable for rst_adc_n on the ADC side). rst_adc_n must now stay low for six adc_clk cycles.
     - make rdc (reset cone check of the block, skewed-reset simulation of acq_regs); ahb and resets runs
