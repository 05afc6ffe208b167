// Scan shift through every chain of the acq netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam real HALF_PERIOD = 20.0;

  reg         scan_clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  wire [6:0]  agc_gain;
  wire        agc_strobe;
  wire        dm_valid;
  wire [11:0] dm_i;
  wire [11:0] dm_q;
  wire [1:0]  dm_mode;
  wire        dm_sym;
  wire [11:0] dm_cfo;
  wire [8:0]  dm_phase;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;

  // Shift mode, with the functional clocks held and every reset off
  acq dut (
      .clk_core   (1'b0),
      .adc_clk    (1'b0),
      .hclk       (1'b0),
      .scan_clk   (scan_clk),
      .rst_core_n (1'b1),
      .rst_adc_n  (1'b1),
      .hresetn    (1'b1),
      .adc_i      (10'd0),
      .adc_q      (10'd0),
      .adc_valid  (1'b0),
      .agc_gain   (agc_gain),
      .agc_strobe (agc_strobe),
      .dm_valid   (dm_valid),
      .dm_ready   (1'b0),
      .dm_i       (dm_i),
      .dm_q       (dm_q),
      .dm_mode    (dm_mode),
      .dm_sym     (dm_sym),
      .dm_cfo     (dm_cfo),
      .dm_phase   (dm_phase),
      .hsel       (1'b0),
      .haddr      (16'd0),
      .htrans     (2'b00),
      .hwrite     (1'b0),
      .hsize      (3'd2),
      .hwdata     (32'd0),
      .hready     (1'b1),
      .hreadyout  (hreadyout),
      .hrdata     (hrdata),
      .hresp      (hresp),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // Patterns
  // Each chain gets its own 32-bit LFSR (x^32 + x^22 + x^2 + x + 1). A second
  // copy of it, started once the chain is full, gives the expected bits.
  function [31:0] lfsr_step(input [31:0] state);
    lfsr_step = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  reg [31:0] sent [0:CHAINS-1];
  reg [31:0] expected [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg first_seen [0:CHAINS-1];
  reg first_want [0:CHAINS-1];

  integer chain;
  integer clocks;
  integer longest;
  integer extra;
  integer total;
  integer failed;
  integer value;
  reg want;
  reg seen;

  initial begin
    if (!$value$plusargs("extra=%d", extra))
      extra = 64;
    longest = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value))
        value = 0;
      inverted[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      sent[chain] = (32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1))) | 32'd1;
      expected[chain] = sent[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      scan_in[chain] = sent[chain][0];
    end
    total = longest + extra;

    // Shift
    // scan_in changes and scan_out is sampled on the falling edge, half a
    // period away from the shifting edge. After L clocks a chain of L flops
    // shows its first bit.
    for (clocks = 1; clocks <= total; clocks = clocks + 1) begin
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && clocks >= length[chain]) begin
          want = expected[chain][0] ^ (inverted[chain] != 0);
          seen = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (seen !== want) begin
            if (seen !== 1'b0 && seen !== 1'b1)
              unknowns[chain] = unknowns[chain] + 1;
            else
              mismatches[chain] = mismatches[chain] + 1;
            if (first_error[chain] < 0) begin
              first_error[chain] = clocks;
              first_seen[chain] = seen;
              first_want[chain] = want;
            end
          end
          expected[chain] = lfsr_step(expected[chain]);
        end
        sent[chain] = lfsr_step(sent[chain]);
        scan_in[chain] = sent[chain][0];
      end
    end

    // Report
    $display("chain  flops  bits compared  mismatches  unknown  first error");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (first_error[chain] < 0) begin
        $display("%5d  %5d  %13d  %10d  %7d  -", chain, length[chain], compared[chain],
                 mismatches[chain], unknowns[chain]);
      end else begin
        $display("%5d  %5d  %13d  %10d  %7d  clock %0d, %b for %b", chain, length[chain], compared[chain],
                 mismatches[chain], unknowns[chain], first_error[chain], first_seen[chain], first_want[chain]);
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0) begin
        $display("SCAN FAIL: chain %0d has no traced flop", chain);
        failed = failed + 1;
      end else if (first_error[chain] >= 0) begin
        $display("SCAN FAIL: chain %0d of %0d flops, scan_out[%0d] shows %b for %b after %0d clocks (%0d wrong, %0d unknown of %0d)",
                 chain, length[chain], chain, first_seen[chain], first_want[chain], first_error[chain],
                 mismatches[chain], unknowns[chain], compared[chain]);
        failed = failed + 1;
      end
    end
    $display("%0d clocks shifted, %0d chains failed", total, failed);
    if (failed == 0)
      $display("SHIFT MATCH");
    $finish;
  end

endmodule
