// Automatic gain control from window power.
// Each finished window's power becomes a log2 in Q5.3, normalized to 40
// samples. The arbiter gets the same log2 from separate 40-sample windows of
// the history writes, which boundaries do not restart. The gain moves by the
// error against AGC.target at about 6.02 codes per octave of power, by the
// full step in the coarse state and by half of it in fine and tracking, and is
// clamped to 0..127. In fine and tracking only a window that began on a boundary strobe
// moves the gain, and in the frozen state nothing does.
module acq_agc
  import acq_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          cfg_enable,

    // windows from ingress
    input  logic                          win_done,
    input  logic [WINDOW_POWER_WIDTH-1:0] win_power,
    input  hist_ptr_t                     win_start_ptr,
    input  logic                          win_boundary,
    input  logic                          win_was_short,
    output logic                          win_restart,
    output logic                          win_short,

    // history writes, for the carrier-loss windows
    input  logic                          sample_valid,
    input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
    input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
    input  hist_ptr_t                     sample_ptr,

    // arbiter
    input  logic [1:0]                    agc_state,
    input  logic                          agc_boundary,
    input  logic                          agc_short,
    output logic                          win_log2_valid,
    output logic [7:0]                    win_log2,
    output hist_ptr_t                     win_log2_start_ptr,
    output logic                          agc_steady,
    input  logic                          loss_restart,
    output logic                          loss_log2_valid,
    output logic [7:0]                    loss_log2,
    output hist_ptr_t                     loss_start_ptr,

    // configuration
    input  logic [7:0]                    cfg_agc_target,
    input  logic [GAIN_WIDTH-1:0]         cfg_agc_initial_gain,

    // radio
    output logic [GAIN_WIDTH-1:0]         agc_gain,
    output logic                          agc_strobe
);

  logic        gated_clk;
  logic        busy;
  logic        updating;

  // log2 stage
  logic [4:0]  leading_one;
  logic [3:0]  mantissa;
  logic [3:0]  fraction;
  logic [4:0]  log2_sum;
  logic        log2_boundary;

  // step stage
  logic        step_valid;
  logic        step_half;
  logic        step_boundary;
  logic signed [8:0]  error;
  logic signed [17:0] scaled_error;

  // gain stage
  logic        gain_valid;
  logic        gain_boundary;
  logic signed [9:0]  gain_step;
  logic signed [9:0]  gain_sum;
  logic        step_large;
  logic [GAIN_WIDTH-1:0] gain_candidate;
  logic        gain_loaded;
  logic        update_allowed;
  logic [3:0]  window_age;

  // log2 in Q5.3 of a 40-sample window, as in the fraction table below
  function automatic logic [7:0] window_log2(input logic [WINDOW_POWER_WIDTH-1:0] sum);
    logic [4:0] position;
    logic [3:0] top;
    logic [3:0] code;
    position = '0;
    for (int bit_index = 1; bit_index < WINDOW_POWER_WIDTH; bit_index++) begin
      if (sum[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    top = 4'((30'(sum) << 4) >> position);
    case (top)
      4'd0:  code = 4'd0;
      4'd1:  code = 4'd1;
      4'd2:  code = 4'd2;
      4'd3:  code = 4'd2;
      4'd4:  code = 4'd3;
      4'd5:  code = 4'd3;
      4'd6:  code = 4'd4;
      4'd7:  code = 4'd4;
      4'd8:  code = 4'd5;
      4'd9:  code = 4'd5;
      4'd10: code = 4'd6;
      4'd11: code = 4'd6;
      4'd12: code = 4'd7;
      4'd13: code = 4'd7;
      4'd14: code = 4'd7;
      default: code = 4'd8;
    endcase
    if (sum == '0) begin
      return 8'd0;
    end
    return {position + {4'd0, code[3]}, code[2:0]};
  endfunction

  // Clock gate
  // The gate stays open until the pipeline has drained, so that no pulse is
  // left standing when CTRL.enable falls. It is also open until the first
  // update, so that agc_gain follows AGC.initial_gain while the search is off.
  assign busy = win_log2_valid || step_valid || gain_valid || agc_strobe || win_restart || !gain_loaded
                || loss_log2_valid;

  acq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (cfg_enable || busy),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
  );

  // Window control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_restart <= 1'b0;
      win_short <= 1'b0;
    end else begin
      win_restart <= agc_boundary && (agc_state == AGC_FINE || agc_state == AGC_TRACKING);
      win_short <= agc_short && agc_state == AGC_FINE;
    end
  end

  // log2 of the window power
  always_comb begin
    leading_one = '0;
    for (int bit_index = 1; bit_index < WINDOW_POWER_WIDTH; bit_index++) begin
      if (win_power[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  assign mantissa = 4'((30'(win_power) << 4) >> leading_one);

  // Fraction table, round(8 log2(1 + (m + 0.5) / 16)) for 40-sample windows,
  // and with log2(1.25) added for 32-sample windows. Bit 3 carries into the
  // integer part.
  always_comb begin
    if (win_was_short) begin
      case (mantissa)
        4'd0:  fraction = 4'd3;
        4'd1:  fraction = 4'd4;
        4'd2:  fraction = 4'd4;
        4'd3:  fraction = 4'd5;
        4'd4:  fraction = 4'd5;
        4'd5:  fraction = 4'd6;
        4'd6:  fraction = 4'd7;
        4'd7:  fraction = 4'd7;
        4'd8:  fraction = 4'd7;
        4'd9:  fraction = 4'd8;
        4'd10: fraction = 4'd8;
        4'd11: fraction = 4'd9;
        4'd12: fraction = 4'd9;
        4'd13: fraction = 4'd10;
        4'd14: fraction = 4'd10;
        default: fraction = 4'd10;
      endcase
    end else begin
      case (mantissa)
        4'd0:  fraction = 4'd0;
        4'd1:  fraction = 4'd1;
        4'd2:  fraction = 4'd2;
        4'd3:  fraction = 4'd2;
        4'd4:  fraction = 4'd3;
        4'd5:  fraction = 4'd3;
        4'd6:  fraction = 4'd4;
        4'd7:  fraction = 4'd4;
        4'd8:  fraction = 4'd5;
        4'd9:  fraction = 4'd5;
        4'd10: fraction = 4'd6;
        4'd11: fraction = 4'd6;
        4'd12: fraction = 4'd7;
        4'd13: fraction = 4'd7;
        4'd14: fraction = 4'd7;
        default: fraction = 4'd8;
      endcase
    end
  end

  assign log2_sum = leading_one + {4'd0, fraction[3]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_log2_valid <= 1'b0;
    end else begin
      win_log2_valid <= win_done && cfg_enable;
    end
  end

  // A zero window reads as log2 0
  always_ff @(posedge gated_clk) begin
    if (win_power == '0) begin
      win_log2 <= '0;
    end else begin
      win_log2 <= {log2_sum, fraction[2:0]};
    end
    win_log2_start_ptr <= win_start_ptr;
    log2_boundary <= win_boundary;
  end

  // Error and step
  // 6.0206 codes per octave is taken as 193/32, so the step is
  // round(error * 193 / 256) with error in Q5.3, or half of that in fine and
  // tracking. The rounding constant is added here and the shift follows.
  assign error = signed'({1'b0, cfg_agc_target}) - signed'({1'b0, win_log2});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= win_log2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    step_half <= agc_state == AGC_FINE || agc_state == AGC_TRACKING;
    step_boundary <= log2_boundary;
    if (agc_state == AGC_FINE || agc_state == AGC_TRACKING) begin
      scaled_error <= (18'(error) <<< 7) + (18'(error) <<< 6) + 18'(error) + 18'sd256;
    end else begin
      scaled_error <= (18'(error) <<< 7) + (18'(error) <<< 6) + 18'(error) + 18'sd128;
    end
  end

  // Gain candidate
  assign gain_step = step_half ? 10'(scaled_error >>> 9) : 10'(scaled_error >>> 8);
  assign gain_sum = signed'({3'd0, agc_gain}) + gain_step;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= step_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    gain_boundary <= step_boundary;
    // Steps of 1 dB or less are dropped, so the OFDM plateau is not restarted
    // by corrections that the demodulator would not notice.
    step_large <= gain_step > 10'sd2 || gain_step < -10'sd2;
    if (gain_sum < 10'sd0) begin
      gain_candidate <= '0;
    end else if (gain_sum > 10'sd127) begin
      gain_candidate <= 7'd127;
    end else begin
      gain_candidate <= gain_sum[GAIN_WIDTH-1:0];
    end
  end

  // Gain register
  // The state is checked again here, so a freeze or a change of state that
  // arrives while a window is in the pipeline takes effect at once.
  always_comb begin
    case (agc_state)
      AGC_COARSE:   update_allowed = 1'b1;
      AGC_FINE:     update_allowed = gain_boundary;
      AGC_TRACKING: update_allowed = gain_boundary;
      default:      update_allowed = 1'b0;
    endcase
  end

  assign updating = gain_valid && update_allowed && step_large;

  // Until its first update the gain follows AGC.initial_gain, which reaches
  // the core some cycles after reset. Every change of agc_gain strobes, that
  // one too. Windows reach the gain only while CTRL.enable is set.
  // agc_steady tells the arbiter whether the last window left the gain alone.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_gain <= AGC_GAIN_RESET;
      agc_strobe <= 1'b0;
      gain_loaded <= 1'b0;
      agc_steady <= 1'b0;
    end else begin
      agc_strobe <= 1'b0;
      if (gain_valid) begin
        agc_steady <= !(updating && gain_candidate != agc_gain);
      end
      if (updating) begin
        agc_gain <= gain_candidate;
        agc_strobe <= gain_candidate != agc_gain;
        gain_loaded <= 1'b1;
      end else if (!gain_loaded) begin
        agc_gain <= cfg_agc_initial_gain;
        agc_strobe <= cfg_agc_initial_gain != agc_gain;
      end
    end
  end

  // Carrier-loss windows
  // These run free in 40-sample windows from the last loss_restart (the cycle
  // after the mode decision) and ignore the boundary restarts, so that a window
  // completes every 40 samples however the symbol boundaries move. The restart
  // drops the open window and everything in this pipeline, so no window that
  // began before the decision reaches the arbiter after it.
  logic [5:0]  loss_count;
  logic        loss_first;
  logic        loss_last;
  logic        loss_power_valid;
  logic        loss_power_first;
  logic        loss_power_last;
  logic [19:0] loss_power;
  hist_ptr_t   loss_power_ptr;
  hist_ptr_t   loss_first_ptr;
  logic        loss_done;
  logic [WINDOW_POWER_WIDTH-1:0] loss_sum;

  assign loss_first = loss_count == 6'd0;
  assign loss_last = loss_count == 6'(WINDOW_LONG - 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_count <= '0;
      loss_power_valid <= 1'b0;
      loss_power_last <= 1'b0;
      loss_done <= 1'b0;
    end else begin
      loss_power_valid <= sample_valid && !loss_restart;
      loss_power_last <= loss_last;
      loss_done <= loss_power_valid && loss_power_last && !loss_restart;
      if (loss_restart) begin
        loss_count <= '0;
      end else if (sample_valid) begin
        loss_count <= loss_last ? 6'd0 : loss_count + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    loss_power <= 20'(sample_i * sample_i) + 20'(sample_q * sample_q);
    loss_power_first <= loss_first;
    loss_power_ptr <= sample_ptr;
    if (loss_power_valid) begin
      if (loss_power_first) begin
        loss_sum <= WINDOW_POWER_WIDTH'(loss_power);
        loss_first_ptr <= loss_power_ptr;
      end else begin
        loss_sum <= loss_sum + WINDOW_POWER_WIDTH'(loss_power);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_log2_valid <= 1'b0;
    end else begin
      loss_log2_valid <= loss_done && cfg_enable && !loss_restart;
    end
  end

  always_ff @(posedge gated_clk) begin
    loss_log2 <= window_log2(loss_sum);
    loss_start_ptr <= loss_first_ptr;
  end

  // Latency and boundary checks
  // window_age counts the cycles since win_done, which ingress raises
  // INGRESS_LATENCY cycles after the window's last sample left the FIFO.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_age <= '1;
    end else if (win_done) begin
      window_age <= 4'd1;
    end else if (window_age != '1) begin
      window_age <= window_age + 4'd1;
    end
  end

  always @(posedge gated_clk) begin
    if (updating && gain_candidate != agc_gain) begin
      assert (INGRESS_LATENCY + int'(window_age) + 1 <= AGC_LATENCY_LIMIT);
      assert (agc_state == AGC_COARSE || gain_boundary);
      assert (agc_state != AGC_FROZEN);
    end
  end

endmodule
