// Chip-rate NCO over the sample history
//
// The phase register holds the history pointer of the current chip over a
// 13-bit fraction. The register stage is a plain three-input add of the phase,
// a registered step term and the loop correction, so the step decision, the
// spacing and the re-centring offset are all settled one cycle ahead. A step
// is taken only when the Farrow window already holds the last sample that the
// next chip's latest hypothesis will read.
module acq_nco
  import acq_pkg::*;
#(
    parameter int NUM_HYP = 2
) (
    input  logic                              clk,
    input  logic                              rst_n,

    input  logic                              run,
    input  logic                              start,
    input  logic [HIST_PTR_WIDTH-1:0]         start_ptr,
    input  logic                              stall,
    input  logic [HIST_PTR_WIDTH-1:0]         fill_lead,

    input  logic                              recentre_valid,
    input  logic signed [15:0]                recentre_offset,

    input  logic signed [12:0]                correction,

    output logic [NCO_PHASE_WIDTH-1:0]        phase,
    output logic                              chip_step,
    output logic                              chip_recentred
);

  localparam int MIN_GAP = 7;
  localparam int LAST_OFFSET = ((NUM_HYP - 1) * int'(NCO_STEP) + NUM_HYP / 2) / NUM_HYP;

  logic [2:0]                 gap;
  logic                       step_next;
  logic                       recentre_pending;
  logic signed [15:0]         recentre_hold;
  logic [NCO_PHASE_WIDTH-1:0] step_term;
  logic [NCO_PHASE_WIDTH-1:0] correction_term;
  logic [16:0]                step_amount;
  logic [3:0]                 reach;
  logic                       window_ready;

  // The last hypothesis reads up to two samples past its base, and one more
  // sample covers a correction landing while the chip's slots issue.
  assign step_amount = recentre_pending ? 17'(NCO_STEP) + 17'(recentre_hold) : 17'(NCO_STEP);
  assign reach = 4'((17'(phase[NCO_FRAC_WIDTH-1:0]) + step_amount + 17'(LAST_OFFSET)) >> NCO_FRAC_WIDTH);
  assign window_ready = signed'(fill_lead) >= signed'(11'(reach) + 11'd4);

  // Chip step decision, one cycle ahead
  assign step_next = run && !stall && window_ready && !chip_step && (gap >= 3'(MIN_GAP - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'(MIN_GAP);
    end else if (start) begin
      gap <= 3'(MIN_GAP);
    end else if (chip_step) begin
      gap <= 3'd1;
    end else if (gap != 3'(MIN_GAP)) begin
      gap <= gap + 3'd1;
    end
  end

  // Re-centring offset rides on the next chip step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recentre_pending <= 1'b0;
      recentre_hold <= '0;
    end else if (start) begin
      recentre_pending <= 1'b0;
      recentre_hold <= '0;
    end else if (recentre_valid) begin
      recentre_pending <= 1'b1;
      recentre_hold <= recentre_offset;
    end else if (step_next) begin
      recentre_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_term <= '0;
      chip_step <= 1'b0;
      chip_recentred <= 1'b0;
    end else begin
      chip_step <= step_next && !start;
      chip_recentred <= step_next && !start && recentre_pending;
      if (step_next && !start) begin
        step_term <= NCO_PHASE_WIDTH'(step_amount);
      end else begin
        step_term <= '0;
      end
    end
  end

  // Phase add and wrap
  assign correction_term = NCO_PHASE_WIDTH'(correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= {start_ptr, {NCO_FRAC_WIDTH{1'b0}}};
    end else begin
      phase <= phase + step_term + correction_term;
    end
  end

endmodule
