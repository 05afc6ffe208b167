// DSSS search, tracking control and CFO estimate
//
// The search follows the running sums as the accumulators write them, one per
// cycle, and at the end of each symbol keeps the largest (hypothesis, lag)
// with its hypothesis' total, from which a short divider forms M_dsss. It tags
// every chip at its NCO step with what the chip is for (early-late event,
// frozen loop, symbol boundary, hand-off), so the tags travel with the samples
// and the pipelines need no counters of their own. After lock it also forms
// the differential product of the on-time peaks, removes the data sign, sums
// eight of them and asks the CORDIC for the angle.
module acq_dsss_search
  import acq_pkg::*;
#(
    parameter int NUM_HYP = 2,
    parameter int EARLY_HYP = 0,
    parameter int ONTIME_HYP = 2,
    parameter int TAG_WIDTH = 4,
    parameter int TRACK_TAG = 0,
    parameter int HOLD_TAG = 1,
    parameter int BOUNDARY_TAG = 2,
    parameter int DELIVER_TAG = 3
) (
    input  logic                            clk,
    input  logic                            rst_n,

    input  logic                            cfg_dsss_enable,
    input  logic [7:0]                      cfg_track_symbols,

    input  logic                            clear,
    output logic                            clear_done,
    input  logic                            start,
    output logic                            start_accept,
    output logic                            late_start,
    output logic                            run,
    output logic                            clock_enable,
    output logic                            clear_busy,
    output logic [7:0]                      clear_addr,
    output logic                            searching,

    input  logic                            chip_step,
    input  logic                            chip_recentred,
    output logic [TAG_WIDTH-1:0]            chip_tags,

    input  logic                            farrow_valid,
    input  logic [1:0]                      farrow_hyp,
    input  logic signed [INTERP_WIDTH-1:0]  farrow_i,
    input  logic signed [INTERP_WIDTH-1:0]  farrow_q,
    input  logic [8:0]                      farrow_phase,
    input  logic [TAG_WIDTH-1:0]            farrow_tags,

    input  logic [NUM_HYP-1:0]              sum_valid,
    input  logic [NUM_HYP-1:0][27:0]        sum,
    input  logic [NUM_HYP-1:0][3:0]         sum_lag,
    output logic                            profile_done,

    output logic                            metric_valid,
    output logic [15:0]                     metric,
    output logic                            first_boundary,
    output logic                            boundary,

    input  logic                            lock,
    output logic                            recentre_valid,
    output logic signed [15:0]              recentre_offset,
    output logic                            loop_lock,

    input  logic                            ontime_valid,
    input  logic                            ontime_track,
    input  logic signed [11:0]              ontime_i,
    input  logic signed [11:0]              ontime_q,

    output logic                            cordic_req_valid,
    output logic [15:0]                     cordic_req_x,
    output logic [15:0]                     cordic_req_y,
    input  logic                            cordic_req_ready,
    input  logic                            cordic_resp_valid,
    input  logic [11:0]                     cordic_resp_angle,
    output logic                            cfo_valid,
    output logic [11:0]                     cfo,

    input  logic                            handoff,
    output logic                            chip_valid,
    output logic [INTERP_WIDTH-1:0]         chip_i,
    output logic [INTERP_WIDTH-1:0]         chip_q,
    output logic                            chip_sym,
    output logic [8:0]                      chip_phase
);

  localparam int CENTRE = NUM_HYP / 2;
  localparam int INDEX_WIDTH = $clog2(NUM_HYP);
  localparam int FIRST_METRIC = 8;
  localparam int FIRST_PEAK = 2;
  localparam int CFO_PRODUCTS = 8;

  // Offsets as in the Farrow
  function automatic int hyp_offset(int hyp);
    if (NUM_HYP == 2 && hyp == ONTIME_HYP) begin
      return (int'(NCO_STEP) + 2) / 4;
    end
    return (hyp * int'(NCO_STEP) + NUM_HYP / 2) / NUM_HYP;
  endfunction

  // The on-time slot moves onto the best hypothesis
  function automatic logic signed [15:0] recentre_step(int hyp);
    return 16'(hyp_offset(hyp) - hyp_offset(ONTIME_HYP));
  endfunction

  localparam logic signed [15:0] RECENTRE [4] = '{recentre_step(0), recentre_step(1), recentre_step(2), recentre_step(3)};

  // Run state
  typedef enum logic [1:0] {
    IDLE,
    CLEARING,
    SEARCHING,
    TRACKING
  } state_t;

  state_t state;
  logic   waiting;

  // A search that starts with dsss_enable 0 leaves the group waiting, and the group joins
  // it from the copy that sets the bit.
  assign start_accept = state == IDLE && cfg_dsss_enable && (start || waiting);
  assign late_start = state == IDLE && cfg_dsss_enable && waiting;
  assign run = state == SEARCHING || state == TRACKING;
  assign clear_busy = state == CLEARING;
  assign searching = state == SEARCHING;
  assign clock_enable = state != IDLE || start || late_start || clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      waiting <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear) begin
        state <= CLEARING;
        waiting <= 1'b0;
        clear_addr <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (start_accept) begin
              state <= SEARCHING;
              waiting <= 1'b0;
            end else if (start) begin
              waiting <= 1'b1;
            end
          end
          CLEARING: begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'd255) begin
              state <= IDLE;
              clear_done <= 1'b1;
            end
          end
          SEARCHING: begin
            if (lock) begin
              state <= TRACKING;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  logic restart;
  logic lock_accept;

  assign restart = clear || start_accept;
  assign lock_accept = lock && state == SEARCHING;

  // Per-symbol peak over the running sums, which arrive one per cycle
  logic [1:0]        arrival_hyp;
  logic [27:0]       arrival_sum;
  logic [3:0]        arrival_lag;
  logic              arrival_valid;
  logic [27:0]       peak_sum;
  logic [1:0]        peak_hyp;
  logic [3:0]        peak_lag;
  logic [31:0]       total [NUM_HYP];
  logic [NUM_HYP-1:0] lag_done;
  logic              arrival_wins;

  always_comb begin
    arrival_valid = |sum_valid;
    arrival_hyp = '0;
    arrival_sum = '0;
    arrival_lag = '0;
    for (int h = 0; h < NUM_HYP; h++) begin
      if (sum_valid[h]) begin
        arrival_hyp = 2'(h);
        arrival_sum = sum[h];
        arrival_lag = sum_lag[h];
      end
    end
  end

  // The Farrow slots are one cycle apart, and so are the accumulators' writes
  assert property (@(posedge clk) $onehot0(sum_valid));

  // Ties go to the lower hypothesis, then the lower lag
  logic symbol_open;

  assign arrival_wins = !symbol_open
                     || arrival_sum > peak_sum
                     || (arrival_sum == peak_sum && arrival_hyp < peak_hyp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_done <= '0;
      symbol_open <= 1'b0;
      profile_done <= 1'b0;
    end else if (restart) begin
      lag_done <= '0;
      symbol_open <= 1'b0;
      profile_done <= 1'b0;
    end else begin
      profile_done <= &lag_done;
      if (&lag_done) begin
        lag_done <= '0;
        symbol_open <= 1'b0;
      end else if (arrival_valid) begin
        symbol_open <= 1'b1;
        if (arrival_lag == 4'd10) begin
          lag_done[arrival_hyp[INDEX_WIDTH-1:0]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid && arrival_wins) begin
      peak_sum <= arrival_sum;
      peak_hyp <= arrival_hyp;
      peak_lag <= arrival_lag;
    end
    if (arrival_valid) begin
      total[arrival_hyp[INDEX_WIDTH-1:0]] <= arrival_lag == 4'd0 ? 32'(arrival_sum) : total[arrival_hyp[INDEX_WIDTH-1:0]] + 32'(arrival_sum);
    end
  end

  // End of symbol: best hypothesis and lag, and the metric divider
  logic [3:0]  symbols;
  logic [1:0]  best_hyp;
  logic [3:0]  best_lag;
  logic [3:0]  boundary_lag;
  logic        peak_known;
  logic [27:0] divide_sum;
  logic [31:0] divide_total;
  logic [39:0] numerator;
  logic [31:0] remainder;
  logic [32:0] trial;
  logic [11:0] numerator_low;
  logic [11:0] quotient;
  logic [3:0]  divide_count;
  logic        divide_load;
  logic        divide_busy;
  logic        divide_done;
  logic        symbol_end;

  assign symbol_end = &lag_done && !restart;
  assign numerator = (40'(divide_sum) << 11) + (40'(divide_sum) << 9) + (40'(divide_sum) << 8);
  assign trial = {remainder, numerator_low[11]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
      best_hyp <= 2'(CENTRE);
      best_lag <= '0;
      boundary_lag <= 4'd1;
      peak_known <= 1'b0;
      divide_load <= 1'b0;
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      divide_count <= '0;
      metric_valid <= 1'b0;
      metric <= '0;
    end else if (restart) begin
      symbols <= '0;
      best_hyp <= 2'(CENTRE);
      best_lag <= '0;
      boundary_lag <= 4'd1;
      peak_known <= 1'b0;
      divide_load <= 1'b0;
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      divide_count <= '0;
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= divide_done;
      divide_load <= 1'b0;
      divide_done <= 1'b0;
      if (symbol_end) begin
        if (symbols != 4'd15) begin
          symbols <= symbols + 4'd1;
        end
        if (state == SEARCHING) begin
          best_hyp <= peak_hyp;
          best_lag <= peak_lag;
          boundary_lag <= peak_lag == 4'd10 ? 4'd0 : peak_lag + 4'd1;
          if (symbols >= 4'(FIRST_PEAK - 1)) begin
            peak_known <= 1'b1;
          end
        end
        divide_load <= symbols >= 4'(FIRST_METRIC - 1);
      end
      if (divide_load) begin
        divide_busy <= 1'b1;
        divide_count <= 4'd11;
      end else if (divide_busy) begin
        divide_count <= divide_count - 4'd1;
        if (divide_count == 4'd0) begin
          divide_busy <= 1'b0;
          divide_done <= 1'b1;
        end
      end
      if (divide_done) begin
        metric <= divide_total == '0 ? 16'd0 : 16'(quotient);
      end
    end
  end

  // Restoring division of 2816 * S by T, one quotient bit a cycle
  always_ff @(posedge clk) begin
    if (symbol_end) begin
      divide_sum <= peak_sum;
      divide_total <= total[peak_hyp[INDEX_WIDTH-1:0]];
    end
    if (divide_load) begin
      remainder <= 32'(numerator[39:12]);
      numerator_low <= numerator[11:0];
      quotient <= '0;
    end else if (divide_busy) begin
      numerator_low <= numerator_low << 1;
      if (trial >= 33'(divide_total)) begin
        remainder <= 32'(trial - 33'(divide_total));
        quotient <= {quotient[10:0], 1'b1};
      end else begin
        remainder <= trial[31:0];
        quotient <= {quotient[10:0], 1'b0};
      end
    end
  end

  // Lock: re-centre on the best hypothesis, keep its peak lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recentre_valid <= 1'b0;
      recentre_offset <= '0;
      loop_lock <= 1'b0;
    end else begin
      recentre_valid <= lock_accept;
      loop_lock <= lock_accept;
      if (lock_accept) begin
        recentre_offset <= RECENTRE[best_hyp];
      end
    end
  end

  // Chip tags, set at each chip step for the chip it starts
  logic [3:0] next_lag;
  logic       recentred;
  logic       first_peak_skipped;
  logic [7:0] track_count;
  logic       handoff_seen;
  logic       delivering;
  logic       ended;
  logic       tracking;
  logic       boundary_hit;
  logic       peak_hit;
  logic       deliver_now;

  assign tracking = state == TRACKING && !ended;
  assign boundary_hit = peak_known && next_lag == boundary_lag;
  assign peak_hit = tracking && (recentred || chip_recentred) && next_lag == best_lag;
  assign deliver_now = tracking && handoff && (delivering || boundary_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lag <= '0;
      chip_tags <= '0;
      recentred <= 1'b0;
      first_peak_skipped <= 1'b0;
      track_count <= '0;
      handoff_seen <= 1'b0;
      delivering <= 1'b0;
      ended <= 1'b0;
    end else if (restart) begin
      next_lag <= '0;
      chip_tags <= '0;
      recentred <= 1'b0;
      first_peak_skipped <= 1'b0;
      track_count <= '0;
      handoff_seen <= 1'b0;
      delivering <= 1'b0;
      ended <= 1'b0;
    end else begin
      if (chip_step) begin
        next_lag <= next_lag == 4'd10 ? 4'd0 : next_lag + 4'd1;
        chip_tags[TRACK_TAG] <= peak_hit && first_peak_skipped;
        chip_tags[HOLD_TAG] <= peak_hit && first_peak_skipped && track_count >= cfg_track_symbols;
        chip_tags[BOUNDARY_TAG] <= boundary_hit;
        chip_tags[DELIVER_TAG] <= deliver_now;
      end
      if (lock_accept) begin
        recentred <= 1'b0;
        first_peak_skipped <= 1'b0;
        track_count <= '0;
        handoff_seen <= 1'b0;
        delivering <= 1'b0;
        ended <= 1'b0;
      end else begin
        if (tracking && handoff) begin
          handoff_seen <= 1'b1;
        end
        if (tracking && handoff_seen && !handoff) begin
          ended <= 1'b1;
          delivering <= 1'b0;
        end
        if (chip_step && chip_recentred) begin
          recentred <= 1'b1;
        end
        if (chip_step && peak_hit && !first_peak_skipped) begin
          first_peak_skipped <= 1'b1;
        end else if (chip_step && peak_hit && track_count != 8'd255) begin
          track_count <= track_count + 8'd1;
        end
        if (chip_step && deliver_now) begin
          delivering <= 1'b1;
        end
      end
    end
  end

  // Boundary strobes as the boundary chip's first slot leaves the Farrow
  logic first_pending;
  logic boundary_out;

  assign boundary_out = farrow_valid && farrow_hyp == 2'(EARLY_HYP) && farrow_tags[BOUNDARY_TAG];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      first_boundary <= 1'b0;
      boundary <= 1'b0;
    end else if (restart) begin
      first_pending <= 1'b1;
      first_boundary <= 1'b0;
      boundary <= 1'b0;
    end else begin
      first_boundary <= boundary_out && first_pending;
      boundary <= boundary_out && !first_pending;
      if (boundary_out) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Hand-off chips straight from the Farrow output register
  assign chip_valid = farrow_valid && farrow_hyp == 2'(ONTIME_HYP) && farrow_tags[DELIVER_TAG];
  assign chip_i = farrow_i;
  assign chip_q = farrow_q;
  assign chip_sym = farrow_tags[BOUNDARY_TAG];
  assign chip_phase = farrow_phase;

  // Differential product of successive on-time peaks on one shared multiplier
  typedef enum logic [2:0] {
    CFO_COLLECT,
    CFO_MULTIPLY,
    CFO_NORMALIZE,
    CFO_REQUEST,
    CFO_ANSWER,
    CFO_DONE
  } cfo_state_t;

  cfo_state_t         cfo_state;
  logic               have_previous;
  logic [3:0]         products;
  logic [2:0]         multiply_step;
  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic signed [11:0] factor_a;
  logic signed [11:0] factor_b;
  logic signed [23:0] partial;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;
  logic               sample_taken;
  logic               fits;

  assign sample_taken = cfo_state == CFO_COLLECT && ontime_valid && ontime_track;

  // Step 0: re, step 1: re, step 2: im, step 3: im
  always_comb begin
    case (multiply_step)
      3'd0: begin
        factor_a = current_i;
        factor_b = previous_i;
      end
      3'd1: begin
        factor_a = current_q;
        factor_b = previous_q;
      end
      3'd2: begin
        factor_a = current_q;
        factor_b = previous_i;
      end
      default: begin
        factor_a = current_i;
        factor_b = previous_q;
      end
    endcase
  end

  assign fits = sum_re[27:15] == {13{sum_re[27]}} && sum_im[27:15] == {13{sum_im[27]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfo_state <= CFO_COLLECT;
      have_previous <= 1'b0;
      products <= '0;
      multiply_step <= '0;
      cordic_req_valid <= 1'b0;
      cfo_valid <= 1'b0;
      cfo <= '0;
    end else if (restart || lock_accept) begin
      cfo_state <= CFO_COLLECT;
      have_previous <= 1'b0;
      products <= '0;
      multiply_step <= '0;
      cordic_req_valid <= 1'b0;
      cfo_valid <= 1'b0;
    end else begin
      cfo_valid <= 1'b0;
      case (cfo_state)
        CFO_COLLECT: begin
          if (sample_taken) begin
            have_previous <= 1'b1;
            multiply_step <= '0;
            if (have_previous) begin
              cfo_state <= CFO_MULTIPLY;
            end
          end
        end
        CFO_MULTIPLY: begin
          multiply_step <= multiply_step + 3'd1;
          if (multiply_step == 3'd5) begin
            products <= products + 4'd1;
            cfo_state <= products == 4'(CFO_PRODUCTS - 1) ? CFO_NORMALIZE : CFO_COLLECT;
          end
        end
        CFO_NORMALIZE: begin
          if (fits) begin
            cfo_state <= CFO_REQUEST;
            cordic_req_valid <= 1'b1;
          end
        end
        CFO_REQUEST: begin
          if (cordic_req_ready) begin
            cordic_req_valid <= 1'b0;
            cfo_state <= CFO_ANSWER;
          end
        end
        CFO_ANSWER: begin
          if (cordic_resp_valid) begin
            cfo_valid <= 1'b1;
            cfo <= cordic_resp_angle;
            cfo_state <= CFO_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Product pipeline: the multiply in steps 0 to 3, its sum one step later
  always_ff @(posedge clk) begin
    if (sample_taken) begin
      current_i <= ontime_i;
      current_q <= ontime_q;
      if (!have_previous) begin
        previous_i <= ontime_i;
        previous_q <= ontime_q;
      end
    end
    if (cfo_state == CFO_MULTIPLY) begin
      partial <= factor_a * factor_b;
      case (multiply_step)
        3'd1: begin
          product_re <= 25'(partial);
        end
        3'd2: begin
          product_re <= product_re + 25'(partial);
        end
        3'd3: begin
          product_im <= 25'(partial);
        end
        3'd4: begin
          product_im <= product_im - 25'(partial);
        end
        3'd5: begin
          previous_i <= current_i;
          previous_q <= current_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Data sign removal, sum of eight, then halve both until they fit 16 bits
  always_ff @(posedge clk) begin
    if (lock_accept) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (cfo_state == CFO_MULTIPLY && multiply_step == 3'd5) begin
      if (product_re < 0) begin
        sum_re <= sum_re - 28'(product_re);
        sum_im <= sum_im - 28'(product_im);
      end else begin
        sum_re <= sum_re + 28'(product_re);
        sum_im <= sum_im + 28'(product_im);
      end
    end else if (cfo_state == CFO_NORMALIZE && !fits) begin
      sum_re <= sum_re >>> 1;
      sum_im <= sum_im >>> 1;
    end
  end

  assign cordic_req_x = sum_re[15:0];
  assign cordic_req_y = sum_im[15:0];

endmodule
