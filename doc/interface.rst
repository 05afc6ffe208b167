Portlandite-ACQ interface
=========================

Portlandite-ACQ takes the 40 MS/s I/Q stream of the radio's ADC, finds an 802.11b (DSSS) or 802.11a/g (OFDM) preamble in it, locks the sampling phase and carrier offset, and hands aligned samples to the demodulator. It sets the radio's gain while it searches. This page specifies everything that is seen at the ports and in the registers, to the level needed to verify the block from outside.

Ports
-----

Every port is a scalar or a packed vector. Inputs are sampled and outputs launched on the rising edge of the clock in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     - 
     - core clock, 80 MHz
   * - adc_clk
     - in
     - 1
     - 
     - ADC clock forwarded by the radio, 40 MHz, asynchronous to clk_core
   * - hclk
     - in
     - 1
     - 
     - AHB clock, 40 MHz, asynchronous
   * - scan_clk
     - in
     - 1
     - 
     - scan shift clock, 25 MHz, used only when test_mode is 1
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_adc_n
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to hclk by the SoC
   * - adc_i, adc_q
     - in
     - 10 each
     - adc_clk
     - ADC sample, two's complement
   * - adc_valid
     - in
     - 1
     - adc_clk
     - a sample is present
   * - agc_gain
     - out
     - 7
     - clk_core
     - receive gain request, 0.5 dB per step, 0 to 63.5 dB
   * - agc_strobe
     - out
     - 1
     - clk_core
     - one-cycle pulse in the cycle agc_gain takes a new value
   * - dm_valid
     - out
     - 1
     - clk_core
     - hand-off sample present
   * - dm_ready
     - in
     - 1
     - clk_core
     - the demodulator takes the sample
   * - dm_i, dm_q
     - out
     - 12 each
     - clk_core
     - handed-off sample, two's complement
   * - dm_mode
     - out
     - 2
     - clk_core
     - 0 idle, 1 DSSS, 2 OFDM (3 is never driven)
   * - dm_sym
     - out
     - 1
     - clk_core
     - the sample is the first of a symbol
   * - dm_cfo
     - out
     - 12
     - clk_core
     - carrier frequency offset estimate, signed, unit per mode (below)
   * - dm_phase
     - out
     - 9
     - clk_core
     - sampling phase of the sample (below)
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - 
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hrdata[31:0], hresp
     - out
     - 
     - hclk
     - AHB-Lite slave outputs
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan_clk for every domain and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - scan chain outputs (driven low until the chains are stitched)

Demodulator hand-off
--------------------

A sample is transferred in each clk_core cycle in which dm_valid and dm_ready are both 1. While dm_valid is 1 and dm_ready is 0, dm_i, dm_q, dm_mode, dm_sym, dm_cfo and dm_phase hold their values. dm_mode, dm_cfo and dm_phase are valid only with dm_valid, except that dm_mode is 0 whenever no hand-off is running. Between hand-offs dm_valid is 0.

.. list-table:: Sideband fields
   :header-rows: 1

   * - Field
     - DSSS (dm_mode = 1)
     - OFDM (dm_mode = 2)
   * - sample rate
     - one on-time chip, 11 Mchip/s
     - one 20 MS/s sample, decimated from the history
   * - dm_sym
     - first chip of each Barker symbol
     - first sample of the long training field, then the first sample of every 80-sample symbol after its 160 samples
   * - dm_cfo
     - angle of one 1 us symbol, 4096 codes per turn, so 244.14 Hz per code and a range of -500 kHz to +499.76 kHz. Positive when the received carrier is above the nominal one.
     - angle of 0.8 us (16 samples), 4096 codes per turn, so 305.18 Hz per code and a range of -625 kHz to +624.7 kHz
   * - dm_phase
     - fraction of a 40 MS/s sample at which the on-time chip was interpolated, in 1/512 sample
     - 0, because every output is taken at an even history index

The DSSS estimate removes the data sign of the DBPSK SYNC field, so it is unambiguous only for offsets within about 125 kHz. dm_cfo is taken once per hand-off and holds for its length.

