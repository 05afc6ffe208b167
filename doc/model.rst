Reference model
===============

The reference model is a Python 3 program (numpy only) in model/ that runs the acquisition engine on an antenna-level stream, one ADC sample at a time. It closes the AGC loop through the same radio gain formula as the testbench, so the history it builds is the one the RTL would build for the same gain decisions. We use it for two things: to generate the test cases in tests/cases/ with their expected results and tolerances, and to check that the algorithm in the interface page works on those cases before the RTL does.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - model/signals.py
     - 802.11b and 802.11a/g waveforms at 40 MS/s, random CCK codewords, noise, carrier offset
   * - model/bitexact.py
     - radio gain, DC removal, AGC log2 and gain step, half-band decimator, magnitude estimate and both metrics, exactly as the interface page gives them, and the Barker gate of the frozen loop as the RTL computes it
   * - model/acq_model.py
     - AGC, DSSS search and tracking, OFDM search, arbiter and hand-off end
   * - model/gen_cases.py
     - case list, case files, the tolerance study (``--spread N``), the early-late level study (``--levels N``) and the sample clock drift study of the held rate (``--drift N``)
   * - model/drift_study.py
     - the drift study that chose the fix for long payloads (the specification, section DSSS acquisition and tracking)
   * - model/agc_study.py
     - the AGC study of strong OFDM packets after a quiet channel, against the radio's gain settling time

Signals
-------

DSSS packets follow IEEE 802.11-2020, clause 16. The long preamble is 128 scrambled ones and the SFD 0xF3A0, scrambled from the seed 1101100. The short preamble is 56 scrambled zeros and the SFD 0x05CF, from the seed 0011011. Both use the self-synchronizing scrambler z^-7 + z^-4 + 1. The PLCP header carries SIGNAL, SERVICE, LENGTH and its CRC-16, at 1 Mb/s DBPSK after a long preamble and 2 Mb/s DQPSK after a short one, and a PSDU of random bytes follows at the same rate. We have not compared the header bits with a reference encoder, because the engine never decodes them. Each 1 us symbol spreads its phase over the 11-chip Barker code (+1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1). The chips are raised-cosine pulses with a roll-off of 0.5, so the best sampling instant is the chip centre and the early and late hypotheses see equal power there.

OFDM packets use the short and long training sequences of IEEE 802.11-2020, clause 17, built at 40 MS/s with a 128-point inverse FFT: 8 us of short training, then a 1.6 us guard interval and two 3.2 us long training symbols. SIGNAL (random BPSK) and the data symbols (random QPSK on all 52 subcarriers) follow with 0.8 us guard intervals. They have the right structure and power but are not a decodable PPDU. A fractional timing offset is applied as a phase ramp across the subcarriers.

Every packet is rotated by its carrier offset and a start phase. A DSSS packet can also have a sample clock offset, which stretches its chip period. Complex Gaussian noise with an rms of 16 antenna units, and an optional DC offset, are added over the whole file, and the result is rounded to 16-bit words.

What is exact
-------------

The radio formula, DC removal, the AGC's log2 table and gain step, the decimator, the magnitude estimate, both metric formulas and the Barker gate's level, reference and threshold are bit-exact in model/bitexact.py. The model feeds the gate its own floating-point powers, so only the gate's arithmetic is exact, not its inputs. ``radio_code``, ``DcRemover.step``, ``decimate_at`` and ``ofdm_metric`` are written to be copied line for line into a testbench. tests/cases/ingress_vectors.txt holds a short run through the first three for checking such a copy. Given the same ADC codes, the model's history, decimated samples, C, P and M_ofdm equal the RTL's.

Everything else is behavioural. The Farrow is a cubic Lagrange interpolator in floating point. The correlators, squarers, early-late detector, loop filter and the CORDIC are floating point. The cycle timing of the engine is modelled only to the sample, so the model's detection and gain-change instants are close to the RTL's but not equal. The closed AGC loop then makes the rest of the history differ too, which is why the cases are checked against tolerances rather than exact values.

Choices the specification leaves open
-------------------------------------

The model has to decide some points that the interface and unit pages do not fix. The RTL may decide them differently, but the tolerances assume a decision at least as good as the model's. Every register keeps its reset value unless a case writes it (TRACK is 0xA560: 96 symbols, kp 5, ki 10), and NUM_HYP is 2.

