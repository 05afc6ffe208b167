Reference model
===============

The reference model is a Python 3 program (numpy only) in model/ that runs the acquisition engine on an antenna-level stream, one ADC sample at a time. It closes the AGC loop through the same radio gain formula as the testbench, so the history it builds is the one the RTL would build for the same gain decisions. We use it for two things: to generate the test cases in tests/cases/ with their expected results and tolerances, and to check that the algorithm in the interface page works on those cases before the RTL does.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - model/signals.py
     - 802.11b and 802.11a/g waveforms at 40 MS/s, noise, carrier offset
   * - model/bitexact.py
     - radio gain, DC removal, AGC log2 and gain step, half-band decimator, magnitude estimate and both metrics, exactly as the interface page gives them
   * - model/acq_model.py
     - AGC, DSSS search and tracking, OFDM search, arbiter and hand-off end
   * - model/gen_cases.py
     - case list, case files, the tolerance study (``--spread N``), the early-late level study (``--levels N``) and the sample clock drift study (``--drift N``)

Signals
-------

DSSS packets follow IEEE 802.11-2020, clause 16. The long preamble is 128 scrambled ones and the SFD 0xF3A0, scrambled from the seed 1101100. The short preamble is 56 scrambled zeros and the SFD 0x05CF, from the seed 0011011. Both use the self-synchronizing scrambler z^-7 + z^-4 + 1. The PLCP header carries SIGNAL, SERVICE, LENGTH and its CRC-16, at 1 Mb/s DBPSK after a long preamble and 2 Mb/s DQPSK after a short one, and a PSDU of random bytes follows at the same rate. We have not compared the header bits with a reference encoder, because the engine never decodes them. Each 1 us symbol spreads its phase over the 11-chip Barker code (+1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1). The chips are raised-cosine pulses with a roll-off of 0.5, so the best sampling instant is the chip centre and the early and late hypotheses see equal power there.

OFDM packets use the short and long training sequences of IEEE 802.11-2020, clause 17, built at 40 MS/s with a 128-point inverse FFT: 8 us of short training, then a 1.6 us guard interval and two 3.2 us long training symbols. SIGNAL (random BPSK) and the data symbols (random QPSK on all 52 subcarriers) follow with 0.8 us guard intervals. They have the right structure and power but are not a decodable PPDU. A fractional timing offset is applied as a phase ramp across the subcarriers.

Every packet is rotated by its carrier offset and a start phase. A DSSS packet can also have a sample clock offset, which stretches its chip period. Complex Gaussian noise with an rms of 16 antenna units, and an optional DC offset, are added over the whole file, and the result is rounded to 16-bit words.

What is exact
-------------

The radio formula, DC removal, the AGC's log2 table and gain step, the decimator, the magnitude estimate and both metric formulas are bit-exact in model/bitexact.py. ``radio_code``, ``DcRemover.step``, ``decimate_at`` and ``ofdm_metric`` are written to be copied line for line into a testbench. tests/cases/ingress_vectors.txt holds a short run through the first three for checking such a copy. Given the same ADC codes, the model's history, decimated samples, C, P and M_ofdm equal the RTL's.

Everything else is behavioural. The Farrow is a cubic Lagrange interpolator in floating point. The correlators, squarers, early-late detector, loop filter and the CORDIC are floating point, The cycle timing of the engine is modelled only to the sample, so the model's detection and gain-change instants are close to the RTL's but not equal. The closed AGC loop then makes the rest of the history differ too, which is why the cases are checked against tolerances rather than exact values.

Choices the specification leaves open
-------------------------------------

The model has to decide some points that the interface page does not fix. The RTL may decide them differently, but the tolerances assume a decision at least as good as the model's. Every register keeps its reset value unless a case writes it, and NUM_HYP is 2.

