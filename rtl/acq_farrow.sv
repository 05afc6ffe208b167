// Cubic Farrow interpolator with its history window
//
// History samples are fetched ahead of the NCO into a 16-entry window indexed
// by history pointer, and the NCO may only step once the window covers every
// sample that the next chip can touch. After each chip step we issue one
// interpolation per cycle, early and late neighbours first, then the others,
// and run each through a four-stage Horner pipeline on the cubic Lagrange
// coefficients, with one multiply-add per stage. With two hypotheses a third
// slot interpolates the on-time point between them for the hand-off.
module acq_farrow
  import acq_pkg::*;
#(
    parameter int NUM_HYP = 2,
    parameter int EARLY_HYP = 0,
    parameter int LATE_HYP = 1,
    parameter int ONTIME_HYP = 2,
    parameter int TAG_WIDTH = 4,
    parameter int TRACK_TAG = 0
) (
    input  logic                               clk,
    input  logic                               rst_n,

    input  logic                               run,
    input  logic                               start,
    input  logic [HIST_PTR_WIDTH-1:0]          start_ptr,
    input  logic [HIST_PTR_WIDTH-1:0]          wr_ptr,

    output logic                               hist_rd_valid,
    output logic [HIST_PTR_WIDTH-1:0]          hist_rd_ptr,
    input  logic                               hist_rd_ready,
    input  logic                               hist_rdata_valid,
    input  logic [HIST_WORD_WIDTH-1:0]         hist_rdata,

    input  logic [NCO_PHASE_WIDTH-1:0]         phase,
    input  logic                               chip_step,
    input  logic [TAG_WIDTH-1:0]               chip_tags,
    input  logic                               gain_follow,
    output logic [HIST_PTR_WIDTH-1:0]          fill_lead,

    output logic                               track_load,

    output logic                               out_valid,
    output logic [1:0]                         out_hyp,
    output logic signed [INTERP_WIDTH-1:0]     out_i,
    output logic signed [INTERP_WIDTH-1:0]     out_q,
    output logic [8:0]                         out_phase,
    output logic [TAG_WIDTH-1:0]               out_tags,
    output logic [GAIN_WIDTH-1:0]              gain
);

  localparam int SLOTS = NUM_HYP == 2 ? 3 : NUM_HYP;
  localparam int WINDOW = 16;

  // The window keeps two samples behind the chip pointer, for a negative
  // correction, and fetches up to 13 ahead of it.
  localparam int FETCH_AHEAD = 14;

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;

  // Slot order: early and late neighbours, then the others
  function automatic logic [1:0] slot_hyp(int slot);
    int rest;
    rest = slot - 2;
    if (slot == 0) begin
      return 2'(EARLY_HYP);
    end
    if (slot == 1) begin
      return 2'(LATE_HYP);
    end
    for (int h = 0; h < NUM_HYP; h++) begin
      if (h != EARLY_HYP && h != LATE_HYP) begin
        if (rest == 0) begin
          return 2'(h);
        end
        rest = rest - 1;
      end
    end
    return 2'(ONTIME_HYP);
  endfunction

  // Hypothesis offsets, k/NUM_HYP of a chip rounded to NCO units. With two
  // hypotheses the on-time slot sits a quarter chip after hypothesis 0.
  function automatic logic [16:0] hyp_offset(int hyp);
    if (NUM_HYP == 2 && hyp == ONTIME_HYP) begin
      return 17'((int'(NCO_STEP) + 2) / 4);
    end
    return 17'((hyp * int'(NCO_STEP) + NUM_HYP / 2) / NUM_HYP);
  endfunction

  localparam logic [1:0] SLOT_HYP [4] = '{slot_hyp(0), slot_hyp(1), slot_hyp(2), slot_hyp(3)};
  localparam logic [16:0] SLOT_OFFSET [4] = '{
      hyp_offset(int'(slot_hyp(0))),
      hyp_offset(int'(slot_hyp(1))),
      hyp_offset(int'(slot_hyp(2))),
      hyp_offset(int'(slot_hyp(3)))};

  // History fetch
  logic [HIST_PTR_WIDTH-1:0] fetch_ptr;
  logic [HIST_PTR_WIDTH-1:0] filled_ptr;
  logic [HIST_PTR_WIDTH-1:0] chip_ptr;
  logic [HIST_PTR_WIDTH-1:0] fetch_lead;
  logic [HIST_PTR_WIDTH-1:0] writer_lead;
  logic                      fetch_room;
  logic                      behind_writer;

  assign chip_ptr = phase[NCO_PHASE_WIDTH-1:NCO_FRAC_WIDTH];
  assign fetch_lead = fetch_ptr - chip_ptr;
  assign fill_lead = filled_ptr - chip_ptr;
  assign writer_lead = wr_ptr - fetch_ptr;
  assign fetch_room = signed'(fetch_lead) < 11'(FETCH_AHEAD);
  assign behind_writer = (writer_lead != '0) && (writer_lead <= 11'd1024);
  assign hist_rd_valid = run && fetch_room && behind_writer;
  assign hist_rd_ptr = fetch_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      filled_ptr <= '0;
    end else if (start) begin
      fetch_ptr <= start_ptr - 11'd2;
      filled_ptr <= start_ptr - 11'd2;
    end else begin
      if (hist_rd_valid && hist_rd_ready) begin
        fetch_ptr <= fetch_ptr + 11'd1;
      end
      if (run && hist_rdata_valid) begin
        filled_ptr <= filled_ptr + 11'd1;
      end
    end
  end

  // Window, indexed by history pointer modulo 16
  hist_word_t window_word [WINDOW];
  hist_word_t rdata_word;

  assign rdata_word = hist_word_t'(hist_rdata);

  always_ff @(posedge clk) begin
    if (run && hist_rdata_valid) begin
      window_word[filled_ptr[3:0]] <= rdata_word;
    end
  end

  // Slot issue
  logic       issue;
  logic [1:0] slot;
  logic [1:0] issue_hyp;
  // The four lowest fraction bits are below the interpolator's resolution
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      slot <= '0;
    end else if (start) begin
      issue <= 1'b0;
      slot <= '0;
    end else if (chip_step) begin
      issue <= 1'b1;
      slot <= '0;
    end else begin
      issue <= issue && (slot != 2'(SLOTS - 1));
      slot <= slot + 2'd1;
    end
  end

  assign issue_hyp = SLOT_HYP[slot];
  assign position = phase[16:0] + SLOT_OFFSET[slot];
  assign base = position[16:13];

  // Input register. We interpolate at mu = position[12:4], in 1/512 sample,
  // which is the resolution of dm_phase, so the on-time chip is taken exactly
  // at the phase it reports. The dropped bits move the sampling point by less
  // than 1/1800 chip, far inside the loop's own jitter, and would only widen
  // every multiplier.
  logic                    in_valid;
  logic [1:0]              in_hyp;
  logic [TAG_WIDTH-1:0]    in_tags;
  logic [8:0]              in_mu;
  sample_t                 in_i [4];
  sample_t                 in_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= issue && !start;
    end
  end

  always_ff @(posedge clk) begin
    in_hyp <= issue_hyp;
    in_tags <= chip_tags;
    in_mu <= position[12:4];
    for (int k = 0; k < 4; k++) begin
      in_i[k] <= window_word[base + 4'(k) - 4'd1].i;
      in_q[k] <= window_word[base + 4'(k) - 4'd1].q;
    end
  end

  // Gain word of the on-time sample of every chip while searching, and of
  // each tracked chip after lock, so it holds still while an error is formed
  always_ff @(posedge clk) begin
    if (issue && issue_hyp == 2'(ONTIME_HYP) && (chip_tags[TRACK_TAG] || gain_follow)) begin
      gain <= window_word[base].gain;
    end
  end

  assign track_load = in_valid && in_hyp == 2'(EARLY_HYP) && in_tags[TRACK_TAG];

  // Horner pipeline, I and Q alike
  logic                 s1_valid;
  logic                 s2_valid;
  logic                 s3_valid;
  logic [1:0]           s1_hyp;
  logic [1:0]           s2_hyp;
  logic [1:0]           s3_hyp;
  logic [TAG_WIDTH-1:0] s1_tags;
  logic [TAG_WIDTH-1:0] s2_tags;
  logic [TAG_WIDTH-1:0] s3_tags;
  logic [8:0]           s1_mu;
  logic [8:0]           s2_mu;
  logic [8:0]           s3_mu;
  logic [13:0]          s1_mu6;
  logic [13:0]          s2_mu6;
  logic [13:0]          s3_mu6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid && !start;
      s2_valid <= s1_valid && !start;
      s3_valid <= s2_valid && !start;
      out_valid <= s3_valid && !start;
    end
  end

  // mu/6 in units of 2^-16, rounded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] mu_scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mu_scaled = 27'(in_mu) * 27'd87381 + 27'd2048;

  always_ff @(posedge clk) begin
    s1_hyp <= in_hyp;
    s2_hyp <= s1_hyp;
    s3_hyp <= s2_hyp;
    out_hyp <= s3_hyp;
    s1_tags <= in_tags;
    s2_tags <= s1_tags;
    s3_tags <= s2_tags;
    out_tags <= s3_tags;
    s1_mu <= in_mu;
    s2_mu <= s1_mu;
    s3_mu <= s2_mu;
    out_phase <= s3_mu;
    s1_mu6 <= mu_scaled[25:12];
    s2_mu6 <= s1_mu6;
    s3_mu6 <= s2_mu6;
  end

  // Word widths hold the output within 0.75 of its LSB of the exact cubic at
  // the same mu, over every set of four 10-bit samples. The coefficients are
  // exact, w2 and w1 keep two fraction bits, and mu/6 keeps 16.
  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
    sample_t                   xm1;
    sample_t                   x0;
    sample_t                   x1;
    sample_t                   x2;
    logic signed [12:0]        d3_next;
    logic signed [13:0]        d2_next;
    logic signed [13:0]        d1_next;
    logic signed [12:0]        d3;
    logic signed [13:0]        d2;
    logic signed [13:0]        d1;
    sample_t                   s1_x0;
    logic signed [13:0]        s2_d1;
    sample_t                   s2_x0;
    sample_t                   s3_x0;
    // Each stage rounds away its low bits, and the top bits of the sums are sign copies
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0]        w2_sum;
    logic signed [24:0]        w1_sum;
    logic signed [30:0]        y_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [15:0]        w2;
    logic signed [15:0]        w1;
    logic signed [14:0]        y;
    logic signed [INTERP_WIDTH-1:0] y_sat;

    assign xm1 = rail == 0 ? in_i[0] : in_q[0];
    assign x0 = rail == 0 ? in_i[1] : in_q[1];
    assign x1 = rail == 0 ? in_i[2] : in_q[2];
    assign x2 = rail == 0 ? in_i[3] : in_q[3];

    // Coefficients times six: y = x0 + mu*(d1 + mu*(d2 + mu*d3))/6
    assign d3_next = 13'(x2) - 13'(xm1) + 13'(x0) * 13'sd3 - 13'(x1) * 13'sd3;
    assign d2_next = (14'(xm1) + 14'(x1)) * 14'sd3 - 14'(x0) * 14'sd6;
    assign d1_next = 14'(x1) * 14'sd6 - 14'(x0) * 14'sd3 - 14'(xm1) * 14'sd2 - 14'(x2);

    always_ff @(posedge clk) begin
      d1 <= d1_next;
      d2 <= d2_next;
      d3 <= d3_next;
      s1_x0 <= x0;
    end

    // w2 = d2 + mu*d3, in units of 1/4
    assign w2_sum = (23'(d2) <<< 9) + 23'(d3) * 23'(signed'({1'b0, s1_mu})) + 23'sd64;

    always_ff @(posedge clk) begin
      w2 <= w2_sum[22:7];
      s2_d1 <= d1;
      s2_x0 <= s1_x0;
    end

    // w1 = d1 + mu*w2, in units of 1/4
    assign w1_sum = (25'(s2_d1) <<< 11) + 25'(w2) * 25'(signed'({1'b0, s2_mu})) + 25'sd256;

    always_ff @(posedge clk) begin
      w1 <= w1_sum[24:9];
      s3_x0 <= s2_x0;
    end

    // y = x0 + w1*mu/6, rounded to four times the sample scale
    assign y_sum = (31'(s3_x0) <<< 18) + 31'(w1) * 31'(signed'({1'b0, s3_mu6})) + 31'sd32768;
    assign y = y_sum[30:16];

    always_comb begin
      if (y > 15'sd2047) begin
        y_sat = 12'sd2047;
      end else if (y < -15'sd2048) begin
        y_sat = -12'sd2048;
      end else begin
        y_sat = y[11:0];
      end
    end

    if (rail == 0) begin : gen_i
      always_ff @(posedge clk) begin
        out_i <= y_sat;
      end
    end else begin : gen_q
      always_ff @(posedge clk) begin
        out_q <= y_sat;
      end
    end
  end

endmodule
