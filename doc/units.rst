Unit interfaces
===============

The RTL is split into three groups that meet at the top, acq. The front group (clocking, ingress, AGC, history, AHB, registers, arbiter and the top itself) owns every top-level port. The DSSS group, under acq_dsss, holds the whole timing loop and the Barker profiles. The OFDM group, under acq_ofdm, holds the decimator, both OFDM correlators and their profiles. acq_cordic sits at the top and serves both searches. Every signal below is in the clk_core domain and active high unless its name ends in _n.

Shared definitions (acq_pkg)
----------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - NUM_HYP
     - top-level parameter, 2 (range 2 to 4)
     - correlators, profile macros, hypothesis spacing 1/NUM_HYP chip
   * - history pointer
     - 11 bits
     - [9:0] sample index mod 1024, [10] lap bit. Bank = index[0], address = index[9:1]
   * - history word
     - 28 bits used of 32
     - [9:0] I, [19:10] Q, [26:20] gain, [27] valid
   * - NCO phase
     - 24 bits
     - [23:13] history pointer, [12:0] fraction mu
   * - NCO step
     - 29789
     - 40/11 samples per chip in the phase format
   * - interpolated sample
     - 12 bits I and Q
     - scale: 4 times the 10-bit history sample

Memory wrappers
---------------

acq_sram_512x32 and acq_sram_256x32 hold one macro and its two read-capture registers, which sit on the macro's own clock with no logic between the macro's dout pins and them. A read presented on a port in cycle t (csb low) gives its word at the wrapper's dout in cycle t+2. Port 0 writes with web0 low and the byte mask; a port 1 read of the address that port 0 writes in the same cycle returns undefined data, so every user holds that read one cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - clock of both macro ports and both capture registers
   * - csb0, web0, wmask0[3:0], addr0, din0[31:0]
     - in
     - port 0, read or write
   * - dout0[31:0]
     - out
     - port 0 read data, captured
   * - csb1, addr1
     - in
     - port 1, read only
   * - dout1[31:0]
     - out
     - port 1 read data, captured

The capture registers are the registers that the macro's dout pins drive directly, which is how the clock tree script finds them.

Other wrappers: acq_clock_gate (clk, enable, test_enable, gated_clk: sky130 sdlclkp), acq_clock_mux (clk_func, clk_scan, select, clk_out), acq_sync (clk, rst_n, d, q: two flops), acq_reset_sync (clk, rst_n_in, bypass, rst_n_out: asserted at once, released after two flops; bypass passes rst_n_in straight through in test mode).

History read ports
------------------

The history serves two engine readers and the AHB. Each engine reader uses the same handshake, on one sample at a time::

    rd_valid, rd_ptr[10:0]   reader asks for history pointer rd_ptr
    rd_ready                 history accepts it in this cycle
    rdata_valid, rdata[27:0] the word, exactly 3 cycles after acceptance, in order

A reader never asks for a pointer at or beyond the write pointer (lag = wr_ptr - rd_ptr, modulo 2048, must be 1 to 1024). The DSSS reader uses port 0 of the bank, where the ingress write has priority. The OFDM reader uses port 1, where it has priority over the AHB, and is held one cycle when the same bank's port 0 writes the same address.

acq_dsss
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk, rst_n, scan_en
     - in
     - core clock, synchronized core reset, test enable of the group's clock gates
   * - cfg_dsss_enable
     - in
     - CTRL.dsss_enable and CTRL.enable. A start while it is 0 leaves the group waiting, and when it rises the group starts by itself, with the NCO 8 samples behind wr_ptr (even)
   * - cfg_track_symbols[7:0], cfg_kp[3:0], cfg_ki[3:0]
     - in
     - TRACK fields
   * - wr_ptr[10:0]
     - in
     - history write pointer (next index to be written)
   * - hist_rd_valid, hist_rd_ptr[10:0], hist_rd_ready, hist_rdata_valid, hist_rdata[27:0]
     - 
     - history read port 0
   * - clear
     - in
     - one-cycle request: stop, clear profiles, correlator delay lines and loop state, then wait for start
   * - clear_done
     - out
     - one-cycle pulse when the clear has finished (256 profile writes)
   * - start
     - in
     - one-cycle pulse: begin searching with the NCO at start_ptr and mu = 0
   * - start_ptr[10:0]
     - in
     - history pointer at which the search begins
   * - metric_valid, metric[15:0]
     - out
     - M_dsss once per symbol (interface page)
   * - first_boundary
     - out
     - pulse at the first Barker peak after start (AGC fine state)
   * - boundary
     - out
     - pulse at each estimated symbol boundary after the first peak, as the boundary chip leaves the interpolator
   * - lock
     - in
     - pulse: the arbiter chose DSSS. Re-centre the NCO on the best hypothesis, begin tracking and the CFO estimate. With NUM_HYP = 2 the NCO is re-centred so that hypothesis 0 sits a quarter chip before the on-time point and hypothesis 1 a quarter chip after it, and a third Farrow slot interpolates the on-time chip. With 3 or 4 the on-time hypothesis becomes a middle one
   * - cfo_valid, cfo[11:0]
     - out
     - pulse with the CFO estimate, ready before the first hand-off chip
   * - handoff
     - in
     - level: deliver on-time chips from the next symbol boundary on, until handoff falls
   * - stall
     - in
     - level: hold the interpolator (dm_valid and not dm_ready); nothing is lost, the reader lags
   * - chip_valid, chip_i[11:0], chip_q[11:0], chip_sym, chip_phase[8:0]
     - out
     - on-time chip for the hand-off, one pulse per chip; chip_sym on the first chip of a symbol
   * - rd_ptr[10:0]
     - out
     - the reader's pointer (NCO integer part), for the arbiter's lag check
   * - profile_done
     - out
     - pulse when every lag of every hypothesis has been accumulated for one symbol
   * - cordic_req_valid, cordic_req_x[15:0], cordic_req_y[15:0], cordic_req_ready
     - 
     - CORDIC request (vectoring of x + jy)
   * - cordic_resp_valid, cordic_resp_angle[11:0]
     - in
     - CORDIC answer to this group's request
   * - bus_rd_req, bus_rd_hyp[1:0], bus_rd_addr[7:0]
     - in
     - AHB read of profile bus_rd_hyp, one-cycle request, port 1
   * - bus_rd_valid, bus_rd_data[31:0]
     - out
     - the word, some cycles later (one request at a time)

