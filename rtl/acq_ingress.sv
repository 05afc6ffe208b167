// Sample ingress: DC removal, history write and window power.
// Each sample that leaves the FIFO has its DC offset removed on I and Q (one
// first-order IIR per rail) and is written into the history with the gain word
// in force. Its power y_i^2 + y_q^2 is summed over 40-sample windows, or 32 in
// the OFDM fine state, and each finished window goes to the AGC three cycles
// after its last sample left the FIFO. After every change of agc_gain the
// window starts again with the first sample that the radio took at the new gain.
module acq_ingress
  import acq_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    // sample FIFO
    input  logic                          fifo_valid,
    input  logic signed [9:0]             fifo_i,
    input  logic signed [9:0]             fifo_q,

    // history write
    input  logic [GAIN_WIDTH-1:0]         agc_gain,
    input  hist_ptr_t                     wr_ptr,
    output logic                          hist_wr_valid,
    output hist_word_t                    hist_wr_data,

    // AGC windows
    input  logic                          win_restart,
    input  logic                          win_short,
    output logic                          win_done,
    output logic [WINDOW_POWER_WIDTH-1:0] win_power,
    output hist_ptr_t                     win_start_ptr,
    output logic                          win_boundary,
    output logic                          win_was_short
);

  // Window position of the sample at the FIFO output
  logic [5:0]  window_count;
  logic        window_on_boundary;
  logic        sample_first;
  logic        sample_last;

  // Radio settling after a gain change
  localparam int SETTLE_CYCLES = 19;
  logic [GAIN_WIDTH-1:0] gain_seen;
  logic [4:0]  settle_count;
  logic        settling;

  // DC removal
  logic signed [17:0] dc_i;
  logic signed [17:0] dc_q;
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic signed [10:0] offset_i;
  logic signed [10:0] offset_q;
  logic signed [19:0] error_i;
  logic signed [19:0] error_q;
  logic signed [17:0] dc_i_next;
  logic signed [17:0] dc_q_next;

  // Pipeline
  logic               valid_dc;
  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic               first_dc;
  logic               last_dc;
  logic               boundary_dc;
  logic               short_dc;
  logic               valid_power;
  logic [19:0]        power;
  logic               first_power;
  logic               last_power;
  logic               boundary_power;
  logic               short_power;
  hist_ptr_t          first_ptr;
  logic [WINDOW_POWER_WIDTH-1:0] window_sum;

  function automatic logic signed [9:0] saturate10(input logic signed [10:0] value);
    if (value > 11'sd511) begin
      return 10'sd511;
    end else if (value < -11'sd512) begin
      return -10'sd512;
    end else begin
      return value[9:0];
    end
  endfunction

  // Settling
  // Samples still reach the FIFO output up to 87.5 ns after they were taken
  // (one more cycle for the crossing), so a window must not start until 19
  // cycles after agc_gain changes. Its first sample was then taken at least
  // 150 ns after the change, which is the radio settling time we build for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_seen <= AGC_GAIN_RESET;
      settle_count <= '0;
    end else begin
      gain_seen <= agc_gain;
      if (agc_gain != gain_seen) begin
        settle_count <= 5'(SETTLE_CYCLES - 1);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 5'd1;
      end
    end
  end

  assign settling = (agc_gain != gain_seen) || (settle_count != '0);

  // Window counter
  // A restart makes the next sample the first of a window. The sample in the
  // restart cycle still closes or extends the old window, which is then dropped
  // when the new window's first sample reaches the sum. Every settling cycle
  // restarts the window, and only a boundary in the last one leaves it on a
  // boundary.
  assign sample_first = (window_count == 6'd0);
  assign sample_last = win_short ? (window_count >= 6'(WINDOW_SHORT - 1))
                                 : (window_count >= 6'(WINDOW_LONG - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_on_boundary <= 1'b0;
    end else if (win_restart || settling) begin
      window_count <= '0;
      window_on_boundary <= win_restart;
    end else if (fifo_valid) begin
      if (sample_last) begin
        window_count <= '0;
        window_on_boundary <= 1'b0;
      end else begin
        window_count <= window_count + 6'd1;
      end
    end
  end

  // DC removal, y = sat(x - dc/256) and dc += (256 x - dc) / 1024
  // Both shifts round to nearest. A floor on either one leaves the
  // accumulator low and adds about 2.5 LSB of DC to every sample.
  assign rounded_i = 19'(dc_i) + 19'sd128;
  assign rounded_q = 19'(dc_q) + 19'sd128;
  assign offset_i = 11'(rounded_i >>> 8);
  assign offset_q = 11'(rounded_q >>> 8);
  assign error_i = {{2{fifo_i[9]}}, fifo_i, 8'd0} - 20'(dc_i) + 20'sd512;
  assign error_q = {{2{fifo_q[9]}}, fifo_q, 8'd0} - 20'(dc_q) + 20'sd512;
  assign dc_i_next = dc_i + 18'(error_i >>> 10);
  assign dc_q_next = dc_q + 18'(error_q >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_i <= '0;
      dc_q <= '0;
    end else if (fifo_valid) begin
      dc_i <= dc_i_next;
      dc_q <= dc_q_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_dc <= 1'b0;
    end else begin
      valid_dc <= fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    y_i <= saturate10(11'(fifo_i) - offset_i);
    y_q <= saturate10(11'(fifo_q) - offset_q);
    first_dc <= sample_first;
    last_dc <= sample_last;
    boundary_dc <= window_on_boundary;
    short_dc <= win_short;
  end

  // History write, accepted in this cycle at index wr_ptr
  assign hist_wr_valid = valid_dc;
  assign hist_wr_data.valid = 1'b1;
  assign hist_wr_data.gain = agc_gain;
  assign hist_wr_data.q = y_q;
  assign hist_wr_data.i = y_i;

  // Sample power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_power <= 1'b0;
    end else begin
      valid_power <= valid_dc;
    end
  end

  always_ff @(posedge clk) begin
    power <= 20'(y_i * y_i) + 20'(y_q * y_q);
    first_power <= first_dc;
    last_power <= last_dc;
    boundary_power <= boundary_dc;
    short_power <= short_dc;
    if (valid_dc && first_dc) begin
      first_ptr <= wr_ptr;
    end
  end

  // Window sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_done <= 1'b0;
    end else begin
      win_done <= valid_power && last_power;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_power) begin
      if (first_power) begin
        window_sum <= WINDOW_POWER_WIDTH'(power);
        win_start_ptr <= first_ptr;
      end else begin
        window_sum <= window_sum + WINDOW_POWER_WIDTH'(power);
      end
    end
    win_boundary <= boundary_power;
    win_was_short <= short_power;
  end

  assign win_power = window_sum;

endmodule
