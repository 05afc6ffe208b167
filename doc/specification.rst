Portlandite-ACQ specification
=============================

Portlandite-ACQ is the acquisition engine of our 802.11b/g industrial WLAN chip. It watches the 40 MS/s I/Q stream from the radio's ADC, finds either an 802.11b preamble (DSSS, IEEE 802.11-2020 clause 16) or an 802.11a/g preamble (OFDM, clause 17), locks the sampling phase and the carrier offset, and hands aligned samples to the demodulator. While it searches it also drives the radio's gain. The chip carries one instance, placed in a long strip between the analog front-end and the demodulator.

The algorithms follow "Design of Low Sampling based Timing Synchronization for Wireless Baseband Application", chapter 3. We take from it the one-sample-per-chip acquisition over several sampling phases (section 3.2.1, where they are 120 degrees apart, while we use two, half a chip apart), tracking on correlator power normalized by the gain word (section 3.3.1), and gain changes held to symbol boundaries and suspended during timing acquisition (section 3.3.3).

Everything that can be seen at the ports and in the registers is specified in :doc:`interface`, and the boundaries between the RTL groups in :doc:`units`. This page covers how the block is built. :doc:`design_review` lists the faults found in this plan and how each is covered, and :doc:`integration` lists what the chip needs from us.

Level and kit
-------------

We harden one level, ``acq``, flat. A partition boundary would cut the timing loop and the SRAM read paths, and both are closed with scheduled clock skew, which needs the whole tree in one database. The kit is sky130hd with the sky130 OpenRAM macros. Setup is judged at ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95, and power and IR drop at tt_025C_1v80.

The SRAM macros have a typical Liberty view only. Every figure that depends on their timing or power is therefore an estimate, and their cells carry a 10% derate in place of the 5% OCV.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Contents
   * - clk_core
     - 12.5 ns
     - baseband PLL
     - everything not listed below
   * - adc_clk
     - 25 ns
     - forwarded by the radio with the ADC data
     - ADC port registers, write side of the sample FIFO
   * - hclk
     - 25 ns
     - SoC fabric
     - AHB-Lite slave, register file, its half of each crossing
   * - scan_clk
     - 40 ns
     - tester
     - all flops in shift mode

The three functional clocks are asynchronous to one another. There are no generated or divided clocks. The 40 MS/s and 20 MS/s work runs on clk_core with enables, and paths inside a domain are single-cycle paths.

There are two modes. In ``func`` test_mode and scan_en are 0. In ``shift`` both are 1, and one acq_clock_mux per domain replaces clk_core, adc_clk and hclk by scan_clk. Clock gates take their test enable from scan_en, so gated registers shift too.

Sign-off times each mode with its own constraints (acq_func.sdc and acq_shift.sdc). The flow's timing repair works against one set that holds both (acq_flow.sdc): the functional constraints with test_mode and scan_en left free and scan_clk added, physically exclusive with the functional clocks. Every clock mux then passes both clocks, so the repair sees the functional paths under their own clocks and every path, including the functional crossings, under scan_clk, where it is a same-clock path with a hold check. With scan_en free, the functional D paths are also timed under scan_clk. That is the capture cycle of a scan test (test_mode 1, scan_en 0), which sign-off doesn't time, but a scan test needs its hold, so the flow repairs it too, and its hold buffers count in the 8% budget. Scan inputs (SCD) are timed under the functional clocks too, since a scan flop's setup check on its scan input holds whatever scan_en is and sign-off's functional mode times it: runs signoff-2 and signoff-3 found a lockup latch's path into a history capture register's scan input at -1.477 and -0.872 ns, which the flow had kept out on the reasoning that functional mode holds scan_en at 0 (review item C17). A lockup latch ahead of a read-capture register now stands beside that register, so the half cycle after the latch carries no wire across the strip. Only the paths through the lockup latches stay out of the flow's constraints: with scan_en free the latch is timed as if it borrowed most of a half cycle, which showed those paths at -1.75 ns, while the functional constraints gave the same paths +3.0 ns and more (runs/release.rst).

Under scan_clk the three domains are one clock, and the requirements hold insertion (3.5 ns) and skew (0.6 ns among unscheduled flops) in both modes, but the domains' trees differ in depth. adc_clk and hclk each have a shallow tree (about 1.5 ns at ss for adc_clk beside its pin: the clock mux, a root buffer and one level of leaves; about 2.7 ns for hclk: a root buffer beside the pin drives a 1.4 mm line to the middle of its sinks, where the mux stands with one buffer; its branch buffers, at the middle of their leaves, are grouped by position, up to four within 400 um, and each group is fed from a driver beside that buffer over a line repeated every 800 um, a feed that needs a repeater hanging on the mux itself, and every feed is padded to the latest one, review items C25, C29 and C40), while clk_core's is about 3.2 ns deep. scan_clk reaches the hclk mux over a line of about 1.2 mm from the south edge, and the adc_clk mux over one of about 0.65 mm, each driven by a clkbuf_16 of its own beside the port buffer: with both lines on the port buffer's net, the first delay stages saw 0.91 and 0.81 ns of slew at ss (release-g, review item C38); with the mux beside the pin on the west edge it had run 2.3 mm to it, and hclk 1.4 mm back, and the hclk registers set the shift-mode insertion (3.65 ns at ss in release-c). The scan_clk inputs of the adc_clk and hclk muxes therefore get clock buffers as delay stages until each domain's mean scan_clk arrival is within one stage (about 0.2 ns at ss) of 0.3 ns before clk_core's, since at global route the hclk and adc_clk domains came 0.3 to 0.35 ns after their placement estimates in shift mode and clk_core's within 0.05 ns (runs groute-30 and groute-31). They sit on the scan_clk lines only, so functional timing doesn't see them. With hclk first built by the tree builder in three levels, its flops came up to 0.8 ns after clk_core's in shift mode, with 4.3 ns of insertion and 0.95 ns of skew (run cts-4). What crossings remain unbalanced get hold buffers from the flow's repair.

Resets
------

Each domain has a reset of its own, and what each reset alone does is specified in :doc:`interface`. rst_core_n is asserted asynchronously and released through acq_reset_sync in each domain that it clears. rst_adc_n resets no register and enters each domain through a two-flop synchronizer. hresetn is already released synchronously to hclk by the SoC, as AHB-Lite requires, so it drives the hclk domain directly and is timed as a recovery and removal path. A synchronizer there would lose a transfer in the first cycle after reset.

The core side of the register handshakes sees hresetn through an hclk register (link_idle) and a two-flop synchronizer in clk_core. Taken straight from the port, that crossing's 12.5 ns bound would also have to cover the port's 13 ns AHB input budget, which cannot be met (run place-3 showed -2.13 ns there). The register starts the crossing at an hclk edge and delays the core's view of the reset by one hclk cycle.

Three rules keep a reset in one domain from disturbing logic that is still running in another:

- The sample FIFO spans adc_clk and clk_core. In adc_clk, rst_adc_n only disables the ADC port's valid register, through a synchronizer whose first stage is the only register that sees it, so the write side stops at an adc_clk edge. The FIFO's write pointer and the port registers are reset only by rst_core_n, so the pointer never jumps under a running reader. rst_adc_n reaches clk_core only through a synchronizer and acts there as a synchronous clear of the FIFO read side, which also ends any hand-off and restarts the search.
- Each AHB access to core logic crosses with a toggle handshake. Either reset clears both sides of each handshake, so neither side waits for a toggle that the other has lost. While the core is in reset, an access to a core-domain register or memory ends with ERROR.
- No register of the register file is reset by the other domain's reset, because registers that keep running (the shadow, the abort pulse, the read engine, the sticky STATUS bits) would otherwise take a combination of registers that a reset clears at any moment against their clock, and a skew in the reset tree turns that into a runt pulse. The other side's reset arrives through a synchronizer instead (link_idle into clk_core, core_down into hclk) and clears that side's half of each handshake at a clock edge. A toggle that the reset clears on the far side can arrive one edge before that synchronizer, so the configuration load and each STATUS event are registered once more and checked again, and the core drops every handshake change while it sees link_idle. After its own reset the core waits to see link_idle set and clear, and the hclk side starts copies and reads only once link_idle is clear, so the core always sees the link open before a request.

In test mode the reset synchronizers are bypassed, and the tester drives the reset ports directly.

Units and size
--------------

