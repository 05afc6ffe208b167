// Barker correlator, squarer and profile accumulator of one hypothesis
//
// Each chip of the hypothesis enters an 11-chip delay line, and we correlate
// it with the Barker code in two adder stages and square the I and Q results
// in two more. The power then travels two registers to the accumulator, which
// reads the power of the same lag 16 symbols back and the lag's running sum,
// and writes the new power and the updated sum. The profile's port 1 serves
// bus reads, held for a cycle whenever port 0 writes the same word.
//
// Profile word layout (the chip count k runs from 0 at start):
//   word k mod 176         [23:0] power of lag k mod 11 in symbol slot (k / 11) mod 16,
//                          the chip's I^2 + Q^2 shifted right by 6
//   word 176 + l, l < 11   [27:0] running sum of lag l over the last 16 symbols
//   words 187 to 255       zero
//   every other bit        zero
module acq_barker_corr
  import acq_pkg::*;
#(
    parameter int MARK_WIDTH = 2
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,
    input  logic                           clock_enable,

    input  logic                           clear,
    input  logic                           start,
    input  logic                           clear_busy,
    input  logic [7:0]                     clear_addr,

    input  logic                           sample_valid,
    input  logic signed [INTERP_WIDTH-1:0] sample_i,
    input  logic signed [INTERP_WIDTH-1:0] sample_q,
    input  logic [MARK_WIDTH-1:0]          sample_mark,

    output logic                           corr_valid,
    output logic signed [15:0]             corr_i,
    output logic signed [15:0]             corr_q,
    output logic [MARK_WIDTH-1:0]          corr_mark,

    output logic                           power_valid,
    output logic [29:0]                    power,
    output logic [MARK_WIDTH-1:0]          power_mark,

    output logic                           sum_valid,
    output logic [27:0]                    sum,
    output logic [3:0]                     sum_lag,

    input  logic                           bus_rd_req,
    input  logic [7:0]                     bus_rd_addr,
    output logic                           bus_rd_valid,
    output logic [31:0]                    bus_rd_data
);

  localparam logic [10:0] BARKER = 11'b10110111000;
  localparam logic [7:0] SUM_BASE = 8'd176;

  logic gated_clk;

  acq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
  );

  // Delay line, newest first
  logic signed [INTERP_WIDTH-1:0] line_i [10];
  logic signed [INTERP_WIDTH-1:0] line_q [10];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 10; k++) begin
      if (clear) begin
        line_i[k] <= '0;
        line_q[k] <= '0;
      end else if (sample_valid) begin
        line_i[k] <= k == 0 ? sample_i : line_i[k - 1];
        line_q[k] <= k == 0 ? sample_q : line_q[k - 1];
      end
    end
  end

  // Correlation: chip m of the code meets the sample 10 - m chips back
  logic                  c1_valid;
  logic [MARK_WIDTH-1:0] c1_mark;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      c1_valid <= sample_valid && !clear;
      corr_valid <= c1_valid && !clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    c1_mark <= sample_mark;
    corr_mark <= c1_mark;
  end

  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
    logic signed [INTERP_WIDTH-1:0] tap [11];
    logic signed [15:0]             part_next [3];
    logic signed [15:0]             part [3];

    for (genvar m = 0; m < 11; m++) begin : gen_tap
      if (m == 10) begin : gen_new
        assign tap[m] = rail == 0 ? sample_i : sample_q;
      end else begin : gen_line
        assign tap[m] = rail == 0 ? line_i[9 - m] : line_q[9 - m];
      end
    end

    always_comb begin
      for (int group = 0; group < 3; group++) begin
        part_next[group] = '0;
        for (int m = 4 * group; m < 4 * group + 4 && m < 11; m++) begin
          if (BARKER[10 - m]) begin
            part_next[group] = part_next[group] + 16'(tap[m]);
          end else begin
            part_next[group] = part_next[group] - 16'(tap[m]);
          end
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      part <= part_next;
    end

    if (rail == 0) begin : gen_i
      always_ff @(posedge gated_clk) begin
        corr_i <= part[0] + part[1] + part[2];
      end
    end else begin : gen_q
      always_ff @(posedge gated_clk) begin
        corr_q <= part[0] + part[1] + part[2];
      end
    end
  end

  // Squarer: each rail splits into a signed high and an unsigned low byte
  logic                  q1_valid;
  logic [MARK_WIDTH-1:0] q1_mark;
  logic [14:0]           high_i;
  logic [14:0]           high_q;
  logic signed [16:0]    cross_i;
  logic signed [16:0]    cross_q;
  logic [15:0]           low_i;
  logic [15:0]           low_q;
  logic [29:0]           power_sum;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      q1_valid <= corr_valid && !clear;
      power_valid <= q1_valid && !clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    q1_mark <= corr_mark;
    power_mark <= q1_mark;
    high_i <= 15'(signed'(corr_i[15:8]) * signed'(corr_i[15:8]));
    high_q <= 15'(signed'(corr_q[15:8]) * signed'(corr_q[15:8]));
    cross_i <= signed'(corr_i[15:8]) * signed'({1'b0, corr_i[7:0]});
    cross_q <= signed'(corr_q[15:8]) * signed'({1'b0, corr_q[7:0]});
    low_i <= corr_i[7:0] * corr_i[7:0];
    low_q <= corr_q[7:0] * corr_q[7:0];
  end

  // A correlation never exceeds 11 * 2048 in either rail, so the power fits 30 bits
  assign power_sum = 30'(((32'(high_i) + 32'(high_q)) << 16)
                       + 32'((34'(cross_i) + 34'(cross_q)) <<< 9)
                       + 32'(low_i) + 32'(low_q));

  always_ff @(posedge gated_clk) begin
    power <= power_sum;
  end

  // Two registers towards the accumulator beside the profile
  logic        pipe1_valid;
  logic        pipe2_valid;
  logic [23:0] pipe1_power;
  logic [23:0] pipe2_power;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= power_valid && !clear;
      pipe2_valid <= pipe1_valid && !clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe1_power <= power[29:6];
    pipe2_power <= pipe1_power;
  end

  // Accumulator: read slot, read sum, write slot, add, write sum
  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_READ_SUM,
    ACC_WRITE_SLOT,
    ACC_WAIT_SUM,
    ACC_ADD,
    ACC_WRITE_SUM
  } acc_state_t;

  acc_state_t  acc_state;
  logic [7:0]  slot_addr;
  logic [3:0]  lag;
  logic [23:0] new_power;
  logic [23:0] old_power;
  logic [27:0] new_sum;
  logic        acc_csb;
  logic        acc_web;
  logic [7:0]  acc_addr;
  logic [31:0] acc_din;
  // Profile words use 28 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dout0;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_state <= ACC_IDLE;
      slot_addr <= '0;
      lag <= '0;
      acc_csb <= 1'b1;
      acc_web <= 1'b1;
      sum_valid <= 1'b0;
    end else if (clear || start) begin
      acc_state <= ACC_IDLE;
      slot_addr <= '0;
      lag <= '0;
      acc_csb <= 1'b1;
      acc_web <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= 1'b0;
      case (acc_state)
        ACC_IDLE: begin
          acc_csb <= !pipe2_valid;
          acc_web <= 1'b1;
          if (pipe2_valid) begin
            acc_state <= ACC_READ_SUM;
          end
        end
        ACC_READ_SUM: begin
          acc_csb <= 1'b0;
          acc_web <= 1'b1;
          acc_state <= ACC_WRITE_SLOT;
        end
        ACC_WRITE_SLOT: begin
          acc_csb <= 1'b0;
          acc_web <= 1'b0;
          acc_state <= ACC_WAIT_SUM;
        end
        ACC_WAIT_SUM: begin
          acc_csb <= 1'b1;
          acc_web <= 1'b1;
          acc_state <= ACC_ADD;
        end
        ACC_ADD: begin
          acc_csb <= 1'b0;
          acc_web <= 1'b0;
          acc_state <= ACC_WRITE_SUM;
        end
        ACC_WRITE_SUM: begin
          acc_csb <= 1'b1;
          acc_web <= 1'b1;
          acc_state <= ACC_IDLE;
          sum_valid <= 1'b1;
          slot_addr <= slot_addr == 8'd175 ? 8'd0 : slot_addr + 8'd1;
          lag <= lag == 4'd10 ? 4'd0 : lag + 4'd1;
        end
        default: begin
          acc_state <= ACC_IDLE;
        end
      endcase
    end
  end

  // Port 0 address and data, set one cycle ahead of each access
  always_ff @(posedge gated_clk) begin
    case (acc_state)
      ACC_IDLE: begin
        acc_addr <= slot_addr;
        new_power <= pipe2_power;
      end
      ACC_READ_SUM: begin
        acc_addr <= SUM_BASE + 8'(lag);
      end
      ACC_WRITE_SLOT: begin
        acc_addr <= slot_addr;
        acc_din <= {8'd0, new_power};
      end
      ACC_WAIT_SUM: begin
        old_power <= dout0[23:0];
      end
      ACC_ADD: begin
        acc_addr <= SUM_BASE + 8'(lag);
        acc_din <= {4'd0, new_sum};
      end
      default: begin
      end
    endcase
  end

  // The slot read lands in ACC_WAIT_SUM and the sum read in ACC_ADD
  assign new_sum = dout0[27:0] + 28'(new_power) - 28'(old_power);

  always_ff @(posedge gated_clk) begin
    if (acc_state == ACC_ADD) begin
      sum <= new_sum;
      sum_lag <= lag;
    end
  end

  // Port 0: the clear sweep takes over the accumulator
  logic        csb0;
  logic        web0;
  logic [7:0]  addr0;
  logic [31:0] din0;

  assign csb0 = clear_busy ? 1'b0 : acc_csb;
  assign web0 = clear_busy ? 1'b0 : acc_web;
  assign addr0 = clear_busy ? clear_addr : acc_addr;
  assign din0 = clear_busy ? '0 : acc_din;

  // Bus reads on port 1, held while port 0 writes the same word
  logic        bus_pending;
  logic [7:0]  bus_addr;
  logic        bus_issue;
  logic        bus_issued;
  logic        bus_conflict;
  logic [31:0] dout1;

  assign bus_conflict = !csb0 && !web0 && addr0 == bus_addr;
  assign bus_issue = bus_pending && !bus_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
      bus_issued <= 1'b0;
      bus_rd_valid <= 1'b0;
    end else begin
      bus_issued <= bus_issue;
      bus_rd_valid <= bus_issued;
      if (bus_rd_req) begin
        bus_pending <= 1'b1;
      end else if (bus_issue) begin
        bus_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_rd_req) begin
      bus_addr <= bus_rd_addr;
    end
  end

  assign bus_rd_data = dout1;

  acq_sram_256x32 u_profile (
      .clk    (clk),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (4'hF),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .csb1   (!bus_issue),
      .addr1  (bus_addr),
      .dout1  (dout1)
  );

endmodule
