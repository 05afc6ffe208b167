Design review
=============

The plan in :doc:`specification` was reviewed against the requirements before design work began. Each finding below comes with the case that failed, and the plan was changed for each of them without easing a requirement. Findings R1 to R20 are from the first review. S1 to S6 are from the review of the revised plan. C1 to C6 were found later, in the built design, by synthesis, the benches, the reference model, placement and the scan shift simulation, and each changed the architecture, so they are listed the same way.

The last column names the bench run, RTL assertion or flow run that covers each finding. Runs marked (next) belong to the next milestone, which brings the clock tree, routing and the full sign-off run. All others are in this milestone.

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
     - placement run, clock tree run (next)
   * - R4
     - The macro drops its read data about 1 ns after its next rising edge. With the macro 1.5 ns ahead of its capture register, the register took X, and STA does not see it.
     - serious
     - Capture registers on the macro's clock leaf, at most 0.2 ns behind its clock pin, advanced together with it.
     - skew schedule check at each corner (next), gate-level runs with the kit's macro model (next)
   * - R5
     - Advancing the far macros 1.5 ns pushed the mean latency to 3.3 ns or more and loop_late past the 3.5 ns insertion limit.
     - serious
     - Mean 2.7 ns, history -1.2 ns, profiles -0.6 ns, loop_late at most +0.5 ns, at ss.
     - clock tree run (next)
   * - R6
     - Buffer delay is about 2.6 times shorter at ff, so one planned value per group missed by up to 0.9 ns there.
     - serious
     - Planned latency derived from the built stages and published for ss and ff, each corner held to its value.
     - skew schedule table from the routed database (next)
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
     - sign-off timing of the ADC inputs at ss and ff (next)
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
     - global route run (next)
   * - R19
     - dm_cfo had no OFDM scale, and scaled to 4 us it wrapped at about 124 kHz.
     - minor
     - The interface defines the unit and range of dm_cfo in each mode.
     - dsss_pos, dsss_neg, ofdm_pos, ofdm_neg
   * - R20
     - No cell meets the 0.04 ns transition limit that the SRAM views put on address and mask pins.
     - minor
     - Those pins are listed as macro pins held to the SDC's limit, with the reason.
     - sign-off electrical check (next)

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
     - Partly fixed. The freeze stops detector updates and the proportional term only, and the held integral term is added once per symbol until the hand-off ends. This corrects the mean rate, but the rate estimated from 96 symbols is too noisy for long payloads at low SNR. Over 1,500 symbols at 12 dB and 50 ppm the drift reaches 1.11 chips on a scratch bench of the DSSS loop (not kept) and 1.36 chips in the reference model. Open item 5 of the specification, which also names the candidate fixes.
     - ppm (open)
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
     - resets, sign-off crossings check (next)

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
     - A DSSS boundary moves the AGC to fine only after a metric above DSSS_THRESH. DSSS detection needs four consecutive metrics above the threshold.
     - agc_low, ofdm_pos, ofdm_neg, back_to_back
   * - C5
     - Timed from the port, the crossing of hresetn into the core-side reset synchronizer included the 13 ns AHB input budget and could never meet its 12.5 ns bound (-2.13 ns in run place-3).
     - serious
     - hresetn reaches the synchronizer through an hclk register (host_alive). Nothing changes at the port.
     - placement run after place-3, resets, ahb, sign-off crossings check (next)
   * - C6
     - In test mode the core-side reset synchronizer passed host_alive, itself a scan flop, straight to the core half of the register handshakes. Every 0 shifted through host_alive cleared those flops, which broke scan chains 4 and 7 in the shift simulation of the stitched netlist.
     - serious
     - In test mode the synchronizer takes the hresetn pin, which the tester holds, so no scan flop drives an asynchronous reset. The functional path is unchanged.
     - scan shift simulation (``make scan-shift``), resets, ahb