The synthesized column is the logic cell count of run synth-2 (NUM_HYP = 2), for the units that we have broken out of that run.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Planned cells
     - Synthesized
   * - acq_adc_if, acq_sample_fifo
     - ADC port registers, 8-entry dual-clock FIFO with Gray pointers
     - 800
     -
   * - acq_ingress
     - FIFO read, DC removal, window power
     - 1,500
     -
   * - acq_agc
     - coarse, fine, frozen and tracking states, log2 power to a 7-bit gain word
     - 1,500
     -
   * - acq_history
     - two history banks, write pointer, read ports for the DSSS and OFDM readers and the AHB
     - 1,000
     -
   * - acq_nco
     - 24-bit sampling phase, 11-bit history pointer and 13-bit fraction mu
     - 400
     -
   * - acq_farrow
     - cubic Farrow interpolator with six multipliers, two hypotheses and the on-time point per chip
     - 3,500
     - 16,800
   * - acq_barker_corr (NUM_HYP instances)
     - 11-chip correlator on I and Q, squarer, accumulation into its profile
     - 5,000 each
     - about 7,200 each
   * - acq_el_detector
     - late minus early power at the peak lag, normalized by the gain word
     - 2,000
     -
   * - acq_loop_filter
     - PI filter with shift gains
     - 800
     -
   * - acq_dsss_search
     - peak search, DSSS metric, symbol boundary, differential product
     - 1,500
     - 6,700
   * - acq_ofdm_decim
     - 40 to 20 MS/s half-band decimator
     - 1,000
     -
   * - acq_ofdm_autocorr
     - lag-16 autocorrelation and power, metric (with an exact divider) into OFDM profile 0
     - 2,500
     - about 7,300
   * - acq_ofdm_ltf_corr
     - 64-tap sign-coefficient long-training correlator, magnitude into OFDM profile 1
     - 3,000
     -
   * - acq_ofdm_search
     - plateau, long-training peak, boundary
     - 800
     -
   * - acq_cordic
     - vectoring CORDIC shared by both searches
     - 1,200
     - 1,900
   * - acq_arbiter
     - mode decision, hand-off, end of packet, restart
     - 1,500
     - 2,300
   * - acq_ahb_slave, acq_regs
     - AHB-Lite slave, registers, crossings to clk_core
     - 1,500
     - 2,100 (acq_regs)
   * - total
     -
     - 34,500 at NUM_HYP = 2 (39,500 at 3)
     - 67,276

NUM_HYP sets the number of correlators and Barker profile macros and the hypothesis spacing of 1/NUM_HYP chip. The requirement accepts 2 to 4, and we set it once, at the first synthesis of the full RTL, to the value that brings the cell count nearest the estimate of about 38,000. It is not changed for area after that. All runs below use the flow's delay-oriented ABC mapping.

.. list-table::
   :header-rows: 1

   * - NUM_HYP
     - Logic cells
     - With buffers and ties
     - Flops
     - Run
   * - 2
     - 67,276
     - 69,313
     - 6,328
     - synth-2
   * - 3
     - 71,702
     - 73,794
     - 6,850
     - synth-1
   * - 4
     - 79,428
     -
     -
     - trial run

Each hypothesis costs about 4,500 to 6,000 cells and one profile macro. NUM_HYP = 2 is nearest the estimate, so the block has six macros (two history banks, two Barker profiles and two OFDM profiles). Its cell area is 438,252 um² before scan. With two hypotheses there is no middle one, so the timing loop uses the quarter-chip re-centring described under DSSS acquisition below.

Even so, the block is about 29,000 cells (77%) over the estimate. Part of that is the mapping, which meets timing with many small gates. The default ABC script gives about 50,000 cells at NUM_HYP = 3. The rest is in units that came out larger than planned, mainly the Farrow with its six multipliers, the correlators, the DSSS search and the OFDM autocorrelator with its exact divider. No function was cut and no logic was added to reach a size. The count stays under the specification's ceiling of 76,000 cells (twice the estimate), which NUM_HYP = 4 would exceed.

Every cell that the RTL names is behind a wrapper: acq_sram_512x32 and acq_sram_256x32 (sky130_sram_2kbyte_1rw1r_32x512_8 and sky130_sram_1kbyte_1rw1r_32x256_8), acq_clock_gate (sdlclkp), acq_clock_mux, acq_sync (two flops) and acq_reset_sync.

Data flow
---------

Sample ingress and history
~~~~~~~~~~~~~~~~~~~~~~~~~~

ADC samples cross into clk_core through the FIFO at one sample per two core cycles on average. The radio runs adc_clk from a separate crystal, so the sample rate differs from half of clk_core by some ppm, and synchronizer timing can deliver two samples in consecutive cycles. Ingress therefore pops the FIFO whenever it is not empty, up to one sample a cycle, instead of on a fixed slot. It removes the DC offset, adds the sample's power to the current window, and writes the sample with the gain word that was in force into the history.

The history is two 512x32 banks, even samples in bank 0 and odd samples in bank 1, so each bank takes a write every four cycles on average. It holds 1,024 samples (25.6 us) and is the elastic buffer between the live stream and its readers. The DSSS interpolator reads on port 0, and the OFDM decimator, which also replays the OFDM hand-off, reads on port 1. Each pointer has 11 bits, a 10-bit index and a lap bit, so a reader's lag is the write pointer minus the reader's pointer, modulo 2,048. A reader may not pass the writer. When a hand-off reader falls 1,008 samples behind, the hand-off ends with an overflow.

DSSS acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO steps the sampling phase by 40/11 samples per chip (29,789 in its 24-bit format). A chip takes 7.27 core cycles on average. Chip steps are kept at least 7 cycles apart, which the profile access schedule below relies on. For each chip the Farrow makes NUM_HYP interpolations, one per cycle, at offsets of k/NUM_HYP chip (0 and 1/2 chip in the search), from a window of history samples held in registers.

Each correlator takes one interpolated sample per chip, correlates I and Q over the 11-chip Barker code, squares, and adds the power into its profile, where 11 lags over the last 16 symbols are kept with a running sum per lag. The search takes the best hypothesis and lag from the running sums once per symbol and forms the DSSS metric.

When the arbiter picks DSSS, the NCO is re-centred so that the best phase of the search becomes the on-time point, with hypothesis 0 a quarter chip (7,447 NCO units) before it and hypothesis 1 a quarter chip after it. Both then fall in one chip and take the first two Farrow slots, and a third slot interpolates the on-time chip for the hand-off. The early-late detector takes the late minus the early power at the peak lag. The PI filter turns the error into a phase correction, which is added into the NCO phase register in the cycle after it leaves the filter, whatever the chip phase. The loop takes 13 cycles on every iteration, against the limit of 15.

Both powers come from the same samples and so carry the same gain word g. Their difference is multiplied by 2^((g_lock - g)/6), where g_lock is the gain word at lock. Six gain codes are 3 dB, a factor of two in power. The factor is looked up while the Farrow runs, so the normalization costs one multiply in the loop. This is the gain normalization of the thesis (section 3.3.1), taken relative to lock. The AGC has brought the ADC power to its target before lock, so the loop gain is the same at every antenna level and follows only the gain steps made since. Our first version normalized to a fixed reference gain instead, and its loop gain then followed the antenna power. Its detector slope measured 1,800 at gain word 40, 123 at 64, 3 at 96 and 0.18 at 120, so the loop worked over only about 17 dB. Relative to lock the slope measures 2.75 at gain words 40, 96 and 120, against a design value of 3 NCO units per NCO unit of timing error.

Tracking runs unconditionally for TRACK.symbols symbols after lock (96 after reset, with kp 5 and ki 10), and the loop then freezes, because a CCK payload carries no Barker code. A frozen loop still tracks every symbol that is Barker-coded, which covers the rest of the SYNC field, the SFD, the PLCP header and a 1 or 2 Mb/s payload. On any other symbol the detector is not updated, the proportional term is dropped, and the integral term, which holds the clock-rate offset, is added into the NCO once per symbol until the hand-off ends. Without it a CCK payload drifts. With a sampling clock offset of 100 ppm, for example, the sampling point moves by one chip every 0.9 ms, and a 20 ms hand-off would end 22 chips off.