.. list-table::
   :header-rows: 1

   * - Point
     - Model
   * - start of the search
     - 128 samples (the 3.2 us clear) after reset or after a hand-off ends, at the write pointer less 8
   * - AGC timing
     - the new gain reaches the ADC 6 samples after the window's last sample, and the window after a gain step begins 13 samples after it (the RTL's 19 settling cycles at one sample per two cycles). A window that a boundary strobe cuts short by up to 2 samples still closes and is normalised as a full one.
   * - boundary strobe before a decision
     - DSSS gives its first boundary once two metrics in a row (from the eighth symbol) exceed DSSS_THRESH, and the AGC takes it, or a later one, only after a window that kept the gain. OFDM after 16 consecutive outputs above OFDM_THRESH, and its boundaries end at the next output at or below OFDM_THRESH outside a hold, where a fine state on them returns to coarse with its open window run on to 40 samples
   * - plateau and gain changes
     - a gain change of 4 codes or more restarts the count, and outputs whose 32-sample span holds it are not counted
   * - P in M_ofdm
     - power of the newest 16 samples
   * - OFDM CFO
     - angle of C at the output that completes the plateau
   * - long training search
     - sign coefficients from the 64-sample long training symbol (zero counts as positive), on samples derotated by a phase step of the CFO angle / 16 per 20 MS/s sample, over 256 outputs from 48 outputs after the lock. The first of the two peaks is taken (an earlier one 64 outputs back that reaches 0.75 of the largest).
   * - hypotheses
     - 0 and 1/2 chip in the search. At the lock the NCO moves so that the best hypothesis becomes the on-time point, with hypothesis 0 a quarter chip (7,447 NCO units) before it and hypothesis 1 a quarter chip after it. The correlators refill for one symbol.
   * - early-late detector
     - hypothesis 1 (late) minus hypothesis 0 (early) power at the peak lag, times 2^((g_lock - g) / 6). g_lock is the gain word of the sample under the on-time point at the lock. The error is scaled so that the loop has a slope of 3 NCO units per NCO unit of timing error with the window at AGC.target.
   * - loop filter
     - the proportional term floor(error / 2^kp) and the whole part floor(I) of the integrator I, which adds error / 2^ki, go into the NCO once a symbol
   * - frozen loop
     - after TRACK.symbols a symbol is still tracked when it and the symbol before it pass the Barker gate. On every other symbol the detector and the proportional term stop, and I is still added once a symbol until the hand-off ends. The fraction of I is carried from one held symbol to the next, so the held rate is applied exactly, and a tracked symbol takes floor(I) as in tracking.
   * - on-time chip
     - interpolated a quarter chip after hypothesis 0. dm_phase and the timing checks use this point.
   * - DSSS CFO
     - sum of 8 differential products of the early plus late correlation at the peak lag, each negated when its real part is negative, from the second symbol after the lock. The hand-off starts at the next symbol boundary.

