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
     - 1 selects scan_clk for every domain and bypasses the reset synchronizers. 0 in functional operation
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable, also the test enable of every clock gate. 0 in functional operation
   * - scan_in
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - scan chain outputs. The RTL drives them low, and in the netlist each shows the last flop of its chain

Timing at the ports
-------------------

Times on this page are counted from rising edges at the ports. Where an event crosses from one clock to another, its time depends on the phase between the two clocks, and the figure is given as a range over every phase, since the functional clocks are asynchronous. A synchronizer can also take one more edge of the receiving clock when the sending edge lands very close to a receiving edge. A check must therefore allow one more period of the receiving clock for each crossing in the path, beyond the range given. Figures marked as measured come from a Verilator probe of the RTL with slowly drifting clock phases, and the others follow from the register stages of the RTL.

Sample ingress
--------------

Every ADC sample with adc_valid = 1 at an adc_clk edge is written into the sample history in order, with no loss, while neither reset is asserted. The only samples that can be lost are the one or two taken just before rst_adc_n falls (see Resets). The history index counts written samples from 0 after a core reset, and it is the index that HISTORY, the overflow rule and the carrier-loss rule use.

For a sample taken at adc_clk edge t, the table gives the clk_core edge at which it reaches each point. Each figure crosses from adc_clk to clk_core once.

.. list-table::
   :header-rows: 1

   * - Event
     - clk_core edge
     - Measured
   * - the history accepts the write, and the write index moves on
     - t + 87.5 to t + 100 ns
     - 87.5 to 100 ns
   * - the history macro holds the word (what a HISTORY read sees)
     - one edge after the accept, t + 100 to t + 112.5 ns
     -
   * - SAMPLE_COUNT has counted the sample
     - t + 112.5 to t + 125 ns
     - 112.5 to 125 ns
   * - agc_gain changes, for the window whose last sample this is
     - t + 150 to t + 162.5 ns, 7 clk_core cycles after the sample leaves the sample FIFO (the requirements allow 8)
     - 153.3 to 156.2 ns, 28 changes

The gain field of a history word is the value of agc_gain in the clk_core cycle that ends at the accept edge. A sample accepted at the same edge at which agc_gain changes therefore carries the old gain. The field records the gain that the block asked for, not the one that the radio applied to that sample, which can follow by up to the settling time (Power windows).

The DC offset is removed before the write, on I and Q alike, with an 18-bit accumulator (acc, Q10.8)::

    y = saturate10(x - ((acc + 128) >>> 8))
    acc = acc + (((x <<< 8) - acc + 512) >>> 10)

y is formed with acc as it was before the sample. The sum (x <<< 8) - acc + 512 is exact in 20 bits, >>> is an arithmetic shift (floor), and saturate10 limits to -512..511. The added 128 and 512 round both shifts to nearest, so the corrected samples carry no DC of their own (the mean of zero-mean noise stays within 0.1 LSB of 0). acc moves once for each sample written, so only samples with adc_valid = 1 move it. rst_core_n clears it to 0, and rst_adc_n alone leaves it as it is.

Power windows
~~~~~~~~~~~~~

The power window sums y_i^2 + y_q^2 over 40 samples (1 us), or over 32 samples (0.8 us) while the AGC is in its fine state on OFDM boundaries. After a core reset the windows run free from history index 0, so window j holds indices 40 j to 40 j + 39 until agc_gain first changes.

The AGC is built for a radio that takes every sample at the new gain from 150 ns after agc_gain changes (the settling time). 150 ns gives a radio time to settle its gain step and its channel filter, and a coarse gain step then takes about 1.3 us, so that the coarse state still settles a strong packet within the first 4.7 us of an OFDM short training field. Every change of agc_gain therefore restarts the window. The first sample that leaves the FIFO 19 clk_core cycles or more after the edge at which agc_gain changes begins a new window, and the unfinished window is dropped. A sample leaves the FIFO 62.5 to 75 ns after it is taken (87.5 ns with the extra cycle of the crossing), so that sample was taken at least 150 ns after the change at every clock phase. With a sample every two cycles, the window after a gain step begins 13 samples after the last sample of the window that made the step. This restart is not a boundary, and it overrides a boundary restart that comes earlier in the 19 cycles. In the fine and tracking states a gain step is therefore followed by one window that cannot move the gain, and the next boundary begins the next window that can.

In the fine and tracking states each boundary of the engine (a DSSS symbol boundary or an OFDM short-training period) restarts the window. The first sample that leaves the FIFO three clk_core cycles or more after the group's boundary strobe begins a new window, and the unfinished window is dropped. The only exception is a restart that arrives together with the window's last sample, which then completes as usual. Windows are not realigned when the AGC leaves those states. In the coarse and frozen states they run free from the last restart, and they are 40 samples long. A 32-sample window that is still open when the AGC leaves the fine OFDM state ends at 40 samples.

Windows complete whatever CTRL.enable is, but a window reaches the AGC only if CTRL.enable is 1 in the cycle in which it completes.

Carrier loss is judged on windows of its own, which the AGC's states and the engine's boundaries never restart. They sum y_i^2 + y_q^2 over 40 samples and run free from the mode decision. The first of them begins with the first sample that the history accepts two clk_core cycles or more after the decision cycle, and a window still open at a decision is dropped. Their log2 is that of a 40-sample AGC window, and a window reaches the carrier-loss check only if CTRL.enable is 1 in the cycle in which it completes.

AGC
---