The engine does not decode the header, so it recognizes a Barker-coded symbol by its power. The level of a symbol is the early plus late power at the peak lag, dropped by 7 bits to 24 bits. A reference starts at the level of the first tracked symbol and follows the tracked symbols with a gain of 1/16. After the freeze a symbol is tracked when its own level and that of the symbol before it both reach three quarters of the reference, and held otherwise. The arithmetic is in model/bitexact.py. At the peak lag a Barker-coded symbol has about 11 times (10.4 dB) the correlation power of a CCK symbol, and the AGC holds the gain through the hand-off, so the threshold has a wide margin on both sides. A single CCK symbol still passes now and then (42 of 72,000 in the drift study below when one pass is enough), and each such pass is a random step of the integrator. Two passes in a row remove them (none of 72,000) at the cost of one flop, although in the study the single passes did not change the drift figures measurably. A Barker-coded symbol that fails only costs one symbol of tracking. The gate sits beside the early-late difference in acq_el_detector. The compare is in the difference stage, and the reference and threshold are updated in the two cycles after it, so the loop keeps its 13 cycles. A stand-alone synthesis of acq_el_detector at ss grows from 2,270 to 3,229 cells (14,644 to 19,959 um²), and its worst path, the compare into the enable of the difference register, has 4.4 ns of slack without wires.

We chose this fix with a drift study (run "drift study", ``python3 model/drift_study.py --cck``, about 4 minutes on 4 cores). It runs the reference model on 48 seeds of a long-preamble packet at 12 dB SNR with a 1,500-symbol payload and a sampling clock offset of 50 ppm of either sign, and measures how far the timing of the handed-off symbols moves from two symbols after the freeze to the end. The target is 0.1 chip.

.. list-table:: Drift over 1,500 payload symbols at 12 dB and 50 ppm, 48 seeds
   :header-rows: 1

   * - Candidate
     - Payload
     - Median (chip)
     - Worst (chip)
     - Seeds over 0.1 chip
   * - held integral after 96 tracked symbols (the design before this change)
     - 1 Mb/s
     - 0.435
     - 1.308
     - 43
   * - held integral after 184 tracked symbols
     - 1 Mb/s
     - 0.229
     - 0.940
     - 38
   * - least-squares rate over 96 tracked symbols
     - 1 Mb/s
     - 0.274
     - 0.564
     - 39
   * - least-squares rate over 184 tracked symbols
     - 1 Mb/s
     - 0.044
     - 0.263
     - 8
   * - rate from the CFO estimate, carrier and sample clocks locked at both ends
     - 1 Mb/s
     - 0.053
     - 0.066
     - 0
   * - Barker gate (chosen)
     - 1 Mb/s
     - 0.041
     - 0.063
     - 0
   * - held integral after 96 tracked symbols (before)
     - 11 Mb/s CCK
     - 0.340
     - 1.286
     - 40
   * - Barker gate on one symbol instead of two in a row
     - 11 Mb/s CCK
     - 0.201
     - 1.015
     - 35
   * - Barker gate (chosen)
     - 11 Mb/s CCK
     - 0.204
     - 1.015
     - 36

A rate estimated from the preamble cannot reach the target at 12 dB. The detector's noise is about 4,300 NCO units per symbol, or about 1,400 NCO units (0.05 chip) of timing, and the best rate that N equally spaced measurements give has a standard deviation of that times sqrt(12 / N^3). For 184 symbols, the most that a long preamble offers after lock, that is 1.9 NCO units per symbol, or 0.1 chip over 1,500 symbols, and the worst of 48 seeds is more than twice that. A PI integrator does worse than the fit, because it weights the last few tens of symbols most. The CFO estimate gives the rate within 0.1 ppm per code, but only when the transmitter derives its carrier and chip clock from one oscillator and our radio does the same for its LO and adc_clk. IEEE 802.11-2020, clause 16, leaves that to the transmitter and reports it in the locked clocks bit of the SERVICE field, which the engine does not decode, so we cannot rely on it. Tracking the Barker-coded symbols themselves needs neither, and its error does not grow with the payload.

For a CCK payload the gate only adds the SFD and header to the tracked symbols, and the held rate is still a PI integrator's. The median drift improves, but the worst case stays near 1 chip over 1,500 symbols at 12 dB. Long CCK payloads at low SNR therefore need timing tracking in the demodulator, which is open item 5 below. A least-squares rate over the tracked symbols would cut the CCK worst case to about 0.26 chip, at the cost of two accumulators and a divider.

The bench's dsss_drift case holds the chosen fix to the 0.1-chip target (drift_tol512 186) on the RTL. Its first packet has a 936-symbol 1 Mb/s payload at 80 ppm instead of 1,500 symbols at 50 ppm, so that the case fits the bench's 65,536-sample history mirror and its 1.5 ms watchdog. The clock offset moves an untracked sampling point by 936 x 11 x 80 ppm = 0.824 chip, the same as 1,500 x 11 x 50 ppm = 0.825 chip. A tracking loop's error does not depend on the payload length, so the packet stresses the fix as much as the longer one. A held rate's noise error does shrink with the payload. At reset values the RTL with the gate never started, which behaves as the design before this change, drifted by only 0.365 samples on this file, just over the 0.363-sample target, so the case writes TRACK.symbols = 48 (TRACK = 0xA530). The held rate then comes from 48 symbols, and the frozen loop of the old design slips chips in the model, while the gate keeps tracking whatever TRACK.symbols is. A second packet, 10 us later, carries 100 us of random 11 Mb/s CCK codewords at the same offset. On it the gate must hold and the held rate must keep the chips aligned, within the model's own drift with margin (320/512 sample), because the CCK part cannot meet 0.1 chip at 12 dB. Both packets are checked in the bench run ``+test=dsss_drift``, which measured 0.167 samples (0.046 chip) of drift on the RTL for the first packet and 0.061 samples (0.017 chip) for the second, from handed-off symbol 42 to the end of each packet. The model gives 0.18 and 0.08 samples on the same file. With the gate never started, the RTL fails the run, with 296 of 1,109 handed-off symbols of the first packet still matching the Barker code.

The CFO comes from the differential product of consecutive symbols' correlations at the peak lag. With two hypotheses neither sits on the on-time point after lock, so each symbol's correlation is taken as the sum of the early and late correlations. The SYNC field is DBPSK, so each product carries a data sign, which is removed by negating the product when its real part is negative. The products are summed over 8 symbols after lock and sent to the shared CORDIC.

OFDM search
~~~~~~~~~~~

The decimator reads the history through port 1 with a separate pointer and produces 20 MS/s samples at even history indices. The autocorrelator forms the lag-16 autocorrelation and the power over 16 samples and writes the metric into OFDM profile 0. The long-training correlator compares 64 samples against the signs of the long training symbol (clause 17.3.3) and writes the magnitude into OFDM profile 1. Both profiles are 256-entry circular windows (12.8 us). A plateau of the metric is the OFDM detection. After lock, the CORDIC turns the plateau's autocorrelation into the CFO, and the search finds the long-training peak and so the first sample of the long training field.

Mode decision and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter compares the two normalized metrics against their thresholds and picks the mode (the rule is in :doc:`interface`). A DSSS hand-off delivers on-time chips from the live interpolator, starting at the first symbol boundary after the CFO is known. An OFDM hand-off replays the history through the decimator from the start of the long training field, priming the filter with the samples before it. Both stream out of the history, so a stall on dm_ready only makes the reader lag. In OFDM the replay starts at least 320 samples (the 8 us long training field) behind the writer, so a stall of up to about 17 us is absorbed before overflow.

The AGC
~~~~~~~

The AGC measures power over windows of the DC-corrected stream and moves the gain at most once per window. It has four states:

- Coarse uses free-running 40-sample windows from the start of a search until the first boundary estimate (the first Barker peak or the 0.8 us short-training period). A Barker peak counts only after two DSSS metrics in a row above DSSS_THRESH, and only once a window has left the gain unchanged, because the first symbols of a strong OFDM short training field can lift two metrics over it while the coarse steps are still large.
- Fine uses windows that restart on the boundary strobe, so each gain change lands on a symbol boundary. The windows are 40 samples for DSSS and 32 samples (one short-training period) for OFDM, so that an OFDM fine window completes inside the short training field. On OFDM boundaries the AGC returns to coarse when a metric at or below OFDM_THRESH that is not held ends the run, because a first boundary on noise or on a cut-off short training field would otherwise leave a strong packet that follows to half steps.
- Frozen holds the gain during timing acquisition, for OFDM from the plateau to the end of the packet, and for DSSS from the start of the hand-off to its end, because the CCK symbols of a payload do not line up with the 1 us window.
- Tracking (DSSS only) updates on symbol boundaries from lock until the hand-off starts.

