// Sample history over two 512x32 banks, even samples in bank 0.
// Port 0 takes the ingress write, which has priority, and the DSSS reader.
// Port 1 serves the OFDM reader and, in cycles it leaves free, the AHB. A
// request is accepted in one cycle, drives the macro pins from registers in
// the next, and its word comes back three cycles after acceptance.
module acq_history
  import acq_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    // ingress write
    input  logic                         wr_valid,
    input  hist_word_t                   wr_data,
    output hist_ptr_t                    wr_ptr,
    output logic                         wr_pulse,

    // DSSS reader, port 0
    input  logic                         dsss_rd_valid,
    input  hist_ptr_t                    dsss_rd_ptr,
    output logic                         dsss_rd_ready,
    output logic                         dsss_rdata_valid,
    output hist_word_t                   dsss_rdata,

    // OFDM reader, port 1
    input  logic                         ofdm_rd_valid,
    input  hist_ptr_t                    ofdm_rd_ptr,
    output logic                         ofdm_rd_ready,
    output logic                         ofdm_rdata_valid,
    output hist_word_t                   ofdm_rdata,

    // AHB window, port 1 after the OFDM reader
    input  logic                         bus_rd_req,
    input  logic [HIST_INDEX_WIDTH-1:0]  bus_rd_addr,
    output logic                         bus_rd_valid,
    output logic [31:0]                  bus_rd_data
);

  logic                        dsss_accept;
  logic                        ofdm_accept;
  logic                        bus_pending;
  logic [HIST_INDEX_WIDTH-1:0] bus_addr;
  logic                        bus_grant;

  // Macro pins, registered per bank
  logic [1:0]  csb0;
  logic [1:0]  web0;
  logic [8:0]  addr0 [2];
  logic [31:0] din0;
  logic [1:0]  csb1;
  logic [8:0]  addr1 [2];
  logic [31:0] dout0 [2];
  logic [31:0] dout1 [2];

  // Read returns, one register per cycle of macro latency
  logic [2:0]  dsss_pending;
  logic [2:0]  dsss_bank;
  logic [2:0]  ofdm_pending;
  logic [2:0]  ofdm_bank;
  logic [2:0]  bus_return;
  logic [2:0]  bus_bank;

  // Write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      wr_pulse <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 11'd1;
      end
      wr_pulse <= wr_valid;
    end
  end

  // Port arbitration
  // The DSSS reader waits while the write takes its bank's port 0. A port 1
  // read of the word that port 0 writes in the same cycle returns undefined
  // data, so the OFDM reader and the AHB wait one cycle on an address match
  // and then read the new word.
  assign dsss_rd_ready = !(wr_valid && wr_ptr[0] == dsss_rd_ptr[0]);
  assign dsss_accept = dsss_rd_valid && dsss_rd_ready;
  assign ofdm_rd_ready = !(wr_valid && wr_ptr[9:0] == ofdm_rd_ptr[9:0]);
  assign ofdm_accept = ofdm_rd_valid && ofdm_rd_ready;
  assign bus_grant = bus_pending
                     && !(ofdm_rd_valid && ofdm_rd_ptr[0] == bus_addr[0])
                     && !(wr_valid && wr_ptr[9:0] == bus_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else if (bus_rd_req) begin
      bus_pending <= 1'b1;
    end else if (bus_grant) begin
      bus_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_rd_req) begin
      bus_addr <= bus_rd_addr;
    end
  end

  // Macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0 <= '1;
      web0 <= '1;
      csb1 <= '1;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        csb0[bank] <= !((wr_valid && wr_ptr[0] == bank[0])
                        || (dsss_accept && dsss_rd_ptr[0] == bank[0]));
        web0[bank] <= !(wr_valid && wr_ptr[0] == bank[0]);
        csb1[bank] <= !((ofdm_accept && ofdm_rd_ptr[0] == bank[0])
                        || (bus_grant && bus_addr[0] == bank[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (wr_valid && wr_ptr[0] == bank[0]) begin
        addr0[bank] <= wr_ptr[9:1];
      end else begin
        addr0[bank] <= dsss_rd_ptr[9:1];
      end
      if (ofdm_accept && ofdm_rd_ptr[0] == bank[0]) begin
        addr1[bank] <= ofdm_rd_ptr[9:1];
      end else begin
        addr1[bank] <= bus_addr[9:1];
      end
    end
    din0 <= {4'd0, wr_data};
  end

  // Banks
  acq_sram_512x32 u_bank0 (
      .clk    (clk),
      .csb0   (csb0[0]),
      .web0   (web0[0]),
      .wmask0 (4'hf),
      .addr0  (addr0[0]),
      .din0   (din0),
      .dout0  (dout0[0]),
      .csb1   (csb1[0]),
      .addr1  (addr1[0]),
      .dout1  (dout1[0])
  );

  acq_sram_512x32 u_bank1 (
      .clk    (clk),
      .csb0   (csb0[1]),
      .web0   (web0[1]),
      .wmask0 (4'hf),
      .addr0  (addr0[1]),
      .din0   (din0),
      .dout0  (dout0[1]),
      .csb1   (csb1[1]),
      .addr1  (addr1[1]),
      .dout1  (dout1[1])
  );

  // Read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsss_pending <= '0;
      ofdm_pending <= '0;
      bus_return <= '0;
    end else begin
      dsss_pending <= {dsss_pending[1:0], dsss_accept};
      ofdm_pending <= {ofdm_pending[1:0], ofdm_accept};
      bus_return <= {bus_return[1:0], bus_grant};
    end
  end

  always_ff @(posedge clk) begin
    dsss_bank <= {dsss_bank[1:0], dsss_rd_ptr[0]};
    ofdm_bank <= {ofdm_bank[1:0], ofdm_rd_ptr[0]};
    bus_bank <= {bus_bank[1:0], bus_addr[0]};
  end

  assign dsss_rdata_valid = dsss_pending[2];
  assign dsss_rdata = hist_word_t'(dout0[dsss_bank[2]][HIST_WORD_WIDTH-1:0]);
  assign ofdm_rdata_valid = ofdm_pending[2];
  assign ofdm_rdata = hist_word_t'(dout1[ofdm_bank[2]][HIST_WORD_WIDTH-1:0]);
  assign bus_rd_valid = bus_return[2];
  assign bus_rd_data = {4'd0, dout1[bus_bank[2]][HIST_WORD_WIDTH-1:0]};

  // Readers stay behind the writer, by 1 to 1,024 samples
  always @(posedge clk) begin
    if (dsss_rd_valid) begin
      assert (11'(wr_ptr - dsss_rd_ptr) != 11'd0 && 11'(wr_ptr - dsss_rd_ptr) <= 11'd1024);
    end
    if (ofdm_rd_valid) begin
      assert (11'(wr_ptr - ofdm_rd_ptr) != 11'd0 && 11'(wr_ptr - ofdm_rd_ptr) <= 11'd1024);
    end
  end

endmodule
