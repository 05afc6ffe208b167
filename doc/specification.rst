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

Resets
------

Each domain has a reset of its own, and what each reset alone does is specified in :doc:`interface`. rst_core_n and rst_adc_n are asserted asynchronously and released through acq_reset_sync in their domain. hresetn is already released synchronously to hclk by the SoC, as AHB-Lite requires, so it drives the hclk domain directly and is timed as a recovery and removal path. A synchronizer there would lose a transfer in the first cycle after reset.

The core side of the register handshakes sees hresetn through an hclk register (host_alive) and then acq_reset_sync in clk_core. Taken straight from the port, that crossing's 12.5 ns bound would also have to cover the port's 13 ns AHB input budget, which cannot be met (run place-3 showed -2.13 ns there). The register starts the crossing at an hclk edge and delays the core's view of the reset by one hclk cycle. Behaviour at the ports is unchanged.

Two rules keep a reset in one domain from disturbing logic that is still running in another:

- The sample FIFO spans adc_clk and clk_core. rst_adc_n clears the ADC port registers at once, so no sample enters the FIFO, but the FIFO's write pointer is reset only by rst_core_n, so it never jumps under a running reader. rst_adc_n reaches clk_core only through a synchronizer and acts there as a synchronous clear of the FIFO read side, which also ends any hand-off and restarts the search.
- Each AHB access to core logic crosses with a toggle handshake. Either reset clears both sides of each handshake, so neither side waits for a toggle that the other has lost. While the core is in reset, an access to a core-domain register or memory ends with ERROR.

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

Tracking runs through the SYNC and SFD fields for TRACK.symbols symbols (96 after reset, with kp 5 and ki 10) and then freezes, because a CCK payload carries no Barker code. The freeze stops detector updates and drops the proportional term. The integral term, which by then holds the clock-rate offset, is kept and added into the NCO once per symbol until the hand-off ends. Without it a long payload drifts. With a sampling clock offset of 100 ppm, for example, the sampling point moves by one chip every 0.9 ms, and a 20 ms hand-off would end 22 chips off.

The held term corrects the mean rate, but an estimate from 96 symbols is too noisy for long payloads at low SNR. At 12 dB SNR the detector's noise is about 4,300 NCO units per symbol. Over 1,500 symbols at 12 dB and 50 ppm of either sign, a scratch bench of the DSSS loop (not kept in the repository) measured a median drift of 0.30 chip and a worst case of 1.11 chips in 20 runs, and only 3 of the 20 stayed within 0.1 chip. The reference model drifts by up to 1.36 chips over 48 seeds. This is open item 5 below. A lower-noise rate estimate from the running sums, tracking through every Barker-coded symbol, or a rate estimate in the demodulator would fix it.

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

- Coarse uses free-running 40-sample windows from the start of a search until the first boundary estimate (the first Barker peak or the 0.8 us short-training period). A Barker peak counts only after one DSSS metric above DSSS_THRESH.
- Fine uses windows that restart on the boundary strobe, so each gain change lands on a symbol boundary. The windows are 40 samples for DSSS and 32 samples (one short-training period) for OFDM, so that an OFDM fine window completes inside the short training field.
- Frozen holds the gain during timing acquisition, for OFDM from the plateau to the end of the packet, and for DSSS from the start of the hand-off to its end, because the CCK symbols of a payload do not line up with the 1 us window.
- Tracking (DSSS only) updates on symbol boundaries from lock until the hand-off starts.

The fine and tracking steps are half the coarse ones, and a step of 2 codes or less is dropped (the step rule is in :doc:`interface`). Without the dead band, the reference model showed a one-code dither that changed the gain in every window. Each change restarted the count of the OFDM plateau, and OFDM was never detected.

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
     - the crossing now starts at the host_alive register (see Resets)

The figures after setup repair, and whether loop_late is needed, are recorded in runs/.

Clock tree and skew schedule
----------------------------