The AGC changes agc_gain at most once per window, and agc_strobe is 1 in the first cycle of every new value of agc_gain. Each state begins and ends on the events in the table. The mode decision is the cycle in which the engine picks DSSS or OFDM (below), and the hand-off starts when dm_mode leaves 0.

.. list-table::
   :header-rows: 1

   * - State
     - Windows
     - Begins
     - Ends
   * - coarse
     - free-running, 40 samples
     - at a core reset, at every restart of the search (any end of a hand-off, an abort, CTRL.enable cleared, rst_adc_n, carrier loss after a decision), while the engine is idle, and when the OFDM boundaries of a fine state end before a decision
     - at a first boundary
   * - fine
     - restarted on each boundary of the group that gave the first one, 40 samples for DSSS and 32 for OFDM
     - at a first boundary in a search. For DSSS that is the first symbol boundary after two M_dsss in a row above DSSS_THRESH at which the latest finished window has left agc_gain unchanged. For OFDM it is the 16th M_ofdm in a row above OFDM_THRESH, none of them held. If both come in one cycle, DSSS gives the boundaries
     - at the mode decision. On OFDM boundaries the state also ends at the first M_ofdm after the first boundary that is at or below OFDM_THRESH and not held, because the short training field that gave the boundary has then ended. The AGC returns to coarse, and the next 16 M_ofdm in a row above OFDM_THRESH give a new first boundary
   * - frozen
     - 40 samples, the gain does not move
     - at the mode decision, and for the 16 cycles of a decision between two detections
     - for DSSS at the first symbol boundary after the decision. For OFDM at the end of the hand-off
   * - tracking (DSSS only)
     - restarted on each DSSS symbol boundary, 40 samples
     - at the first symbol boundary after a DSSS decision
     - when the hand-off starts. The AGC is then frozen until the hand-off ends

We count the mode decision and the re-centring of the sampling phase that follows it as timing acquisition, so the gain is frozen there, as the requirements ask. In the tracking state the timing loop runs and follows each gain step through its gain normalization (see the specification, section DSSS acquisition and tracking).

The log2 of a window sum S in Q5.3 is computed as follows. For S = 0 it is 0. Otherwise let e be the position of the highest 1 bit of S (0 for S = 1), and m the four bits below it, m = floor(16 S / 2^e) mod 16, with zeros below bit 0. Then log2 = 8 e + F(m), in units of 1/8, with F from the table. The 40-sample column is round(8 log2(1 + (m + 0.5)/16)). The 32-sample column normalizes the window to 40 samples, round(8 log2(1.25 (1 + (m + 0.5)/16))), so it adds 2 or 3 codes.

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - F, 40 samples
     - 0
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 6
     - 7
     - 7
     - 7
     - 8
   * - F, 32 samples
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
     - 7
     - 7
     - 7
     - 8
     - 8
     - 9
     - 9
     - 10
     - 10
     - 10

With the error err = AGC.target - log2 in Q5.3 codes, the step is floor((193 err + 128) / 256) in the coarse state and floor((193 err + 256) / 512) in the fine and tracking states, which is round(err * 193/256) and half of it, rounded half up. One Q5.3 code of power is 3.01/8 dB and one gain code 0.5 dB, hence the factor 193/256 (about 0.753). A step of magnitude 2 codes or less is not applied, so the gain holds within 1 dB of its target. Otherwise the new gain is the old one plus the step, clamped to 0..127. The step size follows the state two cycles before the gain register loads, and whether the window may move the gain follows the state in the cycle of the load. In the coarse state every window may. In the fine and tracking states only a window that began on a boundary may, and in the frozen state none.

After a core reset agc_gain is 64 (no strobe) until the configuration reaches the core, and then follows AGC.initial_gain, with a strobe at each change, until the first window whose step is applied (more than 2 codes), even where the clamp leaves the gain unchanged. From then on AGC.initial_gain has no effect until the next core reset, and a restart of the search keeps the gain. Windows move the gain only while CTRL.enable is 1, so with the engine stopped the gain does not move, except to follow AGC.initial_gain before the first update.

Metrics and mode decision
-------------------------