The fine and tracking steps are half the coarse ones, and a step of 2 codes or less is dropped, so the gain does not dither by a code from window to window (the step rule is in :doc:`interface`). Only a step of 4 codes or more holds the OFDM metric. A smaller step scales M_ofdm by at most 2^(3/12) (1.5 dB) either way and leaves the angle of C alone, because the gain is real, so a short training field 20 dB above the noise (M_ofdm near 256) stays well above OFDM_THRESH (176). Such a step can come late in the field. A clipped coarse window reads the power low (by about 3.5 Q5.3 codes at 40 dB), the step lands about 3 codes high, and the correction can follow 5.2 us into the field, too late for a plateau after a hold of 34 outputs.

The metric test on DSSS boundaries also protects the OFDM search. The DSSS search finds a Barker peak on noise too, and such a peak used to move the AGC to fine steps before the OFDM short training arrived, so the gain had not settled when the plateau search began. DSSS detection itself needs the metric above DSSS_THRESH in four consecutive symbols (:doc:`interface`).

End of a hand-off
~~~~~~~~~~~~~~~~~

A hand-off ends on carrier loss, at the programmed maximum length, on an abort, or on overflow. For carrier loss the arbiter records the history index at which the first low window began, and the hand-off ends when the active reader reaches that index. A reader that lags the live stream therefore still delivers the whole packet. After any end, the engine writes zeros into its profiles and clears its delay lines, which takes 256 cycles (3.2 us), and starts a new search 8 samples behind the writer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Port 0 (read and write)
     - Port 1 (read)
   * - history, 512x32
     - 2
     - ingress write (priority), DSSS window fetch
     - OFDM decimator and replay (priority), AHB read
   * - Barker profile, 256x32
     - NUM_HYP
     - accumulation (2 reads and 2 writes a chip), search reads in spare slots
     - AHB read
   * - OFDM profile, 256x32
     - 2
     - accumulation, search reads in spare slots
     - AHB read

A history word holds I in bits 9:0, Q in 19:10, the gain word in 26:20 and a valid flag in bit 27. A sample with index n is in bank n[0] at address n[9:1].

In a Barker profile, word 11 s + l holds the power at lag l (0 to 10) of symbol slot s (0 to 15, the symbol count modulo 16), and words 176 to 186 hold the running sums of lags 0 to 10. The rest of the macro is cleared with the profile and stays zero. For each chip the accumulator reads the oldest slot and the running sum of one lag, then writes the new slot and the new sum. Because chips are at least 7 cycles apart, at least three port 0 cycles a chip are free for the search.

A port 1 read of the word that port 0 writes in the same cycle returns undefined data from the macro. Every port 1 user holds its read for one cycle when the addresses match.

Read timing
~~~~~~~~~~~

The macro's read data appears after the falling edge, so a read has half a period. From the falling edge to the next rising edge there are 6.25 ns. Once the 0.35 ns uncertainty, the derates and the capture register's setup are taken off, about 5.3 ns is left at ss for the macro's output delay and a short wire. The macro also drops its output about 1 ns after its next rising edge (the kit's model does this, and its Liberty has no arc for it). A capture register clocked later than its macro can then take the precharge value, and STA will not show it.

Each macro's read data is therefore captured in registers beside it, inside its wrapper, on the macro's clock leaf, with no logic in between. A capture register may trail its macro's clock pin by at most 0.2 ns at any corner. The longer read buses (history to the Farrow window and to the decimator, up to about 1 mm) start from these registers with a full period.

The kit's views put a 0.04 ns transition limit on the address and mask pins, which no cell meets. These pins are held to the SDC's transition limit instead and listed as macro pins with that reason.

Register file
-------------

The AHB slave and the register file (acq_regs) sit at the west end. The configuration registers are in the hclk domain, and every core-domain read crosses to clk_core and back. Both crossings are handshakes, so neither has a fixed cycle count at the AHB port. The register file's core-side registers are still up to 1.5 mm from the units that use them. In run signoff-1 the read engine was placed near x = 1,330 um and the arbiter's decision logic near x = 1,750 um, and the configuration, event-count and read-mux paths between them had 0.2 to 1.5 ns of setup slack at ss. In run eco-1 the read mux failed at -1.41 ns (run record "Paths across the strip"). None of these paths needs a single cycle, so each has a register near the unit that consumes it.

Configuration
~~~~~~~~~~~~~

After each write the register file copies the whole configuration into a transfer register (cfg_hold) and flips a toggle to clk_core. The core's shadow registers load every field two cycles after the synchronized toggle changes, and the core's acknowledge toggles back one cycle after that change. A new copy is sent only when the last one has been acknowledged, so the core never sees a partial configuration.

The arbiter registers its own copy of DSSS_THRESH, OFDM_THRESH, LOSS and LENGTH every core cycle, and compares against that copy. Placement then puts these flops beside the comparators rather than in the register file. The CTRL bits and the abort pulse are not copied, because every unit must see an enable or an abort in the same cycle. The AGC, the DSSS group and the OFDM group read the shadow registers directly, because their configuration paths were short in signoff-1 (the AGC target is about 150 um from its shadow flop).

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A configuration write takes effect at the hclk edge that ends its data phase. When no earlier copy is in flight, the toggle flips one hclk cycle later (25 ns), the core's first synchronizer flop takes it within one core cycle, and the shadow registers load three core edges after that. The shadow therefore holds the new value at most 75 ns after the write completes (one core cycle more when the toggle lands on a core edge), and the arbiter's copy one core cycle after the shadow. If an earlier copy is still waiting for its acknowledge, the new copy is sent when the acknowledge has crossed back, at most four hclk cycles (100 ns) after the earlier toggle, and reaches the shadow 50 ns after that. AGC.initial_gain reaches agc_gain at the fifth core edge after the toggle.

The extra cycle of the arbiter's copy cannot be seen, for three reasons:

- A search starts when the arbiter, idle, sees CTRL.enable in the shadow. Its state changes at the next edge, and the copy loads at that same edge. Every field written before CTRL.enable, or carried in the same copy, is therefore in the copy in the search's first cycle.
- The first use of a threshold comes much later. The first DSSS metric is evaluated in the eighth symbol after a restart, and an OFDM plateau needs 32 samples at 20 MS/s (1.6 us). LOSS and LENGTH are used only after lock.
- A write made during a search reaches the shadow 62.5 to 75 ns after it completes, depending on the clock phases, so the host cannot place it to the cycle anyway. The copy moves that window by one core cycle.

The bench writes DSSS_THRESH = 0xFFFF immediately before CTRL.enable and checks that the DSSS packet that follows is not found until the threshold is lowered again. It also writes LENGTH just before CTRL.enable and checks the length of the first hand-off. A threshold that changes inside the 16-cycle decision of a double detection can give that decision a mix of old and new bits, so thresholds are written while CTRL.enable is 0 or between packets.

Core reads
~~~~~~~~~~

A read of a core-domain register or memory raises rd_request on hclk. The core synchronizes it, and its read engine then takes the word in one of two ways:

- For a counter or status register, rd_word_c loads the selected word at the next core edge.
- For a memory, the engine sends the request to the unit that owns the macro. The unit answers with a one-cycle valid and its read data. The register file registers that word into a register of its own for that source (hist_word, barker_word or ofdm_word) in the cycle of the valid, and rd_word_c loads the target's register one edge later.

rd_ack rises at the core edge after rd_word_c has loaded, so the word is stable for a whole core cycle before the acknowledge leaves. rd_word_c does not change again until rd_ack has fallen, and rd_ack falls only after the hclk side has dropped rd_request, which it does in the cycle that copies the word into rd_word_h. The hclk side takes rd_word_c only when the synchronized rd_ack meets rd_request, so it always copies a word that has been still for at least two hclk edges. RTL assertions check that rd_word_c is never loaded while rd_ack is high, and that rd_ack is still low in the cycle after the word has loaded.

.. list-table::
   :header-rows: 1

   * - Read
     - Core cycles from engine start to rd_ack
     - AHB wait states (hreadyout low)
   * - counter or status register
     - 2
     - 5 or 6, depending on the clock phases
   * - history word, port 1 free
     - 8, with the valid in cycle 5 (7 before the source register was added)
     - 9 in the bench's clock phase, as before the change
   * - profile word
     - 3 after the cycle of the profile's valid (2 before)
     - more than a history read when the engine's own port 1 read comes first