clk_core enters at the middle of the south edge, beside scan_clk. A trunk that we design runs east and west from the root, in both logic bands, and the tree builder finishes the leaves. Clock gates are coarse, one per correlator, one for the Farrow and loop, one for the OFDM group and one for the AGC, and each gated branch is balanced against the rest.

The insertion delay must stay under 3.5 ns, and the skew among unscheduled flops under 0.6 ns. We plan the mean flop latency at 2.7 ns at ss, which leaves room for the late group. The macros at the far ends of the row are about 2.2 mm from the root along the trunk (half the 3,586 um row, the south band and half a macro), and a buffered trunk costs about 0.5 ns/mm at ss, so about 1.1 ns of the far profiles' latency is trunk. The plan was made for seven macros and 2.6 mm, and its offsets are kept. The history banks sit next to the root, so they can be advanced further than the profiles.

.. list-table::
   :header-rows: 1

   * - Group
     - Members
     - Offset from the mean at ss
     - Planned latency at ss
     - First estimate at ff
   * - history_early
     - clk0 and clk1 of both history macros and their capture registers
     - -1.2 ns
     - 1.5 ns
     - 0.58 ns
   * - profile_early
     - clk0 and clk1 of each profile macro and its capture registers
     - -0.6 ns
     - 2.1 ns
     - 0.81 ns
   * - loop_late
     - the register that captures each squarer and normalization multiply, if placement needs it
     - up to +0.5 ns
     - up to 3.2 ns
     - up to 1.23 ns
   * - (all other flops)
     - 
     - 0
     - 2.7 ns
     - 1.04 ns

The early groups give their advance to the paths that start at the capture registers (the history buses, the accumulate add, the search reads) and take it from the short address and data paths into the macros. The launching registers of the loop multiplies stay at the mean, so only the multiply's capture gains. No port register belongs to a group, because port budgets count from the mean arrival.

A delay built from buffers scales with the corner. A clock buffer is about 2.6 times faster at ff than at ss, so the ff column above is the ss latency divided by 2.6. That is only a first estimate, because the trunk's wire delay scales less. The published ff value of each group is the ff latency of the stages actually built, as reported by STA at ff on the clock tree database, and each corner is held within 0.25 ns of the value published for it. The planned values are set when the trunk is designed, before the first clock tree run, and the achieved values at both corners are published from the routed database (open item 2).

At ff the history group is about 0.46 ns ahead of the mean, so the registers that take data from the history capture registers lose that much hold margin and will need hold buffers. Hold buffers must stay under 8% of the standard-cell area.

Floorplan
---------

The core area is the synthesized standard-cell area, scan flops included, plus the macro area, divided by the 46% starting utilization. The outline is 5.5 times as long as it is high, so the height is the square root of the area divided by 5.5, rounded up to whole rows (2.72 um), and the length is rounded up to the met4 track pitch (0.92 um). The die adds a margin of 11 met4 pitches (10.12 um) at each end and four rows (10.88 um) at top and bottom, which holds the pins and the ends of the supply straps. The plan's outline of about 4,830 x 880 um was for NUM_HYP = 3 with seven macros. The figures below are those of the frozen netlist (synth-3, see RTL freeze below).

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
     - 4 x 479.78 + 2 x 683.10 um plus five channels of about 60 um
     - 3,586 um long, 416.54 um high
   * - bands
     - core height less the macro row, split 190:270 and rounded to rows
     - south 176.80 um, north 252.58 um above the history banks
   * - utilization
     - cells and macros over the core area
     - 46.0% at the floorplan

The six macros form one row along the long axis. From west to east they are Barker profiles 0 and 1, history banks 0 and 1, and OFDM profiles 0 and 1. The history banks are in the middle, next to the clock root. The macros share their south edge, and the row leaves about 530 um of the core's length at each end. The AHB slave and register file sit at the west end.