A DSSS hand-off delivers chips from the live interpolator, starting at the first symbol boundary after the CFO estimate is ready. An OFDM hand-off replays the history through the decimator from the first sample of the long training field. Both read the history, so a stall on dm_ready delays the stream without loss until the reader falls 1,008 samples (25.2 us) behind the writer.

A hand-off ends on the first of these:

- carrier loss: the window power stays below LOSS.threshold for LOSS.windows consecutive windows. The hand-off then ends when the reader reaches the history index at which the first of those windows began, so every sample up to the fall of power is delivered.
- the length in LENGTH.max_us has been handed off.
- a write of 1 to CTRL.abort.
- overflow: the reader falls 1,008 samples behind. STATUS.overflow is set, and no stale sample is delivered.

After the end dm_valid is 0 and dm_mode is 0 from the next cycle, the engine clears its profiles and delay lines (about 3.2 us), and searches again.

Decimator
---------

The OFDM path decimates the DC-corrected history samples x[n] (n is the history index) with a half-band filter. For each even n the output is::

    s = -x[n-6] + 9*x[n-4] + 16*x[n-3] + 9*x[n-2] - x[n]
    y = saturate12(s >>> 3)

where >>> is an arithmetic shift (floor) and saturate12 limits to -2048..2047. I and Q are filtered alike. The output for history index n is the 20 MS/s sample that dm_i/dm_q carry. Outputs exist only for even n, so the decimation phase never changes, during the search or in a replay.

Sample ingress
--------------

Every ADC sample with adc_valid = 1 is written into the sample history in order, with no loss, while neither reset is asserted. The history index counts written samples from 0 after a core reset. Before the write the DC offset is removed, independently on I and Q, with an 18-bit accumulator (acc, Q10.8, reset to 0)::

    y = saturate10(x - (acc >>> 8))
    acc = acc + (((x <<< 8) - acc) >>> 10)

The power window sums y_i^2 + y_q^2 over 40 samples (1 us), or 32 samples (0.8 us) in the OFDM fine state of the AGC.

AGC
---

The AGC changes agc_gain at most once per window, and agc_strobe pulses in the cycle of each change. From the clk_core cycle in which the last sample of a window leaves the sample FIFO to the cycle in which agc_gain changes is at most 8 cycles. The states are:

.. list-table::
   :header-rows: 1

   * - State
     - Windows
     - When
   * - coarse
     - free-running 40-sample windows
     - from reset and after each restart, until the first boundary estimate
   * - fine
     - windows that restart on the boundary strobe (40 samples DSSS, 32 samples OFDM), so each change lands on a boundary
     - from the first boundary estimate (the first Barker peak after a DSSS metric above DSSS_THRESH, or the 0.8 us short-training period) until acquisition
   * - frozen
     - no change
     - during timing acquisition, for OFDM from the plateau to the end of the packet, and for DSSS from the start of the hand-off to its end
   * - tracking
     - 40-sample windows that restart on the DSSS symbol boundary
     - DSSS, from lock until the hand-off starts

Each window's power is taken as log2 in Q5.3, normalised to 40 samples (a 32-sample window adds log2 1.25). With e = AGC.target - log2 power in Q5.3, the new gain is the old one plus round(e * 193/256) in the coarse state and round(e * 193/512) in the fine and tracking states (round half up). A step of magnitude 2 codes or less is not applied, so the gain holds within 1 dB of its target and the OFDM plateau count is not restarted by small corrections. The result is clamped to 0..127. One Q5.3 step of power is 3.01/8 dB and one gain code 0.5 dB, hence the factor 193/256 (about 0.753). Windows keep running while frozen, but move the gain only while CTRL.enable is 1. After a core reset the gain follows AGC.initial_gain until the first update, and a restart of the search keeps the gain. agc_strobe pulses for every change of agc_gain, a write of AGC.initial_gain included.

Resets
------