The source register adds one core cycle (12.5 ns) to a memory read. That is at most one more hclk wait state, and the AHB-Lite slave holds hreadyout low until rd_word_h has been loaded, so the word returned is always that of the request. The bench checks that a register read takes 5 or 6 wait states, and reads SAMPLE_COUNT 48 times while it counts, each read giving one whole value between the last read and the samples sent.

The event counters (SAMPLE_COUNT, PROFILE_COUNT) take their pulses from the history and the DSSS group, 1 mm away, through a register beside the counter, so each count lands one cycle after its event.

Pipeline budgets
----------------

At ss the usable time in a clk_core cycle is the 12.5 ns period less 0.35 ns of setup uncertainty, about 12.15 ns, divided by the 1.05 late derate, about 11.5 ns. The scan flop's input mux takes about 0.2 ns of that. A full adder or a mux4 takes about 1.2 ns at ss, so a 12x12 multiplier with its final adder fills one stage.

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
     - Planned stages
     - Total
   * - timing loop, from the cycle the early neighbour enters the Farrow input register to the cycle the NCO phase register takes the correction
     - 15 cycles
     - Farrow 4, late neighbour's slot 1, correlator 2, squarer 2, early-late difference 1, normalization multiply 1, PI 1, NCO 1
     - 13
   * - AGC, from the cycle the window's last sample leaves the FIFO to the cycle agc_gain changes
     - 8 cycles
     - DC removal 1, power 1, window sum 1, log2 1, error, step and clamp 2, output register 1
     - 7
   * - NCO phase add, wrap and sample select
     - 1 cycle
     - 24-bit add of step and correction, 11-bit wrap, window select
     - 1

The loop budget holds for any chip phase, and an RTL assertion checks it on every loop iteration. The on-time interpolation takes the third Farrow slot, after the two that the loop waits for, so it adds nothing to the loop. The squarers and the normalization multiply are the tight stages inside the loop. If placement shows them above 95% of the period, their capture registers get a scheduled clock delay (loop_late below) rather than another cycle, which would spend one of the two spare loop cycles.

Placement run place-3 was timed at ss with 5% OCV (10% on the SRAMs) and 0.35 ns uncertainty, before setup repair.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
     - Action
   * - clk_core: the Farrow's final multiply into the on-time chip register, and the OFDM autocorrelator's divider
     - -0.69 ns
     - setup repair, see runs/
   * - hresetn into the core-side reset synchronizer
     - -2.13 ns
     - the crossing now starts at the link_idle register (see Resets)

After setup repair, place-4 has no negative setup slack, and the correlators and squarers keep +0.25 ns without any offset, so placement does not need loop_late and the group is left unbuilt. The placement record in runs/ gives the figures.

Clock tree and skew schedule
----------------------------

clk_core enters at the middle of the south edge, beside scan_clk, and its clock mux (acq_clock_mux, taken to mux2_8) is the root of the tree. Insertion must stay under 3.5 ns at ss, and skew among unscheduled flops under 0.6 ns. Clock gates are coarse, one per correlator, one for the Farrow and loop, one for the AGC, and one for each of the OFDM group's four units (decimator, short and long training correlators, search), which share the group's enable.

The distribution has three parts, all built by the clock tree stage from the placed design: a trunk for the ungated flops, a repeated line to each skew group and each clock gate, and the tree builder's leaves below the trunk's taps.

Trunk. The mux drives three clkbuf_16 beside it, one for each band and one for the drivers of the gate lines. Each band's buffer drives the middle of its band. There one clock buffer for each direction drives a half leg of 1,162 um east or west. At each half point two buffers drive quarter legs of 581 um, and at each quarter point two tap buffers drive 290 um to the middle of an eighth of the band. Every fork holds one buffer for each of its legs, so each buffer drives one leg alone, and every tap is four clkbuf_16 stages from the mux. Loaded with every band and line driver at once, the mux alone would see about 350 fF and give close to 1 ns with 0.9 ns of slew at ss. The north band is reached through the channel between the history banks, about 750 um from the root. The tree builder finishes each eighth below its tap; a section with more than 150 flops gets two or more taps on the same quarter net, at the middle of each part of its flops, so that the tree builder puts one level of leaf buffers below each tap. Split at 220 flops (review item C32), parts of 183 to 206 flops still got two levels and were the four latest branches, up to 3.486 ns at global route (run cts-43), where parts of up to 124 flops came at 3.11 to 3.22 ns (review item C36). It puts a root buffer of its own beside the tap, which then drives nothing else and costs 0.28 ns at ss, so that buffer is merged into the tap; a register that it hangs on a first-level net beside the leaf buffers, 0.25 ns before the rest of its tap, gets a leaf buffer of its own (review item C23). A leaf of the tree builder's with more than 24 registers, or spanning more than 250 um, is split by position, each part under a clkbuf_16 of its own on the same input net, so that its depth stays the same: a first-level buffer that drove 11 registers over 505 um gave 192 ps of clock pin slew at tt (release-c, review item C28). Trunk nets get a non-default rule of twice the width and spacing on met3 and met4 (0.6 um), which halves their resistance and keeps neighbours off them; the group and gate lines stay at the default width, since with the rule on them too the lines that leave the root filled the south band's met3 and the global router sent a gate branch round through the north band (runs cts-40 to cts-42, review item C35). The detailed router left 15 of them open at antenna diodes in run route-4, so the routed ECO takes the rule off and routes them again at the default width (review item C16).

Gate copies. A gate's registers lie where its unit's logic lies, and for most units that is along most of the strip (the DSSS loop gate's 1,239 registers over 2.5 mm, the OFDM search gate's 206 over 2.4 mm). One gate at their centroid left leaves and branch wires of up to 1.3 mm, and the search gate's branch set release-b's insertion and skew. The clock tree stage therefore splits each gate's sinks by band and halves them until no part spans more than 900 um (half perimeter), and gives every part past the first a copy of the gate with the same enable and test enable: 38 copies of the 8 gates. A copy is a gate like any other, and the sign-off command's equivalence check proves gates as enables (review item C20).

Lines. Each clock gate or gate copy has a driver of its own at the nearest half point of the trunk. Each skew group's macro has one at the root for each face of the macro row that its leaves lie on, with the line ending at the middle of that face's leaves: the history lines hang on the clock mux itself, level with the root buffers, and the profile lines on the group feed of their face, a clkbuf_16 beside the mux for each face (below, review items C27, C31 and C36). One clkbuf_8 for all eight profile drivers (60 fF of input pins) took 0.42 ns at ss, and the north lines came up to 0.08 ns after the group's window at global route (run cts-42). The driver is the line's first stage, and a clkbuf_16 repeater follows every further 1,500 um or part of it up to the middle of the branch's sinks. A line that changes band crosses the macro row in the channel that makes it shortest, and among those in the one nearest its target: taken as the channel nearest the target alone, the line to the far history bank's north face ran 836 um west of the root and 405 um back east, 660 um longer than through the channel beside the root, and the two middle profiles' north lines about 580 um longer each (runs cts-41 and cts-42, review item C36). Behind a gate the sinks get leaves of up to 24 registers within 300 um (16 within 250 um in a skew group). A gate drives its leaves itself where there are at most five within 300 um, and otherwise through branch buffers beside it, each for up to five leaves: a gate copy that drove five leaves over 900 um itself carried 0.28 pF at 1.25 ns of slew (run groute-15). The span bound keeps a skew group's leaf on one face of its macro: without it, leaves of 16 registers reached from one face to the other through a channel and gave 782 ps of clock pin slew at tt and 0.709 ns of capture lag (signoff-3, review item C18). Leaves are clustered by the position of their loads' pins, so that a macro's two clock pins, which lie on opposite corners, get a leaf buffer each (review item C21). A skew group's line ends in fork buffers beside its last stage, each for up to five leaves within 400 um: driving up to 19 leaves round both faces of its macro itself, a line's last stage carried 0.6 pF at 0.92 ns of slew at ss (release-c), and forks at the middle of their leaves still left that stage the wire round the macro (run groute-23, review item C27). The clock tree stage sets each line's delay stages on its own global routes, and routed the end profiles' south lines came out 0.15 to 0.19 ns earlier than that (profile_early from 2.307 ns at ss in release-g). The routed ECO therefore measures each group buffer's sinks on the sign-off command's extraction and puts clkbuf_8 stages ahead of the largest cone whose sinks all arrive more than 0.05 ns short of the group's window, as long as its latest sink stays 0.05 ns inside the window at ss and ff and no read-capture register in it trails its macro's clock pin by more than 0.17 ns (review item C37).