The channels between macros are about 60 um wide (60.2 to 60.3 um as placed), and each macro has a 5 um keep-out. Each channel carries met4 supply straps, the port 0 control pins on the west face of one macro and the port 1 pins on the east face of its neighbour, and the nets that cross the row between the bands. At the kit's pitches a 60 um channel has about 130 met2 and 65 met4 vertical tracks, well above the 20 or so macro pins that face into it. Each channel has a soft placement blockage, so the placer keeps logic out of it and repair can still put buffers there.

The OpenRAM macros' pins are not on a track grid relative to the macro edge. We therefore place each macro so that its met3 pins sit on the met3 tracks, rather than putting its edge on the grid, and take the next macro's position from where the last one landed. That is why the channels are slightly over 60 um.

Unmirrored, a macro has its port 0 data pins on the south face and its port 1 read data on the north face. History and Barker macros are mirrored about the x axis (MX), so that port 0 faces north toward the accumulators and the Farrow, and port 1 faces south toward the OFDM decimator and the AHB. OFDM macros stay unmirrored (R0), so port 0 faces south toward their correlators.

The north band is the taller one because it holds more. Ingress and the AGC sit above the history, next to the ADC pins. The whole timing loop (NCO, Farrow, correlator cores with their squarers, normalizer, early-late detector and PI filter) is one cluster just west of the history, near the clock root. Each correlator sends one power word per chip through two pipeline registers to its accumulator above the matching profile, which is outside the loop. The south band holds the arbiter below the history, the OFDM correlators below their profiles, the searches and the CORDIC.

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

The cell figure is replaced by the power run's, which takes its activity from the workload run (open item 3). The plan assumed 8,800 flops and 38,000 cells, and the design has fewer flops (6,328) but more logic, so the estimate is kept until that run.

The drop is worst at the macro row, because its supply comes only through the channel straps. Each channel strap feeds half of each neighbouring macro, about 3.3 mA, spread over the 416 um row height and fed from both band edges. A 1.6 um met4 strap (0.047 ohm/sq) over that height has about 12 ohm, and a load spread along a line fed from both ends drops I R / 8, so about 5 mV with one strap per channel. The bands add little. Their met4 grid carries about 16 mA through each band edge, spread over 4,650 um, which drops about 1 mV with 1.6 um straps every 40.48 um. We therefore expect a drop of a few mV, a small part of the 54 mV limit, and the first IR run gives the figure (open item 4). The 3% is the block's share, measured at the block's pins, and the chip's grid drop to those pins comes on top (see :doc:`integration`).

Test
----

The block has full scan with sky130 scan flops in 16 chains. Each chain stays inside one clock domain, and no chain ends on a synchronizer's first stage. synth-2 has 6,328 flops, so a chain holds about 400 flops and takes about 16 us to load at 25 MHz. The floorplan replaces every flop by its scan twin, and the chains are stitched after placement.

Besides the sign-off command, our scripts check:

- a scan shift simulation through each chain,
- a four-state simulation in Icarus, in which no control output is unknown after reset,
- the floorplan and scan targets on the placed database (utilization, keep-outs and channels, pin sides, macro orientation, routing layers, chain count),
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
     - DSSS packets with positive and negative CFO, one near the end of the DSSS range
     - dm_mode 1, dm_cfo within the model's tolerance, dm_sym every 11 chips, each handed-off symbol correlates with the Barker code, no gain change during the hand-off
   * - ofdm_pos, ofdm_neg
     - OFDM packets with CFO near each end of the OFDM range
     - dm_mode 2, dm_cfo, first dm_sym at the long training field, each sample equal to the decimator formula applied to the samples sent
   * - agc_low
     - a low-level OFDM packet
     - gain settled before 8 us, changes only on boundaries
   * - workload
     - a sustained DSSS stream
     - throughput figures sample_cycles_x100 (at most 200) and profile_ns (at most 1,000), activity for power
   * - resets
     - each reset alone in mid-traffic, accesses in the first cycle after each release, AHB access to the core during a core reset, then noise after two more core resets, once as recorded and once with I and Q swapped
     - no sample lost or repeated, dm_valid falls, STATUS.adc_reset, ERROR during the core reset, first transfers served, both Barker profiles equal word for word with I and Q swapped
   * - overflow
     - dm_ready held low past 1,008 samples of lag
     - dm_valid falls, STATUS.overflow set, no stale sample delivered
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