Each clock domain has its own reset. rst_core_n and rst_adc_n are asserted asynchronously and released synchronously in their own domain. hresetn is used directly in the hclk domain. In test mode (test_mode = 1) the reset synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - rst_core_n
     - clears every clk_core register: the engine, the history write index, AGC (agc_gain returns to its reset value 64 with no strobe, then follows AGC.initial_gain), and the read side of the sample FIFO. It also clears the write side of the sample FIFO, whose adc_clk registers are held in reset until rst_core_n is released and synchronized into adc_clk. dm_valid is 0 and dm_mode 0 during the reset. An AHB access to a core-domain register or memory while the core is in reset completes with ERROR. Configuration registers in the hclk domain keep their values and are copied to the core again after release.
   * - rst_adc_n
     - clears the ADC port registers at once, so no sample enters the FIFO. The FIFO's write pointer is reset only by rst_core_n, so it never jumps. The core sees rst_adc_n through a synchronizer and, as a synchronous clear, empties the read side of the FIFO, ends any hand-off (dm_valid falls, dm_mode returns to 0) and restarts the search. No sample is lost or repeated after the release, and samples from before and after the reset are never joined in one hand-off. The history write index keeps counting.
   * - hresetn
     - clears the AHB slave and every register in the hclk domain to its reset value. A pending access is abandoned, and each request or acknowledge that crosses to clk_core is cleared on both sides, so the core neither repeats nor loses a later access. The core keeps running with its configuration copied before the reset until the registers are written again.

rst_adc_n must stay low for at least two adc_clk cycles. No port accepts a transfer while the logic behind it is in reset: adc_valid is ignored while either reset is active, dm_valid is 0 while the core is in reset, and hreadyout is 1 with every access ignored while hresetn is 0. The first access after a reset ends is served: an AHB transfer in the first hclk cycle after hresetn rises completes normally, and an ADC sample in the first adc_clk cycle after the synchronized release is written.

AHB-Lite slave
--------------

The slave accepts 32-bit word transfers (hsize = 2) at word-aligned addresses. Any other size, or an unmapped address, gets a two-cycle ERROR response. Registers in the hclk domain answer with no wait state. Core-domain registers and memories cross to clk_core and back, with wait states (hreadyout low), and answer ERROR while the core is in reset. A write to a read-only register or a memory window is ignored and completes with OKAY.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields (reset value)
   * - 0x0000
     - ID
     - RO
     - hclk
     - [31:8] 0x414351 ("ACQ"), [7:4] NUM_HYP, [3:0] revision 1
   * - 0x0004
     - CTRL
     - RW
     - hclk
     - [0] enable (0), [1] dsss_enable (1), [2] ofdm_enable (1), [8] abort (write 1, reads 0)
   * - 0x0008
     - STATUS
     - RO, W1C
     - hclk
     - [1:0] mode (dm_mode), [2] handoff, [3] core_in_reset, [4] overflow (sticky, write 1 to clear), [5] adc_reset (sticky, set when rst_adc_n restarted the search, write 1 to clear)
   * - 0x000C
     - DSSS_THRESH
     - RW
     - hclk
     - [15:0] DSSS metric threshold, Q8.8 (0x0400 = 4.0)
   * - 0x0010
     - OFDM_THRESH
     - RW
     - hclk
     - [15:0] OFDM metric threshold, Q8.8 (0x00B0 = 0.6875)
   * - 0x0014
     - TRACK
     - RW
     - hclk
     - [7:0] symbols of DSSS tracking before the loop freezes (96), [11:8] proportional shift kp (5), [15:12] integral shift ki (10), so 0xA560 after reset
   * - 0x0018
     - AGC
     - RW
     - hclk
     - [7:0] target window log2 power, Q5.3 (0x9C = 19.5), [14:8] initial_gain (64)
   * - 0x001C
     - LOSS
     - RW
     - hclk
     - [7:0] carrier-loss threshold, window log2 power in Q5.3 (0x8C = 17.5, 6 dB below the default AGC target), [11:8] windows (2)
   * - 0x0020
     - LENGTH
     - RW
     - hclk
     - [15:0] max_us, longest hand-off in microseconds (20000)
   * - 0x0024
     - SAMPLE_COUNT
     - RO
     - clk_core
     - samples written into the history since the core reset (32-bit, wraps)
   * - 0x0028
     - PROFILE_COUNT
     - RO
     - clk_core
     - Barker profiles completed since the core reset: one per symbol, counted when every lag of every hypothesis has been accumulated
   * - 0x002C
     - CFO
     - RO
     - clk_core
     - [11:0] last CFO estimate, [13:12] its mode
   * - 0x0030
     - METRICS
     - RO
     - clk_core
     - [15:0] last DSSS metric, [31:16] last OFDM metric, both Q8.8
   * - 0x0034
     - PACKETS
     - RO
     - clk_core
     - [15:0] hand-offs started, [31:16] hand-offs ended by overflow
   * - 0x1000 to 0x1FFC
     - HISTORY
     - RO
     - clk_core
     - word k holds history sample k mod 1024: [9:0] I, [19:10] Q, [26:20] gain, [27] valid, [31:28] 0
   * - 0x2000 + 0x400 h
     - BARKER_PROFILE h
     - RO
     - clk_core
     - 256 words of the profile of hypothesis h (layout in the specification)
   * - 0x3000
     - OFDM_PROFILE0
     - RO
     - clk_core
     - 256 words, short-training metric window: word (n/2) mod 256 holds [15:0] M_ofdm of the window whose newest decimated sample is the one at history index n, [31:16] 0. It is written from the start of a search until the OFDM lock, and keeps its words after that
   * - 0x3400
     - OFDM_PROFILE1
     - RO
     - clk_core
     - 256 words, long-training window: word (n/2) mod 256 holds [11:0] I and [23:12] Q of the decimated sample at history index n, [30:24] its long-training magnitude, [31] set while the plateau count is held after a gain change