The study options of the model (``--set`` with ``--spread`` or ``--drift``) change these and some rules of the interface page: el_normalize (gain_lock, gain or power), el_reference_gain, loop_slope, integral_carry (none, frozen or always), held_rate (integral, none, average of the last average_symbols corrections, fit for the least-squares rate over the tracked symbols, or cfo for the rate from the CFO estimate at carrier_hz), barker_gate (on by the specification), gate_drop (the threshold is the reference less the reference shifted right by gate_drop, 2 by the specification), gate_symbols (passes in a row, 2 by the specification), restart_codes (smallest gain change that restarts the plateau count, 4 by the interface page), agc_deadband (largest gain step that is not applied, 2 by the interface page), dsss_confirm (consecutive symbols above DSSS_THRESH for a detection, 4 by the interface page), agc_settle (samples from the last sample of a window that moved the gain to the first sample of the next window, 13 by the interface page, 1 for windows that run on) and radio_delay (samples by which the radio takes a new gain later than the model's gain field, for a radio that settles slowly; a case sets it from its radio_settle_ns).

Results
-------

``python3 model/gen_cases.py`` regenerates the cases, prints the seed-0 results and exits with status 0 when every case is within its tolerances, as all are. The files are the same on every run. ``--spread 48`` runs every case on 48 other seeds (about a minute on 15 cores). The table gives the largest value over those seeds. The DSSS rows are from reruns with the Barker gate (``--spread 48 --only`` with the DSSS cases), and the OFDM rows from ``--spread 48`` on the model of commit 550d658, which has the AGC's window restart, hold and fine-state rules. Timing errors are in samples, on the dm_sym chips of the first 32 handed-off symbols, and drift is the change of the timing error from the freeze (or from symbol 32 when the packet ends before it) to the end of the hand-off.

.. list-table::
   :header-rows: 1

   * - Case
     - CFO error (codes)
     - Timing error
     - Drift (samples)
     - Over the 0.1-chip drift target
   * - dsss_pos
     - 4
     - 0.19
     - 0.07
     - 0
   * - dsss_neg
     - 5
     - 0.35
     - 0.16
     - 0
   * - dsss_long
     - 3
     - 0.23
     - 0.08
     - 0
   * - dsss_drift, 1 Mb/s packet
     - 10
     - 0.23
     - 0.27
     - 0
   * - dsss_drift, CCK packet
     - 9
     - 0.35
     - 0.49
     - see below
   * - workload
     - 2
     - 0.28
     - 0.05
     - 0
   * - back_to_back
     - 2 and 13
     - 0.09 and 0.6 (LTF)
     - 0.06
     - 0
   * - ofdm_pos
     - 5
     - 0.7 (LTF)
     - 
     - 
   * - ofdm_neg
     - 22
     - 0.4 (LTF)
     - 
     - 
   * - ofdm_low
     - 66
     - 1.1 (LTF)
     - 
     - 
   * - agc_strong
     - 10, 4, 3 and 3
     - 1.0 (LTF)
     - 
     - 
   * - agc_cut
     - 4
     - 0.4 (LTF)
     - 
     - 

Every packet was detected in its own mode in every run, and no run of the noise case, or of any other case, made a detection outside a packet. The largest gain error was 2 codes and the largest end error 35 samples. One seed of ofdm_low gave a CFO error of 66 codes, outside that case's tolerance of 57, which was set from an earlier model's spread (45 codes). The tolerance is unchanged, and the committed file's seed is within it.

Each tolerance in the cases is the largest figure over the 48 seeds plus a quarter, rounded up (timing to 1/16 sample). Two have other grounds. The long training tolerance adds 4 samples to the model's spread, for the 3-sample centre of the decimator output and the even ltf_ptr. The end tolerance stays at 50 samples, because the window phase is the RTL's own and moves the end by up to one 40-sample window against the model's.

.. list-table::
   :header-rows: 1

   * - Tolerance
     - Largest over 48 seeds
     - Written into the cases
   * - DSSS CFO (dsss_drift apart)
     - 5 codes
     - 10 codes, kept from an earlier dsss_drift whose largest error was 8
   * - DSSS CFO, dsss_drift
     - 10 codes
     - 13 codes
   * - OFDM CFO (ofdm_pos, ofdm_neg, ofdm_low, back_to_back)
     - 8, 28, 45, 15 codes (an earlier model; 5, 22, 66 and 13 codes in the run above)
     - 10, 35, 57, 19 codes
   * - DSSS timing, first 32 symbols
     - 0.347 samples
     - 224/512 sample
   * - drift (dsss_pos, dsss_neg, dsss_long, back_to_back, workload)
     - 0.070, 0.158, 0.082, 0.055, 0.050 samples
     - 64, 128, 64, 64, 32 in 1/512 sample
   * - drift, dsss_drift
     - 0.272 and 0.492 samples
     - 186/512 sample (the 0.1-chip target itself) for the 1 Mb/s packet, 320/512 for the CCK packet
   * - gain
     - 4 codes
     - 5 codes
   * - long training start
     - 1.1 samples
     - 6 samples
   * - hand-off end
     - 25 samples
     - 50 samples

Drift with the Barker gate. The 1 Mb/s packet of ``dsss_drift`` (12 dB, 80 ppm, 936-symbol payload, loop frozen after 48 symbols) drifts by at most 0.272 samples (0.075 chip) over the 48 seeds, with no chip slip, so its drift_tol512 is the 0.1-chip target (186/512 sample) and not the model's figure with margin. Without the gate the model drifts by 5.4 samples on the same file and slips chips. The CCK packet, on whose payload the loop holds the rate, drifts by up to 0.49 samples (0.14 chip) over 100 us and misses the target, as its comment says. Before the gate, a 1,500-symbol 1 Mb/s version of this case at reset values drifted by up to 4.93 samples (1.36 chips) and slipped chips in 16 of 48 seeds. ``dsss_long`` drifted by up to 0.74 samples then and now stays within 0.08. ``dsss_neg`` and ``back_to_back`` hand off fewer symbols than TRACK.symbols, so the gate does not change them.

Findings for the specification
-------------------------------

These came out of the model runs and matter to the RTL and the testbench.

Held integral after the freeze. The integrator at the freeze holds the sample clock offset plus two errors. The first is noise, which at 12 dB leaves I up to about 25 NCO units off (25 units a symbol over 1,500 symbols are 4.6 samples). The second is the pull-in transient after the re-centring. The on-time point starts up to a quarter chip (0.91 samples) off, and the integral decays with a time constant of 2^(ki - kp) = 32 symbols, so after 96 symbols it still holds several NCO units. That is why ``workload``, which has no clock offset, drifts by 0.18 samples on average over its 190 frozen symbols. 0.1 chip over 1,500 symbols needs the rate to within 2 NCO units (6 ppm). The held-rate study (``--drift 16``, which turns the Barker gate off: long preamble, 1,500 symbols at 50 ppm of either sign, scaled from a 320-symbol run because the frozen drift is exactly linear) gives the largest drift in chips:

.. list-table::
   :header-rows: 1

   * - Settings (held integral with its fraction)
     - 12 dB
     - 20 dB
     - 35 dB
   * - 96 symbols, kp 5, ki 10 (reset values)
     - 1.04
     - 0.78
     - 0.57
   * - 184 symbols, kp 5, ki 10
     - 0.65
     - 0.40
     - 0.22
   * - 184 symbols, kp 5, ki 11
     - 0.33
     - 0.33
     - 0.35
   * - 184 symbols, kp 5, ki 12
     - 0.72
     - 0.76
     - 0.78
   * - reset values, integral stopped at the freeze
     - 0.88
     - 0.88
     - 0.88

No setting of the TRACK fields reaches 0.1 chip. 184 symbols is the longest tracking that a long preamble allows (SYNC, SFD and the 1 Mb/s header after the lock), and about 88 after a short one. The drift study (``model/drift_study.py --cck``, about 4 minutes on 4 cores) then compared a least-squares rate, a rate from the CFO estimate and a loop that keeps tracking every Barker-coded symbol, on 1 Mb/s and on 11 Mb/s CCK payloads. Its table and the reasons for the choice are in the specification, section DSSS acquisition and tracking. The RTL now tracks every symbol that passes the Barker gate, which holds a 1 Mb/s payload within 0.063 chip. A CCK payload still runs on the held rate.

AGC dither and the plateau count. In the coarse state round(e * 193/256) moves the gain for an error of a single Q5.3 step (0.375 dB), so on a short training field the gain would move by a code every window or two. If every move held the metric, each would restart the plateau count and 32 clean outputs would never come. Over 12 seeds with every gain change held (``--spread 12 --set restart_codes=1,agc_deadband=N``) the OFDM packets that were not detected were:

.. list-table::
   :header-rows: 1

   * - Steps not applied
     - ofdm_pos
     - ofdm_low
     - back_to_back (OFDM)
   * - none
     - 12
     - 4
     - 5
   * - 1 code
     - 0
     - 0
     - 0
   * - 2 codes or less
     - 0
     - 0
     - 0

With the hold of the interface page, which only steps of 4 codes or more trigger, all three cases detect every packet even with no dead band. The dead band of 2 codes stays, so that the gain holds within 1 dB of its target without moving on every window.

Early-late normalization. Multiplying late minus early power by 2^(-(g - 64) / 6) refers the error to the antenna, so the loop gain follows the antenna signal power, 2 times for every 3 dB, and no pair of shift gains is both stable at the top and settled at the bottom. Normalizing relative to the gain word at lock keeps the loop gain constant and still follows every later gain change. The level study (``--levels 6``, a short-preamble packet at 60 kHz) gives the largest on-time phase error over the first 32 handed-off symbols, in samples:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - Gain word
     - Relative to lock
     - Relative to 64
     - Divided by late plus early
   * - 12
     - 127
     - 0.29
     - 0.79
     - 0.34
   * - 20
     - 110
     - 0.35
     - 0.69
     - 0.32
   * - 28
     - 95
     - 0.26
     - 0.22
     - 0.31
   * - 36
     - 81
     - 0.18
     - 0.15
     - 0.30
   * - 44
     - 65
     - 0.18
     - 3.58
     - 0.30

DSSS detection over four symbols. The profile sums 16 symbols, so a packet that starts inside the window can pass DSSS_THRESH on a partial profile. With four consecutive symbols above the threshold the model decides 9.0 us after the packet starts instead of 6.0 us, and every DSSS hand-off starts one symbol later (model_start_index 960 against 840 before).

DC offset and gain steps. The DC removal has a time constant of 1,024 samples, so when the gain jumps to 127 after a hand-off, the DC offset in the codes jumps with it and stays for tens of microseconds. A constant is periodic, so the lag-16 autocorrelation sees it as a short training field. With a DC offset of 16 antenna units (equal to the noise rms), 2 of 6 runs of dsss_long found a false OFDM plateau after the packet ended, and with 40 units all 6 did. The cases use a DC offset of 8.

DSSS offset range. Removing the DBPSK sign is correct while the symbol's phase step stays under 90 degrees, that is up to 250 kHz. The model estimated 240 kHz correctly and failed at 260 kHz (at 20 dB). The interface page quotes about 125 kHz, which is safe.

What the model does not cover
-----------------------------

- CCK payloads other than random codewords (for the drift study), multipath and phase noise.
- Clock domains, the sample FIFO, adc_clk offsets in ppm, resets, the AHB slave and the registers.
- Cycle latencies (timing loop, AGC, NCO), memory port schedules and the profile memory layout.
- Hand-off stalls, history overflow, LENGTH and abort ends, and the replay through the decimator.
- The fixed-point widths of the Farrow, correlators, squarers, loop filter and CORDIC.
