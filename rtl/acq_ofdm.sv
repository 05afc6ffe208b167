// OFDM group: decimator, short and long training correlators with their profiles, search
module acq_ofdm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_ofdm_enable,
    input  logic [15:0] cfg_ofdm_thresh,

    input  logic [10:0] wr_ptr,
    output logic        hist_rd_valid,
    output logic [10:0] hist_rd_ptr,
    input  logic        hist_rd_ready,
    input  logic        hist_rdata_valid,
    input  logic [27:0] hist_rdata,

    input  logic        clear,
    output logic        clear_done,
    input  logic        start,
    input  logic [10:0] start_ptr,

    output logic        metric_valid,
    output logic [15:0] metric,
    output logic        first_boundary,
    output logic        boundary,
    output logic        boundary_end,

    input  logic        lock,
    output logic        cfo_valid,
    output logic [11:0] cfo,
    output logic        ltf_found,
    output logic [10:0] ltf_ptr,

    input  logic        handoff,
    input  logic        stall,
    output logic        smp_valid,
    output logic [11:0] smp_i,
    output logic [11:0] smp_q,
    output logic        smp_sym,
    output logic        smp_phase,
    output logic [10:0] rd_ptr,

    output logic        cordic_req_valid,
    output logic [15:0] cordic_req_x,
    output logic [15:0] cordic_req_y,
    input  logic        cordic_req_ready,
    input  logic        cordic_resp_valid,
    input  logic [11:0] cordic_resp_angle,

    input  logic        bus_rd_req,
    input  logic        bus_rd_sel,
    input  logic [7:0]  bus_rd_addr,
    output logic        bus_rd_valid,
    output logic [31:0] bus_rd_data
);

  // Group clock
  // The clock runs while OFDM is enabled and, when it is not, for as long as a clear, a
  // search start, a replay, a bus read or any work in flight needs it.
  logic decim_busy;
  logic autocorr_busy;
  logic ltf_busy;
  logic search_busy;
  logic clock_enable;

  assign clock_enable = cfg_ofdm_enable || clear || start || handoff || bus_rd_req
                        || decim_busy || autocorr_busy || ltf_busy || search_busy;

  // Search start
  // A search that the group begins itself, once ofdm_enable is set during the arbiter's
  // search, starts eight samples behind the writer, as the arbiter's own do.
  logic        late_start;
  logic        locked;
  logic        search_start;
  logic [10:0] search_ptr;

  assign search_start = start || late_start;
  assign search_ptr = late_start ? {wr_ptr[10:1] - 10'd4, 1'b0} : start_ptr;

  // The profile macros and the read-capture registers in their wrappers take
  // the ungated clock, as the Barker and history macros do, and stay idle
  // through their chip selects. Behind the group's gate their leaves came
  // 0.6 ns later than the skew schedule plans.

  // One gate per unit
  // The four units share the group's enable, but each has a gate of its
  // own beside it, so that no gate drives the whole group's 1,500 flops.
  logic decim_clk;
  logic ltf_clk;
  logic autocorr_clk;
  logic search_clk;

  (* keep *)
  acq_clock_gate u_decim_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (decim_clk)
  );

  (* keep *)
  acq_clock_gate u_ltf_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (ltf_clk)
  );

  (* keep *)
  acq_clock_gate u_autocorr_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (autocorr_clk)
  );

  (* keep *)
  acq_clock_gate u_search_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (search_clk)
  );

  // Decimator
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [10:0] sample_ptr;
  logic        sample_hold;

  acq_ofdm_decim u_decim (
      .clk              (decim_clk),
      .rst_n            (rst_n),
      .enable           (cfg_ofdm_enable || locked),
      .clear            (clear),
      .start            (search_start),
      .start_ptr        (search_ptr),
      .handoff          (handoff),
      .ltf_ptr          (ltf_ptr),
      .stall            (stall),
      .wr_ptr           (wr_ptr),
      .hist_rd_valid    (hist_rd_valid),
      .hist_rd_ptr      (hist_rd_ptr),
      .hist_rd_ready    (hist_rd_ready),
      .hist_rdata_valid (hist_rdata_valid),
      .hist_rdata       (hist_rdata),
      .out_valid        (sample_valid),
      .out_i            (sample_i),
      .out_q            (sample_q),
      .out_ptr          (sample_ptr),
      .out_hold         (sample_hold),
      .smp_valid        (smp_valid),
      .smp_i            (smp_i),
      .smp_q            (smp_q),
      .smp_sym          (smp_sym),
      .rd_ptr           (rd_ptr),
      .busy             (decim_busy)
  );

  // Every output sits on an even history index
  assign smp_phase = 1'b0;

  // Long training correlator, profile 1
  logic        clearing;
  logic [7:0]  clear_addr;
  logic [11:0] rotate_step;
  logic        past16_valid;
  logic        past32_valid;
  logic [11:0] past_i;
  logic [11:0] past_q;
  logic [11:0] cur_i;
  logic [11:0] cur_q;
  logic        cur_hold;
  logic [6:0]  mag;
  logic [10:0] mag_ptr;
  logic        old_mag_valid;
  logic [6:0]  old_mag;
  logic        ltf_bus_valid;
  logic [31:0] ltf_bus_data;

  acq_ofdm_ltf_corr u_ltf_corr (
      .clk           (ltf_clk),
      .profile_clk   (clk),
      .rst_n         (rst_n),
      .clearing      (clearing),
      .clear_addr    (clear_addr),
      .locked        (locked),
      .rotate_step   (rotate_step),
      .in_valid      (sample_valid),
      .in_i          (sample_i),
      .in_q          (sample_q),
      .in_ptr        (sample_ptr),
      .in_hold       (sample_hold),
      .past16_valid  (past16_valid),
      .past32_valid  (past32_valid),
      .past_i        (past_i),
      .past_q        (past_q),
      .cur_i         (cur_i),
      .cur_q         (cur_q),
      .cur_hold      (cur_hold),
      .mag           (mag),
      .mag_ptr       (mag_ptr),
      .old_mag_valid (old_mag_valid),
      .old_mag       (old_mag),
      .bus_req       (bus_rd_req && bus_rd_sel),
      .bus_addr      (bus_rd_addr),
      .bus_valid     (ltf_bus_valid),
      .bus_data      (ltf_bus_data),
      .busy          (ltf_busy)
  );

  // Autocorrelator, profile 0
  logic        corr_valid;
  logic [28:0] corr_re;
  logic [28:0] corr_im;
  logic        sample_metric_valid;
  logic [15:0] sample_metric;
  logic        sample_metric_hold;
  logic        autocorr_bus_valid;
  logic [31:0] autocorr_bus_data;

  acq_ofdm_autocorr u_autocorr (
      .clk          (autocorr_clk),
      .profile_clk  (clk),
      .rst_n        (rst_n),
      .clearing     (clearing),
      .clear_addr   (clear_addr),
      .start        (search_start),
      .start_addr   (search_ptr[8:1]),
      .past16_valid (past16_valid),
      .past32_valid (past32_valid),
      .past_i       (past_i),
      .past_q       (past_q),
      .cur_i        (cur_i),
      .cur_q        (cur_q),
      .cur_hold     (cur_hold),
      .corr_valid   (corr_valid),
      .corr_re      (corr_re),
      .corr_im      (corr_im),
      .metric_valid (sample_metric_valid),
      .metric       (sample_metric),
      .metric_hold  (sample_metric_hold),
      .bus_req      (bus_rd_req && !bus_rd_sel),
      .bus_addr     (bus_rd_addr),
      .bus_valid    (autocorr_bus_valid),
      .bus_data     (autocorr_bus_data),
      .busy         (autocorr_busy)
  );

  assign bus_rd_valid = autocorr_bus_valid || ltf_bus_valid;
  assign bus_rd_data = ltf_bus_valid ? ltf_bus_data : autocorr_bus_data;

  // Search and control
  acq_ofdm_search u_search (
      .clk               (search_clk),
      .rst_n             (rst_n),
      .enable            (cfg_ofdm_enable),
      .thresh            (cfg_ofdm_thresh),
      .clear             (clear),
      .clear_done        (clear_done),
      .clearing          (clearing),
      .clear_addr        (clear_addr),
      .start             (start),
      .late_start        (late_start),
      .lock              (lock),
      .locked            (locked),
      .rotate_step       (rotate_step),
      .metric_in_valid   (sample_metric_valid),
      .metric_in         (sample_metric),
      .metric_in_hold    (sample_metric_hold),
      .corr_valid        (corr_valid),
      .corr_re           (corr_re),
      .corr_im           (corr_im),
      .old_mag_valid     (old_mag_valid),
      .mag               (mag),
      .old_mag           (old_mag),
      .mag_ptr           (mag_ptr),
      .metric_valid      (metric_valid),
      .metric            (metric),
      .first_boundary    (first_boundary),
      .boundary          (boundary),
      .boundary_end      (boundary_end),
      .cordic_req_valid  (cordic_req_valid),
      .cordic_req_x      (cordic_req_x),
      .cordic_req_y      (cordic_req_y),
      .cordic_req_ready  (cordic_req_ready),
      .cordic_resp_valid (cordic_resp_valid),
      .cordic_resp_angle (cordic_resp_angle),
      .cfo_valid         (cfo_valid),
      .cfo               (cfo),
      .ltf_found         (ltf_found),
      .ltf_ptr           (ltf_ptr),
      .busy              (search_busy)
  );

endmodule
