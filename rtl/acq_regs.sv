// Register file, configuration crossing and core-domain reads
//
// The configuration lives in hclk registers. After every write a copy is held in a transfer
// register and a toggle is sent to clk_core, where the shadow registers load when the
// synchronized toggle changes. Core-domain reads (counters, status, memory windows) cross as
// a four-phase request and acknowledge around a word that is held still while it is read.
// Every register is reset only by the reset of its own side. A reset of the other side reaches
// it through a synchronizer and clears its half of each handshake at a clock edge, and while the
// core is in reset every core-domain access ends in ERROR.
module acq_regs #(
    parameter int NUM_HYP = 2
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // data phase from acq_ahb_slave (hclk)
    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [15:2] bus_addr,
    // no register field lies above bit 15
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] bus_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        bus_done,
    output logic        bus_error,
    output logic [31:0] bus_rdata,

    // configuration (clk)
    output logic        cfg_enable,
    output logic        cfg_dsss_enable,
    output logic        cfg_ofdm_enable,
    output logic [15:0] cfg_dsss_thresh,
    output logic [15:0] cfg_ofdm_thresh,
    output logic [7:0]  cfg_track_symbols,
    output logic [3:0]  cfg_kp,
    output logic [3:0]  cfg_ki,
    output logic [7:0]  cfg_agc_target,
    output logic [6:0]  cfg_agc_initial_gain,
    output logic [7:0]  cfg_loss_thresh,
    output logic [3:0]  cfg_loss_windows,
    output logic [15:0] cfg_max_us,
    // abort is the contract name of this pulse
    /* verilator lint_off SYMRSVDWORD */
    output logic        abort,
    /* verilator lint_on SYMRSVDWORD */

    // status from acq_arbiter (clk)
    input  logic [1:0]  stat_mode,
    input  logic        stat_handoff,
    input  logic        stat_overflow,
    input  logic        stat_adc_reset,
    input  logic [11:0] stat_cfo,
    input  logic [1:0]  stat_cfo_mode,
    input  logic [15:0] stat_dsss_metric,
    input  logic [15:0] stat_ofdm_metric,
    input  logic [15:0] stat_packets_started,
    input  logic [15:0] stat_packets_overflow,

    // event counts (clk)
    input  logic        wr_pulse,
    input  logic        profile_done,

    // memory windows (clk)
    output logic        hist_rd_req,
    output logic [9:0]  hist_rd_addr,
    input  logic        hist_rd_valid,
    input  logic [31:0] hist_rd_data,
    output logic        dsss_rd_req,
    output logic [1:0]  dsss_rd_hyp,
    output logic [7:0]  dsss_rd_addr,
    input  logic        dsss_rd_valid,
    input  logic [31:0] dsss_rd_data,
    output logic        ofdm_rd_req,
    output logic        ofdm_rd_sel,
    output logic [7:0]  ofdm_rd_addr,
    input  logic        ofdm_rd_valid,
    input  logic [31:0] ofdm_rd_data
);

    typedef struct packed {
        logic        enable;
        logic        dsss_enable;
        logic        ofdm_enable;
        logic [15:0] dsss_thresh;
        logic [15:0] ofdm_thresh;
        logic [7:0]  track_symbols;
        logic [3:0]  kp;
        logic [3:0]  ki;
        logic [7:0]  agc_target;
        logic [6:0]  agc_initial_gain;
        logic [7:0]  loss_thresh;
        logic [3:0]  loss_windows;
        logic [15:0] max_us;
    } config_t;

    // enable, dsss_enable, ofdm_enable, dsss_thresh, ofdm_thresh, track_symbols, kp, ki,
    // agc_target, agc_initial_gain, loss_thresh, loss_windows, max_us
    localparam config_t CONFIG_RESET = {
        1'b0, 1'b1, 1'b1, 16'h0400, 16'h00B0, 8'd96, 4'd5, 4'd10,
        8'h9C, 7'd64, 8'h8C, 4'd2, 16'd20000
    };

    localparam logic [23:0] ID_TAG = 24'h414351;
    localparam logic [3:0] ID_REVISION = 4'd1;

    // register word indices in the first page
    localparam logic [3:0] WORD_ID = 4'd0;
    localparam logic [3:0] WORD_CTRL = 4'd1;
    localparam logic [3:0] WORD_STATUS = 4'd2;
    localparam logic [3:0] WORD_DSSS_THRESH = 4'd3;
    localparam logic [3:0] WORD_OFDM_THRESH = 4'd4;
    localparam logic [3:0] WORD_TRACK = 4'd5;
    localparam logic [3:0] WORD_AGC = 4'd6;
    localparam logic [3:0] WORD_LOSS = 4'd7;
    localparam logic [3:0] WORD_LENGTH = 4'd8;
    localparam logic [3:0] WORD_SAMPLE_COUNT = 4'd9;
    localparam logic [3:0] WORD_PROFILE_COUNT = 4'd10;
    localparam logic [3:0] WORD_CFO = 4'd11;
    localparam logic [3:0] WORD_METRICS = 4'd12;
    localparam logic [3:0] WORD_PACKETS = 4'd13;

    // core read targets
    localparam logic [1:0] TARGET_REGISTER = 2'd0;
    localparam logic [1:0] TARGET_HISTORY = 2'd1;
    localparam logic [1:0] TARGET_BARKER = 2'd2;
    localparam logic [1:0] TARGET_OFDM = 2'd3;

    // resets across the domains
    logic core_rst_h_n;
    logic core_down;
    logic link_idle;
    logic link_listen;

    acq_reset_sync u_core_reset_h (
        .clk       (hclk),
        .rst_n_in  (rst_n),
        .bypass    (test_mode),
        .rst_n_out (core_rst_h_n)
    );

    // The released reset synchronizer holds its output low for two hclk edges after the
    // core reset ends, so even the shortest core reset is seen here.
    acq_sync u_core_down (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (!core_rst_h_n),
        .q     (core_down)
    );

    // link_idle tells the core that the hclk half of the handshakes is held clear, by hresetn
    // or while the core is in reset. It is a register, so the crossing starts at an hclk edge.
    // link_listen opens the synchronizers of the core's acknowledge and events two hclk edges
    // after hresetn, once the core has cleared its half, so that no value from before the
    // reset is taken.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            link_idle <= 1'b1;
            link_listen <= 1'b0;
        end else begin
            link_idle <= core_down;
            link_listen <= !link_idle;
        end
    end

    // address decode
    logic [3:0] word;
    logic       low_page;
    logic       sel_hclk;
    logic       sel_count;
    logic       sel_history;
    logic       sel_barker;
    logic       sel_ofdm;
    logic       sel_core;
    logic [1:0] target;

    assign word = bus_addr[5:2];
    assign low_page = bus_addr[15:6] == 10'd0;
    assign sel_hclk = low_page && (word <= WORD_LENGTH);
    assign sel_count = low_page && (word >= WORD_SAMPLE_COUNT) && (word <= WORD_PACKETS);
    assign sel_history = bus_addr[15:12] == 4'h1;
    assign sel_barker = (bus_addr[15:12] == 4'h2) && ({1'b0, bus_addr[11:10]} < 3'(NUM_HYP));
    assign sel_ofdm = (bus_addr[15:12] == 4'h3) && !bus_addr[11];
    assign sel_core = sel_count || sel_history || sel_barker || sel_ofdm;

    always_comb begin
        target = TARGET_REGISTER;
        if (sel_history) begin
            target = TARGET_HISTORY;
        end else if (sel_barker) begin
            target = TARGET_BARKER;
        end else if (sel_ofdm) begin
            target = TARGET_OFDM;
        end
    end

    // configuration transfer, hclk side
    logic    cfg_dirty;
    logic    cfg_toggle;
    logic    cfg_ack_sync;
    logic    cfg_send;
    config_t cfg_hold;
    logic    abort_hold;

    // hclk registers
    config_t    live;
    logic       abort_pending;
    logic       sticky_overflow;
    logic       sticky_adc_reset;
    logic       reg_write;
    logic       cfg_write;
    logic [1:0] event_seen;
    logic [1:0] event_sync;
    logic [1:0] event_new;
    logic [1:0] event_pulse;

    assign reg_write = bus_valid && bus_write && sel_hclk;
    assign cfg_write = reg_write && (word != WORD_ID) && (word != WORD_STATUS);
    assign event_new = event_sync ^ event_seen;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            live <= CONFIG_RESET;
            abort_pending <= 1'b0;
            sticky_overflow <= 1'b0;
            sticky_adc_reset <= 1'b0;
        end else begin
            if (reg_write) begin
                case (word)
                    WORD_CTRL: begin
                        live.enable <= bus_wdata[0];
                        live.dsss_enable <= bus_wdata[1];
                        live.ofdm_enable <= bus_wdata[2];
                    end
                    WORD_STATUS: begin
                        if (bus_wdata[4]) begin
                            sticky_overflow <= 1'b0;
                        end
                        if (bus_wdata[5]) begin
                            sticky_adc_reset <= 1'b0;
                        end
                    end
                    WORD_DSSS_THRESH: begin
                        live.dsss_thresh <= bus_wdata[15:0];
                    end
                    WORD_OFDM_THRESH: begin
                        live.ofdm_thresh <= bus_wdata[15:0];
                    end
                    WORD_TRACK: begin
                        live.track_symbols <= bus_wdata[7:0];
                        live.kp <= bus_wdata[11:8];
                        live.ki <= bus_wdata[15:12];
                    end
                    WORD_AGC: begin
                        live.agc_target <= bus_wdata[7:0];
                        live.agc_initial_gain <= bus_wdata[14:8];
                    end
                    WORD_LOSS: begin
                        live.loss_thresh <= bus_wdata[7:0];
                        live.loss_windows <= bus_wdata[11:8];
                    end
                    WORD_LENGTH: begin
                        live.max_us <= bus_wdata[15:0];
                    end
                    default: begin
                    end
                endcase
            end

            // a new event wins over a clear in the same cycle
            if (event_pulse[0] && !core_down) begin
                sticky_overflow <= 1'b1;
            end
            if (event_pulse[1] && !core_down) begin
                sticky_adc_reset <= 1'b1;
            end

            if (core_down) begin
                abort_pending <= 1'b0;
            end else if (reg_write && word == WORD_CTRL && bus_wdata[8]) begin
                abort_pending <= 1'b1;
            end else if (cfg_send) begin
                abort_pending <= 1'b0;
            end
        end
    end

    // status levels from the core
    logic [1:0] mode_sync;
    logic       handoff_sync;

    acq_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     ({stat_handoff, stat_mode}),
        .q     ({handoff_sync, mode_sync})
    );

    // hclk read data
    logic [31:0] hclk_rdata;

    always_comb begin
        hclk_rdata = 32'd0;
        case (word)
            WORD_ID: hclk_rdata = {ID_TAG, 4'(NUM_HYP), ID_REVISION};
            WORD_CTRL: hclk_rdata = {29'd0, live.ofdm_enable, live.dsss_enable, live.enable};
            WORD_STATUS: hclk_rdata = {26'd0, sticky_adc_reset, sticky_overflow, core_down, handoff_sync, mode_sync};
            WORD_DSSS_THRESH: hclk_rdata = {16'd0, live.dsss_thresh};
            WORD_OFDM_THRESH: hclk_rdata = {16'd0, live.ofdm_thresh};
            WORD_TRACK: hclk_rdata = {16'd0, live.ki, live.kp, live.track_symbols};
            WORD_AGC: hclk_rdata = {17'd0, live.agc_initial_gain, live.agc_target};
            WORD_LOSS: hclk_rdata = {20'd0, live.loss_windows, live.loss_thresh};
            WORD_LENGTH: hclk_rdata = {16'd0, live.max_us};
            default: begin
            end
        endcase
    end

    // configuration copy
    // The copy is sent whenever the registers have changed and the last copy has been taken.
    // A core reset marks the copy stale, so the core gets the registers again after it. Copies
    // and reads start only once link_idle has cleared, one hclk edge after core_down, so that
    // the core always sees its link open before it sees a request.
    assign cfg_send = cfg_dirty && (cfg_toggle == cfg_ack_sync) && !core_down && !link_idle && !cfg_write;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cfg_dirty <= 1'b0;
        end else if (cfg_write || core_down) begin
            cfg_dirty <= 1'b1;
        end else if (cfg_send) begin
            cfg_dirty <= 1'b0;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cfg_toggle <= 1'b0;
        end else if (core_down) begin
            cfg_toggle <= 1'b0;
        end else if (cfg_send) begin
            cfg_toggle <= !cfg_toggle;
        end
    end

    always_ff @(posedge hclk) begin
        if (cfg_send) begin
            cfg_hold <= live;
            abort_hold <= abort_pending;
        end
    end

    // link state, core side
    // The core takes requests only while the link is open: after its own reset it first waits
    // to see the hclk half held clear, and it closes whenever link_idle is seen. While closed,
    // the core half of each handshake is cleared and every change on it is dropped.
    logic link_idle_sync;
    logic link_seen_idle;
    logic link_open;

    acq_sync u_link_idle (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (link_idle),
        .q     (link_idle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_seen_idle <= 1'b0;
        end else if (link_idle_sync) begin
            link_seen_idle <= 1'b1;
        end
    end

    assign link_open = link_seen_idle && !link_idle_sync;

    // configuration transfer, core side
    // A hresetn clears cfg_toggle at once, and the core can see that change one edge before
    // it sees link_idle. The load is therefore registered once more and checked against
    // link_open again, so that the change is dropped in either order.
    logic    cfg_toggle_sync;
    logic    cfg_taken;
    logic    cfg_load;
    config_t shadow;

    acq_sync u_cfg_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_toggle),
        .q     (cfg_toggle_sync)
    );

    acq_sync u_cfg_acknowledge (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (cfg_taken),
        .q     (cfg_ack_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_taken <= 1'b0;
            cfg_load <= 1'b0;
        end else begin
            cfg_taken <= cfg_toggle_sync;
            cfg_load <= (cfg_toggle_sync != cfg_taken) && link_open;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= CONFIG_RESET;
            abort <= 1'b0;
        end else begin
            abort <= cfg_load && link_open && abort_hold;
            if (cfg_load && link_open) begin
                shadow <= cfg_hold;
            end
        end
    end

    assign cfg_enable = shadow.enable;
    assign cfg_dsss_enable = shadow.enable && shadow.dsss_enable;
    assign cfg_ofdm_enable = shadow.enable && shadow.ofdm_enable;
    assign cfg_dsss_thresh = shadow.dsss_thresh;
    assign cfg_ofdm_thresh = shadow.ofdm_thresh;
    assign cfg_track_symbols = shadow.track_symbols;
    assign cfg_kp = shadow.kp;
    assign cfg_ki = shadow.ki;
    assign cfg_agc_target = shadow.agc_target;
    assign cfg_agc_initial_gain = shadow.agc_initial_gain;
    assign cfg_loss_thresh = shadow.loss_thresh;
    assign cfg_loss_windows = shadow.loss_windows;
    assign cfg_max_us = shadow.max_us;

    // core read, hclk side
    // rd_request rises once per access and falls when the acknowledge has been seen. The
    // word is then taken into rd_word_h, and the access completes in the next cycle.
    logic        rd_request;
    logic        rd_ack_sync;
    logic        rd_taken;
    logic [9:0]  rd_addr_h;
    logic [1:0]  rd_target_h;
    logic [31:0] rd_word_h;
    logic [31:0] rd_word_c;
    logic        rd_raise;
    logic        rd_capture;

    assign rd_raise = bus_valid && !bus_write && sel_core && !core_down && !link_idle
                      && !rd_request && !rd_ack_sync && !rd_taken;
    assign rd_capture = rd_request && rd_ack_sync;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            rd_request <= 1'b0;
        end else if (core_down) begin
            rd_request <= 1'b0;
        end else if (rd_raise) begin
            rd_request <= 1'b1;
        end else if (rd_capture) begin
            rd_request <= 1'b0;
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            rd_taken <= 1'b0;
        end else begin
            rd_taken <= rd_capture;
        end
    end

    always_ff @(posedge hclk) begin
        if (rd_raise) begin
            rd_addr_h <= bus_addr[11:2];
            rd_target_h <= target;
        end
        if (rd_capture) begin
            rd_word_h <= rd_word_c;
        end
    end

    // bus response
    // Writes to core-domain addresses are ignored but still refused while the core is in reset.
    assign bus_error = bus_valid && (!(sel_hclk || sel_core) || (sel_core && core_down));
    assign bus_done = bus_valid && !bus_error && (sel_hclk || bus_write || rd_taken);
    assign bus_rdata = sel_core ? rd_word_h : hclk_rdata;

    // core read, core side
    // The engine runs under the core reset alone, so a host reset never cuts a memory read in
    // half. rd_started and rd_ack take only answers to their own start, and rd_ack rises only
    // while the request still stands. engine_idle is a register of its own, so that every
    // term of engine_start falls at a core reset and rd_word_c never loads a runt.
    logic        rd_request_sync;
    logic        rd_started;
    logic        rd_ack;
    logic        rd_started_next;
    logic        rd_ack_next;
    logic        engine_idle;
    logic        engine_wait;
    logic        engine_done;
    logic        engine_wait_next;
    logic        engine_done_next;
    logic [1:0]  engine_target;
    logic        engine_start;
    logic        memory_valid;
    logic [31:0] memory_data;
    logic [31:0] count_word;
    logic [31:0] sample_count;
    logic [31:0] profile_count;

    acq_sync u_rd_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rd_request),
        .q     (rd_request_sync)
    );

    acq_sync u_rd_acknowledge (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (rd_ack && link_listen),
        .q     (rd_ack_sync)
    );

    assign engine_start = rd_request_sync && link_open && engine_idle;

    always_comb begin
        rd_started_next = rd_started;
        if (!link_open) begin
            rd_started_next = 1'b0;
        end else if (engine_start) begin
            rd_started_next = 1'b1;
        end else if (engine_done) begin
            rd_started_next = 1'b0;
        end

        rd_ack_next = rd_ack;
        if (!link_open) begin
            rd_ack_next = 1'b0;
        end else if (engine_done && rd_started && rd_request_sync) begin
            rd_ack_next = 1'b1;
        end else if (!rd_request_sync) begin
            rd_ack_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_started <= 1'b0;
            rd_ack <= 1'b0;
            engine_idle <= 1'b0;
        end else begin
            rd_started <= rd_started_next;
            rd_ack <= rd_ack_next;
            engine_idle <= !rd_started_next && !rd_ack_next && !engine_wait_next && !engine_done_next;
        end
    end

    // memory words, one register per source
    // Each source's word is registered in the cycle its valid arrives, and the target select
    // runs a cycle later between these registers. The select then never waits for a word that
    // has just crossed the strip, at the cost of one core cycle per memory read.
    logic        hist_seen;
    logic        barker_seen;
    logic        ofdm_seen;
    logic [31:0] hist_word;
    logic [31:0] barker_word;
    logic [31:0] ofdm_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_seen <= 1'b0;
            barker_seen <= 1'b0;
            ofdm_seen <= 1'b0;
        end else begin
            hist_seen <= hist_rd_valid;
            barker_seen <= dsss_rd_valid;
            ofdm_seen <= ofdm_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (hist_rd_valid) begin
            hist_word <= hist_rd_data;
        end
        if (dsss_rd_valid) begin
            barker_word <= dsss_rd_data;
        end
        if (ofdm_rd_valid) begin
            ofdm_word <= ofdm_rd_data;
        end
    end

    always_comb begin
        case (engine_target)
            TARGET_HISTORY: begin
                memory_valid = hist_seen;
                memory_data = hist_word;
            end
            TARGET_BARKER: begin
                memory_valid = barker_seen;
                memory_data = barker_word;
            end
            default: begin
                memory_valid = ofdm_seen;
                memory_data = ofdm_word;
            end
        endcase
    end

    always_comb begin
        case (rd_addr_h[3:0])
            WORD_SAMPLE_COUNT: count_word = sample_count;
            WORD_PROFILE_COUNT: count_word = profile_count;
            WORD_CFO: count_word = {18'd0, stat_cfo_mode, stat_cfo};
            WORD_METRICS: count_word = {stat_ofdm_metric, stat_dsss_metric};
            WORD_PACKETS: count_word = {stat_packets_overflow, stat_packets_started};
            default: count_word = 32'd0;
        endcase
    end

    always_comb begin
        engine_wait_next = engine_wait;
        engine_done_next = 1'b0;
        if (engine_start) begin
            engine_wait_next = rd_target_h != TARGET_REGISTER;
            engine_done_next = rd_target_h == TARGET_REGISTER;
        end else if (engine_wait && memory_valid) begin
            engine_wait_next = 1'b0;
            engine_done_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_wait <= 1'b0;
            engine_done <= 1'b0;
            engine_target <= TARGET_REGISTER;
            hist_rd_req <= 1'b0;
            dsss_rd_req <= 1'b0;
            ofdm_rd_req <= 1'b0;
            hist_rd_addr <= 10'd0;
            dsss_rd_hyp <= 2'd0;
            dsss_rd_addr <= 8'd0;
            ofdm_rd_sel <= 1'b0;
            ofdm_rd_addr <= 8'd0;
        end else begin
            hist_rd_req <= 1'b0;
            dsss_rd_req <= 1'b0;
            ofdm_rd_req <= 1'b0;
            engine_wait <= engine_wait_next;
            engine_done <= engine_done_next;

            if (engine_start) begin
                engine_target <= rd_target_h;
                hist_rd_addr <= rd_addr_h;
                dsss_rd_hyp <= rd_addr_h[9:8];
                dsss_rd_addr <= rd_addr_h[7:0];
                ofdm_rd_sel <= rd_addr_h[8];
                ofdm_rd_addr <= rd_addr_h[7:0];
                case (rd_target_h)
                    TARGET_HISTORY: hist_rd_req <= 1'b1;
                    TARGET_BARKER: dsss_rd_req <= 1'b1;
                    TARGET_OFDM: ofdm_rd_req <= 1'b1;
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (engine_start && rd_target_h == TARGET_REGISTER) begin
            rd_word_c <= count_word;
        end else if (engine_wait && memory_valid) begin
            rd_word_c <= memory_data;
        end
    end

    // The hclk side copies rd_word_c while rd_ack is high, so the word is never written then,
    // and rd_ack rises only in the cycle after the write.
    always_ff @(posedge clk) begin
        if (rd_ack) begin
            assert (!engine_start && !(engine_wait && memory_valid));
        end
        if (engine_done && rd_started) begin
            assert (!engine_wait && !rd_ack);
        end
    end

    // event counters
    // The pulses come from the middle of the strip and are registered beside the counters,
    // so each count lands one cycle after its event.
    logic wr_seen;
    logic profile_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_seen <= 1'b0;
            profile_seen <= 1'b0;
            sample_count <= 32'd0;
            profile_count <= 32'd0;
        end else begin
            wr_seen <= wr_pulse;
            profile_seen <= profile_done;
            if (wr_seen) begin
                sample_count <= sample_count + 32'd1;
            end
            if (profile_seen) begin
                profile_count <= profile_count + 32'd1;
            end
        end
    end

    // status events from the core, sent as toggles
    logic [1:0] event_toggle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_toggle <= 2'd0;
        end else if (!link_open) begin
            event_toggle <= 2'd0;
        end else begin
            event_toggle <= event_toggle ^ {stat_adc_reset, stat_overflow};
        end
    end

    acq_sync #(
        .WIDTH (2)
    ) u_event_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (event_toggle & {2{link_listen}}),
        .q     (event_sync)
    );

    // A core reset clears event_toggle at once, and that change can arrive one hclk edge
    // before core_down. Each event is therefore registered once before it sets its sticky bit,
    // and core_down holds it off in either order.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            event_seen <= 2'd0;
            event_pulse <= 2'd0;
        end else begin
            event_seen <= event_sync;
            event_pulse <= event_new;
        end
    end

endmodule
