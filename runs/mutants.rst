Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 26 and 14 of them. Runs mut-1 to mut-4 (``signoff run signoff/acq.toml --only mutants``, default seed).

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Bench
   * - mut-1
     - 17 of 30
     - passes
     - first full bench
   * - mut-2
     - 23 of 30
     - 17 of 20
     - checks added for the survivors of mut-1
   * - mut-3
     - 24 of 30 (one more proved equivalent)
     - 17 of 20
     - both OFDM profiles read and compared bit for bit
   * - mut-4
     - 26 of 30 (one more proved equivalent)
     - 17 of 20
     - Barker profiles compared with I and Q exchanged

Better tests that each caught a survivor of mut-1: the first history word after a core reset and after an ADC reset is the sample on the port at the release, 1,200 near-full-scale samples compared bit for bit after DC removal, AHB access and STATUS.core_in_reset in test mode with scan_clk clocking every domain, a DSSS packet locked below gain word 64, and every handed-off chip compared with a cubic interpolation of the history at its reported phase.

The bit-exact OFDM profile check of mut-3 caught the decimator's reader overtaking the writer (acq_ofdm_decim.sv:109).

Run mut-4
---------

Two survivors of mut-3 sat in the delay line of correlator 0: bit 5 of a Q tap stuck at 1 (acq_barker_corr.sv:111) and bit 3 of the I word written into the line stuck at 0. We cannot predict a Barker profile word from the ports, because the interpolator's rounding is internal, but we can predict that two words are equal. I and Q pass through the same DC removal, interpolator and correlator, and a profile word is I² + Q² of a correlation, so exchanging I and Q at the radio must leave every word as it was. A stuck bit on one rail breaks that.

The resets run now ends with two more core resets, each released at the same adc_clk phase. After each one the bench plays the noise case (1,600 samples), once as it is and once with I and Q exchanged, and then reads all 192 words of both profiles. The RTL gives the same words in both passes, and both mutants fail the resets run, for example::

    [356176.7 ns] CHECK FAILED: profile 0 word 0 reads 0x000021e6 on noise and 0x00001def with I and Q exchanged
    [356176.7 ns] CHECK FAILED: profile 0 word 1 reads 0x00000c00 on noise and 0x00000d36 with I and Q exchanged

The two other checks of the step failed once on a bad input in a scratch copy of the bench: noise at zero amplitude left all 22 running sums at 0, and the first 1,600 samples of dsss_pos in place of the noise started two hand-offs.

.. list-table::
   :header-rows: 1

   * - Figure
     - mut-3
     - mut-4
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30 (86.7%, 85% needed)
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20 (85%, 70% needed)
   * - resets run, simulated time
     - 80 us
     - 359 us
   * - line and branch coverage
     - 98.1% and 97.3%
     - unchanged

Run mut-4 was made twice, as part of ``signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants -j 8``, with the same draw and result both times. Its mutant check took 294 s and 272 s. The twelve runs now take 3.9 to 4.5 s of Verilator time together, about 0.4 s of it in the resets run.

Survivors of mut-4, and why no check at the ports catches them:

- acq_agc.sv:193, bit 5 of 193 e stuck at 0 before the rounding add of the coarse step. With s = 193 e, the step floor((s + 128)/256) changes only if s mod 256 lies in 128 to 159 while bit 5 of s is set, and no number in that range has bit 5 set. The mutant is equivalent, but the tool did not finish the proof.
- acq_arbiter.sv:609, METRICS also written during the 16-cycle decision. The decision starts only in the cycle of a DSSS metric, and the next metric comes one symbol later (at least 77 cycles), so no new metric can arrive during it. The mutant is equivalent too, and its proof needs that spacing, which the tool does not find.
- acq_cordic.sv:93, the normalization stops early for a vector with negative y. dm_cfo came out the same with and without the mutant in dsss_pos, dsss_neg, ofdm_pos, ofdm_neg, back_to_back, agc_low, workload and ppm, so the lost headroom stays below one dm_cfo code there. The interface gives dm_cfo only to the model's tolerance, and the CORDIC's input vector is an internal sum.
- acq_sram_256x32.sv:36, OFDM profile 1 port 0 read data bit 25 stuck at 1 (bit 1 of the long-training magnitude as the search reads it back). AHB reads use port 1, so no register read sees it. It can only move the long-training peak when two candidates lie within 2 codes, and the interface places the start of the long training field only to within ltf_tol.

The control draw passes with 17 of 20, and its three survivors (acq_regs.sv:291, acq_ofdm_search.sv:157 and acq_arbiter.sv:611) were not chased.

What was not run: the mutant check with any other seed, and the gate-level runs of the bench.