All twelve runs pass on the RTL with the assertions active. The workload run reports sample_cycles_x100 200 and profile_ns 1000, so the block takes one ADC sample every two core cycles and completes one Barker profile per 1 us symbol. Line and branch coverage passes its 90% bar. The mutant check draws 30 mutants over all modules and catches 26, the number needed, and the further draw in control logic catches 17 of 20. The survivors and why the ports cannot show them are in the runs record.

The sign-off command then adds gate-level runs on the synthesized and final netlists, line and branch coverage, mutants, equivalence, clock-domain crossings, timing at both corners in both modes with extracted parasitics, the layout checks, power and IR drop. CI runs the lock, design, bench, coverage and mutant checks and the flow through legalized placement on every landing, with the floorplan check and the early sign-off check on the placed database.

This milestone covers the RTL, the bench, synthesis, the floorplan, the power grid and placement. The clock tree, routing and the full sign-off run are the next milestone.

RTL freeze
----------

The RTL is frozen at the netlist of run synth-3, which follows the test-mode reset fix found by the scan shift simulation (review item C6). It has 67,102 logic cells, 6,330 flops and six macros, and gives the die outline above: 4,669.92 x 867.68 um, die_area_um2 4,051,996, with the core at 46.0% at the floorplan. Any later RTL change needs a reason from a report, a review or a failing test, and is recorded in the design review with the run that showed it.

Open items
----------

These figures and faults wait for a run or a design change. The derivations above stay as the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Quantity
     - Planned value or state
     - Closed by
   * - 1
     - setup and hold after routing
     - signoff-1: setup -0.353 ns at ss on one endpoint, functional hold -0.254 ns at ss and -0.118 ns at ff, shift-mode hold -1.405 ns at ss on paths that cross domains in functional mode, 737 pins over the slew limit. Placement's wire estimate misses the detours round the macro row and the resistance of met1, so setup fell to -4 ns at global route before repair
     - the routed ECO in the chain, hold repair in shift mode, and a placement estimate that sees the routed layers
   * - 2
     - clock tree: insertion, skew and the scheduled groups at ss and ff
     - route-2 (extracted): insertion 4.72 ns against 3.5, skew 1.36 ns against 0.6, both groups missed at ss, capture lag 0.413 ns against 0.2, clock pin slew 1,004 ps at tt. Placement parasitics had given 3.71 ns, 0.42 ns and 0.135 ns, so routing the trunk's spines and taps cost most of it
     - a trunk whose spines and taps are routed and timed before the leaves are built, a gate of their own for the OFDM profiles, capture registers placed beside their macros by script
   * - 3
     - standard-cell power
     - 76.2 mW in signoff-1 on the workload (22.1 mW clock tree, 22.7 mW sequential, 31.4 mW combinational), against an estimate of about 20 mW, plus 57.3 mW in the SRAMs
     - the estimate was low by a factor of almost four; no requirement bounds the power, so this stays as a figure
   * - 4
     - static IR drop on each rail
     - 10.5 mV (0.58%) on each rail in signoff-1, limit 54 mV
     - met
   * - 5
     - DSSS payload drift after the loop freezes
     - measured up to 1.11 chips (a scratch bench of the DSSS loop, not kept in the repository) and 1.36 chips (reference model) over 1,500 symbols at 12 dB and 50 ppm
     - a lower-noise rate estimate, tracking through every Barker-coded symbol, or a rate estimate in the demodulator
