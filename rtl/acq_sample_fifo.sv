// Eight-entry dual-clock sample FIFO, adc_clk to clk_core, with Gray pointers.
// The read side pops whenever the synchronized write pointer is ahead, up to
// one sample a cycle. While rst_adc_n is low (seen through a synchronizer) the
// read side drops what is queued and holds, and the start of that reset gives
// the one-cycle adc_restart.
module acq_sample_fifo (
    // write side, adc_clk
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [19:0] wr_data,

    // read side, clk_core
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        adc_reset_n,
    output logic        rd_valid,
    output logic [19:0] rd_data,
    output logic        adc_restart
);

  logic [19:0] entries [8];
  logic [2:0]  wr_gray;
  logic [2:0]  wr_bin;
  logic [2:0]  wr_bin_next;
  logic [2:0]  wr_gray_sync;
  logic [2:0]  wr_bin_sync;
  logic [2:0]  wr_bin_seen;
  logic [2:0]  rd_bin;
  logic        adc_running;
  logic        adc_running_last;
  logic        pop;

  // Write pointer
  // Only rst_core_n clears the write pointer, never rst_adc_n alone, so the
  // synchronized copy never shows a jump that is not a Gray step.
  assign wr_bin[2] = wr_gray[2];
  assign wr_bin[1] = wr_gray[2] ^ wr_gray[1];
  assign wr_bin[0] = wr_gray[2] ^ wr_gray[1] ^ wr_gray[0];
  assign wr_bin_next = wr_bin + 3'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
    end else if (wr_valid) begin
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid) begin
      entries[wr_bin] <= wr_data;
    end
  end

  // Crossing into clk_core
  acq_sync #(
      .WIDTH (3)
  ) u_wr_gray_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray),
      .q     (wr_gray_sync)
  );

  acq_sync u_adc_running_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (adc_reset_n),
      .q     (adc_running)
  );

  assign wr_bin_sync[2] = wr_gray_sync[2];
  assign wr_bin_sync[1] = wr_gray_sync[2] ^ wr_gray_sync[1];
  assign wr_bin_sync[0] = wr_gray_sync[2] ^ wr_gray_sync[1] ^ wr_gray_sync[0];

  // Read side
  // The write side takes rst_adc_n two adc_clk edges late, so it can still
  // write up to two samples taken after the fall. They reach the read side
  // after it has stopped, and it drops them with the rest of the queue as long
  // as rst_adc_n stays low for six adc_clk cycles.
  assign pop = adc_running && (rd_bin != wr_bin_seen);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_bin_seen <= '0;
      rd_bin <= '0;
      rd_valid <= 1'b0;
      adc_running_last <= 1'b0;
      adc_restart <= 1'b0;
    end else begin
      wr_bin_seen <= wr_bin_sync;
      if (!adc_running) begin
        rd_bin <= wr_bin_seen;
      end else if (pop) begin
        rd_bin <= rd_bin + 3'd1;
      end
      rd_valid <= pop;
      adc_running_last <= adc_running;
      adc_restart <= adc_running_last && !adc_running;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data <= entries[rd_bin];
    end
  end

endmodule