Stage delays. The table gives each stage's delay from the kit's Liberty at 0.15 to 0.2 ns input slew, with met3 wire at 0.215 fF/um and two clkbuf_16 inputs at each leg's end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Load
     - ss (ns)
     - ff (ns)
   * - clock mux, mux2_8
     - three clkbuf_16 beside it
     - 0.38
     - 0.16
   * - band buffer, clkbuf_16
     - 750 um to the north band's middle (less to the south)
     - 0.41
     - 0.19
   * - line root buffer, clkbuf_16
     - about 14 drivers beside it
     - 0.38
     - 0.17
   * - half leg, clkbuf_16
     - 1,162 um
     - 0.53
     - 0.25
   * - quarter leg, clkbuf_16
     - 581 um
     - 0.40
     - 0.18
   * - tap, clkbuf_16
     - 290 um
     - 0.33
     - 0.15
   * - tree builder below a tap
     - three levels
     - about 0.9
     - about 0.4
   * - line driver or repeater, clkbuf_16
     - 900 to 1,500 um
     - 0.46 to 0.62
     - 0.21 to 0.29
   * - clock gate, sdlclkp_4
     - 120 fF
     - 0.73
     - 0.28
   * - leaf, clkbuf_8 or clkbuf_16
     - 16 to 24 registers, 50 to 60 fF
     - 0.33 to 0.36
     - 0.14 to 0.15

An ungated flop thus sees 0.38 + 0.41 + 0.53 + 0.40 + 0.33 + 0.9 = 2.95 ns at ss and 0.16 + 0.19 + 0.25 + 0.18 + 0.15 + 0.4 = 1.33 ns at ff. The latest branches are the gated ones near the ends of the strip: after the mux, a band buffer and a half leg (1.32 ns), a driver that drives up to 900 um (0.46 ns), the gate (0.73 ns), a branch buffer (0.45 ns) and a leaf (0.36 ns) come to 3.32 ns at ss. A gate near the root is fed through the line root buffer instead and comes to about 2.8 ns. We therefore plan the mean latency of the unscheduled flops at 3.2 ns at ss, so the latest branch, brought to 0.2 ns of the plan, ends near 3.3 ns, which leaves about 0.2 ns under the 3.5 ns limit for what routing adds. The first placed trees on this floorplan gave the OFDM group's single gate, with 1,500 flops and 16 branches, up to 3.99 ns (run cts-5), which is why that group now has a gate for each unit. The clock tree stage brings every branch to the plan, or to 0.2 ns short of the latest branch where that is later, with clkbuf_16 and clkbuf_8 delay stages (clkbuf_16 only in front of a whole tap), and each skew group to the plan plus its offset. It measures every branch on its own global route of the design, done again after each round of delay stages: on the placement estimate, the wire round a macro to a far face went unseen, and the groups came 0.2 to 0.4 ns late once routed (runs cts-33 and cts-38). The gate copies and merged taps of review items C20 and C23 put the latest branch at 3.25 ns before padding and the insertion at 3.35 ns on placement parasitics, and at 3.53 ns on global-route parasitics (runs cts-21, groute-19).

.. list-table::
   :header-rows: 1

   * - Group
     - Members
     - Offset from the mean at ss
     - Planned latency at ss
     - Planned latency at ff
   * - history_early
     - clk0 and clk1 of both history macros and their capture registers
     - -1.2 ns
     - 2.0 ns
     - 0.77 ns
   * - profile_early
     - clk0 and clk1 of each profile macro and its capture registers
     - -0.6 ns
     - 2.6 ns
     - 1.00 ns
   * - loop_late
     - the register that captures each squarer and normalization multiply, if placement needs it
     - 0 (not needed at placement)
     - 3.2 ns
     - 1.24 ns
   * - (all other flops)
     - 
     - 0
     - 3.2 ns
     - 1.24 ns

The ff column scales the ss plan by 0.386, the ratio of mean latencies at ff and ss of the first tree placed on this floorplan (run cts-4). The stage table alone gives 1.33 / 2.95 = 0.45, because it counts no slew degradation, which costs more at ss. The value published for each corner is the plan scaled by the ratio of the tree actually built, stored in the database and held within 0.25 ns at each corner by the clock report.

The early groups give their advance to the paths that start at the capture registers (the history buses, the accumulate add, the search reads) and take it from the short address and data paths into the macros. The launching registers of the loop multiplies stay at the mean, so only the multiply's capture gains. No port register belongs to a group, because port budgets count from the mean arrival.

Every macro, with the read-capture registers in its wrapper, is on the ungated clock and stays idle through its chip selects. The OFDM profile macros were first behind the OFDM group's gate, where they missed profile_early in the first routed design, and a copy of that gate for both macros still put them 0.5 to 0.7 ns later than the plan (run cts-4). A gate adds 0.73 ns to a branch that has only about 0.3 ns to spare. The units' gates stay open while a chip select is active, so a macro never sees a write or read held across a closed gate.

Each read-capture register must be clocked at most 0.2 ns later than its macro's clock pin, at every corner, because the macro drops its read data about 1 ns after its next rising edge in the typical view, and perhaps 0.4 ns at ff if that figure scales like the cells. The clock report checks this bound for every pair of capture register and macro. Each macro's branch is one driver and line with a leaf for each of the macro's two clock pins and leaves of up to 16 capture registers, so all of them come from one net, and the clock tree stage brings each macro pin to within 0.05 ns before the mean of its registers, or 0.12 ns before the latest of them where that is later; a delay stage is 0.3 ns or more at ss, so a buffer that drives one pin alone may then go down to clkbuf_8 or clkbuf_4 (review item C33). Separate lines for the pin leaves and the register leaves were tried and lost that shared delay: 0.313 ns of capture lag (run groute-20). history_early is planned 1.2 ns before the mean, and from a half point its far bank arrived 0.8 to 1.3 ns late (run cts-12); from the root buffer both groups still came up to 0.55 ns after their plans at global route (run groute-22). The group branches are therefore driven one stage sooner. Hung on the mux itself, six line drivers slowed it by 0.11 ns for every sink and took the insertion to 3.62 ns (runs groute-25 and groute-26); a copy of the mux on the clk_core port put a second cell on the port, which the sign-off command's port rule fails (release-d); and on a clock buffer beside the mux every group came 0.3 ns later (run cts-40). So only the four history lines, planned 1.2 ns before the mean, hang on the mux (about 0.06 ns on every other sink), and the profile lines, planned 0.6 ns before it, on that buffer (review item C31). Placement pulls a capture register toward the logic it feeds, up to 350 um from its macro, so the placement stage puts every register whose D input is driven by a macro pin beside that pin, 6 um outside the macro, before legalization.

The registers that take data from a group's capture registers lose the group's advance as hold margin: 1.2 ns at ss and about 0.46 ns at ff behind the history group, 0.6 and 0.23 ns behind the profiles. Most of those paths have more logic than that between the registers, and the flow's repair buffers the rest. In shift mode a chain hop out of a capture register has no logic at all, so each such hop needs its whole advance in hold buffers. Hold buffers must stay under 8% of the standard-cell area (about 38,000 um²). The first routed design used 0.29%, and the area report checks every run.

Floorplan
---------

The outline was fixed at RTL freeze, and the floorplan stage builds it from its row and pitch counts (311 rows of 2.72 um by 5,054 met4 pitches of 0.92 um), whatever the netlist's area. It was derived as follows. The core area is the synthesized standard-cell area, scan flops included, plus the macro area, divided by the 46% starting utilization. The outline is 5.5 times as long as it is high, so the height is the square root of the area divided by 5.5, rounded up to whole rows (2.72 um), and the length is rounded up to the met4 track pitch (0.92 um). The die adds a margin of 11 met4 pitches (10.12 um) at each end and four rows (10.88 um) at top and bottom, which holds the pins and the ends of the supply straps. The plan's outline of about 4,830 x 880 um was for NUM_HYP = 3 with seven macros. The figures below are those of the frozen netlist (synth-3, see RTL freeze below).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value at RTL freeze
   * - macro area
     - 2 x 683.10 x 416.54 um plus 4 x 479.78 x 397.50 um
     - 1,331,927 um²
   * - standard-cell area
     - synth-3 (437,446 um²) with the 6,330 flops replaced by scan flops
     - 477,150 um²
   * - core area
     - (cells + macros) / 0.46
     - 3,932,776 um² needed, 3,933,257 um² after rounding
   * - core outline
     - height sqrt(area / 5.5) in whole rows, length area / height in met4 pitches
     - 4,649.68 x 845.92 um (aspect 5.497)
   * - die outline
     - core plus 2 x 10.12 um in length and 2 x 10.88 um in height
     - 4,669.92 x 867.68 um, die_area_um2 4,051,996
   * - macro row
     - 150 um from the west edge of the core to 50 um from the east edge, 4 x 479.78 + 2 x 683.10 um of macros and five equal channels, rounded down to the met4 pitch
     - 4,449 um long, channels 232.48 um, 416.54 um high
   * - bands
     - core height less the macro row, split equally and rounded to rows
     - south 215.03 um, north 214.35 um above the history banks and 233.39 um above the profiles
   * - utilization
     - cells and macros over the core area
     - 46.0% at the floorplan

