Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the testbench must catch 26 and 14 of them. Runs mut-1 to mut-3 (``signoff run signoff/acq.toml --only mutants``, default seed).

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

Better tests that each caught a survivor of mut-1: the first history word after a core reset and after an ADC reset is the sample on the port at the release, 1,200 near-full-scale samples compared bit for bit after DC removal, AHB access and STATUS.core_in_reset in test mode with scan_clk clocking every domain, a DSSS packet locked below gain word 64, and every handed-off chip compared with a cubic interpolation of the history at its reported phase.

The bit-exact OFDM profile check of mut-3 caught the decimator's reader overtaking the writer (acq_ofdm_decim.sv:109). Survivors of mut-3, with what was tried:

- acq_agc.sv:193, bit 5 of 193 e stuck at 0 before the rounding add. No input can change the step: it would need the remainder of (s + 128)/256 below 32 while bit 5 of s is set, which cannot happen. The tool did not finish the proof, so it counts as a survivor.
- acq_sram_256x32.sv:36, OFDM profile 1 port 0 read data bit 25 stuck at 1 (bit 1 of the long-training magnitude as the search reads it back). AHB reads use port 1, so no register read sees it, and it only changes which of the two long-training peaks wins when they come close to the 0.75 ratio.
- acq_barker_corr.sv:111 and the correlator delay line, one bit stuck. Their effect stays inside the sampling-phase tolerance, and the profile words' scale is internal, so they cannot be checked bit for bit from outside.
- acq_arbiter.sv:607 and :609, METRICS written during the 16-cycle decision as well, or one cycle earlier. The first differs only when a metric finishes during the decision, and the interface page's "last DSSS metric" reads as the mutant's behaviour, so no check written from the page catches it. The second moves the update by one cycle, which an AHB read across the clock boundary cannot tell.
- acq_cordic.sv:93, a range check for large inputs. The CORDIC inputs are not visible, and dm_cfo is checked against the model's tolerance.