.. list-table::
   :header-rows: 1

   * - Point
     - Model
   * - start of the search
     - 128 samples (the 3.2 us clear) after reset or after a hand-off ends, at the write pointer less 8
   * - AGC timing
     - the new gain reaches the ADC 6 samples after the window's last sample. A window that a boundary strobe cuts short by up to 2 samples still closes and is normalised as a full one.
   * - boundary strobe before a decision
     - DSSS gives its first boundary once the metric over the symbols seen so far exceeds DSSS_THRESH (from the second symbol), OFDM after 16 consecutive outputs above OFDM_THRESH
   * - plateau and gain changes
     - a gain change restarts the count, and outputs whose 32-sample span holds the change are not counted
   * - P in M_ofdm
     - power of the newest 16 samples
   * - OFDM CFO
     - angle of C at the output that completes the plateau
   * - long training search
     - sign coefficients from the 64-sample long training symbol (zero counts as positive), on samples derotated by a phase step of the CFO angle / 16 per 20 MS/s sample, over 256 outputs from 48 outputs after the lock. The first of the two peaks is taken (an earlier one 64 outputs back that reaches 0.75 of the largest).
   * - hypotheses
     - 0 and 1/2 chip in the search. At the lock the NCO moves so that the best hypothesis becomes the on-time point, with hypothesis 0 a quarter chip (7,447 NCO units) before it and hypothesis 1 a quarter chip after it. The correlators refill for one symbol.
   * - early-late detector
     - hypothesis 1 (late) minus hypothesis 0 (early) power at the peak lag, times 2^(-(gain - 64) / 6), scaled so that the loop has a slope of 3 NCO units per NCO unit of timing error at gain 96 with the window at AGC.target
   * - loop filter
     - the proportional term floor(error / 2^kp) and the whole part floor(I) of the integrator I, which adds error / 2^ki, go into the NCO once a symbol
   * - frozen loop
     - after TRACK.symbols the detector and the proportional term stop, and floor(I) is still added once a symbol until the hand-off ends
   * - on-time chip
     - interpolated a quarter chip after hypothesis 0. dm_phase and the timing checks use this point.
   * - DSSS CFO
     - sum of 8 differential products of the early plus late correlation at the peak lag, each negated when its real part is negative, from the second symbol after the lock. The hand-off starts at the next symbol boundary.

