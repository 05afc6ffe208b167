// DSSS group: timing loop, Barker profiles and search
module acq_dsss
  import acq_pkg::*;
#(
    parameter int NUM_HYP = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        cfg_dsss_enable,
    input  logic [7:0]                  cfg_track_symbols,
    input  logic [3:0]                  cfg_kp,
    input  logic [3:0]                  cfg_ki,

    input  logic [10:0]                 wr_ptr,
    output logic                        hist_rd_valid,
    output logic [10:0]                 hist_rd_ptr,
    input  logic                        hist_rd_ready,
    input  logic                        hist_rdata_valid,
    input  logic [27:0]                 hist_rdata,

    input  logic                        clear,
    output logic                        clear_done,
    input  logic                        start,
    input  logic [10:0]                 start_ptr,

    output logic                        metric_valid,
    output logic [15:0]                 metric,
    output logic                        first_boundary,
    output logic                        boundary,

    input  logic                        lock,
    output logic                        cfo_valid,
    output logic [11:0]                 cfo,

    input  logic                        handoff,
    input  logic                        stall,
    output logic                        chip_valid,
    output logic [11:0]                 chip_i,
    output logic [11:0]                 chip_q,
    output logic                        chip_sym,
    output logic [8:0]                  chip_phase,

    output logic [10:0]                 rd_ptr,
    output logic                        profile_done,

    output logic                        cordic_req_valid,
    output logic [15:0]                 cordic_req_x,
    output logic [15:0]                 cordic_req_y,
    input  logic                        cordic_req_ready,
    input  logic                        cordic_resp_valid,
    input  logic [11:0]                 cordic_resp_angle,

    input  logic                        bus_rd_req,
    input  logic [1:0]                  bus_rd_hyp,
    input  logic [7:0]                  bus_rd_addr,
    output logic                        bus_rd_valid,
    output logic [31:0]                 bus_rd_data
);

  // In tracking the early and late neighbours sit either side of the on-time
  // point. With two hypotheses they are hypotheses 0 and 1 a quarter chip
  // either side, and the on-time slot (code 2) feeds no correlator.
  localparam int CENTRE = NUM_HYP / 2;
  localparam int EARLY_HYP = NUM_HYP == 2 ? 0 : CENTRE - 1;
  localparam int LATE_HYP = NUM_HYP == 2 ? 1 : CENTRE + 1;
  localparam int ONTIME_HYP = NUM_HYP == 2 ? 2 : CENTRE;
  localparam int TAG_WIDTH = 4;
  localparam int TRACK_TAG = 0;
  localparam int HOLD_TAG = 1;
  localparam int BOUNDARY_TAG = 2;
  localparam int DELIVER_TAG = 3;
  localparam int MARK_WIDTH = 2;
  localparam int LOOP_LIMIT = 15;

  // Control and clock gates
  logic                   start_accept;
  logic                   late_start;
  logic [10:0]            search_ptr;
  logic                   run;
  logic                   clock_enable;
  logic                   clear_busy;
  logic [7:0]             clear_addr;
  logic                   searching;
  logic                   loop_clk;

  // A group that joins a running search starts eight samples behind the writer, as the
  // arbiter's starts do
  assign search_ptr = late_start ? {wr_ptr[10:1] - 10'd4, 1'b0} : start_ptr;

  acq_clock_gate u_loop_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
  );

  // NCO
  logic [NCO_PHASE_WIDTH-1:0] phase;
  logic                       chip_step;
  logic                       chip_recentred;
  logic [10:0]                fill_lead;
  logic                       recentre_valid;
  logic signed [15:0]         recentre_offset;
  logic                       correction_valid;
  logic signed [12:0]         correction;

  acq_nco #(
      .NUM_HYP (NUM_HYP)
  ) u_nco (
      .clk             (loop_clk),
      .rst_n           (rst_n),
      .run             (run),
      .start           (start_accept),
      .start_ptr       (search_ptr),
      .stall           (stall),
      .fill_lead       (fill_lead),
      .recentre_valid  (recentre_valid),
      .recentre_offset (recentre_offset),
      .correction      (correction),
      .phase           (phase),
      .chip_step       (chip_step),
      .chip_recentred  (chip_recentred)
  );

  assign rd_ptr = phase[NCO_PHASE_WIDTH-1:NCO_FRAC_WIDTH];

  // Farrow
  logic [TAG_WIDTH-1:0]           chip_tags;
  logic                           track_load;
  logic                           farrow_valid;
  logic [1:0]                     farrow_hyp;
  logic signed [INTERP_WIDTH-1:0] farrow_i;
  logic signed [INTERP_WIDTH-1:0] farrow_q;
  logic [8:0]                     farrow_phase;
  logic [TAG_WIDTH-1:0]           farrow_tags;
  logic [GAIN_WIDTH-1:0]          gain;

  acq_farrow #(
      .NUM_HYP    (NUM_HYP),
      .EARLY_HYP  (EARLY_HYP),
      .LATE_HYP   (LATE_HYP),
      .ONTIME_HYP (ONTIME_HYP),
      .TAG_WIDTH  (TAG_WIDTH),
      .TRACK_TAG  (TRACK_TAG)
  ) u_farrow (
      .clk              (loop_clk),
      .rst_n            (rst_n),
      .run              (run),
      .start            (start_accept),
      .start_ptr        (search_ptr),
      .wr_ptr           (wr_ptr),
      .hist_rd_valid    (hist_rd_valid),
      .hist_rd_ptr      (hist_rd_ptr),
      .hist_rd_ready    (hist_rd_ready),
      .hist_rdata_valid (hist_rdata_valid),
      .hist_rdata       (hist_rdata),
      .phase            (phase),
      .chip_step        (chip_step),
      .chip_tags        (chip_tags),
      .gain_follow      (searching),
      .fill_lead        (fill_lead),
      .track_load       (track_load),
      .out_valid        (farrow_valid),
      .out_hyp          (farrow_hyp),
      .out_i            (farrow_i),
      .out_q            (farrow_q),
      .out_phase        (farrow_phase),
      .out_tags         (farrow_tags),
      .gain             (gain)
  );

  // Correlators and profiles
  logic [NUM_HYP-1:0]                  corr_valid;
  logic [NUM_HYP-1:0][15:0]            corr_i;
  logic [NUM_HYP-1:0][15:0]            corr_q;
  logic [NUM_HYP-1:0][MARK_WIDTH-1:0]  corr_mark;
  logic [NUM_HYP-1:0]                  power_valid;
  logic [NUM_HYP-1:0][29:0]            power;
  logic [NUM_HYP-1:0][MARK_WIDTH-1:0]  power_mark;
  logic [NUM_HYP-1:0]                  sum_valid;
  logic [NUM_HYP-1:0][27:0]            sum;
  logic [NUM_HYP-1:0][3:0]             sum_lag;
  logic [NUM_HYP-1:0]                  hyp_rd_valid;
  logic [NUM_HYP-1:0][31:0]            hyp_rd_data;

  for (genvar h = 0; h < NUM_HYP; h++) begin : gen_hyp
    acq_barker_corr #(
        .MARK_WIDTH (MARK_WIDTH)
    ) u_corr (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clock_enable (clock_enable),
        .clear        (clear),
        .start        (start_accept),
        .clear_busy   (clear_busy),
        .clear_addr   (clear_addr),
        .sample_valid (farrow_valid && farrow_hyp == 2'(h)),
        .sample_i     (farrow_i),
        .sample_q     (farrow_q),
        .sample_mark  ({farrow_tags[HOLD_TAG], farrow_tags[TRACK_TAG]}),
        .corr_valid   (corr_valid[h]),
        .corr_i       (corr_i[h]),
        .corr_q       (corr_q[h]),
        .corr_mark    (corr_mark[h]),
        .power_valid  (power_valid[h]),
        .power        (power[h]),
        .power_mark   (power_mark[h]),
        .sum_valid    (sum_valid[h]),
        .sum          (sum[h]),
        .sum_lag      (sum_lag[h]),
        .bus_rd_req   (bus_rd_req && bus_rd_hyp == 2'(h)),
        .bus_rd_addr  (bus_rd_addr),
        .bus_rd_valid (hyp_rd_valid[h]),
        .bus_rd_data  (hyp_rd_data[h])
    );
  end

  // Early-late detector and loop filter
  logic               error_valid;
  logic               error_hold;
  logic signed [27:0] error_product;
  logic [4:0]         gain_shift;
  logic               loop_lock;

  acq_el_detector #(
      .NUM_HYP    (NUM_HYP),
      .MARK_WIDTH (MARK_WIDTH),
      .TRACK_MARK (0),
      .HOLD_MARK  (1)
  ) u_el_detector (
      .clk           (loop_clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .lock          (loop_lock),
      .gain          (gain),
      .early_valid   (power_valid[EARLY_HYP]),
      .early_power   (power[EARLY_HYP]),
      .late_valid    (power_valid[LATE_HYP]),
      .late_power    (power[LATE_HYP]),
      .late_mark     (power_mark[LATE_HYP]),
      .error_valid   (error_valid),
      .error_hold    (error_hold),
      .error_product (error_product),
      .gain_shift    (gain_shift)
  );

  acq_loop_filter u_loop_filter (
      .clk              (loop_clk),
      .rst_n            (rst_n),
      .clear            (clear),
      .lock             (loop_lock),
      .cfg_kp           (cfg_kp),
      .cfg_ki           (cfg_ki),
      .error_valid      (error_valid),
      .error_hold       (error_hold),
      .error_product    (error_product),
      .gain_shift       (gain_shift),
      .correction_valid (correction_valid),
      .correction       (correction)
  );

  // On-time correlation for the CFO estimate. With two hypotheses the sum of
  // the early and late correlations has the on-time phase, and the early one
  // is held for the cycle until the late one arrives.
  logic                     ontime_valid;
  logic                     ontime_track;
  logic signed [11:0]       ontime_i;
  logic signed [11:0]       ontime_q;

  if (NUM_HYP == 2) begin : gen_ontime_pair
    logic signed [15:0] early_i;
    logic signed [15:0] early_q;
    // The sum keeps the top 12 of its 17 bits, as the centre path does
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] pair_i;
    logic signed [16:0] pair_q;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge loop_clk) begin
      if (corr_valid[EARLY_HYP]) begin
        early_i <= corr_i[EARLY_HYP];
        early_q <= corr_q[EARLY_HYP];
      end
    end

    assign pair_i = 17'(early_i) + 17'(signed'(corr_i[LATE_HYP]));
    assign pair_q = 17'(early_q) + 17'(signed'(corr_q[LATE_HYP]));
    assign ontime_valid = corr_valid[LATE_HYP];
    assign ontime_track = corr_mark[LATE_HYP][0];
    assign ontime_i = pair_i[16:5];
    assign ontime_q = pair_q[16:5];
  end else begin : gen_ontime_centre
    assign ontime_valid = corr_valid[ONTIME_HYP];
    assign ontime_track = corr_mark[ONTIME_HYP][0];
    assign ontime_i = corr_i[ONTIME_HYP][15:4];
    assign ontime_q = corr_q[ONTIME_HYP][15:4];
  end

  // Search and control
  acq_dsss_search #(
      .NUM_HYP      (NUM_HYP),
      .EARLY_HYP    (EARLY_HYP),
      .ONTIME_HYP   (ONTIME_HYP),
      .TAG_WIDTH    (TAG_WIDTH),
      .TRACK_TAG    (TRACK_TAG),
      .HOLD_TAG     (HOLD_TAG),
      .BOUNDARY_TAG (BOUNDARY_TAG),
      .DELIVER_TAG  (DELIVER_TAG)
  ) u_search (
      .clk               (clk),
      .rst_n             (rst_n),
      .cfg_dsss_enable   (cfg_dsss_enable),
      .cfg_track_symbols (cfg_track_symbols),
      .clear             (clear),
      .clear_done        (clear_done),
      .start             (start),
      .start_accept      (start_accept),
      .late_start        (late_start),
      .run               (run),
      .clock_enable      (clock_enable),
      .clear_busy        (clear_busy),
      .clear_addr        (clear_addr),
      .searching         (searching),
      .chip_step         (chip_step),
      .chip_recentred    (chip_recentred),
      .chip_tags         (chip_tags),
      .farrow_valid      (farrow_valid),
      .farrow_hyp        (farrow_hyp),
      .farrow_i          (farrow_i),
      .farrow_q          (farrow_q),
      .farrow_phase      (farrow_phase),
      .farrow_tags       (farrow_tags),
      .sum_valid         (sum_valid),
      .sum               (sum),
      .sum_lag           (sum_lag),
      .profile_done      (profile_done),
      .metric_valid      (metric_valid),
      .metric            (metric),
      .first_boundary    (first_boundary),
      .boundary          (boundary),
      .lock              (lock),
      .recentre_valid    (recentre_valid),
      .recentre_offset   (recentre_offset),
      .loop_lock         (loop_lock),
      .ontime_valid      (ontime_valid),
      .ontime_track      (ontime_track),
      .ontime_i          (ontime_i),
      .ontime_q          (ontime_q),
      .cordic_req_valid  (cordic_req_valid),
      .cordic_req_x      (cordic_req_x),
      .cordic_req_y      (cordic_req_y),
      .cordic_req_ready  (cordic_req_ready),
      .cordic_resp_valid (cordic_resp_valid),
      .cordic_resp_angle (cordic_resp_angle),
      .cfo_valid         (cfo_valid),
      .cfo               (cfo),
      .handoff           (handoff),
      .chip_valid        (chip_valid),
      .chip_i            (chip_i),
      .chip_q            (chip_q),
      .chip_sym          (chip_sym),
      .chip_phase        (chip_phase)
  );

  // Bus reads: a hypothesis that does not exist answers zero at once
  logic missing_rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_rd_valid <= 1'b0;
    end else begin
      missing_rd_valid <= bus_rd_req && int'(bus_rd_hyp) >= NUM_HYP;
    end
  end

  always_comb begin
    bus_rd_valid = missing_rd_valid;
    bus_rd_data = '0;
    for (int h = 0; h < NUM_HYP; h++) begin
      bus_rd_valid = bus_rd_valid || hyp_rd_valid[h];
      if (hyp_rd_valid[h]) begin
        bus_rd_data = hyp_rd_data[h];
      end
    end
  end

  // Timing loop: the correction of a tracked chip reaches the phase register
  // within LOOP_LIMIT cycles of its early sample entering the Farrow input
  // register. track_load shows in the cycle after that load and
  // correction_valid in the cycle before the phase register takes the
  // correction. A clear in between keeps run low for 256 cycles, so run
  // excuses the chips that a clear has flushed.
  // verilator lint_off TICKCOUNT
  assert property (@(posedge clk)
      $past(track_load, LOOP_LIMIT - 1) && run |-> correction_valid
          || $past(correction_valid, 1) || $past(correction_valid, 2) || $past(correction_valid, 3)
          || $past(correction_valid, 4) || $past(correction_valid, 5) || $past(correction_valid, 6)
          || $past(correction_valid, 7) || $past(correction_valid, 8) || $past(correction_valid, 9)
          || $past(correction_valid, 10) || $past(correction_valid, 11) || $past(correction_valid, 12)
          || $past(correction_valid, 13));
  // verilator lint_on TICKCOUNT

  // Chip steps at least seven cycles apart
  assert property (@(posedge clk)
      chip_step |-> !($past(chip_step, 1) || $past(chip_step, 2) || $past(chip_step, 3)
          || $past(chip_step, 4) || $past(chip_step, 5) || $past(chip_step, 6)));

endmodule
