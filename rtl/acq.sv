// Portlandite-ACQ, joint DSSS and OFDM acquisition engine
module acq #(
    parameter int NUM_HYP = 2
) (
    // clocks and resets
    input  logic        clk_core,
    input  logic        adc_clk,
    input  logic        hclk,
    input  logic        scan_clk,
    input  logic        rst_core_n,
    input  logic        rst_adc_n,
    input  logic        hresetn,

    // ADC
    input  logic [9:0]  adc_i,
    input  logic [9:0]  adc_q,
    input  logic        adc_valid,

    // AGC
    output logic [6:0]  agc_gain,
    output logic        agc_strobe,

    // demodulator hand-off
    output logic        dm_valid,
    input  logic        dm_ready,
    output logic [11:0] dm_i,
    output logic [11:0] dm_q,
    output logic [1:0]  dm_mode,
    output logic        dm_sym,
    output logic [11:0] dm_cfo,
    output logic [8:0]  dm_phase,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    // test
    input  logic        test_mode,
    input  logic        scan_en,
    // Chains are stitched after synthesis, so the RTL leaves scan_in open
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] scan_out
);

  import acq_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic sample_clk;
  logic bus_clk;
  logic core_rst_n;
  logic fifo_wr_rst_n;
  logic adc_enable;

  // ADC path
  logic              port_valid;
  logic signed [9:0] port_i;
  logic signed [9:0] port_q;
  logic              fifo_valid;
  logic [19:0]       fifo_data;
  logic              adc_restart;

  // Ingress, AGC and history
  logic                          hist_wr_valid;
  hist_word_t                    hist_wr_data;
  hist_ptr_t                     wr_ptr;
  logic                          wr_pulse;
  logic                          win_done;
  logic [WINDOW_POWER_WIDTH-1:0] win_power;
  hist_ptr_t                     win_start_ptr;
  logic                          win_boundary;
  logic                          win_was_short;
  logic                          win_restart;
  logic                          win_short;
  logic                          loss_restart;
  logic                          loss_log2_valid;
  logic [7:0]                    loss_log2;
  hist_ptr_t                     loss_start_ptr;
  logic [1:0]                    agc_state;
  logic                          agc_boundary;
  logic                          agc_short;
  logic                          agc_steady;

  // AHB to registers
  logic        bus_valid;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  // Configuration
  logic        cfg_enable;
  logic        cfg_dsss_enable;
  logic        cfg_ofdm_enable;
  logic [15:0] cfg_dsss_thresh;
  logic [15:0] cfg_ofdm_thresh;
  logic [7:0]  cfg_track_symbols;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [7:0]  cfg_agc_target;
  logic [6:0]  cfg_agc_initial_gain;
  logic [7:0]  cfg_loss_thresh;
  logic [3:0]  cfg_loss_windows;
  logic [15:0] cfg_max_us;
  logic        abort;

  // Status
  logic [1:0]  stat_mode;
  logic        stat_handoff;
  logic        stat_overflow;
  logic        stat_adc_reset;
  logic [11:0] stat_cfo;
  logic [1:0]  stat_cfo_mode;
  logic [15:0] stat_dsss_metric;
  logic [15:0] stat_ofdm_metric;
  logic [15:0] stat_packets_started;
  logic [15:0] stat_packets_overflow;

  // Memory windows
  logic        hist_bus_req;
  logic [9:0]  hist_bus_addr;
  logic        hist_bus_valid;
  logic [31:0] hist_bus_data;
  logic        dsss_bus_req;
  logic [1:0]  dsss_bus_hyp;
  logic [7:0]  dsss_bus_addr;
  logic        dsss_bus_valid;
  logic [31:0] dsss_bus_data;
  logic        ofdm_bus_req;
  logic        ofdm_bus_sel;
  logic [7:0]  ofdm_bus_addr;
  logic        ofdm_bus_valid;
  logic [31:0] ofdm_bus_data;

  // Search control
  hist_ptr_t   start_ptr;

  // DSSS group
  logic        dsss_hist_rd_valid;
  hist_ptr_t   dsss_hist_rd_ptr;
  logic        dsss_hist_rd_ready;
  logic        dsss_hist_rdata_valid;
  hist_word_t  dsss_hist_rdata;
  logic        dsss_clear;
  logic        dsss_clear_done;
  logic        dsss_start;
  logic        dsss_metric_valid;
  logic [15:0] dsss_metric;
  logic        dsss_first_boundary;
  logic        dsss_boundary;
  logic        dsss_lock;
  logic        dsss_cfo_valid;
  logic [11:0] dsss_cfo;
  logic        dsss_handoff;
  logic        dsss_stall;
  logic        dsss_chip_valid;
  logic [11:0] dsss_chip_i;
  logic [11:0] dsss_chip_q;
  logic        dsss_chip_sym;
  logic [8:0]  dsss_chip_phase;
  hist_ptr_t   dsss_rd_ptr;
  logic        dsss_profile_done;

  // OFDM group
  logic        ofdm_hist_rd_valid;
  hist_ptr_t   ofdm_hist_rd_ptr;
  logic        ofdm_hist_rd_ready;
  logic        ofdm_hist_rdata_valid;
  hist_word_t  ofdm_hist_rdata;
  logic        ofdm_clear;
  logic        ofdm_clear_done;
  logic        ofdm_start;
  logic        ofdm_metric_valid;
  logic [15:0] ofdm_metric;
  logic        ofdm_first_boundary;
  logic        ofdm_boundary;
  logic        ofdm_boundary_end;
  logic        ofdm_lock;
  logic        ofdm_cfo_valid;
  logic [11:0] ofdm_cfo;
  logic        ofdm_ltf_found;
  // The OFDM group replays from its own ltf_ptr, and the arbiter takes only
  // the ltf_found pulse
  /* verilator lint_off UNUSEDSIGNAL */
  hist_ptr_t   ofdm_ltf_ptr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ofdm_handoff;
  logic        ofdm_stall;
  logic        ofdm_smp_valid;
  logic [11:0] ofdm_smp_i;
  logic [11:0] ofdm_smp_q;
  logic        ofdm_smp_sym;
  logic        ofdm_smp_phase;
  hist_ptr_t   ofdm_rd_ptr;

  // CORDIC, requester 0 DSSS and 1 OFDM
  logic [1:0]       cordic_req_valid;
  logic [1:0][15:0] cordic_req_x;
  logic [1:0][15:0] cordic_req_y;
  logic [1:0]       cordic_req_ready;
  logic [1:0]       cordic_resp_valid;
  logic [11:0]      cordic_resp_angle;

  // Scan clock selection
  acq_clock_mux u_core_clock_mux (
      .clk_func (clk_core),
      .clk_scan (scan_clk),
      .select   (test_mode),
      .clk_out  (core_clk)
  );

  acq_clock_mux u_adc_clock_mux (
      .clk_func (adc_clk),
      .clk_scan (scan_clk),
      .select   (test_mode),
      .clk_out  (sample_clk)
  );

  acq_clock_mux u_ahb_clock_mux (
      .clk_func (hclk),
      .clk_scan (scan_clk),
      .select   (test_mode),
      .clk_out  (bus_clk)
  );

  // Reset synchronizers
  // The ADC port registers and the FIFO write side follow rst_core_n alone,
  // so that rst_adc_n never moves the write pointer behind the read side's back.
  acq_reset_sync u_core_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (rst_core_n),
      .bypass    (test_mode),
      .rst_n_out (core_rst_n)
  );

  acq_reset_sync u_fifo_reset_sync (
      .clk       (sample_clk),
      .rst_n_in  (rst_core_n),
      .bypass    (test_mode),
      .rst_n_out (fifo_wr_rst_n)
  );

  // rst_adc_n stops the ADC port as a synchronized enable, so the write side
  // changes only at adc_clk edges. rst_core_n clears the synchronizer as it
  // does u_fifo_reset_sync, so both let the third edge after its release in.
  acq_sync u_adc_enable_sync (
      .clk   (sample_clk),
      .rst_n (rst_core_n),
      .d     (rst_adc_n),
      .q     (adc_enable)
  );

  // ADC ingress
  acq_adc_if u_adc_if (
      .clk          (sample_clk),
      .rst_n        (fifo_wr_rst_n),
      .enable       (adc_enable),
      .adc_i        (adc_i),
      .adc_q        (adc_q),
      .adc_valid    (adc_valid),
      .sample_valid (port_valid),
      .sample_i     (port_i),
      .sample_q     (port_q)
  );

  acq_sample_fifo u_fifo (
      .wr_clk      (sample_clk),
      .wr_rst_n    (fifo_wr_rst_n),
      .wr_valid    (port_valid),
      .wr_data     ({port_q, port_i}),
      .rd_clk      (core_clk),
      .rd_rst_n    (core_rst_n),
      .adc_reset_n (rst_adc_n),
      .rd_valid    (fifo_valid),
      .rd_data     (fifo_data),
      .adc_restart (adc_restart)
  );

  acq_ingress u_ingress (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .fifo_valid    (fifo_valid),
      .fifo_i        (fifo_data[9:0]),
      .fifo_q        (fifo_data[19:10]),
      .agc_gain      (agc_gain),
      .wr_ptr        (wr_ptr),
      .hist_wr_valid (hist_wr_valid),
      .hist_wr_data  (hist_wr_data),
      .win_restart   (win_restart),
      .win_short     (win_short),
      .win_done      (win_done),
      .win_power     (win_power),
      .win_start_ptr (win_start_ptr),
      .win_boundary  (win_boundary),
      .win_was_short (win_was_short)
  );

  acq_agc u_agc (
      .clk                  (core_clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .cfg_enable           (cfg_enable),
      .win_done             (win_done),
      .win_power            (win_power),
      .win_start_ptr        (win_start_ptr),
      .win_boundary         (win_boundary),
      .win_was_short        (win_was_short),
      .win_restart          (win_restart),
      .win_short            (win_short),
      .sample_valid         (hist_wr_valid),
      .sample_i             (hist_wr_data.i),
      .sample_q             (hist_wr_data.q),
      .sample_ptr           (wr_ptr),
      .agc_state            (agc_state),
      .agc_boundary         (agc_boundary),
      .agc_short            (agc_short),
      .win_log2_valid       (),
      .win_log2             (),
      .win_log2_start_ptr   (),
      .loss_restart         (loss_restart),
      .loss_log2_valid      (loss_log2_valid),
      .loss_log2            (loss_log2),
      .loss_start_ptr       (loss_start_ptr),
      .agc_steady           (agc_steady),
      .cfg_agc_target       (cfg_agc_target),
      .cfg_agc_initial_gain (cfg_agc_initial_gain),
      .agc_gain             (agc_gain),
      .agc_strobe           (agc_strobe)
  );

  acq_history u_history (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .wr_valid         (hist_wr_valid),
      .wr_data          (hist_wr_data),
      .wr_ptr           (wr_ptr),
      .wr_pulse         (wr_pulse),
      .dsss_rd_valid    (dsss_hist_rd_valid),
      .dsss_rd_ptr      (dsss_hist_rd_ptr),
      .dsss_rd_ready    (dsss_hist_rd_ready),
      .dsss_rdata_valid (dsss_hist_rdata_valid),
      .dsss_rdata       (dsss_hist_rdata),
      .ofdm_rd_valid    (ofdm_hist_rd_valid),
      .ofdm_rd_ptr      (ofdm_hist_rd_ptr),
      .ofdm_rd_ready    (ofdm_hist_rd_ready),
      .ofdm_rdata_valid (ofdm_hist_rdata_valid),
      .ofdm_rdata       (ofdm_hist_rdata),
      .bus_rd_req       (hist_bus_req),
      .bus_rd_addr      (hist_bus_addr),
      .bus_rd_valid     (hist_bus_valid),
      .bus_rd_data      (hist_bus_data)
  );

  // DSSS acquisition and tracking
  acq_dsss #(
      .NUM_HYP (NUM_HYP)
  ) u_dsss (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .cfg_dsss_enable   (cfg_enable && cfg_dsss_enable),
      .cfg_track_symbols (cfg_track_symbols),
      .cfg_kp            (cfg_kp),
      .cfg_ki            (cfg_ki),
      .wr_ptr            (wr_ptr),
      .hist_rd_valid     (dsss_hist_rd_valid),
      .hist_rd_ptr       (dsss_hist_rd_ptr),
      .hist_rd_ready     (dsss_hist_rd_ready),
      .hist_rdata_valid  (dsss_hist_rdata_valid),
      .hist_rdata        (dsss_hist_rdata),
      .clear             (dsss_clear),
      .clear_done        (dsss_clear_done),
      .start             (dsss_start),
      .start_ptr         (start_ptr),
      .metric_valid      (dsss_metric_valid),
      .metric            (dsss_metric),
      .first_boundary    (dsss_first_boundary),
      .boundary          (dsss_boundary),
      .lock              (dsss_lock),
      .cfo_valid         (dsss_cfo_valid),
      .cfo               (dsss_cfo),
      .handoff           (dsss_handoff),
      .stall             (dsss_stall),
      .chip_valid        (dsss_chip_valid),
      .chip_i            (dsss_chip_i),
      .chip_q            (dsss_chip_q),
      .chip_sym          (dsss_chip_sym),
      .chip_phase        (dsss_chip_phase),
      .rd_ptr            (dsss_rd_ptr),
      .profile_done      (dsss_profile_done),
      .cordic_req_valid  (cordic_req_valid[0]),
      .cordic_req_x      (cordic_req_x[0]),
      .cordic_req_y      (cordic_req_y[0]),
      .cordic_req_ready  (cordic_req_ready[0]),
      .cordic_resp_valid (cordic_resp_valid[0]),
      .cordic_resp_angle (cordic_resp_angle),
      .bus_rd_req        (dsss_bus_req),
      .bus_rd_hyp        (dsss_bus_hyp),
      .bus_rd_addr       (dsss_bus_addr),
      .bus_rd_valid      (dsss_bus_valid),
      .bus_rd_data       (dsss_bus_data)
  );

  // OFDM search and replay
  acq_ofdm u_ofdm (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .cfg_ofdm_enable   (cfg_enable && cfg_ofdm_enable),
      .cfg_ofdm_thresh   (cfg_ofdm_thresh),
      .wr_ptr            (wr_ptr),
      .hist_rd_valid     (ofdm_hist_rd_valid),
      .hist_rd_ptr       (ofdm_hist_rd_ptr),
      .hist_rd_ready     (ofdm_hist_rd_ready),
      .hist_rdata_valid  (ofdm_hist_rdata_valid),
      .hist_rdata        (ofdm_hist_rdata),
      .clear             (ofdm_clear),
      .clear_done        (ofdm_clear_done),
      .start             (ofdm_start),
      .start_ptr         (start_ptr),
      .metric_valid      (ofdm_metric_valid),
      .metric            (ofdm_metric),
      .first_boundary    (ofdm_first_boundary),
      .boundary          (ofdm_boundary),
      .boundary_end      (ofdm_boundary_end),
      .lock              (ofdm_lock),
      .cfo_valid         (ofdm_cfo_valid),
      .cfo               (ofdm_cfo),
      .ltf_found         (ofdm_ltf_found),
      .ltf_ptr           (ofdm_ltf_ptr),
      .handoff           (ofdm_handoff),
      .stall             (ofdm_stall),
      .smp_valid         (ofdm_smp_valid),
      .smp_i             (ofdm_smp_i),
      .smp_q             (ofdm_smp_q),
      .smp_sym           (ofdm_smp_sym),
      .smp_phase         (ofdm_smp_phase),
      .rd_ptr            (ofdm_rd_ptr),
      .cordic_req_valid  (cordic_req_valid[1]),
      .cordic_req_x      (cordic_req_x[1]),
      .cordic_req_y      (cordic_req_y[1]),
      .cordic_req_ready  (cordic_req_ready[1]),
      .cordic_resp_valid (cordic_resp_valid[1]),
      .cordic_resp_angle (cordic_resp_angle),
      .bus_rd_req        (ofdm_bus_req),
      .bus_rd_sel        (ofdm_bus_sel),
      .bus_rd_addr       (ofdm_bus_addr),
      .bus_rd_valid      (ofdm_bus_valid),
      .bus_rd_data       (ofdm_bus_data)
  );

  acq_cordic u_cordic (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .req_valid  (cordic_req_valid),
      .req_x      (cordic_req_x),
      .req_y      (cordic_req_y),
      .req_ready  (cordic_req_ready),
      .resp_valid (cordic_resp_valid),
      .resp_angle (cordic_resp_angle)
  );

  // Mode decision and hand-off
  acq_arbiter u_arbiter (
      .clk                   (core_clk),
      .rst_n                 (core_rst_n),
      .cfg_enable            (cfg_enable),
      .cfg_dsss_enable       (cfg_dsss_enable),
      .cfg_ofdm_enable       (cfg_ofdm_enable),
      .cfg_dsss_thresh       (cfg_dsss_thresh),
      .cfg_ofdm_thresh       (cfg_ofdm_thresh),
      .cfg_loss_thresh       (cfg_loss_thresh),
      .cfg_loss_windows      (cfg_loss_windows),
      .cfg_max_us            (cfg_max_us),
      .abort                 (abort),
      .adc_restart           (adc_restart),
      .wr_ptr                (wr_ptr),
      .loss_restart          (loss_restart),
      .loss_log2_valid       (loss_log2_valid),
      .loss_log2             (loss_log2),
      .loss_start_ptr        (loss_start_ptr),
      .agc_state             (agc_state),
      .agc_boundary          (agc_boundary),
      .agc_short             (agc_short),
      .agc_steady            (agc_steady),
      .start_ptr             (start_ptr),
      .dsss_clear            (dsss_clear),
      .dsss_clear_done       (dsss_clear_done),
      .dsss_start            (dsss_start),
      .dsss_metric_valid     (dsss_metric_valid),
      .dsss_metric           (dsss_metric),
      .dsss_first_boundary   (dsss_first_boundary),
      .dsss_boundary         (dsss_boundary),
      .dsss_lock             (dsss_lock),
      .dsss_cfo_valid        (dsss_cfo_valid),
      .dsss_cfo              (dsss_cfo),
      .dsss_handoff          (dsss_handoff),
      .dsss_stall            (dsss_stall),
      .dsss_chip_valid       (dsss_chip_valid),
      .dsss_chip_i           (dsss_chip_i),
      .dsss_chip_q           (dsss_chip_q),
      .dsss_chip_sym         (dsss_chip_sym),
      .dsss_chip_phase       (dsss_chip_phase),
      .dsss_rd_ptr           (dsss_rd_ptr),
      .ofdm_clear            (ofdm_clear),
      .ofdm_clear_done       (ofdm_clear_done),
      .ofdm_start            (ofdm_start),
      .ofdm_metric_valid     (ofdm_metric_valid),
      .ofdm_metric           (ofdm_metric),
      .ofdm_first_boundary   (ofdm_first_boundary),
      .ofdm_boundary         (ofdm_boundary),
      .ofdm_boundary_end     (ofdm_boundary_end),
      .ofdm_lock             (ofdm_lock),
      .ofdm_cfo_valid        (ofdm_cfo_valid),
      .ofdm_cfo              (ofdm_cfo),
      .ofdm_ltf_found        (ofdm_ltf_found),
      .ofdm_handoff          (ofdm_handoff),
      .ofdm_stall            (ofdm_stall),
      .ofdm_smp_valid        (ofdm_smp_valid),
      .ofdm_smp_i            (ofdm_smp_i),
      .ofdm_smp_q            (ofdm_smp_q),
      .ofdm_smp_sym          (ofdm_smp_sym),
      .ofdm_smp_phase        (ofdm_smp_phase),
      .ofdm_rd_ptr           (ofdm_rd_ptr),
      .dm_valid              (dm_valid),
      .dm_ready              (dm_ready),
      .dm_i                  (dm_i),
      .dm_q                  (dm_q),
      .dm_mode               (dm_mode),
      .dm_sym                (dm_sym),
      .dm_cfo                (dm_cfo),
      .dm_phase              (dm_phase),
      .stat_mode             (stat_mode),
      .stat_handoff          (stat_handoff),
      .stat_overflow         (stat_overflow),
      .stat_adc_reset        (stat_adc_reset),
      .stat_cfo              (stat_cfo),
      .stat_cfo_mode         (stat_cfo_mode),
      .stat_dsss_metric      (stat_dsss_metric),
      .stat_ofdm_metric      (stat_ofdm_metric),
      .stat_packets_started  (stat_packets_started),
      .stat_packets_overflow (stat_packets_overflow)
  );

  // AHB slave and registers
  acq_ahb_slave u_ahb (
      .hclk      (bus_clk),
      .hresetn   (hresetn),
      .hsel      (hsel),
      .haddr     (haddr),
      .htrans    (htrans),
      .hwrite    (hwrite),
      .hsize     (hsize),
      .hwdata    (hwdata),
      .hready    (hready),
      .hreadyout (hreadyout),
      .hrdata    (hrdata),
      .hresp     (hresp),
      .bus_valid (bus_valid),
      .bus_write (bus_write),
      .bus_addr  (bus_addr),
      .bus_wdata (bus_wdata),
      .bus_done  (bus_done),
      .bus_error (bus_error),
      .bus_rdata (bus_rdata)
  );

  acq_regs #(
      .NUM_HYP (NUM_HYP)
  ) u_regs (
      .hclk                  (bus_clk),
      .hresetn               (hresetn),
      .clk                   (core_clk),
      .rst_n                 (core_rst_n),
      .test_mode             (test_mode),
      .bus_valid             (bus_valid),
      .bus_write             (bus_write),
      .bus_addr              (bus_addr),
      .bus_wdata             (bus_wdata),
      .bus_done              (bus_done),
      .bus_error             (bus_error),
      .bus_rdata             (bus_rdata),
      .cfg_enable            (cfg_enable),
      .cfg_dsss_enable       (cfg_dsss_enable),
      .cfg_ofdm_enable       (cfg_ofdm_enable),
      .cfg_dsss_thresh       (cfg_dsss_thresh),
      .cfg_ofdm_thresh       (cfg_ofdm_thresh),
      .cfg_track_symbols     (cfg_track_symbols),
      .cfg_kp                (cfg_kp),
      .cfg_ki                (cfg_ki),
      .cfg_agc_target        (cfg_agc_target),
      .cfg_agc_initial_gain  (cfg_agc_initial_gain),
      .cfg_loss_thresh       (cfg_loss_thresh),
      .cfg_loss_windows      (cfg_loss_windows),
      .cfg_max_us            (cfg_max_us),
      .abort                 (abort),
      .stat_mode             (stat_mode),
      .stat_handoff          (stat_handoff),
      .stat_overflow         (stat_overflow),
      .stat_adc_reset        (stat_adc_reset),
      .stat_cfo              (stat_cfo),
      .stat_cfo_mode         (stat_cfo_mode),
      .stat_dsss_metric      (stat_dsss_metric),
      .stat_ofdm_metric      (stat_ofdm_metric),
      .stat_packets_started  (stat_packets_started),
      .stat_packets_overflow (stat_packets_overflow),
      .wr_pulse              (wr_pulse),
      .profile_done          (dsss_profile_done),
      .hist_rd_req           (hist_bus_req),
      .hist_rd_addr          (hist_bus_addr),
      .hist_rd_valid         (hist_bus_valid),
      .hist_rd_data          (hist_bus_data),
      .dsss_rd_req           (dsss_bus_req),
      .dsss_rd_hyp           (dsss_bus_hyp),
      .dsss_rd_addr          (dsss_bus_addr),
      .dsss_rd_valid         (dsss_bus_valid),
      .dsss_rd_data          (dsss_bus_data),
      .ofdm_rd_req           (ofdm_bus_req),
      .ofdm_rd_sel           (ofdm_bus_sel),
      .ofdm_rd_addr          (ofdm_bus_addr),
      .ofdm_rd_valid         (ofdm_bus_valid),
      .ofdm_rd_data          (ofdm_bus_data)
  );

  assign scan_out = '0;

endmodule