The DSSS metric is formed at the end of every symbol from the eighth symbol after a search starts. With S[h][l] the running sum of hypothesis h at lag l over the last 16 symbols (fewer at the start of a search), (h, l) the largest of them and T the sum of S[h][l'] over the 11 lags of that h, it is::

    M_dsss = floor(2816 * S[h][l] / T),  or 0 when T = 0

so M_dsss is at most 2816 (11.0 in Q8.8). Of equal sums the lower hypothesis wins, then the lower lag.

The OFDM metric is formed for every decimated sample y[k] (20 MS/s, the decimator's output) during an OFDM search, from the lag-16 autocorrelation C and the power P, both exact running sums::

    C = sum over j = k-15 .. k of y[j] * conj(y[j-16])
    P = sum over j = k-15 .. k of |y[j]|^2
    M_ofdm = 0 when P = 0, else min(0xFFFF, floor(256 * |C| / P))
    |C| = max(|Re C|, |Im C|) + floor(min(|Re C|, |Im C|) / 2)

The delay lines start from zero at each search.

A plateau is 32 M_ofdm values in a row above OFDM_THRESH, none of them held. A held or low value starts the count again. A value is held when a gain step of 4 codes or more can reach its span. The output at even index n is marked when the gain field changes by 4 codes or more between x[n-2] and x[n-1] or between x[n-1] and x[n], and the marked output and the 33 after it are held (34 outputs, 1.7 us). A smaller step scales M_ofdm by at most 2^(3/12) either way and is not held. The first 34 outputs of every search are held too, because the delay lines start from zero. Bit 31 of OFDM_PROFILE1 shows the hold of each output.

DSSS is detected when M_dsss is above DSSS_THRESH in four symbols in a row, counted from the start of the search, so that a packet that starts inside the 16-symbol window is not locked on a partial profile. OFDM is detected when a plateau is found. Both comparisons are strict, and a mode whose enable bit is 0 is never detected. The first detection is the mode decision. If both modes are detected in the same cycle, the engine takes 16 cycles to compare M_dsss x OFDM_THRESH with M_ofdm x DSSS_THRESH, where M_ofdm is the largest value of the plateau, and DSSS wins when its product is larger or equal. A detection of the other mode after the decision is ignored until the next restart.

Demodulator hand-off
--------------------

A sample is transferred at each clk_core edge at which dm_valid and dm_ready are both 1. While dm_valid is 1 and dm_ready is 0, dm_i, dm_q, dm_mode, dm_sym, dm_cfo and dm_phase hold their values. dm_mode is 1 or 2 from the edge at which the hand-off starts to the edge at which it ends, including cycles without dm_valid, and 0 otherwise. dm_cfo is loaded when dm_mode leaves 0 and keeps its value after the hand-off, until the next one starts. dm_i, dm_q, dm_sym and dm_phase are valid only with dm_valid. Between hand-offs dm_valid is 0.

.. list-table:: Sideband fields
   :header-rows: 1

   * - Field
     - DSSS (dm_mode = 1)
     - OFDM (dm_mode = 2)
   * - sample
     - one on-time chip from the interpolator, 11 Mchip/s on average
     - one 20 MS/s sample, decimated from the history
   * - dm_sym
     - first chip of each Barker symbol
     - the output whose filter centre n - 3 is at the field's first sample L or the one before, that is the first even n from L + 2 on, then the first sample of every 80-sample symbol after its 160 samples
   * - dm_cfo
     - angle of one 1 us symbol, 4096 codes per turn, 244.14 Hz per code. The estimate lies in -1024..1024 (below)
     - angle of 0.8 us (16 samples), 4096 codes per turn, 305.18 Hz per code, so -625 kHz to +624.7 kHz
   * - dm_phase
     - fraction of a 40 MS/s sample at which the on-time chip was interpolated, in 1/512 sample
     - 0, because every output is taken at an even history index

Start of a hand-off
~~~~~~~~~~~~~~~~~~~

A DSSS hand-off starts once the CFO estimate is ready. The estimate is formed from eight symbol-to-symbol products after the decision, so dm_mode becomes 1 about ten symbols after the decision, and at most about 12 us after it while the ADC delivers samples (796 to 841 cycles in three measured runs). When the OFDM search holds the shared CORDIC, the DSSS request waits for it, at most 35 cycles. The first chip is the first of the next symbol, so dm_valid rises within one symbol and a few cycles of dm_mode (52 and 53 cycles measured).

An OFDM hand-off starts when both the CFO estimate and the start of the long training field are known. The CFO takes about 40 cycles from the decision (37 measured). The search for the long training field takes the largest sum of the long-training magnitude and the magnitude 64 samples before it, and ends 72 outputs after that sum last grew, provided the sum is 48 or more, or else 400 outputs after the decision. The outputs come at 20 MS/s while the ADC delivers samples, so dm_mode becomes 2 at most about 20 us after the decision, and 12.2 to 13.2 us in three measured runs. The replay then primes the decimator with the six samples before the field, and dm_valid rises at the 19th clk_core edge after the one at which dm_mode becomes 2, while the ADC delivers a sample every second clk_core cycle.

Rates
~~~~~

A DSSS chip leaves the interpolator at each NCO step, and the steps are at least 7 clk_core cycles apart, 7.27 cycles on average. An OFDM replay reads two history samples per output and keeps its outputs at least 3 cycles apart, so it catches up on the writer at one output per 3 cycles and then follows it at one per 4 cycles on average. Up to four samples wait in the output stage (the one on the dm_* ports included), and after a stall on dm_ready the stage delivers them in consecutive cycles. The measured spacing of transfers was 7 or 8 cycles for DSSS with dm_ready held at 1, 3 cycles for an OFDM replay with dm_ready held at 1, and down to 1 cycle in both modes with dm_ready toggling.

The hand-off stops its reader when two samples wait in the stage, because up to two chips can still be inside the interpolator. The stall comes from the fill level alone, so dm_ready reaches only registers.

Reader lag and overflow
~~~~~~~~~~~~~~~~~~~~~~~

Both kinds of hand-off read the history, so a stall on dm_ready makes the reader lag without loss. With W the write index (the index that the next written sample will get) and R the reader's index, the lag is (W - R) mod 2048. For DSSS, R is the history index at or just before the sampling instant of the chip that the NCO is on. For OFDM, R is the index of the next sample the replay will read. The DSSS reader runs about 20 samples behind the writer (19 to 23 measured). The OFDM replay starts 6 samples before the long training field, which puts it 473 samples (11.8 us) behind the writer at its first output in every measured run. That leaves about 13 us of stall before overflow. When the long-training search ends at its 400-output limit, the replay starts further back, and if that is 1,008 samples or more the hand-off ends by overflow before its first transfer, with dm_mode falling three cycles after it rose.

The end cycle of an overflow (below) is the cycle after the first cycle in which the lag is 1,008 or more, so no sample that the reader reads 1,008 or more behind the writer is delivered, and the reader reads none 1,024 or more behind. A sample in the output stage or inside the reader is up to 7 samples older than R for DSSS and up to 10 for OFDM, and a drain delivers its waiting samples whatever their age.

Sample values
~~~~~~~~~~~~~

In an OFDM hand-off dm_i and dm_q are the decimator's outputs (Decimator, below).

In a DSSS hand-off they are a cubic Lagrange interpolation of the DC-corrected history samples, at four times their scale. With n the history index at or just before the sampling instant, mu = dm_phase the fraction of a sample (in 1/512) by which the instant follows n, and x[n-1] to x[n+2] the history samples around it, each rail is::

    d3 = x[n+2] - x[n-1] + 3 x[n] - 3 x[n+1]
    d2 = 3 (x[n-1] + x[n+1]) - 6 x[n]
    d1 = 6 x[n+1] - 3 x[n] - 2 x[n-1] - x[n+2]
    w2 = floor((512 d2 + mu d3 + 64) / 128)
    w1 = floor((2048 d1 + mu w2 + 256) / 512)
    m6 = floor((87381 mu + 2048) / 4096)
    dm = saturate12(floor((262144 x[n] + w1 m6 + 32768) / 65536))

which is 4 (x[n] + u (d1 + u (d2 + u d3)) / 6) with u = mu/512, rounded as shown. saturate12 limits to -2048..2047.

CFO estimate
~~~~~~~~~~~~

Both estimates are the angle of a summed complex vector, taken by the shared CORDIC and rounded to the nearest of 4096 codes per turn. dm_cfo is within one code of round(4096 atan2(Y, X) / 2 pi) of the summed vector (X, Y), and a zero vector gives 0. In both modes dm_cfo is positive when the received carrier is above the nominal one. The error against the true offset comes from noise and depends on the SNR, and the testbench compares dm_cfo with the reference model's estimate for the same samples.

For DSSS the vector is the sum of eight products c[k] conj(c[k-1]), where c[k] is the correlation of tracked symbol k at the peak lag (the sum of the early and late correlations), from the symbols after the decision. The SYNC field is DBPSK, so each product carries a data sign, and a product with a negative real part is negated before it is added. That folds the angle into -90 to +90 degrees per symbol, so the estimate reads an offset f beyond 250 kHz as f - 500 kHz (f + 500 kHz below -250 kHz). Near the fold, noise also flips individual products, and we specify the DSSS estimate for offsets within 125 kHz. The reference model (see :doc:`model`) estimated 240 kHz correctly at 20 dB and failed at 260 kHz.

For OFDM the vector is the sum of C over 31 consecutive outputs, which is the angle of 16 samples. C is complete 11 clk_core cycles before its output's metric, and the run holds the outputs whose C completes after the plateau's first metric, up to its last metric. With outputs 4 or 5 cycles apart (a search that follows the writer) the run begins at the third output after the plateau's first and ends at the second after its last. With outputs 3 cycles apart it begins at the fourth and ends at the third, and with outputs 6 to 11 cycles apart at the second and the first.

The CFO register takes the estimate when it is ready, which for OFDM can be before the hand-off starts. A decision that ends without a hand-off (carrier loss, abort) still leaves its estimate in CFO, but dm_cfo keeps the last hand-off's value.

End of a hand-off
~~~~~~~~~~~~~~~~~

A hand-off ends in exactly one clk_core cycle, the end cycle. A transfer at the edge that closes the end cycle counts as usual. dm_valid and dm_mode are 0 from that edge on, and the samples still waiting in the output stage or inside the reader are dropped. This is the only case in which dm_valid falls without a transfer. The end cycle is the first cycle in which one of these holds:

- carrier loss, which waits for the output stage to empty (below).
- LENGTH. With the first transfer of the hand-off at edge t0, the end cycle begins at edge t0 + 80 x LENGTH.max_us cycles, so transfers can happen at edges t0 to t0 + (80 x max_us + 1) cycles. The count includes stalls, and a hand-off that never transfers never reaches its length. A value of 0 allows the first transfer and at most one more. With max_us = 20 the end cycle measured 1,601 cycles after the cycle of the first transfer.
- CTRL.abort written with 1, or CTRL.enable written with 0. The end cycle is the cycle that begins at the edge at which the configuration copy loads (Access timing, below). With no earlier copy in flight, dm_valid falls 75 to 87.5 ns after the write's data phase ends.
- rst_adc_n falls. The end cycle begins at the third clk_core edge after the fall, so dm_valid falls at the fourth, 37.5 to 50 ns after it (37.6 to 50.0 ns measured). Transfers up to that edge carry ordinary samples of the hand-off, all taken before the reset.
- overflow, the cycle after the first cycle in which the lag is 1,008 or more. STATUS.overflow is set and PACKETS counts the overflow.
- rst_core_n falls. dm_valid and dm_mode fall asynchronously at once, with the rest of the core.

Carrier loss is judged on the carrier-loss windows (Power windows), 40 samples long and counted from the mode decision. Their alignment cannot be seen at the ports and is free. A window is low when its log2 power is below LOSS.threshold (strictly). Once LOSS.windows windows in a row have been low (a value of 0 counts as 1), the loss is armed and stays armed for the rest of the hand-off, even if a later window is strong. The engine keeps the history index at which the first of those low windows began, the loss index. When the reader reaches the loss index, or is already past it, the hand-off stops taking samples from the reader in the next cycle, lets the output stage drain through normal transfers, and ends in the cycle of the last transfer, or at once if the stage is empty. While it drains, dm_ready is waited for as long as it takes, LENGTH keeps counting, and any other end in that time ends the hand-off at once and drops what is left.

Every sample before the loss index is delivered, except those still inside the reader when it reaches that index. For OFDM that is up to three outputs, those of the history indices from the loss index less 6 to the loss index less 1. For DSSS it is up to two chips. A DSSS reader that runs close to the writer is usually past the loss index when the loss is armed, because the loss needs LOSS.windows whole windows and the reader lags by only about 20 samples. Such a hand-off then also delivers the chips read until the loss was armed (with LOSS.windows = 2 the reader was 58 to 66 samples past the loss index when the loss was armed, and the last chip delivered 55 to 63, in the measured runs), and at most one chip inside the interpolator is dropped. An OFDM replay that has caught up with the writer delivers the outputs read until the loss was armed, up to 40 x LOSS.windows - 3 samples past the loss index.

A carrier loss after the decision and before the hand-off starts restarts the search, with no hand-off. A loss armed in the cycle in which the hand-off starts lets dm_mode rise and ends the hand-off at once, with no transfer.

After the end, the engine clears its profiles and delay lines (256 cycles, 3.2 us) and searches again, starting 8 samples behind the writer.

Decimator
---------

The OFDM path decimates the DC-corrected history samples x[n] (n is the history index) with a half-band filter. For each even n the output is::

    s = -x[n-6] + 9*x[n-4] + 16*x[n-3] + 9*x[n-2] - x[n]
    y = saturate12(s >>> 3)

where >>> is an arithmetic shift (floor) and saturate12 limits to -2048..2047. I and Q are filtered alike. The output for history index n is the 20 MS/s sample that dm_i and dm_q carry. Outputs exist only for even n, so the decimation phase never changes, during the search or in a replay.

AHB-Lite slave
--------------

The slave accepts 32-bit word transfers (hsize = 2) at word-aligned addresses. A transfer is taken at an hclk edge at which hsel, hready and htrans[1] are all 1. htrans[0] is not read, so SEQ and NONSEQ are served alike, and IDLE and BUSY transfers are ignored. haddr, hwrite and hsize are sampled with the address phase, and hwdata at the edge that ends the data phase. Registers in the hclk domain answer with no wait state. Core-domain registers and memories cross to clk_core and back, with wait states (hreadyout low).

These get a two-cycle ERROR response, hreadyout 0 with hresp 1 and then hreadyout 1 with hresp 1:

- a transfer of another size, or at an address whose two low bits are not 0,
- an unmapped address: 0x0038 to 0x0FFC, the BARKER_PROFILE windows of hypotheses from NUM_HYP up (0x2800 to 0x2FFC at NUM_HYP = 2), 0x3800 to 0x3FFC, and everything from 0x4000 up,
- any access to a core-domain address (a write too) while STATUS.core_in_reset is 1.

A write to a read-only register or a memory window is ignored and completes with OKAY. Bits that the map does not name read 0, and writes to them are ignored. hrdata carries a defined value only in the last cycle of an OKAY read.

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
     - [0] enable (0), [1] dsss_enable (1), [2] ofdm_enable (1), [8] abort (write 1, reads 0). A write with abort = 1 also writes [2:0]
   * - 0x0008
     - STATUS
     - RO, W1C
     - hclk
     - [1:0] mode (dm_mode), [2] handoff (dm_mode is not 0), [3] core_in_reset, [4] overflow (sticky, write 1 to clear), [5] adc_reset (sticky, set each time the core sees rst_adc_n fall, write 1 to clear)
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
     - [7:0] symbols of unconditional DSSS tracking (96), [11:8] proportional shift kp (5), [15:12] integral shift ki (10), so 0xA560 after reset. After TRACK.symbols tracked symbols the loop freezes, but it still tracks every symbol that passes the Barker power gate. A symbol passes when its level and that of the symbol before it both reach three quarters of a reference. The level of a symbol is its early plus late power at the peak lag, and the reference starts at the level of the first tracked symbol and follows the symbols tracked before the freeze with a gain of 1/16 (the arithmetic is in the specification, section DSSS acquisition and tracking). On any other symbol the loop holds and adds only its integral term. One update moves the sampling instant by at most 4095/8192 of a sample (just under 256 units of dm_phase) at every TRACK value, the reset value included, because the loop filter clamps its correction there. With TRACK.symbols = 0 the gate has no reference, so the loop never tracks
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
     - Barker profiles completed since the core reset, one per symbol while the DSSS group runs (Requests that meet, CTRL.dsss_enable or CTRL.ofdm_enable changed), counted one cycle after every lag of every hypothesis has been accumulated
   * - 0x002C
     - CFO
     - RO
     - clk_core
     - [11:0] last CFO estimate, [13:12] its mode, loaded when the estimate is ready
   * - 0x0030
     - METRICS
     - RO
     - clk_core
     - [15:0] last M_dsss, [31:16] the largest M_ofdm of the last plateau, both Q8.8. Neither changes during a decision between two detections
   * - 0x0034
     - PACKETS
     - RO
     - clk_core
     - [15:0] hand-offs started, counted at the edge at which dm_mode leaves 0, [31:16] hand-offs ended by overflow, counted at the edge at which dm_mode returns to 0. Both wrap
   * - 0x1000 to 0x1FFC
     - HISTORY
     - RO
     - clk_core
     - word k holds history index k mod 1024, which is in bank k mod 2: [9:0] I, [19:10] Q, [26:20] gain, [27] valid, [31:28] 0. valid is 1 in every word written. The history is never cleared, so a word that has not been written since power-up holds an undefined value
   * - 0x2000 + 0x400 h
     - BARKER_PROFILE h
     - RO
     - clk_core
     - 256 words of the profile of hypothesis h. With k the chip count of the hypothesis since the search started, word k mod 176 holds in [23:0] the power of lag k mod 11 in symbol slot (k / 11) mod 16, the I^2 + Q^2 of the chip's 11-chip Barker correlation shifted right by 6. Words 176 + l (l = 0 to 10) hold in [27:0] the running sum of lag l over the 16 slots. Every other word and bit is 0 after the clear
   * - 0x3000
     - OFDM_PROFILE0
     - RO
     - clk_core
     - 256 words, short-training metric window: word (n/2) mod 256 holds [15:0] M_ofdm of the window whose newest decimated sample is the one at history index n, [31:16] 0. It is written from the start of a search until the clear that ends the search, and keeps its words after that. After an OFDM decision the last words written are those of the four outputs that follow the one whose metric completes the plateau, while the search follows the writer (one output every 4 clk_core cycles)
   * - 0x3400
     - OFDM_PROFILE1
     - RO
     - clk_core
     - 256 words, long-training window: word (n/2) mod 256 holds [11:0] I and [23:12] Q of the decimated sample at history index n, [30:24] its long-training magnitude, and [31] its hold (see Metrics and mode decision). With R + jI half the correlation of the signs of the 64 derotated samples ending at this one with the sign words 0x862467D937CC48C2 (real) and 0x3084FC1E0F81BDE6 (imaginary), whose bit m is 1 where sample m of the long training symbol is negative and whose bit 0 meets the oldest of the 64 samples, the magnitude is the larger of abs(R) and abs(I) plus half the smaller (floor), 0 to 96. A zero component counts as positive, in the sign words and in the derotated samples. The samples pass the block's derotator, with the CFO estimate after the decision and with phase 0 before it. Its residual of up to 3.6 degrees can flip components near an axis, so the magnitude is approximate and its exact value is free.

CTRL.enable starts the search. The first search begins once the profiles have been cleared after the core reset (3.2 us), 8 samples behind the writer, and every later search likewise after the clear that follows a hand-off or a restart. A profile word is written when the next sample arrives, so the newest word can still hold its previous value, and words whose samples precede the start of the search hold no defined value. Clearing CTRL.enable ends any hand-off as an abort does, and stops the engine after the clear. Writing 1 to CTRL.enable when it is already 1 changes nothing.

Access timing
~~~~~~~~~~~~~

Every transfer has an address phase and a data phase, and the slave is ready for the next address phase in the last cycle of the data phase, so back-to-back transfers are pipelined as AHB-Lite allows. Wait states are counted as cycles with hreadyout low in the data phase. Each core-domain access crosses to clk_core and back, so near coincidences can add one wait state to its figure.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - read or write of an hclk register, write to a core-domain address (ignored)
     - 0
   * - read of SAMPLE_COUNT, PROFILE_COUNT, CFO, METRICS or PACKETS
     - 5 or 6
   * - read of a HISTORY word
     - 8 or 9 while the history's port 1 is free, up to 11 while the OFDM reader holds the word's bank
   * - read of a BARKER_PROFILE or OFDM_PROFILE word
     - 7 to 10 (measured with the engine running)
   * - core-domain read whose address phase falls in the last cycle of another core-domain read
     - 2 more than above, while the first read's handshake closes (7 measured for two register reads)
   * - ERROR response
     - 1 (hreadyout 0 with hresp 1, then hreadyout 1 with hresp 1)

A core-domain read takes its word in one clk_core cycle, at the load edge, and returns the values held just before that edge. A change that lands at the load edge itself is not seen. Every field of the word comes from that one cycle, so CFO always returns an estimate with its own mode and PACKETS two counts of the same moment. For a register the load edge is 50 to 62.5 ns after the edge that ends the address phase (measured 50.0 to 62.5 ns with the handshake idle).

A HISTORY read is served by the macro at the clk_core edge 87.5 to 100 ns after the address phase ends, when port 1 is free. It comes one cycle later for each cycle in which the OFDM reader holds the word's bank or the writer writes that very word, three cycles at most (measured up to 137 ns with the OFDM search running). It returns the sample's new value if the macro was written at an earlier edge, and the write and the read never share an edge. For a sample taken at adc_clk edge t the macro is written at t + 100 to t + 112.5 ns (Sample ingress). A read of a Barker or OFDM profile word returns the word as it stands at the macro's read edge, which has no fixed relation to the ports.

The configuration lives in the hclk registers, and the core runs with a copy of all of it. A copy is sent at an hclk edge S when all of these hold:

- a configuration write (CTRL, DSSS_THRESH, OFDM_THRESH, TRACK, AGC, LOSS or LENGTH) has completed at an earlier edge and is not yet in a copy, or a core reset has ended since the last copy,
- no configuration write completes at S,
- STATUS.core_in_reset has been 0 for the last two hclk cycles,
- the previous copy has been acknowledged, which takes 4 hclk cycles from that copy's edge (5 near coincidences).

The copy carries every write that completed before S. The core loads it at the fourth clk_core edge after S, 37.5 to 50 ns after S, and every field acts from that edge on, in the middle of a search or a hand-off too. DSSS_THRESH, OFDM_THRESH, LOSS and LENGTH act one clk_core cycle later, from the arbiter's own copy, and agc_gain follows a change of AGC.initial_gain one cycle later too, where that still applies. For a single write with no copy in flight S is the edge after the data phase ends, so the copy loads 62.5 to 75 ns after the data phase ends and agc_gain moves 75 to 87.5 ns after it. Writes in consecutive hclk cycles therefore travel in one copy. A write that completes while a copy waits for its acknowledgement goes in the next copy, so the core can run for up to about 100 ns (125 ns near coincidences) with the first write and not yet the second. To change several fields of a running engine together, clear CTRL.enable first. An abort travels with the next copy, and two aborts in one copy act once.

Resets
------

Each clock domain has its own reset. rst_core_n and rst_adc_n are asserted asynchronously and released through two flops of their own domain. hresetn must be released synchronously to hclk by the SoC, as AHB-Lite requires, and drives the hclk registers directly. In test mode (test_mode = 1) the reset synchronizers are bypassed.

No port accepts a transfer while the logic behind it is in reset. adc_valid is ignored while either rst_adc_n or rst_core_n holds the ADC side, dm_valid is 0 while the core is in reset, and while hresetn is 0 hreadyout is 1, hresp is 0 and every access is ignored.

In the table, an edge is a rising edge of the named clock after the reset input changes, and the near-coincidence allowance of Timing at the ports applies to each count.

.. list-table:: One reset alone
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - rst_core_n
     - At once, every clk_core register is cleared. dm_valid, dm_mode and the other hand-off outputs go to 0, agc_gain goes to 64 without a strobe, the history write index, SAMPLE_COUNT and the DC accumulators return to 0, and any core-domain read in flight is dropped. The ADC port registers and the write side of the sample FIFO are held in reset too, so no sample is taken. The hclk registers keep their values, and hclk-domain accesses are served as usual. STATUS.core_in_reset is set at the second hclk edge after the fall (25 to 50 ns). From that edge on every access to a core-domain address (a write too) ends in ERROR, including one that is already waiting for the core, and an access that completes before that edge completes normally. Configuration writes are accepted and kept.
     - The core leaves reset at the second clk_core edge, with the configuration's reset values (CTRL.enable 0). STATUS.core_in_reset clears four hclk edges later, 87.5 to 125 ns after the release (measured 88.9 to 120.7 ns), and core-domain accesses answer ERROR until it does. The configuration is then copied to the core at the second hclk edge after that and loads 175 to 225 ns after the release, and agc_gain moves to AGC.initial_gain one cycle later, 187.5 to 237.5 ns after the release, with a strobe if the two differ. The ADC side leaves reset at the second adc_clk edge (if rst_adc_n is high), and the sample taken at the third edge is history sample 0. The engine clears its profiles (3.2 us) and searches once CTRL.enable is 1.
   * - rst_adc_n
     - The ADC port takes the samples of the first two adc_clk edges after the fall and ignores adc_valid from the third. The FIFO's write pointer is reset only by rst_core_n, so it never jumps under the reader. From the second clk_core edge after the fall the read side takes no sample, and from the third it drops what it holds and everything written while rst_adc_n stays low. The samples of those two edges therefore never reach the history, and the one or two samples taken in the last adc_clk cycles before the fall can be lost. The cycle that begins at the third edge is the end cycle of a running hand-off, so dm_valid is 0 from the fourth clk_core edge after the fall (37.5 to 50 ns). The search restarts, and STATUS.adc_reset is set 125 to 162.5 ns after the fall, also when no search was running. The history write index, SAMPLE_COUNT and the DC accumulators keep their values.
     - The port takes adc_valid again from the third adc_clk edge, and the sample taken at that edge is written, as the history index after the last one written before the reset. No sample is lost or repeated after the release. The restarted search begins 8 samples behind the writer once its clear is done, possibly while rst_adc_n is still low, so its first samples can predate the reset, and so can the samples of a hand-off that it finds. rst_adc_n must stay low for at least six adc_clk cycles (150 ns), or the samples of the two edges after the fall can reach the history after the release.
   * - hresetn
     - At once, the AHB slave and every hclk register return to their reset values, and a pending access is abandoned. Both halves of every register handshake are cleared, so the core neither repeats nor loses a later access. A memory read that the core has started is finished and discarded. The core itself keeps running with the configuration it was given last, so CTRL and the other configuration registers read their reset values while the engine may still be searching or handing off. Software must write the configuration again. An overflow or ADC reset that happens while hresetn is low, or in the first 50 ns after its release, is not recorded in STATUS.
     - A transfer in the first hclk cycle after the release is served. A write or read of an hclk register completes with no wait state. A core-domain read completes as usual (5 or 6 wait states), because the core opens its half of the handshakes two clk_core edges after the first hclk edge, before the request reaches it. STATUS[3:0] reads 0 until the second hclk edge after the release, whatever the core is doing. If the core is in reset then, a core-domain access in those two cycles waits until core_in_reset is set and then ends in ERROR, except a write, which is ignored in any case and can complete with OKAY.

Requests that meet
------------------

These are all the places where two requests can meet on one register, memory word or port, with what happens. Where the order is free, either outcome is correct and the testbench must accept both.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write of 1 to STATUS.overflow or STATUS.adc_reset near a new event of that kind
     - the event sets the bit at an hclk edge, for an overflow 87.5 to 112.5 ns after the clk_core edge at which dm_valid falls, for an ADC reset 125 to 162.5 ns after rst_adc_n falls. The bit is 1 after a clearing write whose data phase ends at that edge or before it, because a new event wins over the clear, and 0 after one that ends later. A read whose data phase ends after that edge returns 1
   * - AHB read of SAMPLE_COUNT in the cycle in which it counts
     - the read returns the count at its load edge. With the handshake idle it includes every sample taken more than 75 ns before the end of the address phase and none taken 50 ns or less before it. For samples in between either value is correct
   * - AHB read of PROFILE_COUNT, CFO or METRICS while the value changes
     - order free: the value before or after the change. All fields of one word come from one cycle, so they never mix
   * - AHB read of PACKETS while a hand-off starts or ends
     - the count belongs to the edge at which dm_mode changes, and the read includes it if that edge is before the read's load edge
   * - AHB read of STATUS while dm_mode changes
     - STATUS.mode and STATUS.handoff show dm_mode as it stood at the hclk edge 50 ns before the read's data phase ends. Each bit is synchronized on its own, so a change close to that edge can show either value in each bit, and handoff and mode can disagree in one read. dm_mode passes through 0 between hand-offs, so the mode bits never show a mix of two modes
   * - AHB read of a HISTORY, BARKER_PROFILE or OFDM_PROFILE word in the cycle in which the engine writes that word (port 1 against port 0 of one macro)
     - the read is held one cycle and returns the new word. A read of a running sum between the accumulator's read and write of it returns the old sum
   * - AHB read of a HISTORY word on the bank that the OFDM reader uses in the same cycle
     - the OFDM reader goes first, and the AHB read waits for a cycle in which that bank's port 1 is free, three cycles at most. The DSSS reader and the ingress write use port 0 and never delay it
   * - two core-domain reads back to back
     - the second waits until the first read's handshake has closed, two more wait states (Access timing)
   * - configuration write during a search or a hand-off
     - every field acts from the edge at which the copy loads, DSSS_THRESH, OFDM_THRESH, LOSS and LENGTH from the edge after it. A threshold applies from the next metric, LOSS from the next window, LENGTH at once (a value below the time already spent makes the cycle after the arbiter's copy loads the end cycle, so dm_valid falls two edges after the copy loads), TRACK from the next loop update, and AGC.target from the next window. A threshold that changes inside the 16 cycles of a decision between two detections can give that decision a mix of old and new bits
   * - AGC.initial_gain arrives together with the first gain update after a core reset
     - the update wins. If it loads at the edge at which agc_gain would take the new initial gain, that value never shows. If it loads one edge later, agc_gain shows the new initial gain for one cycle, with its strobe, and the update then adds its step to the gain from before the write. An update that loads two or more edges later starts from the new initial gain
   * - CTRL.dsss_enable or CTRL.ofdm_enable changed while CTRL.enable is 1
     - a mode whose bit is 0 is not detected from the copy on, but a search of that mode that is already decided runs on to its hand-off and its end. Before a decision, clearing dsss_enable leaves the DSSS group running, and clearing ofdm_enable stops the OFDM group. A search that starts with a bit at 0 leaves that group stopped. Setting the bit of a stopped group starts that group's own search from the copy, at once for DSSS, and for OFDM after the group has cleared its profiles and delay lines (256 cycles, 3.2 us). The group then searches from 8 samples behind the writer, whatever the engine is doing, and the other group is not disturbed. Otherwise a group runs until the next restart of the search
   * - CTRL written with abort = 1
     - bits [2:0] of the same write are taken as well, so the write must carry the enable bits that are wanted (0x107 ends the hand-off and searches again, 0x100 ends it and stops). With no hand-off running, an abort restarts a search, a decision or a wait for the hand-off, with its clear, and does nothing while the engine is idle or clearing. A core reset before the copy leaves discards the abort
   * - abort, CTRL.enable cleared, rst_adc_n, LENGTH, overflow and carrier loss together
     - the hand-off ends once, in the first end cycle of any of them. A carrier-loss drain is cut short by any other end, and what is left in the stage is dropped. Only overflow (STATUS.overflow and PACKETS) and rst_adc_n (STATUS.adc_reset) leave a record, and each does so whenever it occurs, alone or together with another end
   * - dm_ready low at the end of a hand-off
     - on carrier loss the hand-off waits for the demodulator to take every sample in the stage. If dm_ready stays low with two or more samples waiting, the reader stalls, and once it falls 1,008 samples behind the hand-off ends by overflow. LENGTH keeps counting during the wait. On any other end the waiting samples are dropped and dm_valid falls without a transfer
   * - DSSS and OFDM detected in the same cycle
     - the rule of Metrics and mode decision decides, DSSS on a tie. The decision takes 16 cycles, and both metrics hold their values in METRICS while it runs
   * - both searches ask for the CORDIC in the same cycle
     - served in turn, in round-robin order, so a request waits for one other estimate at most (35 cycles). Only the chosen mode's estimate reaches dm_cfo and CFO
   * - rst_core_n during an AHB access
     - an access to an hclk register completes as usual. A core-domain access that is still waiting at the second hclk edge after the fall ends in ERROR from that edge, and one that completes before it completes with OKAY and its word
   * - rst_core_n or rst_adc_n during a hand-off
     - rst_core_n ends it asynchronously at once. rst_adc_n ends it with dm_valid 0 from the fourth clk_core edge after the fall, and the transfers before that carry samples taken before the reset. After the end no sample of that hand-off is delivered
   * - hresetn during a hand-off or a search
     - no effect on the engine or the dm_* ports
   * - first access after each reset ends
     - hresetn: served in the first hclk cycle. rst_core_n: core-domain accesses answer ERROR until STATUS.core_in_reset clears (87.5 to 125 ns after the release), hclk registers are served at once. rst_adc_n and rst_core_n: the sample at the third adc_clk edge after the release is written
