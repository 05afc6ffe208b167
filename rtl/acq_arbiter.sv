// Acquisition control: mode decision, hand-off and restart
//
// The arbiter clears both search groups, starts them eight samples behind the writer and
// steers the AGC while they search. The first detection picks the mode, and a detection of
// both modes in one cycle is settled by a serial cross-multiplication of the metrics against
// the thresholds. The chosen group is locked, and once its CFO (and for OFDM the long training
// field) has come, its stream passes through a four-entry output stage to the demodulator
// until carrier loss, the length limit, an abort or an overflow ends the packet. Every end
// clears both groups and searches again.
module acq_arbiter
    import acq_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // configuration
    input  logic        cfg_enable,
    input  logic        cfg_dsss_enable,
    input  logic        cfg_ofdm_enable,
    input  logic [15:0] cfg_dsss_thresh,
    input  logic [15:0] cfg_ofdm_thresh,
    input  logic [7:0]  cfg_loss_thresh,
    input  logic [3:0]  cfg_loss_windows,
    input  logic [15:0] cfg_max_us,
    // abort is the name the register file uses for this pulse
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic        adc_restart,

    // history and AGC
    input  logic [10:0] wr_ptr,
    output logic        loss_restart,
    input  logic        loss_log2_valid,
    input  logic [7:0]  loss_log2,
    input  logic [10:0] loss_start_ptr,
    output logic [1:0]  agc_state,
    output logic        agc_boundary,
    output logic        agc_short,
    input  logic        agc_steady,

    // both groups
    output logic [10:0] start_ptr,

    // DSSS group
    output logic        dsss_clear,
    input  logic        dsss_clear_done,
    output logic        dsss_start,
    input  logic        dsss_metric_valid,
    input  logic [15:0] dsss_metric,
    input  logic        dsss_first_boundary,
    input  logic        dsss_boundary,
    output logic        dsss_lock,
    input  logic        dsss_cfo_valid,
    input  logic [11:0] dsss_cfo,
    output logic        dsss_handoff,
    output logic        dsss_stall,
    input  logic        dsss_chip_valid,
    input  logic [11:0] dsss_chip_i,
    input  logic [11:0] dsss_chip_q,
    input  logic        dsss_chip_sym,
    input  logic [8:0]  dsss_chip_phase,
    input  logic [10:0] dsss_rd_ptr,

    // OFDM group
    output logic        ofdm_clear,
    input  logic        ofdm_clear_done,
    output logic        ofdm_start,
    input  logic        ofdm_metric_valid,
    input  logic [15:0] ofdm_metric,
    input  logic        ofdm_first_boundary,
    input  logic        ofdm_boundary,
    input  logic        ofdm_boundary_end,
    output logic        ofdm_lock,
    input  logic        ofdm_cfo_valid,
    input  logic [11:0] ofdm_cfo,
    input  logic        ofdm_ltf_found,
    output logic        ofdm_handoff,
    output logic        ofdm_stall,
    input  logic        ofdm_smp_valid,
    input  logic [11:0] ofdm_smp_i,
    input  logic [11:0] ofdm_smp_q,
    input  logic        ofdm_smp_sym,
    input  logic        ofdm_smp_phase,
    input  logic [10:0] ofdm_rd_ptr,

    // demodulator hand-off
    output logic        dm_valid,
    input  logic        dm_ready,
    output logic [11:0] dm_i,
    output logic [11:0] dm_q,
    output logic [1:0]  dm_mode,
    output logic        dm_sym,
    output logic [11:0] dm_cfo,
    output logic [8:0]  dm_phase,

    // status towards acq_regs
    output logic [1:0]  stat_mode,
    output logic        stat_handoff,
    output logic        stat_overflow,
    output logic        stat_adc_reset,
    output logic [11:0] stat_cfo,
    output logic [1:0]  stat_cfo_mode,
    output logic [15:0] stat_dsss_metric,
    output logic [15:0] stat_ofdm_metric,
    output logic [15:0] stat_packets_started,
    output logic [15:0] stat_packets_overflow
);

    localparam logic [10:0] START_BACK = 11'd8;
    localparam logic [6:0] US_LAST_CYCLE = 7'd79;

    typedef enum logic [2:0] {
        ST_CLEAR,
        ST_IDLE,
        ST_SEARCH,
        ST_DECIDE,
        ST_LOCKED,
        ST_HANDOFF
    } state_t;

    state_t state;

    // output stage
    localparam int STAGE_DEPTH = 4;

    typedef struct packed {
        logic [11:0] i;
        logic [11:0] q;
        logic        sym;
        logic [8:0]  phase;
    } sample_t;

    logic       in_valid;
    sample_t    in_sample;
    logic [2:0] stage_count;
    logic       stage_pop;
    logic [2:0] stage_slot;

    // configuration copy
    // Thresholds and limits are registered here, beside the logic that compares against them,
    // because the register file can be 1.5 mm away. They are static during a packet, and the
    // copy trails the register file by one cycle. The copy has no reset: the register file
    // holds its reset values for at least two edges before the core reset ends.
    logic [15:0] dsss_thresh;
    logic [15:0] ofdm_thresh;
    logic [7:0]  loss_thresh;
    logic [3:0]  loss_windows;
    logic [15:0] max_us;

    always_ff @(posedge clk) begin
        dsss_thresh <= cfg_dsss_thresh;
        ofdm_thresh <= cfg_ofdm_thresh;
        loss_thresh <= cfg_loss_thresh;
        loss_windows <= cfg_loss_windows;
        max_us <= cfg_max_us;
    end

    // chosen group
    logic        ofdm_chosen;
    logic [10:0] active_rd_ptr;

    assign active_rd_ptr = ofdm_chosen ? ofdm_rd_ptr : dsss_rd_ptr;

    // detections
    // DSSS needs four symbols in a row above the threshold, so that a packet that starts
    // inside the 16-symbol profile window is not locked on a partial profile.
    logic       dsss_above;
    logic [1:0] dsss_run;
    logic       dsss_detect;
    logic       ofdm_detect;

    assign dsss_above = cfg_dsss_enable && dsss_metric_valid && (dsss_metric > dsss_thresh);
    assign dsss_detect = dsss_above && (dsss_run == 2'd3);
    assign ofdm_detect = cfg_ofdm_enable && ofdm_metric_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsss_run <= 2'd0;
        end else if (state != ST_SEARCH || !cfg_dsss_enable) begin
            dsss_run <= 2'd0;
        end else if (dsss_metric_valid) begin
            if (!dsss_above) begin
                dsss_run <= 2'd0;
            end else if (dsss_run != 2'd3) begin
                dsss_run <= dsss_run + 2'd1;
            end
        end
    end

    // serial cross-multiplication
    // The sign of M_dsss * T_ofdm - M_ofdm * T_dsss is built MSB first over the threshold
    // bits, one shift and one add a cycle, because this case is rare and a pair of 16x16
    // multipliers would cost more than the rest of the arbiter.
    logic [3:0]         decide_bit;
    logic signed [33:0] decide_acc;
    logic signed [16:0] decide_term;
    logic signed [33:0] decide_next;
    logic               decide_done;
    logic               decide_dsss;

    always_comb begin
        decide_term = 17'sd0;
        if (ofdm_thresh[decide_bit]) begin
            decide_term = decide_term + $signed({1'b0, stat_dsss_metric});
        end
        if (dsss_thresh[decide_bit]) begin
            decide_term = decide_term - $signed({1'b0, stat_ofdm_metric});
        end
    end

    assign decide_next = (decide_acc <<< 1) + 34'(decide_term);
    assign decide_done = (state == ST_DECIDE) && (decide_bit == 4'd0);
    assign decide_dsss = !decide_next[33];

    // decision and lock
    logic choose_dsss;
    logic choose_ofdm;

    always_comb begin
        choose_dsss = 1'b0;
        choose_ofdm = 1'b0;
        if (state == ST_SEARCH) begin
            choose_dsss = dsss_detect && !ofdm_detect;
            choose_ofdm = ofdm_detect && !dsss_detect;
        end else if (decide_done) begin
            choose_dsss = decide_dsss;
            choose_ofdm = !decide_dsss;
        end
    end

    // carrier loss
    logic [3:0]  low_count;
    logic [10:0] loss_ptr;
    logic        loss_armed;
    logic        window_low;
    logic [3:0]  low_count_next;
    logic        loss_behind;
    logic        loss_reached;

    assign window_low = loss_log2 < loss_thresh;
    assign low_count_next = (low_count == 4'd15) ? low_count : low_count + 4'd1;
    assign loss_behind = 1'((active_rd_ptr - loss_ptr) >> 10);
    assign loss_reached = loss_armed && !loss_behind;

    // overflow check on the active reader
    logic lag_over;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_over <= 1'b0;
        end else begin
            lag_over <= (wr_ptr - active_rd_ptr) >= 11'd1008;
        end
    end

    // length limit
    logic        first_transfer;
    logic [6:0]  us_cycle;
    logic [15:0] us_count;
    logic        length_reached;

    assign length_reached = first_transfer && (us_count >= max_us);

    // ends and restarts
    logic stop_request;
    logic handoff_end;
    logic overflow_end;
    logic restart;

    // After carrier loss the stage still delivers what it holds, and the hand-off ends once it
    // is empty, so every sample read before the loss point reaches the demodulator.
    logic draining;
    logic drained;

    assign drained = draining && (stage_slot == 3'd0);
    assign stop_request = abort || !cfg_enable || adc_restart;
    assign overflow_end = (state == ST_HANDOFF) && lag_over;
    assign handoff_end = (state == ST_HANDOFF) && (stop_request || lag_over || length_reached || drained);
    // A carrier that fades before the hand-off starts also restarts the search, so that a lock
    // whose CFO or long training field never comes cannot hold the engine.
    assign restart = handoff_end
                     || ((state == ST_SEARCH || state == ST_DECIDE || state == ST_LOCKED) && stop_request)
                     || ((state == ST_LOCKED) && loss_armed);

    // hand-off start
    logic cfo_seen;
    logic ltf_seen;
    logic cfo_now;
    logic handoff_begin;

    assign cfo_now = ofdm_chosen ? ofdm_cfo_valid : dsss_cfo_valid;
    assign handoff_begin = (state == ST_LOCKED) && !restart
                           && (cfo_seen || cfo_now)
                           && (!ofdm_chosen || ltf_seen || ofdm_ltf_found);

    // clear tracking
    logic dsss_cleared;
    logic ofdm_cleared;
    logic clear_finished;

    assign clear_finished = (state == ST_CLEAR)
                            && (dsss_cleared || dsss_clear_done)
                            && (ofdm_cleared || ofdm_clear_done);

    // control state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_CLEAR;
            dsss_clear <= 1'b1;
            ofdm_clear <= 1'b1;
            dsss_cleared <= 1'b0;
            ofdm_cleared <= 1'b0;
            dsss_start <= 1'b0;
            ofdm_start <= 1'b0;
            start_ptr <= 11'd0;
            dsss_lock <= 1'b0;
            ofdm_lock <= 1'b0;
            ofdm_chosen <= 1'b0;
            decide_bit <= 4'd0;
            decide_acc <= 34'sd0;
            cfo_seen <= 1'b0;
            ltf_seen <= 1'b0;
            dsss_handoff <= 1'b0;
            ofdm_handoff <= 1'b0;
        end else begin
            dsss_clear <= 1'b0;
            ofdm_clear <= 1'b0;
            dsss_start <= 1'b0;
            ofdm_start <= 1'b0;
            dsss_lock <= 1'b0;
            ofdm_lock <= 1'b0;

            case (state)
                ST_CLEAR: begin
                    dsss_cleared <= dsss_cleared || dsss_clear_done;
                    ofdm_cleared <= ofdm_cleared || ofdm_clear_done;
                    if (clear_finished) begin
                        state <= ST_IDLE;
                    end
                end

                ST_IDLE: begin
                    if (cfg_enable) begin
                        state <= ST_SEARCH;
                        dsss_start <= 1'b1;
                        ofdm_start <= 1'b1;
                        start_ptr <= {wr_ptr[10:1] - START_BACK[10:1], 1'b0};
                    end
                end

                ST_SEARCH: begin
                    if (dsss_detect && ofdm_detect) begin
                        state <= ST_DECIDE;
                        decide_bit <= 4'd15;
                        decide_acc <= 34'sd0;
                    end
                end

                ST_DECIDE: begin
                    decide_bit <= decide_bit - 4'd1;
                    decide_acc <= decide_next;
                end

                ST_LOCKED: begin
                    cfo_seen <= cfo_seen || cfo_now;
                    ltf_seen <= ltf_seen || ofdm_ltf_found;
                    if (handoff_begin) begin
                        state <= ST_HANDOFF;
                        dsss_handoff <= !ofdm_chosen;
                        ofdm_handoff <= ofdm_chosen;
                    end
                end

                default: begin
                end
            endcase

            if (choose_dsss || choose_ofdm) begin
                state <= ST_LOCKED;
                ofdm_chosen <= choose_ofdm;
                dsss_lock <= choose_dsss;
                ofdm_lock <= choose_ofdm;
                cfo_seen <= 1'b0;
                ltf_seen <= 1'b0;
            end

            if (restart) begin
                state <= ST_CLEAR;
                dsss_clear <= 1'b1;
                ofdm_clear <= 1'b1;
                dsss_cleared <= 1'b0;
                ofdm_cleared <= 1'b0;
                dsss_lock <= 1'b0;
                ofdm_lock <= 1'b0;
                dsss_handoff <= 1'b0;
                ofdm_handoff <= 1'b0;
            end
        end
    end

    // AGC state and strobe source
    // Before a decision the strobe comes from the group that first reported a boundary.
    // The DSSS group reports its first Barker peak two symbols after the start even on
    // noise, so its boundaries count only after two metrics in a row above DSSS_THRESH,
    // and only after a window that left the gain unchanged. Otherwise a noise peak, or
    // the first symbols of a strong OFDM short training field entering the profile, put
    // the AGC into half steps on DSSS windows while it is still far from its target, and
    // the gain is still moving when the plateau should be counted. A fine state on OFDM
    // boundaries returns to coarse when the group's boundaries end, so that a false first
    // boundary on noise does not leave a strong packet that follows to half steps.
    logic       dsss_heard;
    logic       dsss_edge;
    logic       strobe_ofdm;
    logic       strobe_ofdm_next;
    logic [1:0] agc_next;
    logic       strobe_now;

    assign dsss_edge = dsss_heard && agc_steady && (dsss_first_boundary || dsss_boundary);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsss_heard <= 1'b0;
        end else if (state != ST_SEARCH) begin
            dsss_heard <= 1'b0;
        end else if (dsss_above && dsss_run != 2'd0) begin
            dsss_heard <= 1'b1;
        end
    end

    always_comb begin
        agc_next = agc_state;
        strobe_ofdm_next = strobe_ofdm;
        strobe_now = 1'b0;
        case (state)
            ST_SEARCH: begin
                if (agc_state == AGC_COARSE) begin
                    if (dsss_edge || ofdm_first_boundary) begin
                        agc_next = AGC_FINE;
                        strobe_ofdm_next = !dsss_edge;
                        strobe_now = 1'b1;
                    end
                end else if (strobe_ofdm && ofdm_boundary_end) begin
                    agc_next = AGC_COARSE;
                end else begin
                    strobe_now = strobe_ofdm ? (ofdm_first_boundary || ofdm_boundary)
                                             : (dsss_first_boundary || dsss_boundary);
                end
            end

            ST_LOCKED: begin
                if (!ofdm_chosen && dsss_boundary) begin
                    agc_next = AGC_TRACKING;
                    strobe_now = 1'b1;
                end
            end

            default: begin
            end
        endcase

        if (choose_dsss || choose_ofdm || handoff_begin || state == ST_DECIDE || state == ST_HANDOFF) begin
            agc_next = AGC_FROZEN;
            strobe_now = 1'b0;
        end
        if (restart || state == ST_CLEAR || state == ST_IDLE) begin
            agc_next = AGC_COARSE;
            strobe_now = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            agc_state <= AGC_COARSE;
            agc_boundary <= 1'b0;
            agc_short <= 1'b0;
            strobe_ofdm <= 1'b0;
        end else begin
            agc_state <= agc_next;
            agc_boundary <= strobe_now;
            agc_short <= (agc_next == AGC_FINE) && strobe_ofdm_next;
            strobe_ofdm <= strobe_ofdm_next;
        end
    end

    // carrier loss windows, counted from the lock
    // The AGC runs these windows apart from its own, and starts them again in the
    // cycle after each decision. A window that it reports in that cycle began
    // before the decision and is not counted.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loss_restart <= 1'b0;
        end else begin
            loss_restart <= choose_dsss || choose_ofdm;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_count <= 4'd0;
            loss_ptr <= 11'd0;
            loss_armed <= 1'b0;
        end else if (state != ST_LOCKED && state != ST_HANDOFF) begin
            low_count <= 4'd0;
            loss_armed <= 1'b0;
        end else if (loss_log2_valid && !loss_restart) begin
            if (window_low) begin
                low_count <= low_count_next;
                if (low_count == 4'd0) begin
                    loss_ptr <= loss_start_ptr;
                end
                if (low_count_next >= loss_windows) begin
                    loss_armed <= 1'b1;
                end
            end else begin
                low_count <= 4'd0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining <= 1'b0;
        end else if (state != ST_HANDOFF || handoff_end) begin
            draining <= 1'b0;
        end else if (loss_reached) begin
            draining <= 1'b1;
        end
    end

    // microseconds since the first transfer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_transfer <= 1'b0;
            us_cycle <= 7'd0;
            us_count <= 16'd0;
        end else if (state != ST_HANDOFF) begin
            first_transfer <= 1'b0;
            us_cycle <= 7'd0;
            us_count <= 16'd0;
        end else if (!first_transfer) begin
            first_transfer <= dm_valid && dm_ready;
        end else if (us_cycle == US_LAST_CYCLE) begin
            us_cycle <= 7'd0;
            if (us_count != 16'hFFFF) begin
                us_count <= us_count + 16'd1;
            end
        end else begin
            us_cycle <= us_cycle + 7'd1;
        end
    end

    // output stage
    // The stage is a four-entry queue whose head is the dm_* port register. stall is taken from
    // the fill level alone, so that no path runs from dm_ready into the groups, and it rises
    // at two entries because up to two chips can already be inside the Farrow pipeline when
    // the DSSS group sees it. The OFDM group presents nothing while its stall is 1.
    sample_t             stage [1:STAGE_DEPTH-1];

    assign in_valid = (state == ST_HANDOFF) && !handoff_end && !draining
                      && (ofdm_chosen ? ofdm_smp_valid : dsss_chip_valid);
    assign in_sample = ofdm_chosen ? {ofdm_smp_i, ofdm_smp_q, ofdm_smp_sym, {8'd0, ofdm_smp_phase}}
                                   : {dsss_chip_i, dsss_chip_q, dsss_chip_sym, dsss_chip_phase};
    assign stage_pop = dm_valid && dm_ready;
    assign stage_slot = stage_count - {2'd0, stage_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_count <= 3'd0;
            dm_valid <= 1'b0;
        end else if (handoff_end) begin
            stage_count <= 3'd0;
            dm_valid <= 1'b0;
        end else begin
            stage_count <= stage_slot + {2'd0, in_valid};
            dm_valid <= (stage_slot != 3'd0) || in_valid;
            // a group that presents a sample into a full stage loses one
            assert (!(in_valid && stage_slot == 3'(STAGE_DEPTH)));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_i <= 12'd0;
            dm_q <= 12'd0;
            dm_sym <= 1'b0;
            dm_phase <= 9'd0;
        end else if (in_valid && stage_slot == 3'd0) begin
            {dm_i, dm_q, dm_sym, dm_phase} <= in_sample;
        end else if (stage_pop && stage_slot != 3'd0) begin
            // The last sample stays on the port, so dm_sym never loads an
            // unwritten stage entry.
            {dm_i, dm_q, dm_sym, dm_phase} <= stage[1];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 1; k < STAGE_DEPTH; k++) begin
            if (in_valid && stage_slot == 3'(k)) begin
                stage[k] <= in_sample;
            end else if (stage_pop) begin
                stage[k] <= stage[(k == STAGE_DEPTH - 1) ? k : k + 1];
            end
        end
    end

    assign dsss_stall = (stage_count >= 3'd2) && !ofdm_chosen;
    assign ofdm_stall = (stage_count >= 3'd2) && ofdm_chosen;

    // hand-off sideband and status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_mode <= MODE_IDLE;
            dm_cfo <= 12'd0;
            stat_cfo <= 12'd0;
            stat_cfo_mode <= MODE_IDLE;
            stat_dsss_metric <= 16'd0;
            stat_ofdm_metric <= 16'd0;
            stat_packets_started <= 16'd0;
            stat_packets_overflow <= 16'd0;
            stat_handoff <= 1'b0;
            stat_overflow <= 1'b0;
            stat_adc_reset <= 1'b0;
        end else begin
            stat_overflow <= overflow_end;
            stat_adc_reset <= adc_restart;

            if (handoff_end) begin
                dm_mode <= MODE_IDLE;
                stat_handoff <= 1'b0;
            end else if (handoff_begin) begin
                stat_handoff <= 1'b1;
                dm_mode <= ofdm_chosen ? MODE_OFDM : MODE_DSSS;
                dm_cfo <= cfo_now ? (ofdm_chosen ? ofdm_cfo : dsss_cfo) : stat_cfo;
                stat_packets_started <= stat_packets_started + 16'd1;
            end

            if (overflow_end) begin
                stat_packets_overflow <= stat_packets_overflow + 16'd1;
            end

            if ((state == ST_LOCKED || state == ST_HANDOFF) && cfo_now) begin
                stat_cfo <= ofdm_chosen ? ofdm_cfo : dsss_cfo;
                stat_cfo_mode <= ofdm_chosen ? MODE_OFDM : MODE_DSSS;
            end

            // the decision reads both metrics, so they hold while it runs
            if (state != ST_DECIDE) begin
                if (dsss_metric_valid) begin
                    stat_dsss_metric <= dsss_metric;
                end
                if (ofdm_metric_valid) begin
                    stat_ofdm_metric <= ofdm_metric;
                end
            end
        end
    end

    // both go to synchronizers, so both come straight from flops
    assign stat_mode = dm_mode;

endmodule