The six macros form one row along the long axis. From west to east they are Barker profiles 0 and 1, history banks 0 and 1, and OFDM profiles 0 and 1. The history banks are in the middle, next to the clock root, and the macros share their south edge. The row starts 150 um from the west edge of the core, which leaves room for the AHB slave and the register file beside their pins, and ends about 50 um from the east edge, where the last macro's port 1 control pins face the edge and need room to be reached. The first routed design had a row of 3,586 um with 60 um channels, centred, and its layout showed the 530 um at each end almost empty while every cell crowded into the two bands, which then carried all of the strip's horizontal traffic at their full met1 and met3 share. The row now spans the core, and the length that the ends lost goes to the channels.

The five channels are 232.48 um wide. Each holds logic that joins the two bands: the placer puts there the units that talk to both (the loop cluster beside the history, the decimator and the arbiter's read paths between the history and the OFDM profiles, the correlators' accumulators between the Barker profiles), so fewer nets run round the row. A channel also carries met4 supply straps, the port 0 control pins on the west face of one macro and the port 1 pins on the east face of its neighbour. Those pins need free tracks, so a soft placement blockage 20 um wide runs along each macro's east and west face, outside its 5 um keep-out. The placer keeps logic out of it and repair can still put buffers there. The 150 um at the west end is open to the placer.

A net whose driver and load lie on opposite faces of a macro, away from a channel, is routed round the macro through the nearest channel, and placement's repeaters, set on the straight line between them, end up at the two faces. In signoff-3 such nets carried up to 1.6 mm of wire for 440 um of distance, with up to 20 antenna diodes, and made most of the signal slew misses. The routed ECO therefore gives every net across the row with more than 0.45 ns of extracted slew at ss a buffer at each mouth of the nearest channel (review item C19).

The OpenRAM macros' pins are not on a track grid relative to the macro edge. We therefore place each macro so that its met3 pins sit on the met3 tracks, rather than putting its edge on the grid, and take the next macro's position from where the last one landed. That is why the channels can differ by a fraction of a pitch.

Unmirrored, a macro has its port 0 data pins on the south face and its port 1 read data on the north face. History and Barker macros are mirrored about the x axis (MX), so that port 0 faces north toward the accumulators and the Farrow, and port 1 faces south toward the OFDM decimator and the AHB. OFDM macros stay unmirrored (R0), so port 0 faces south toward their correlators.

The bands are of equal height. The plan made the north band the taller one (270:190) because it holds ingress, the AGC and the accumulators, but with the final netlist the south band under history bank 0, which carries most of the strip's east-west traffic, kept the global route in overflow (82 edges in run groute-8), and with equal bands the same netlist routed without overflow (groute-11). Ingress and the AGC sit above the history, next to the ADC pins. The whole timing loop (NCO, Farrow, correlator cores with their squarers, normalizer, early-late detector and PI filter) is one cluster just west of the history, near the clock root. Each correlator sends one power word per chip through two pipeline registers to its accumulator above the matching profile, which is outside the loop. The south band holds the arbiter below the history, the OFDM correlators below their profiles, the searches and the CORDIC.

Signal pins are on met2 on the north and south edges and on met3 on the west edge.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - north, middle
     - adc_clk, rst_adc_n, adc_i, adc_q, adc_valid, agc_gain, agc_strobe
     - 31
   * - south, middle
     - clk_core, scan_clk, rst_core_n, test_mode, scan_en, and the hand-off (dm_valid, dm_ready, dm_i, dm_q, dm_mode, dm_sym, dm_cfo, dm_phase)
     - 55
   * - south, spread along the edge
     - scan_in, scan_out
     - 32
   * - west
     - hclk, hresetn and the AHB-Lite ports
     - 92

Signals route on met1 to met4, and met5 carries only the power grid.

Placement, scan and the clock tree stage time the wires with an estimate taken from the extracted route of the first routed design (see the run record Wire estimate against the routed design): 0.92 ohm and 0.225 fF per um horizontally, and 2.01 ohm and 0.249 fF per um vertically, because vertical wires detour round the macro row and climb through the channels, and met1, with 5.6 times met3's resistance, carried a third of the wire. The mean of met2 and met3 that was used before predicted the global-route slack 1.9 ns too high on average. Repair at placement also buffers every net longer than 600 um, the length at which a buf_4 at ss drives a vertical wire to the 0.75 ns slew limit.

Power grid and IR drop
----------------------

The grid has met1 followpins, vertical met4 straps and horizontal met5 straps. The supply pins are the met4 strap ends on the north and south edges, where the chip's grid continues into the neighbouring blocks, and IR analysis feeds the grid there. The macros block met1 to met4, so each macro gets met5 straps across it and each channel gets met4 straps. The met4 straps are 1.6 um wide at a 40.48 um pitch, which fits at least one strap of each net into the 50 um that a channel has between its keep-outs, and place-3 has at least one strap of each supply in every channel. The met5 straps are 1.6 um wide at a 54.4 um pitch, offset so that none lands on the end of a macro's supply ring.

The limit is a static drop of 3% of the supply on each rail, which is 54 mV at 1.8 V. Each active macro counts 6 mW.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 1.8 V
   * - six macros at 6 mW
     - 36 mW
     - 20.0 mA
   * - standard cells, the plan's rough estimate (flops and their clock tree switching every cycle, logic at 10% activity)
     - about 20 mW
     - about 11 mA
   * - total
     - about 56 mW
     - about 31 mA

The power run of signoff-1, with its activity from the workload run, gives 76.2 mW for the standard cells, almost four times the estimate (open item 3). The plan assumed 8,800 flops and 38,000 cells, and the design has fewer flops (6,330) but far more logic.

The drop is worst at the macro row, because its supply comes only through the channel straps. Each channel strap feeds half of each neighbouring macro, about 3.3 mA, spread over the 416 um row height and fed from both band edges. A 1.6 um met4 strap (0.047 ohm/sq) over that height has about 12 ohm, and a load spread along a line fed from both ends drops I R / 8, so about 5 mV with one strap per channel. The bands add little. Their met4 grid carries about 16 mA through each band edge, spread over 4,650 um, which drops about 1 mV with 1.6 um straps every 40.48 um. We therefore expect a drop of a few mV, a small part of the 54 mV limit, and signoff-1 measured 10.5 mV (0.58%) on each rail (open item 4). The 3% is the block's share, measured at the block's pins, and the chip's grid drop to those pins comes on top (see :doc:`integration`).

Test
----

The block has full scan with sky130 scan flops in 16 chains. Each chain stays inside one clock domain, and no chain starts or ends on a synchronizer stage or on a read-capture register: a chain's first and last flops are port registers (scan_in, scan_out), which must reach within 0.5 ns of the mean clock arrival, and a capture register is planned 0.6 or 1.2 ns before it (review item C26). synth-2 has 6,328 flops, so a chain holds about 400 flops and takes about 16 us to load at 25 MHz. The floorplan replaces every flop by its scan twin, and the chains are stitched after placement.

Besides the sign-off command, our scripts check:

- a scan shift simulation through each chain,
- a four-state simulation in Icarus, in which no control output is unknown after reset,
- reset-domain crossings, which the sign-off command does not judge: a cone check of the RTL, in which no register takes a register of another reset except through a synchronizer, and an Icarus simulation of acq_regs in which every asynchronously reset register takes hresetn and rst_core_n at a time of its own (``make rdc``),
- the floorplan and scan targets on the placed database (utilization, keep-outs and channels, pin sides, macro orientation, routing layers, chain count). CI checks them on the globally placed database, and leaves the cells in keep-outs and beside the macro faces, and the chains, to later databases and to the scan shift simulation,
- the targets that the sign-off command does not measure: insertion delay, skew among unscheduled flops, each scheduled group against its planned latency at ss and ff, the capture registers against their macro's clock pin, and the hold-buffer area.

