// Reset skew across acq_regs alone
`timescale 1ns / 1ps

module acq_regs_rdc_tb;

  `include "rdc_registers.vh"

  localparam [15:0] REG_CTRL = 16'h0004;
  localparam [15:0] REG_STATUS = 16'h0008;
  localparam [15:0] REG_DSSS_THRESH = 16'h000C;
  localparam [15:0] WINDOW_HISTORY = 16'h1000;
  localparam [31:0] STATUS_STICKY = 32'h30;

  reg hclk = 1'b0;
  reg clk = 1'b0;
  reg hresetn = 1'b0;
  reg rst_n = 1'b0;

  reg bus_valid = 1'b0;
  reg bus_write = 1'b0;
  reg [15:2] bus_addr = 14'd0;
  reg [31:0] bus_wdata = 32'd0;
  wire bus_done;
  wire bus_error;
  wire [31:0] bus_rdata;

  wire cfg_enable;
  wire cfg_dsss_enable;
  wire cfg_ofdm_enable;
  wire [15:0] cfg_dsss_thresh;
  wire [15:0] cfg_ofdm_thresh;
  wire [7:0] cfg_track_symbols;
  wire [3:0] cfg_kp;
  wire [3:0] cfg_ki;
  wire [7:0] cfg_agc_target;
  wire [6:0] cfg_agc_initial_gain;
  wire [7:0] cfg_loss_thresh;
  wire [3:0] cfg_loss_windows;
  wire [15:0] cfg_max_us;
  wire abort;

  reg stat_overflow = 1'b0;
  reg stat_adc_reset = 1'b0;

  wire hist_rd_req;
  wire [9:0] hist_rd_addr;
  reg hist_rd_valid = 1'b0;
  reg [31:0] hist_rd_data = 32'd0;
  wire dsss_rd_req;
  wire [1:0] dsss_rd_hyp;
  wire [7:0] dsss_rd_addr;
  wire ofdm_rd_req;
  wire ofdm_rd_sel;
  wire [7:0] ofdm_rd_addr;

  acq_regs dut (
    .hclk (hclk), .hresetn (hresetn), .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .bus_valid (bus_valid), .bus_write (bus_write), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
    .bus_done (bus_done), .bus_error (bus_error), .bus_rdata (bus_rdata),
    .cfg_enable (cfg_enable), .cfg_dsss_enable (cfg_dsss_enable), .cfg_ofdm_enable (cfg_ofdm_enable),
    .cfg_dsss_thresh (cfg_dsss_thresh), .cfg_ofdm_thresh (cfg_ofdm_thresh),
    .cfg_track_symbols (cfg_track_symbols), .cfg_kp (cfg_kp), .cfg_ki (cfg_ki),
    .cfg_agc_target (cfg_agc_target), .cfg_agc_initial_gain (cfg_agc_initial_gain),
    .cfg_loss_thresh (cfg_loss_thresh), .cfg_loss_windows (cfg_loss_windows), .cfg_max_us (cfg_max_us),
    .abort (abort),
    .stat_mode (2'd1), .stat_handoff (1'b1), .stat_overflow (stat_overflow), .stat_adc_reset (stat_adc_reset),
    .stat_cfo (12'h123), .stat_cfo_mode (2'd1), .stat_dsss_metric (16'h0456), .stat_ofdm_metric (16'h0789),
    .stat_packets_started (16'd3), .stat_packets_overflow (16'd1),
    .wr_pulse (1'b0), .profile_done (1'b0),
    .hist_rd_req (hist_rd_req), .hist_rd_addr (hist_rd_addr), .hist_rd_valid (hist_rd_valid),
    .hist_rd_data (hist_rd_data),
    .dsss_rd_req (dsss_rd_req), .dsss_rd_hyp (dsss_rd_hyp), .dsss_rd_addr (dsss_rd_addr),
    .dsss_rd_valid (1'b0), .dsss_rd_data (32'd0),
    .ofdm_rd_req (ofdm_rd_req), .ofdm_rd_sel (ofdm_rd_sel), .ofdm_rd_addr (ofdm_rd_addr),
    .ofdm_rd_valid (1'b0), .ofdm_rd_data (32'd0)
  );

  // clocks, asynchronous to each other
  always #6.25 clk = ~clk;

  initial begin
    #3.3;
    forever #12.5 hclk = ~hclk;
  end

  // history macro, answering three core cycles after each request
  function [31:0] history_word(input [9:0] address);
    history_word = {12'hA5C, address, address ^ 10'h2B5};
  endfunction

  reg [2:0] hist_pipe = 3'd0;
  reg [9:0] hist_address [0:2];

  always @(posedge clk) begin
    hist_pipe <= {hist_pipe[1:0], hist_rd_req};
    hist_address[0] <= hist_rd_addr;
    hist_address[1] <= hist_address[0];
    hist_address[2] <= hist_address[1];
    hist_rd_valid <= hist_pipe[2];
    hist_rd_data <= history_word(hist_address[2]);
  end

  // what the core sees
  integer aborts = 0;
  integer memory_reads = 0;
  integer config_loads = 0;
  wire [90:0] config_seen = {cfg_enable, cfg_dsss_enable, cfg_ofdm_enable, cfg_dsss_thresh, cfg_ofdm_thresh,
                             cfg_track_symbols, cfg_kp, cfg_ki, cfg_agc_target, cfg_agc_initial_gain,
                             cfg_loss_thresh, cfg_loss_windows, cfg_max_us};
  reg [90:0] config_last;

  always @(posedge clk) begin
    if (abort === 1'b1)
      aborts = aborts + 1;
    if (hist_rd_req === 1'b1 || dsss_rd_req === 1'b1 || ofdm_rd_req === 1'b1)
      memory_reads = memory_reads + 1;
    if (config_seen !== config_last)
      config_loads = config_loads + 1;
    config_last = config_seen;
  end

  // results
  integer failures = 0;
  integer trials = 0;
  integer trial_failed;

  task fail(input [8*160-1:0] text);
    begin
      if (trial_failed == 0)
        failures = failures + 1;
      trial_failed = 1;
      $display("RDC FAIL trial %0d at %0.1f ns: %0s", trials, $realtime, text);
    end
  endtask

  // AHB data phase as the slave hands it over: held until done or error, dropped by hresetn
  task bus_access(input write, input [15:0] address, input [31:0] data, output [31:0] read_data,
                  output [1:0] outcome);
    integer cycles;
    begin
      @(negedge hclk);
      bus_valid = 1'b1;
      bus_write = write;
      bus_addr = address[15:2];
      bus_wdata = data;
      outcome = 2'd3;
      cycles = 0;
      while (outcome == 2'd3) begin
        #1.0;
        if (!hresetn) begin
          outcome = 2'd2;
        end else if (bus_done || bus_error) begin
          read_data = bus_rdata;
          outcome = bus_error ? 2'd1 : 2'd0;
          @(posedge hclk);
        end else if (cycles > 60) begin
          fail("access hangs for 60 hclk cycles");
          outcome = 2'd2;
        end else begin
          @(negedge hclk);
          cycles = cycles + 1;
        end
      end
      #0.5;
      bus_valid = 1'b0;
      bus_write = 1'b0;
    end
  endtask

  task write_register(input [15:0] address, input [31:0] data);
    reg [31:0] ignored;
    reg [1:0] outcome;
    begin
      bus_access(1'b1, address, data, ignored, outcome);
      if (outcome != 2'd0)
        fail("register write not completed with OKAY");
    end
  endtask

  task read_register(input [15:0] address, output [31:0] data);
    reg [1:0] outcome;
    begin
      bus_access(1'b0, address, 32'd0, data, outcome);
      if (outcome != 2'd0)
        fail("register read not completed with OKAY");
    end
  endtask

  task expect_history(input [9:0] word);
    reg [31:0] data;
    reg [1:0] outcome;
    integer reads_before;
    begin
      reads_before = memory_reads;
      bus_access(1'b0, WINDOW_HISTORY + {word, 2'b00}, 32'd0, data, outcome);
      if (outcome != 2'd0 || data !== history_word(word))
        fail("history read after the reset does not return its word with OKAY");
      if (memory_reads != reads_before + 1)
        fail("history read after the reset does not make exactly one memory read");
    end
  endtask

  task expect_sticky_clear(input integer after_core);
    reg [31:0] status;
    begin
      read_register(REG_STATUS, status);
      if ((status & STATUS_STICKY) != 0) begin
        if (after_core)
          fail("sticky STATUS bit set with no event, after the core reset");
        else
          fail("sticky STATUS bit set with no event");
      end
    end
  endtask

  // reset tree
  // Each asynchronously reset register gets its reset arrival_ps after the port changes.
  integer seed;
  integer arrival_ps [0:RDC_COUNT-1];
  reg [RDC_COUNT-1:0] late;

  task random_arrivals;
    integer k;
    begin
      for (k = 0; k < RDC_COUNT; k = k + 1)
        arrival_ps[k] = 10 * ({$random(seed)} % 41);
    end
  endtask

  // Every register at once, but those whose names begin with prefix 0.2 ns later
  function starts_with(input [8*40-1:0] name, input [8*40-1:0] prefix, input integer length);
    integer size;
    begin
      size = 0;
      while (size < 40 && name[8 * size +: 8] != 8'd0)
        size = size + 1;
      starts_with = size >= length && (name >> (8 * (size - length))) == prefix;
    end
  endfunction

  task named_arrivals(input [8*40-1:0] prefix, input integer length);
    integer k;
    begin
      for (k = 0; k < RDC_COUNT; k = k + 1)
        arrival_ps[k] = starts_with(rdc_name(k), prefix, length) ? 200 : 0;
    end
  endtask

  task spread_reset;
    integer step;
    integer k;
    begin
      for (step = 0; step <= 40; step = step + 1) begin
        for (k = 0; k < RDC_COUNT; k = k + 1)
          if (arrival_ps[k] <= 10 * step)
            late[k] = 1'b0;
        dut.rdc_late = late;
        #0.01;
      end
    end
  endtask

  // Lower hresetn (host) or rst_n (core) lead_ps before an edge of the other domain's clock.
  task skewed_fall(input host, input integer lead_ps);
    begin
      late = {RDC_COUNT{1'b1}};
      dut.rdc_late = late;
      if (host) begin
        @(posedge clk);
        #(12.5 - lead_ps / 1000.0);
        hresetn = 1'b0;
        bus_valid = 1'b0;
      end else begin
        @(posedge hclk);
        #(25.0 - lead_ps / 1000.0);
        rst_n = 1'b0;
      end
      spread_reset;
    end
  endtask

  // hresetn with a copy carrying an abort loaded and a history read under way
  reg [15:0] threshold;

  task host_trial(input integer mode, input integer wait_cycles, input integer lead_ps);
    integer aborts_before;
    integer reads_before;
    integer loads_before;
    reg [31:0] data;
    reg [1:0] outcome;
    reg [9:0] word;
    begin
      trials = trials + 1;
      trial_failed = 0;

      // DSSS_THRESH, then CTRL = 0x107, so that the last copy carries the abort and leaves
      // cfg_toggle at 1 (the item's case; at 0 nothing is cleared)
      threshold = threshold + 16'h0111;
      write_register(REG_DSSS_THRESH, {16'd0, threshold});
      #300;
      if (dut.cfg_toggle === 1'b1) begin
        write_register(REG_DSSS_THRESH, {16'd0, threshold});
        #300;
      end
      aborts_before = aborts;
      write_register(REG_CTRL, 32'h0000_0107);
      #300;
      if (aborts != aborts_before + 1 || cfg_dsss_thresh !== threshold || cfg_enable !== 1'b1)
        fail("the copy with the abort does not act exactly once");
      aborts_before = aborts;
      loads_before = config_loads;
      reads_before = memory_reads;

      if (mode == 0)
        random_arrivals;
      else if (mode == 1)
        named_arrivals("u_cfg_request.", 14);
      else if (mode == 2)
        named_arrivals("cfg_taken", 9);
      else
        named_arrivals("u_rd_request.", 13);

      // The read is abandoned by hresetn, in the last mode once the core has acknowledged it.
      word = {$random(seed)} % 1024;
      fork
        bus_access(1'b0, WINDOW_HISTORY + {word, 2'b00}, 32'd0, data, outcome);
        begin
          if (mode == 3)
            wait (dut.rd_ack === 1'b1);
          else
            repeat (wait_cycles) @(posedge hclk);
          skewed_fall(1'b1, lead_ps);
        end
      join
      #100;
      @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
      #400;

      if (aborts != aborts_before)
        fail("hresetn gives the core a second abort");
      if (config_loads != loads_before)
        fail("hresetn changes the core's configuration");
      if (memory_reads > reads_before + 1)
        fail("hresetn starts a spurious engine read");
      if (outcome == 2'd0 && data !== history_word(word))
        fail("the read across hresetn returns a wrong word");

      // the next accesses are neither repeated nor lost
      expect_history(word + 10'd5);
      threshold = threshold + 16'h0111;
      aborts_before = aborts;
      write_register(REG_DSSS_THRESH, {16'd0, threshold});
      #300;
      if (cfg_dsss_thresh !== threshold || aborts != aborts_before)
        fail("the first configuration write after hresetn does not reach the core once");
      expect_sticky_clear(0);
    end
  endtask

  // rst_n with both events recorded and cleared, and a history read under way
  task core_trial(input integer mode, input integer wait_cycles, input integer lead_ps);
    integer aborts_before;
    reg [31:0] status;
    reg [31:0] data;
    reg [1:0] outcome;
    reg [9:0] word;
    begin
      trials = trials + 1;
      trial_failed = 0;

      // one event of each kind, so that both event toggles stand at 1
      @(posedge clk);
      #0.5;
      stat_overflow = 1'b1;
      stat_adc_reset = 1'b1;
      @(posedge clk);
      #0.5;
      stat_overflow = 1'b0;
      stat_adc_reset = 1'b0;
      #300;
      read_register(REG_STATUS, status);
      if ((status & STATUS_STICKY) != STATUS_STICKY)
        fail("events do not set their sticky bits");
      write_register(REG_STATUS, STATUS_STICKY);
      expect_sticky_clear(0);
      aborts_before = aborts;

      if (mode == 0)
        random_arrivals;
      else if (mode == 1)
        named_arrivals("u_event_sync.", 13);
      else
        named_arrivals("event_seen", 10);

      word = {$random(seed)} % 1024;
      fork
        bus_access(1'b0, WINDOW_HISTORY + {word, 2'b00}, 32'd0, data, outcome);
        begin
          repeat (wait_cycles) @(posedge hclk);
          skewed_fall(1'b0, lead_ps);
        end
      join
      if (outcome == 2'd0 && data !== history_word(word))
        fail("a read across the core reset returns OKAY with a wrong word");
      #150;
      @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      #600;

      expect_sticky_clear(1);
      expect_history(word + 10'd9);
      if (aborts != aborts_before)
        fail("the core reset gives the core an abort");
      if (cfg_dsss_thresh !== threshold)
        fail("the configuration does not reach the core after its reset");
    end
  endtask

  integer round;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    threshold = 16'h0400;
    config_last = 91'd0;
    #100;
    rst_n = 1'b1;
    #50;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    #500;

    // the item's sequence, both orders, then random arrivals and times
    host_trial(1, 2, 100);
    host_trial(2, 2, 100);
    host_trial(3, 0, 100);
    core_trial(1, 2, 100);
    core_trial(2, 2, 100);
    for (round = 0; round < 60; round = round + 1) begin
      host_trial(0, {$random(seed)} % 12, 10 * ({$random(seed)} % 101));
      core_trial(0, {$random(seed)} % 12, 10 * ({$random(seed)} % 101));
    end

    if (failures == 0)
      $display("RDC PASS: %0d trials of hresetn and rst_n with skewed reset arrivals", trials);
    else
      $display("RDC FAIL: %0d of %0d trials", failures, trials);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("RDC FAIL: watchdog");
    $finish;
  end

endmodule