acq_ofdm
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk, rst_n, scan_en
     - in
     - as acq_dsss
   * - cfg_ofdm_enable, cfg_ofdm_thresh[15:0]
     - in
     - CTRL.ofdm_enable and CTRL.enable, OFDM_THRESH. While the enable is 0 before lock, or at a start, the group waits with its clock stopped. When it rises the group clears as on clear and starts by itself 8 samples behind wr_ptr (even). After lock the group runs whatever the enable
   * - wr_ptr[10:0]
     - in
     - history write pointer
   * - hist_rd_valid, hist_rd_ptr[10:0], hist_rd_ready, hist_rdata_valid, hist_rdata[27:0]
     - 
     - history read port 1
   * - clear, clear_done, start, start_ptr[10:0]
     - 
     - as acq_dsss (start_ptr is even)
   * - metric_valid, metric[15:0]
     - out
     - pulse when a plateau is found, with the plateau's largest M_ofdm
   * - first_boundary, boundary
     - out
     - first short-training period found, then a pulse every 32 samples on it, until lock or boundary_end
   * - boundary_end
     - out
     - pulse at the first metric after first_boundary that is at or below OFDM_THRESH and not held. The boundaries stop until the next first_boundary
   * - lock
     - in
     - pulse: the arbiter chose OFDM. Estimate the CFO, search for the long training peak
   * - cfo_valid, cfo[11:0]
     - out
     - CFO estimate
   * - ltf_found, ltf_ptr[10:0]
     - out
     - pulse with the history pointer of the first sample of the long training field (even)
   * - handoff
     - in
     - pulse: replay from ltf_ptr through the decimator, priming it first; then level until the end
   * - stall
     - in
     - level: hold the replay
   * - smp_valid, smp_i[11:0], smp_q[11:0], smp_sym, smp_phase
     - out
     - replayed 20 MS/s samples; smp_sym as dm_sym
   * - rd_ptr[10:0]
     - out
     - the reader's pointer, for the lag check
   * - cordic_req_valid, cordic_req_x[15:0], cordic_req_y[15:0], cordic_req_ready, cordic_resp_valid, cordic_resp_angle[11:0]
     - 
     - as acq_dsss
   * - bus_rd_req, bus_rd_sel, bus_rd_addr[7:0], bus_rd_valid, bus_rd_data[31:0]
     - 
     - AHB read of OFDM profile bus_rd_sel

acq_cordic
----------

Vectoring CORDIC for two requesters (0 DSSS, 1 OFDM) with round-robin order. A request is taken when valid and ready are both 1, and its answer returns on the requester's resp_valid. The angle of x + jy is in 4096 codes per turn, signed, rounded to nearest.

Front group
-----------

The front group's internal interfaces (FIFO, ingress, AGC, history, AHB, registers, arbiter) are its own. Its external obligations are the ports above and these:

- ingress writes each sample into the history (port 0 first) and gives the arbiter the window power and the history index at which each window began.
- the arbiter drives the clear, start, lock, handoff and stall of both groups, ends hand-offs as the interface page says, and registers the hand-off ports. On restart it issues clear to both groups, waits for both clear_done, then start with start_ptr = wr_ptr - 8 (even).
- the AGC takes its boundary strobe from the group that the arbiter selects. Before a decision it follows the OFDM group's first_boundary, or the DSSS group's once a DSSS metric has exceeded DSSS_THRESH, whichever comes first. A fine state on the OFDM group's boundaries returns to coarse on its boundary_end.

Instance names
--------------

The flow finds the macros and their groups by these names, so they are fixed:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
   * - u_history.u_bank0, u_history.u_bank1
     - acq_sram_512x32, history banks for even and odd samples
   * - u_dsss.gen_hyp[h].u_corr.u_profile
     - acq_sram_256x32, Barker profile of hypothesis h
   * - u_ofdm.u_autocorr.u_profile
     - acq_sram_256x32, OFDM profile 0
   * - u_ofdm.u_ltf_corr.u_profile
     - acq_sram_256x32, OFDM profile 1
   * - u_macro
     - the kit macro inside each memory wrapper
   * - u_dsss, u_ofdm, u_cordic, u_history, u_ingress, u_agc, u_fifo, u_adc_if, u_ahb, u_regs, u_arbiter
     - the units at the top
   * - u_dsss.u_nco, u_dsss.u_farrow, u_dsss.u_el_detector, u_dsss.u_loop_filter, u_dsss.u_search
     - the DSSS loop units
   * - u_ofdm.u_decim, u_ofdm.u_search
     - the OFDM decimator and search

Early-late normalization
------------------------

The detector's powers are normalized by the gain word of their samples relative to the gain word at lock: each power is multiplied by 2^((g_lock - g)/6), where g is the gain field of the samples and g_lock the gain word in force at lock. A gain code is 0.5 dB, so the power scales by two for every six codes. Relative to lock, the loop gain is the same at every antenna level, because the AGC has brought the ADC power to its target before lock.