The study options of the model (``--set`` with ``--drift``) change these: el_normalize (gain, gain_lock or power), el_reference_gain, loop_slope, integral_carry (keep the integrator's fraction from symbol to symbol instead of dropping it), held_rate (integral, none, or average of the last average_symbols corrections), restart_codes (smallest gain change that restarts the plateau count) and agc_deadband (largest gain step that is not applied).

Results
-------

With the reset values and the rules of the interface page, the model misses most cases. ``python3 model/gen_cases.py`` prints the seed-0 results and exits with status 1, and ``--spread 8`` gives the same picture on 8 other seeds. The table gives the largest value over those 8 seeds. Timing errors are in samples, on the dm_sym chips of the first 32 handed-off symbols, and drift is the change of the timing error after the freeze.

.. list-table::
   :header-rows: 1

   * - Case
     - Misses of 8
     - CFO error, largest
     - Timing error, largest
     - Drift after the freeze
     - Cause of the misses
   * - dsss_pos
     - 8
     - 4
     - 0.25
     - 1.42
     - drift
   * - dsss_neg
     - 8
     - 3
     - 0.54
     - 1.02
     - drift
   * - dsss_long
     - 8
     - 2
     - 0.33
     - 6.2, 331 chip slips
     - drift
   * - dsss_drift
     - 8
     - 4
     - 0.39
     - 6.9, 1,160 chip slips
     - drift
   * - workload
     - 8
     - 3
     - 0.71
     - 6.4, 205 chip slips
     - timing error and drift
   * - back_to_back
     - 8 and 7
     - 2 and 4
     - 0.31
     - 0.53
     - DSSS drift, OFDM not detected
   * - ofdm_pos
     - 8
     - 
     - 
     - 
     - not detected
   * - ofdm_neg
     - 0
     - 17
     - 0.4 (LTF)
     - 
     - 
   * - ofdm_low
     - 2
     - 28
     - 0.9 (LTF)
     - 
     - not detected

No run of the noise case, and no other run, made a detection outside a packet. The tolerances written into the cases are unchanged from the earlier model, which had three hypotheses, a 2-code AGC dead band and a loop that stopped at the freeze, and which met all of them over 48 seeds: DSSS CFO 16 codes, OFDM CFO 16 to 72 codes by level, DSSS timing 0.55 samples, long training start 6 samples, hand-off end 50 samples and gain 8 codes. The drift limit is new, 0.1 chip (0.364 samples) over the frozen part of each DSSS hand-off, with no chip slip.

Findings for the specification
-------------------------------

These came out of the model runs and matter to the RTL and the testbench.

AGC dither and the plateau count. In the coarse state round(e * 193/256) moves the gain for an error of a single Q5.3 step (0.375 dB), so on a short training field the gain moves by a code every window or two. Each move restarts the plateau count, and 32 clean outputs never come. Over 12 seeds per case the model missed OFDM in 12 of 12 runs of ofdm_pos (35 dB), 11 of 12 runs of back_to_back and 3 of 12 runs of ofdm_low. The fix is a small change of either rule:

.. list-table::
   :header-rows: 1

   * - Rule (12 seeds)
     - ofdm_pos misses
     - ofdm_low misses
     - back_to_back OFDM misses
   * - interface page
     - 12
     - 3
     - 11
   * - restart the count only on a change of 2 codes or more
     - 1
     - 0
     - 0
   * - do not apply a step of 1 code
     - 1
     - 0
     - 0
   * - do not apply a step of 2 codes or less
     - 0
     - 0
     - 0

The last row is what the earlier model did. A 1-code change (0.5 dB) lowers M_ofdm by about 12% for a few outputs and leaves the angle of C alone, so it does not need to restart the count.

Held integral after the freeze. The integrator holds mostly the pull-in transient after the re-centring, not the sample clock offset. With two hypotheses the on-time point starts up to a quarter chip (0.91 samples) off, and with TRACK at its reset value (16 symbols, kp 4, ki 8) the loop has not settled when it freezes. The held term then moves the timing by up to 6.4 samples over the 290 frozen symbols of workload, which has no clock offset at all and where the nominal step alone would move it by 0.04 samples. The drift study (``--drift 6``: long preamble, 1,500 symbols at 50 ppm of either sign, scaled from a 320-symbol run because the frozen drift is exactly linear) gives the largest drift in chips over 1,500 symbols:

.. list-table::
   :header-rows: 1

   * - Settings
     - 12 dB
     - 20 dB
     - 35 dB
   * - reset values (16, kp 4, ki 8), held integral
     - 2.54
     - 8.78
     - 9.08
   * - reset values, integral stopped at the freeze
     - 0.88
     - 0.88
     - 0.88
   * - 184 symbols, kp 5, ki 10, held integral
     - 2.20
     - 1.34
     - 0.33
   * - the same, error normalized by gain - gain at lock
     - 0.69
     - 
     - 0.13
   * - the same, error divided by late plus early power
     - 0.69
     - 0.28
     - 0.13
   * - 184 symbols, kp 4, ki 8, normalized by gain - gain at lock, mean correction of the last 128 symbols held
     - 0.51
     - 
     - 0.15

0.1 chip over 1,500 symbols needs the rate to within 6.7e-5 chip a symbol, which is 2 NCO units or 6 ppm, 12% of a 50 ppm offset. No combination of TRACK fields that we tried gets there at 12 dB, and even an average over 128 symbols of the corrections leaves 0.5 chip, because the timing the loop settles on still moves by about 0.1 sample from symbol to symbol. The longest tracking available is 184 symbols after a long preamble's lock (SYNC, SFD and the 1 Mb/s header) and about 88 after a short one. The target therefore needs either a loop that keeps tracking through every Barker-coded symbol and freezes only for CCK, or a tighter requirement on the clock offset, or a rate estimate taken by the demodulator. Dropping the integrator's fraction each symbol costs up to 1 NCO unit a symbol, which is 0.05 chip over 1,500 symbols, so the held term should carry its fraction.

Early-late normalization. Multiplying late minus early power by 2^(-(gain - 64) / 6) refers the error to the antenna, so the loop gain follows the antenna signal power, 2 times for every 3 dB. Between 12 and 35 dB that is a factor of 180, and no pair of shift gains gives a loop that is both stable at the top and settled at the bottom. Normalizing by the gain word relative to the one at the lock, 2^(-(gain - gain at lock) / 6), still follows every gain change and keeps the loop gain constant. The earlier level study (``--levels 6``, a short-preamble packet at 60 kHz, three hypotheses) gave the largest on-time phase error over the first 32 handed-off symbols in samples:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - Gain word
     - Gain-word factor
     - Divided by late plus early
   * - 12
     - 124
     - 0.38
     - 0.15
   * - 20
     - 110
     - 0.26
     - 0.09
   * - 28
     - 94
     - 0.10
     - 0.07
   * - 36
     - 77
     - 0.30
     - 0.07
   * - 44
     - 60
     - 13.6 (lock lost)
     - 0.07

Dividing by late plus early power is kept only as a study option, because the requirements ask for the gain word.

DC offset and gain steps. The DC removal has a time constant of 1,024 samples, so when the gain jumps to 127 after a hand-off, the DC offset in the codes jumps with it and stays for tens of microseconds. A constant is periodic, so the lag-16 autocorrelation sees it as a short training field. With a DC offset of 16 antenna units (equal to the noise rms), 2 of 6 runs of dsss_long found a false OFDM plateau after the packet ended, and with 40 units all 6 did. The cases use a DC offset of 8.

DSSS offset range. Removing the DBPSK sign is correct while the symbol's phase step stays under 90 degrees, that is up to 250 kHz. The model estimated 240 kHz correctly and failed at 260 kHz (at 20 dB). The interface page quotes about 125 kHz, which is safe.

What the model does not cover
-----------------------------

- CCK payloads, multipath and phase noise.
- Clock domains, the sample FIFO, adc_clk offsets in ppm, resets, the AHB slave and the registers.
- Cycle latencies (timing loop, AGC, NCO), memory port schedules and the profile memory layout.
- Hand-off stalls, history overflow, LENGTH and abort ends, and the replay through the decimator.
- The fixed-point widths of the Farrow, correlators, squarers, loop filter and CORDIC.