CTRL.enable starts the search. The first search begins once the profiles have been cleared after the core reset (about 3.2 us), at the writer less 8 samples, and every later search likewise after the clear that follows a hand-off. A profile word is written when the next sample arrives, so the newest word can still hold its previous value, and words whose samples precede the start of the search hold no defined value. Clearing it ends any hand-off as an abort does, and stops the search after the clear.

Metrics and mode decision
-------------------------

The DSSS metric is evaluated once per symbol, from the eighth symbol after a restart on. With S[h][l] the running sum of hypothesis h at lag l over the last 16 symbols, and (h, l) the largest, it is::

    M_dsss = min(0xFFFF, floor(256 * 11 * S[h][l] / sum over l' of S[h][l']))

The OFDM metric is evaluated at each 20 MS/s sample, from the lag-16 autocorrelation C and the power P over 16 samples::

    M_ofdm = min(0xFFFF, floor(256 * |C| / P)),  |z| = max(|re|,|im|) + min(|re|,|im|)/2

and a plateau is 32 consecutive samples with M_ofdm above OFDM_THRESH. The count restarts when the gain field of the samples changes, because C and P then mix two gains. The long training correlator works on samples derotated by the CFO estimate, since an offset of 600 kHz turns the phase by about 12 rad over its 64 taps. DSSS is detected when M_dsss exceeds DSSS_THRESH in four consecutive symbols, so that a packet that starts inside the 16-symbol window is not locked on a partial profile. OFDM is detected when a plateau is found. If both are detected in the same cycle, the mode with the larger M / THRESH wins, and DSSS wins a tie. A detection of the other mode after the decision is ignored until the next restart.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB read of a history or profile word in the cycle the engine writes it (port 1 against port 0 of one macro)
     - the read is held one cycle and returns the new word
   * - AHB read of a memory while the engine reads it on port 1
     - the engine goes first, the AHB read waits; the order is otherwise free
   * - AHB read of SAMPLE_COUNT or PROFILE_COUNT in the cycle it counts
     - returns the value before or after the count; either is correct
   * - CTRL write while a hand-off runs
     - takes effect at once; clearing enable or writing abort ends the hand-off
   * - both metrics detected in one cycle
     - larger M / THRESH wins, DSSS on a tie
   * - abort and carrier loss together
     - the hand-off ends once; the end is counted as an abort
   * - overflow and any other end together
     - overflow is set
