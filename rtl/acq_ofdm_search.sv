// OFDM search and group control.
// Before lock it counts metrics above the threshold: 16 in a row give the first short-training
// boundary for the AGC, then a boundary every 16 samples until a low metric that is not held
// ends them, and 32 in a row are a plateau. C is summed over the run that makes the plateau,
// and at lock the sum goes to the CORDIC, whose angle then derotates the long training
// correlator. The two long symbols give correlation peaks 64 samples apart, so the search
// keeps the largest sum of the magnitude and the magnitude 64 samples before it, which peaks
// on the second long symbol.
module acq_ofdm_search (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic [15:0] thresh,

    input  logic        clear,
    output logic        clear_done,
    output logic        clearing,
    output logic [7:0]  clear_addr,
    input  logic        start,
    output logic        late_start,
    input  logic        lock,
    output logic        locked,
    output logic [11:0] rotate_step,

    input  logic        metric_in_valid,
    input  logic [15:0] metric_in,
    input  logic        metric_in_hold,
    input  logic        corr_valid,
    input  logic [28:0] corr_re,
    input  logic [28:0] corr_im,

    input  logic        old_mag_valid,
    input  logic [6:0]  mag,
    input  logic [6:0]  old_mag,
    input  logic [10:0] mag_ptr,

    output logic        metric_valid,
    output logic [15:0] metric,
    output logic        first_boundary,
    output logic        boundary,
    output logic        boundary_end,

    output logic        cordic_req_valid,
    output logic [15:0] cordic_req_x,
    output logic [15:0] cordic_req_y,
    input  logic        cordic_req_ready,
    input  logic        cordic_resp_valid,
    input  logic [11:0] cordic_resp_angle,
    output logic        cfo_valid,
    output logic [11:0] cfo,

    output logic        ltf_found,
    output logic [10:0] ltf_ptr,

    output logic        busy
);

  localparam logic [5:0] FIRST_PERIOD = 6'd16;
  localparam logic [5:0] PLATEAU_LENGTH = 6'd32;
  localparam logic [7:0] CLEAR_LAST = 8'd255;

  // The field starts 32 samples of guard interval and 64 of the first long symbol before the
  // second symbol, whose peak comes 63 samples after its start: 159 samples at 20 MS/s.
  localparam logic [10:0] LTF_BACK = 11'd318;

  // A best sum that stands for 72 samples cannot be the first peak, whose partner comes 64
  // samples later. The floor keeps a short-training sidelobe from ending the search, and the
  // limit ends it on a weak packet.
  localparam logic [6:0] LTF_CONFIRM = 7'd72;
  localparam logic [7:0] LTF_FLOOR = 8'd48;
  localparam logic [8:0] LTF_LIMIT = 9'd400;

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_CLEAR,
    SEARCH_PLATEAU,
    SEARCH_LTF,
    SEARCH_DONE,
    SEARCH_WAIT
  } search_state_t;

  typedef enum logic [1:0] {
    CFO_IDLE,
    CFO_SCALE,
    CFO_REQUEST,
    CFO_WAIT
  } cfo_state_t;

  search_state_t state;
  logic          rejoin;
  cfo_state_t    cfo_state;
  logic          ltf_end;
  logic [10:0]   best_ptr;

  assign clearing = state == SEARCH_CLEAR;
  assign locked = (state == SEARCH_LTF) || (state == SEARCH_DONE);

  // Group state
  // While the arbiter searches with ofdm_enable 0, the group waits with its clock stopped.
  // When the bit is set, it clears its profiles and delay lines as after a restart and then
  // begins a search of its own (late_start). Once locked, the search runs to its hand-off
  // whatever the bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH_IDLE;
      rejoin <= 1'b0;
      clear_addr <= 8'd0;
      clear_done <= 1'b0;
      late_start <= 1'b0;
      ltf_found <= 1'b0;
      ltf_ptr <= '0;
    end else begin
      clear_done <= 1'b0;
      late_start <= 1'b0;
      ltf_found <= 1'b0;
      if (clear) begin
        state <= SEARCH_CLEAR;
        rejoin <= 1'b0;
        clear_addr <= 8'd0;
      end else begin
        case (state)
          SEARCH_CLEAR: begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == CLEAR_LAST) begin
              if (!rejoin) begin
                state <= SEARCH_IDLE;
                clear_done <= 1'b1;
              end else if (enable) begin
                state <= SEARCH_PLATEAU;
                late_start <= 1'b1;
              end else begin
                state <= SEARCH_WAIT;
              end
            end
          end

          SEARCH_IDLE: begin
            if (start) begin
              state <= enable ? SEARCH_PLATEAU : SEARCH_WAIT;
            end
          end

          SEARCH_PLATEAU: begin
            if (lock) begin
              state <= SEARCH_LTF;
            end else if (!enable) begin
              state <= SEARCH_WAIT;
            end
          end

          SEARCH_WAIT: begin
            if (enable) begin
              state <= SEARCH_CLEAR;
              rejoin <= 1'b1;
              clear_addr <= 8'd0;
            end
          end

          SEARCH_LTF: begin
            if (ltf_end) begin
              state <= SEARCH_DONE;
              ltf_found <= 1'b1;
              ltf_ptr <= best_ptr - LTF_BACK;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // Plateau and short-training boundaries
  // A metric marked by a gain step does not count and restarts the run. A low metric that is
  // not marked ends the boundaries too, because the run that gave the first one was then
  // noise or a cut-off field, and the AGC must not stay in its fine state on it.
  logic        watching;
  logic        counted;
  logic [5:0]  run;
  logic [15:0] peak;
  logic [15:0] peak_next;
  logic        seen_first;
  logic [3:0]  period_phase;

  assign watching = (state == SEARCH_PLATEAU) && enable && !lock && metric_in_valid;
  assign counted = (metric_in > thresh) && !metric_in_hold;
  assign peak_next = (run == 6'd0 || metric_in > peak) ? metric_in : peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 6'd0;
      peak <= '0;
      seen_first <= 1'b0;
      period_phase <= 4'd0;
      metric_valid <= 1'b0;
      metric <= '0;
      first_boundary <= 1'b0;
      boundary <= 1'b0;
      boundary_end <= 1'b0;
    end else begin
      metric_valid <= 1'b0;
      first_boundary <= 1'b0;
      boundary <= 1'b0;
      boundary_end <= 1'b0;
      if (state != SEARCH_PLATEAU) begin
        run <= 6'd0;
        seen_first <= 1'b0;
        period_phase <= 4'd0;
      end else if (watching) begin
        if (counted) begin
          peak <= peak_next;
          if (run != PLATEAU_LENGTH) begin
            run <= run + 6'd1;
          end
          if (run == PLATEAU_LENGTH - 6'd1) begin
            metric_valid <= 1'b1;
            metric <= peak_next;
          end
        end else begin
          run <= 6'd0;
        end

        if (!seen_first) begin
          if (counted && run == FIRST_PERIOD - 6'd1) begin
            first_boundary <= 1'b1;
            seen_first <= 1'b1;
            period_phase <= 4'd1;
          end
        end else if (!counted && !metric_in_hold) begin
          seen_first <= 1'b0;
          boundary_end <= 1'b1;
        end else begin
          boundary <= period_phase == 4'd0;
          period_phase <= period_phase + 4'd1;
        end
      end
    end
  end

  // CFO
  // C arrives a few samples ahead of its metric. The sum restarts with each run and stops at
  // the plateau, so it covers about the 32 samples of the plateau. The CORDIC takes 16 bits,
  // so the sum is shifted down until both parts fit.
  logic signed [34:0] cfo_x;
  logic signed [34:0] cfo_y;
  logic               gathering;
  logic               fits;

  assign fits = (cfo_x[34:15] == {20{cfo_x[15]}}) && (cfo_y[34:15] == {20{cfo_y[15]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathering <= 1'b0;
    end else if (watching) begin
      gathering <= counted && run != PLATEAU_LENGTH - 6'd1 && run != PLATEAU_LENGTH;
    end else if (state != SEARCH_PLATEAU) begin
      gathering <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (watching && counted && run == 6'd0) begin
      cfo_x <= '0;
      cfo_y <= '0;
    end else if (gathering && corr_valid) begin
      cfo_x <= cfo_x + 35'(signed'(corr_re));
      cfo_y <= cfo_y + 35'(signed'(corr_im));
    end else if (cfo_state == CFO_SCALE && !fits) begin
      cfo_x <= cfo_x >>> 1;
      cfo_y <= cfo_y >>> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfo_state <= CFO_IDLE;
      cfo_valid <= 1'b0;
      cfo <= '0;
      rotate_step <= '0;
    end else begin
      cfo_valid <= 1'b0;
      if (clear) begin
        cfo_state <= CFO_IDLE;
        rotate_step <= '0;
      end else begin
        case (cfo_state)
          CFO_IDLE: begin
            if (state == SEARCH_PLATEAU && lock) begin
              cfo_state <= CFO_SCALE;
            end
          end

          CFO_SCALE: begin
            if (fits) begin
              cfo_state <= CFO_REQUEST;
            end
          end

          CFO_REQUEST: begin
            if (cordic_req_ready) begin
              cfo_state <= CFO_WAIT;
            end
          end

          default: begin
            if (cordic_resp_valid) begin
              cfo_state <= CFO_IDLE;
              cfo_valid <= 1'b1;
              cfo <= cordic_resp_angle;
              rotate_step <= cordic_resp_angle;
            end
          end
        endcase
      end
    end
  end

  assign cordic_req_valid = cfo_state == CFO_REQUEST;
  assign cordic_req_x = cfo_x[15:0];
  assign cordic_req_y = cfo_y[15:0];

  // Long training peak
  logic [7:0] pair_sum;
  logic [7:0] best_sum;
  logic [6:0] best_age;
  logic [8:0] ltf_count;

  assign pair_sum = 8'(mag) + 8'(old_mag);
  assign ltf_end = (best_age == LTF_CONFIRM && best_sum >= LTF_FLOOR) || ltf_count == LTF_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sum <= '0;
      best_age <= '0;
      best_ptr <= '0;
      ltf_count <= '0;
    end else if (state != SEARCH_LTF) begin
      best_sum <= '0;
      best_age <= '0;
      ltf_count <= '0;
    end else if (old_mag_valid) begin
      ltf_count <= ltf_count + 9'd1;
      if (pair_sum > best_sum) begin
        best_sum <= pair_sum;
        best_ptr <= mag_ptr;
        best_age <= '0;
      end else if (best_age != LTF_CONFIRM) begin
        best_age <= best_age + 7'd1;
      end
    end
  end

  assign busy = (state == SEARCH_CLEAR) || (state == SEARCH_PLATEAU) || (state == SEARCH_LTF)
                || (cfo_state != CFO_IDLE) || clear_done || metric_valid || first_boundary
                || boundary || boundary_end || cfo_valid || ltf_found;

endmodule
