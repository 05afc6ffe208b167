// Four-state reset check: no control output of acq is unknown after reset
`timescale 1ns / 1ps

module acq_xcheck_tb;

  localparam integer SYNC_DEPTH = 2;
  localparam integer CASE_WORDS = 2 * 8192;

  // Outputs under check
  localparam integer AGC_GAIN = 0;
  localparam integer AGC_STROBE = 1;
  localparam integer DM_VALID = 2;
  localparam integer DM_MODE = 3;
  localparam integer DM_SYM = 4;
  localparam integer HREADYOUT = 5;
  localparam integer HRESP = 6;
  localparam integer SCAN_OUT = 7;
  localparam integer DM_I = 8;
  localparam integer DM_Q = 9;
  localparam integer DM_CFO = 10;
  localparam integer DM_PHASE = 11;
  localparam integer HRDATA = 12;
  localparam integer OUTPUTS = 13;

  reg clk_core = 1'b0;
  reg adc_clk = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_adc_n = 1'b1;
  reg hresetn = 1'b1;

  reg  [9:0]  adc_i = 10'd0;
  reg  [9:0]  adc_q = 10'd0;
  reg         adc_valid = 1'b0;
  wire [6:0]  agc_gain;
  wire        agc_strobe;

  wire        dm_valid;
  reg         dm_ready = 1'b1;
  wire [11:0] dm_i;
  wire [11:0] dm_q;
  wire [1:0]  dm_mode;
  wire        dm_sym;
  wire [11:0] dm_cfo;
  wire [8:0]  dm_phase;

  reg         hsel = 1'b0;
  reg  [15:0] haddr = 16'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'd0;
  wire        hready;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;

  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  acq dut (
      .clk_core   (clk_core),
      .adc_clk    (adc_clk),
      .hclk       (hclk),
      .scan_clk   (scan_clk),
      .rst_core_n (rst_core_n),
      .rst_adc_n  (rst_adc_n),
      .hresetn    (hresetn),
      .adc_i      (adc_i),
      .adc_q      (adc_q),
      .adc_valid  (adc_valid),
      .agc_gain   (agc_gain),
      .agc_strobe (agc_strobe),
      .dm_valid   (dm_valid),
      .dm_ready   (dm_ready),
      .dm_i       (dm_i),
      .dm_q       (dm_q),
      .dm_mode    (dm_mode),
      .dm_sym     (dm_sym),
      .dm_cfo     (dm_cfo),
      .dm_phase   (dm_phase),
      .hsel       (hsel),
      .haddr      (haddr),
      .htrans     (htrans),
      .hwrite     (hwrite),
      .hsize      (hsize),
      .hwdata     (hwdata),
      .hready     (hready),
      .hreadyout  (hreadyout),
      .hrdata     (hrdata),
      .hresp      (hresp),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // Clocks
  // adc_clk is offset so that its edges never meet those of clk_core or hclk
  always #6.25 clk_core = ~clk_core;
  always #12.5 hclk = ~hclk;

  initial begin
    #3.1;
    forever #12.5 adc_clk = ~adc_clk;
  end

  // Single slave, so hready follows hreadyout, but never as X
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // Radio
  // The case file is at antenna level, and the radio applies the current
  // gain word. An unknown gain word is replaced by 64 to keep adc_i known.
  reg [15:0] case_words [0:CASE_WORDS-1];
  integer case_index = 0;
  integer case_samples;
  integer gain_code;

  function [9:0] adc_code(input [15:0] word, input integer gain);
    real scaled;
    integer rounded;
    begin
      scaled = $itor($signed(word)) * (2.0 ** ((gain - 64) / 12.0)) / 16.0;
      rounded = (scaled >= 0.0) ? $rtoi(scaled + 0.5) : -$rtoi(0.5 - scaled);
      if (rounded > 511)
        rounded = 511;
      if (rounded < -512)
        rounded = -512;
      adc_code = rounded[9:0];
    end
  endfunction

  // adc_valid stays high through the reset, which the ports must ignore
  always @(posedge adc_clk) begin
    #2;
    gain_code = (^agc_gain === 1'bx) ? 64 : agc_gain;
    adc_valid <= 1'b1;
    if (rst_core_n && case_index < case_samples) begin
      adc_i <= adc_code(case_words[2 * case_index], gain_code);
      adc_q <= adc_code(case_words[2 * case_index + 1], gain_code);
      case_index = case_index + 1;
    end else begin
      adc_i <= 10'd0;
      adc_q <= 10'd0;
    end
  end

  // AHB master
  // Transfers are driven on the falling edge, half a cycle clear of the
  // slave's sampling edge.
  reg [31:0] read_data;

  task ahb_transfer(input write, input [15:0] address, input [31:0] data);
    begin
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = write;
      haddr = address;
      hsize = 3'd2;
      @(posedge hclk);
      while (hready !== 1'b1)
        @(posedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = write ? data : 32'd0;
      @(posedge hclk);
      while (hready !== 1'b1)
        @(posedge hclk);
      read_data = hrdata;
      $display("%10.1f ns  AHB %s 0x%04h  data 0x%08h  hresp %b", $realtime, write ? "write" : "read ",
               address, write ? data : read_data, hresp);
      @(negedge hclk);
    end
  endtask

  // Checks
  reg [8*10:1] output_name [0:OUTPUTS-1];
  integer output_width [0:OUTPUTS-1];
  integer bit_index;
  integer checked [0:OUTPUTS-1];
  integer unknown [0:OUTPUTS-1];
  integer idle_unknown [0:OUTPUTS-1];
  real    first_unknown [0:OUTPUTS-1];
  reg     checking = 1'b0;
  integer core_edges = 0;
  integer bus_edges = 0;
  integer handoff_cycles = 0;
  reg     read_phase = 1'b0;
  integer index;

  // A stitched netlist shows the last flop of each chain at scan_out. That
  // is a test output, unknown until data reaches the flop, so the netlist
  // run leaves it out.
  reg scan_out_free;

  initial scan_out_free = $test$plusargs("scan_out_free");

  task check_known(input integer id, input [31:0] value);
    begin
      checked[id] = checked[id] + 1;
      if (^value === 1'bx) begin
        if (unknown[id] == 0) begin
          first_unknown[id] = $realtime;
          $write("%10.1f ns  %0s is unknown: ", $realtime, output_name[id]);
          for (bit_index = output_width[id] - 1; bit_index >= 0; bit_index = bit_index - 1)
            $write("%b", value[bit_index]);
          $display("  (dm_valid %b, hreadyout %b)", dm_valid, hreadyout);
        end
        unknown[id] = unknown[id] + 1;
      end
    end
  endtask

  task note_idle(input integer id, input [31:0] value);
    begin
      if (^value === 1'bx)
        idle_unknown[id] = idle_unknown[id] + 1;
    end
  endtask

  // clk_core outputs, from the first edge after the reset synchronizer
  always @(posedge clk_core) begin
    if (checking) begin
      core_edges = core_edges + 1;
      if (core_edges > SYNC_DEPTH) begin
        check_known(AGC_GAIN, agc_gain);
        check_known(AGC_STROBE, agc_strobe);
        check_known(DM_VALID, dm_valid);
        check_known(DM_MODE, dm_mode);
        check_known(DM_SYM, dm_sym);
        if (!scan_out_free)
          check_known(SCAN_OUT, scan_out);
        if (dm_valid === 1'b1) begin
          handoff_cycles = handoff_cycles + 1;
          check_known(DM_I, dm_i);
          check_known(DM_Q, dm_q);
          check_known(DM_CFO, dm_cfo);
          check_known(DM_PHASE, dm_phase);
        end else begin
          note_idle(DM_I, dm_i);
          note_idle(DM_Q, dm_q);
          note_idle(DM_CFO, dm_cfo);
          note_idle(DM_PHASE, dm_phase);
        end
      end
    end
  end

  // hclk outputs
  // hresetn drives the hclk domain directly, so checks start at the first
  // edge. hrdata must be known at the end of every read data phase.
  always @(posedge hclk) begin
    if (checking) begin
      bus_edges = bus_edges + 1;
      check_known(HREADYOUT, hreadyout);
      check_known(HRESP, hresp);
      if (!scan_out_free)
        check_known(SCAN_OUT, scan_out);
      if (read_phase && hready === 1'b1 && hresp === 1'b0)
        check_known(HRDATA, hrdata);
      else
        note_idle(HRDATA, hrdata);
    end
    if (hready === 1'b1)
      read_phase <= hsel && htrans[1] && !hwrite;
  end

  // Sequence
  real run_us;
  reg [8*256:1] case_file;
  integer failures;

  initial begin
    output_name[AGC_GAIN] = "agc_gain";
    output_width[AGC_GAIN] = 7;
    output_name[AGC_STROBE] = "agc_strobe";
    output_width[AGC_STROBE] = 1;
    output_name[DM_VALID] = "dm_valid";
    output_width[DM_VALID] = 1;
    output_name[DM_MODE] = "dm_mode";
    output_width[DM_MODE] = 2;
    output_name[DM_SYM] = "dm_sym";
    output_width[DM_SYM] = 1;
    output_name[HREADYOUT] = "hreadyout";
    output_width[HREADYOUT] = 1;
    output_name[HRESP] = "hresp";
    output_width[HRESP] = 1;
    output_name[SCAN_OUT] = "scan_out";
    output_width[SCAN_OUT] = 16;
    output_name[DM_I] = "dm_i";
    output_width[DM_I] = 12;
    output_name[DM_Q] = "dm_q";
    output_width[DM_Q] = 12;
    output_name[DM_CFO] = "dm_cfo";
    output_width[DM_CFO] = 12;
    output_name[DM_PHASE] = "dm_phase";
    output_width[DM_PHASE] = 9;
    output_name[HRDATA] = "hrdata";
    output_width[HRDATA] = 32;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      checked[index] = 0;
      unknown[index] = 0;
      idle_unknown[index] = 0;
    end

    if (!$value$plusargs("run_us=%f", run_us))
      run_us = 50.0;
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/ofdm_pos.hex";
    if (!$value$plusargs("samples=%d", case_samples))
      case_samples = 1960;
    if (case_samples > 0)
      $readmemh(case_file, case_words, 0, 2 * case_samples - 1);

    // All three resets together for eight cycles of the slowest clock, then
    // released on a falling hclk edge, which is also a falling clk_core edge.
    // They start high so that the assertion is an edge that every
    // asynchronous reset sees.
    #1;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    hresetn = 1'b0;
    #199;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    // Configuration in the first hclk cycle, then register and memory reads
    ahb_transfer(1'b1, 16'h0004, 32'h0000_0007);
    ahb_transfer(1'b0, 16'h0000, 32'd0);
    ahb_transfer(1'b0, 16'h0008, 32'd0);
    ahb_transfer(1'b0, 16'h0018, 32'd0);
    #2000;
    ahb_transfer(1'b0, 16'h0024, 32'd0);
    ahb_transfer(1'b0, 16'h1000, 32'd0);
    #2000;
    ahb_transfer(1'b0, 16'h2000, 32'd0);
    ahb_transfer(1'b0, 16'h3000, 32'd0);
    ahb_transfer(1'b0, 16'h3400, 32'd0);
    ahb_transfer(1'b0, 16'h0030, 32'd0);

    while ($realtime < 200.0 + 1000.0 * run_us)
      @(posedge hclk);

    ahb_transfer(1'b0, 16'h0008, 32'd0);
    ahb_transfer(1'b0, 16'h0024, 32'd0);
    ahb_transfer(1'b0, 16'h0034, 32'd0);

    // Report
    $display("");
    $display("output      checked  unknown  first unknown (ns)  unknown while not valid");
    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      $write("%-10s  %7d  %7d", output_name[index], checked[index], unknown[index]);
      if (unknown[index] > 0)
        $write("  %18.1f", first_unknown[index]);
      else
        $write("  %18s", "-");
      if (index >= DM_I)
        $display("  %7d", idle_unknown[index]);
      else
        $display("  %7s", "-");
      failures = failures + unknown[index];
    end
    $display("%0d clk_core and %0d hclk edges checked, %0d hand-off cycles, %0d samples driven",
             core_edges, bus_edges, handoff_cycles, case_index);

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown output samples", failures);
    $finish;
  end

endmodule
