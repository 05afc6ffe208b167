// Half-band decimator from the 40 MS/s history to 20 MS/s, and the OFDM replay.
// In the search it reads the history behind the writer and passes every output to the
// correlators, at most one output in three cycles. On hand-off it rereads the history from
// six samples before the long training field, so the filter is primed on the same samples and
// keeps its phase, and queues the outputs for the arbiter. Credits bound the outputs in
// flight to the queue depth, so a stall loses nothing.
module acq_ofdm_decim
  import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic        clear,
    input  logic        start,
    input  hist_ptr_t   start_ptr,
    input  logic        handoff,
    input  hist_ptr_t   ltf_ptr,
    input  logic        stall,

    input  hist_ptr_t   wr_ptr,
    output logic        hist_rd_valid,
    output hist_ptr_t   hist_rd_ptr,
    input  logic        hist_rd_ready,
    input  logic        hist_rdata_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // the valid flag is not used
    input  hist_word_t  hist_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        out_valid,
    output logic [11:0] out_i,
    output logic [11:0] out_q,
    output hist_ptr_t   out_ptr,
    output logic        out_hold,

    output logic        smp_valid,
    output logic [11:0] smp_i,
    output logic [11:0] smp_q,
    output logic        smp_sym,

    output hist_ptr_t   rd_ptr,
    output logic        busy
);

  localparam hist_ptr_t PRIME_BACK = 11'd6;
  localparam logic [2:0] PRIME_READS = 3'd6;
  localparam logic [1:0] QUEUE_DEPTH = 2'd3;
  localparam logic [7:0] SYM_FIRST_DATA = 8'd160;
  localparam logic [7:0] SYM_LAST = 8'd239;

  // A metric whose span of 32 outputs, each 7 samples wide, holds a large gain step mixes two
  // gains: 34 outputs from the first one that contains a sample at the new gain.
  localparam logic [5:0] HOLD_OUTPUTS = 6'd34;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_SEARCH,
    READ_REPLAY
  } read_mode_t;

  read_mode_t mode;
  logic       handoff_q;
  logic       search_begin;
  logic       replay_begin;
  logic       restart;

  assign search_begin = start && enable;
  assign replay_begin = handoff && !handoff_q;
  assign restart = clear || search_begin || replay_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= READ_IDLE;
      handoff_q <= 1'b0;
    end else begin
      handoff_q <= handoff;
      if (clear) begin
        mode <= READ_IDLE;
      end else if (replay_begin) begin
        mode <= READ_REPLAY;
      end else if (search_begin) begin
        mode <= READ_SEARCH;
      end else if (mode == READ_SEARCH && !enable) begin
        mode <= READ_IDLE;
      end else if (mode == READ_REPLAY && !handoff) begin
        mode <= READ_IDLE;
      end
    end
  end

  // Read issue
  // An even read yields an output, so even reads are kept three cycles apart to give the
  // correlators their three slots per sample.
  logic [1:0] even_wait;
  logic [2:0] prime_left;
  logic [1:0] credit;
  logic       even_read;
  logic       priming;
  logic       credit_needed;
  logic       accept;
  logic       accept_even;
  logic       pop;
  hist_ptr_t  lag;

  // A replay that starts 1,024 or more samples behind the writer would read overwritten
  // words. The arbiter ends such a hand-off by overflow before its first output, so the
  // reader just waits.
  assign lag = wr_ptr - rd_ptr;
  assign even_read = !rd_ptr[0];
  assign priming = prime_left != 3'd0;
  assign credit_needed = (mode == READ_REPLAY) && even_read && !priming;
  assign hist_rd_valid = (mode != READ_IDLE)
                         && (rd_ptr != wr_ptr)
                         && !lag[10]
                         && !(even_read && even_wait != 2'd0)
                         && !(credit_needed && credit == 2'd0);
  assign hist_rd_ptr = rd_ptr;
  assign accept = hist_rd_valid && hist_rd_ready;
  assign accept_even = accept && even_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      even_wait <= 2'd0;
      prime_left <= 3'd0;
    end else begin
      if (replay_begin) begin
        rd_ptr <= ltf_ptr - PRIME_BACK;
      end else if (search_begin) begin
        rd_ptr <= start_ptr;
      end else if (accept) begin
        rd_ptr <= rd_ptr + 11'd1;
      end

      if (accept_even) begin
        even_wait <= 2'd2;
      end else if (even_wait != 2'd0) begin
        even_wait <= even_wait - 2'd1;
      end

      if (replay_begin) begin
        prime_left <= PRIME_READS;
      end else if (search_begin) begin
        prime_left <= 3'd0;
      end else if (accept && priming) begin
        prime_left <= prime_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 2'd0;
    end else if (replay_begin) begin
      credit <= QUEUE_DEPTH;
    end else begin
      credit <= credit - 2'(accept && credit_needed) + 2'(pop);
    end
  end

  // Returns
  // Words come back exactly three cycles after acceptance. A restart drops the words still
  // in flight, because they belong to the previous stream.
  logic [2:0] tag_valid;
  logic [2:0] tag_deliver;
  logic       ret_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_deliver <= '0;
    end else if (restart) begin
      tag_valid <= '0;
      tag_deliver <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], accept};
      tag_deliver <= {tag_deliver[1:0], !priming};
    end
  end

  assign ret_valid = hist_rdata_valid && tag_valid[2];

  // Sample register
  logic                    x_valid;
  logic                    x_deliver;
  hist_ptr_t               x_ptr;
  logic signed [9:0]       x_i;
  logic signed [9:0]       x_q;
  logic [6:0]              x_gain;
  logic                    x_even;

  assign x_even = !x_ptr[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_deliver <= 1'b0;
      x_ptr <= '0;
    end else begin
      x_valid <= ret_valid && !restart;
      x_deliver <= tag_deliver[2];
      if (replay_begin) begin
        x_ptr <= ltf_ptr - PRIME_BACK - 11'd1;
      end else if (search_begin) begin
        x_ptr <= start_ptr - 11'd1;
      end else if (ret_valid) begin
        x_ptr <= x_ptr + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      x_i <= hist_rdata.i;
      x_q <= hist_rdata.q;
      x_gain <= hist_rdata.gain;
    end
  end

  // Gain steps
  // A step of 4 codes or more between any two samples since the last output marks the next
  // output. Smaller steps scale M_ofdm by at most 2^(3/12) either way, so they are not held.
  // The first output of a search is marked too, because the delay lines start from zero.
  logic [6:0]        last_gain;
  logic signed [7:0] gain_change;
  logic              step_seen;
  logic              x_step;

  assign gain_change = signed'({1'b0, x_gain}) - signed'({1'b0, last_gain});
  assign x_step = step_seen || gain_change > 8'sd3 || gain_change < -8'sd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_seen <= 1'b0;
    end else if (search_begin) begin
      step_seen <= 1'b1;
    end else if (x_valid) begin
      step_seen <= x_step && !x_even;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      last_gain <= x_gain;
    end
  end

  // Half-band filter
  // Taps -1, 9, 16, 9, -1 on x[n-6], x[n-4], x[n-3], x[n-2], x[n], evaluated at even n.
  logic signed [9:0]  even_i [3];
  logic signed [9:0]  even_q [3];
  logic signed [9:0]  odd_i [2];
  logic signed [9:0]  odd_q [2];
  logic signed [15:0] inner_i;
  logic signed [15:0] inner_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  assign inner_i = 16'(even_i[0]) + 16'(even_i[1]);
  assign inner_q = 16'(even_q[0]) + 16'(even_q[1]);
  assign sum_i = (inner_i <<< 3) + inner_i + (16'(odd_i[1]) <<< 4) - 16'(even_i[2]) - 16'(x_i);
  assign sum_q = (inner_q <<< 3) + inner_q + (16'(odd_q[1]) <<< 4) - 16'(even_q[2]) - 16'(x_q);

  always_ff @(posedge clk) begin
    if (clear || search_begin) begin
      for (int tap = 0; tap < 3; tap++) begin
        even_i[tap] <= '0;
        even_q[tap] <= '0;
      end
      for (int tap = 0; tap < 2; tap++) begin
        odd_i[tap] <= '0;
        odd_q[tap] <= '0;
      end
    end else if (x_valid && x_even) begin
      even_i[2] <= even_i[1];
      even_i[1] <= even_i[0];
      even_i[0] <= x_i;
      even_q[2] <= even_q[1];
      even_q[1] <= even_q[0];
      even_q[0] <= x_q;
    end else if (x_valid) begin
      odd_i[1] <= odd_i[0];
      odd_i[0] <= x_i;
      odd_q[1] <= odd_q[0];
      odd_q[0] <= x_q;
    end
  end

  logic               sum_valid;
  logic               sum_step;
  hist_ptr_t          sum_ptr;
  logic signed [15:0] sum_i_q;
  logic signed [15:0] sum_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= x_valid && x_even && x_deliver && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid && x_even) begin
      sum_i_q <= sum_i;
      sum_q_q <= sum_q;
      sum_ptr <= x_ptr;
      sum_step <= x_step;
    end
  end

  // Scale and saturate
  function automatic logic [11:0] saturate12(input logic signed [15:0] sum);
    logic signed [12:0] scaled;
    scaled = 13'(sum >>> 3);
    if (scaled > 13'sd2047) begin
      return 12'h7ff;
    end else if (scaled < -13'sd2048) begin
      return 12'h800;
    end else begin
      return scaled[11:0];
    end
  endfunction

  logic       scaled_valid;
  logic [5:0] hold_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= sum_valid && !restart;
    end
  end

  assign out_valid = scaled_valid && (mode == READ_SEARCH);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_i <= saturate12(sum_i_q);
      out_q <= saturate12(sum_q_q);
      out_ptr <= sum_ptr;
      out_hold <= sum_step || (hold_left != 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_left <= 6'd0;
    end else if (sum_valid) begin
      if (sum_step) begin
        hold_left <= HOLD_OUTPUTS - 6'd1;
      end else if (hold_left != 6'd0) begin
        hold_left <= hold_left - 6'd1;
      end
    end
  end

  // Replay queue
  // smp_valid is never raised while stall is 1. The arbiter takes stall from its skid
  // register, so this is no path from dm_ready.
  logic        push;
  logic [1:0]  queue_count;
  logic [24:0] queue [3];
  logic [24:0] push_word;
  logic [7:0]  sym_count;
  logic        push_sym;

  assign push = scaled_valid && (mode == READ_REPLAY);
  assign push_sym = (sym_count == 8'd0) || (sym_count == SYM_FIRST_DATA);
  assign push_word = {push_sym, out_q, out_i};
  assign smp_valid = (queue_count != 2'd0) && !stall;
  assign pop = smp_valid;
  assign smp_i = queue[0][11:0];
  assign smp_q = queue[0][23:12];
  assign smp_sym = queue[0][24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      sym_count <= 8'd0;
    end else if (mode != READ_REPLAY || replay_begin) begin
      queue_count <= 2'd0;
      sym_count <= 8'd0;
    end else begin
      // credits never let more outputs into flight than the queue holds
      assert (!(push && queue_count == QUEUE_DEPTH && !pop));
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (push) begin
        sym_count <= (sym_count == SYM_LAST) ? SYM_FIRST_DATA : sym_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (push) begin
      queue[queue_count - 2'(pop)] <= push_word;
    end
  end

  assign busy = (mode != READ_IDLE) || (tag_valid != 3'd0) || x_valid || sum_valid
                || scaled_valid || (queue_count != 2'd0);

endmodule