Verification plan
-----------------

The reference model (model/) is written from this specification and :doc:`interface`, and generates the test cases in tests/cases/. The self-checking testbench (tb/) is written from the same documents by someone other than the RTL's author. It drives the ADC from the case files through a radio gain model, acts as the AHB master and the demodulator, and checks the ports against the model's expected results. Each run ends in BENCH PASS only if all its checks passed, and all twelve runs together take less than 40 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - dsss_pos, dsss_neg
     - DSSS packets with positive and negative CFO, one near the end of the DSSS range. In dsss_pos, also a search begun with dsss_enable 0, which is set 5 us before the packet
     - dm_mode 1, dm_cfo within the model's tolerance, dm_sym every 11 chips, each handed-off symbol correlates with the Barker code, no gain change during the hand-off, PROFILE_COUNT from the write that sets dsss_enable
   * - ofdm_pos, ofdm_neg
     - OFDM packets with CFO near each end of the OFDM range. In ofdm_pos, also ofdm_enable cleared between the decision and the hand-off
     - dm_mode 2, dm_cfo, first dm_sym at the long training field, each sample equal to the decimator formula applied to the samples sent, the decided packet handed off
   * - agc_low
     - a low-level OFDM packet, then the same with ofdm_enable cleared and set again during the search, 2 us apart and 5 us before the packet
     - gain settled before 8 us, changes only on boundaries, the OFDM search running again 3.2 us after the write that sets ofdm_enable
   * - workload
     - a sustained DSSS stream
     - throughput figures sample_cycles_x100 (at most 200) and profile_ns (at most 1,000), activity for power
   * - resets
     - each reset alone in mid-traffic, accesses in the first cycle after each release, AHB access to the core during a core reset, then noise after two more core resets, once as recorded and once with I and Q swapped
     - no sample lost or repeated, dm_valid falls, STATUS.adc_reset, ERROR during the core reset, first transfers served, both Barker profiles equal word for word with I and Q swapped
   * - overflow
     - dm_ready held low past 1,008 samples of lag, then a short training field followed at once by data symbols, whose replay starts past that lag
     - dm_valid falls, STATUS.overflow set, no stale sample delivered, and without a long training field dm_mode up for three cycles with no transfer
   * - stall
     - dm_ready low for 10 us in an OFDM hand-off, with the carrier lost while the replay lags
     - the stream continues without loss, and every sample up to the fall of power is delivered
   * - ppm
     - adc_clk at +100 and -100 ppm through a long DSSS packet whose signal also carries a sampling clock offset
     - SAMPLE_COUNT equals the samples sent, handed-off chips stay aligned after the loop freezes
   * - back_to_back
     - a DSSS packet, then an OFDM packet 10 us later
     - the first ends on carrier loss, both are found, the second search starts from cleared profiles
   * - ahb
     - register and memory-window accesses, also while the engine runs
     - reset values, read and write, ERROR on a bad size or address, reads that meet a port 0 write

RTL assertions check the loop latency (at most 15 cycles on each loop iteration), the AGC latency (at most 8 cycles, and gain changes only on boundary windows in the fine and tracking states) and the chip step spacing (at least 7 cycles). They are active in all bench runs.

All twelve runs pass on the RTL with the assertions active. The workload run reports sample_cycles_x100 200 and profile_ns 1000, so the block takes one ADC sample every two core cycles and completes one Barker profile per 1 us symbol. Line and branch coverage passes its 90% bar. The mutant check draws 30 mutants over all modules and catches 26, the number needed, and the further draw in control logic catches 20 of 20 (signoff-18). The survivors and why the ports cannot show them are in the runs record.

The sign-off command then adds gate-level runs on the synthesized and final netlists, line and branch coverage, mutants, equivalence, clock-domain crossings, timing at both corners in both modes with extracted parasitics, the layout checks, power and IR drop. CI runs the lock, design, bench, coverage and mutant checks and the four-state reset simulation on every landing, and beside them the flow through global placement, with the floorplan check and the early sign-off check on the globally placed database.

The flow runs to the GDS from a clean checkout in one ``make signoff``, which then runs the sign-off command and the project's own checks. The latest such run, release-k, built every stage from an empty build folder and ends SIGNOFF PASS (signoff-20, 30 checks), and the project's own checks on the same database pass, every figure of the clock report among them (clk_core's insertion 3.335 ns and skew 0.472 ns at ss, shift mode 3.391 and 0.492 ns, profile_early and history_early inside their windows, capture lag 0.080 ns). The pending list is empty. release-k's database is release 1.5, and its hand-off views are views-8.

RTL freeze
----------

The RTL is frozen at the netlist of run synth-3, which follows the test-mode reset fix found by the scan shift simulation (review item C6). It has 67,102 logic cells, 6,330 flops and six macros, and gives the die outline above: 4,669.92 x 867.68 um, die_area_um2 4,051,996, with the core at 46.0% at the floorplan. Any later RTL change needs a reason from a report, a review or a failing test, and is recorded in the design review with the run that showed it.

Three changes followed, each from a finding of the first routed design: registers beside the consumers of static configuration and a word register per memory source in the core read path (review item C13), tracking through every Barker-coded symbol after the loop freezes (C14), and the OFDM group's clocking, a gate for each unit and the profile macros on the ungated clock (C7, D1). The netlist of run synth-4 has 68,854 logic cells and 6,562 flops and fills 46.3% of the frozen outline at the floorplan. Six more changes came from faults found at the ports of release 1.2 (review items P1 to P6): the AGC's window restart after each gain change and its fine-state and hold rules, enable bits that act during a search, rounding in the DC removal, windows of its own for the carrier-loss check, the replay reader's lag guard, and registers reset only by their own domain's reset. One more came from the model's AGC study of that RTL: the AGC's fine state on OFDM boundaries returns to coarse when the short-training run ends. The netlist of run synth-6 has 69,196 logic cells and 6,652 flops and fills 46.4% of the frozen outline at the floorplan.

Open items
----------

Each item gives its figure from the latest run that measured it. The derivations above stay as the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Quantity
     - Planned value or state
     - Closed by
   * - 1
     - setup and hold after routing
     - release-k (signoff-20): SIGNOFF PASS; setup +0.102 ns at ss, hold +0.102 ns at worst (ff, both modes), no pin over the slew or capacitance limit, port-register skew 0.193 ns at ss for clk_core and 0.108 ns for hclk
     - met
   * - 2
     - clock tree: insertion, skew and the scheduled groups at ss and ff
     - release-k's database (extracted): clk_core insertion 3.335 ns and skew 0.472 ns at ss (1.238 and 0.181 ns at ff), hclk skew 0.138 ns, profile_early 2.422 to 2.756 ns against 2.600, history_early 1.911 to 2.144 ns against 2.000, capture lag 0.080 ns, shift-mode insertion 3.391 ns and skew 0.492 ns at ss; the trunk routed again with its rule in the ECO (review item C42), late profile lines on the mux (C43), clkbuf_2 stages ahead of a lagging macro clock pin (C44) and the hclk scan line's lead at 0.1 ns
     - met
   * - 3
     - standard-cell power
     - 76.2 mW in signoff-1 on the workload (22.1 mW clock tree, 22.7 mW sequential, 31.4 mW combinational), against an estimate of about 20 mW, plus 57.3 mW in the SRAMs
     - the estimate was low by a factor of almost four; no requirement bounds the power, so this stays as a figure
   * - 4
     - static IR drop on each rail
     - 7.4 mV (0.41%) in signoff-20 (release-k), as in signoff-7, signoff-15 and signoff-18, limit 54 mV (10.5 mV, 0.58%, in signoff-1)
     - met
   * - 5
     - DSSS payload drift after the loop freezes
     - 1 and 2 Mb/s payloads: the frozen loop tracks every Barker-coded symbol. A 1 Mb/s payload drifts by at most 0.063 chip over 1,500 symbols at 12 dB and 50 ppm (drift study, 48 seeds) and by 0.046 chip on the RTL in dsss_drift (936 symbols at 80 ppm). No long 2 Mb/s payload has been run. CCK payloads: held rate only, median 0.20 chip and worst 1.0 chip over 1,500 symbols
     - met for Barker-coded payloads. CCK payloads need timing tracking in the demodulator, or a least-squares held rate (worst 0.26 chip in the study)
