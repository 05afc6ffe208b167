// Four-state model of the sky130 1RW+1R SRAM macros for the reset check
`timescale 1ns / 1ps

module sram_1rw1r_model #(
    parameter ADDR_WIDTH = 8
) (
    input                       clk0,
    input                       csb0,
    input                       web0,
    input      [3:0]            wmask0,
    input      [ADDR_WIDTH-1:0] addr0,
    input      [31:0]           din0,
    output reg [31:0]           dout0,

    input                       clk1,
    input                       csb1,
    input      [ADDR_WIDTH-1:0] addr1,
    output reg [31:0]           dout1
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  // Read data follows the falling edge and is dropped shortly after the next
  // rising edge, as the macro does, so a late capture takes X.
  localparam real READ_DELAY = 3.0;
  localparam real HOLD_TIME = 1.0;

  // Power-up content is unknown
  reg [31:0] memory [0:DEPTH-1];

  reg                  csb0_q;
  reg                  web0_q;
  reg [3:0]            wmask0_q;
  reg [ADDR_WIDTH-1:0] addr0_q;
  reg [31:0]           din0_q;
  reg                  csb1_q;
  reg [ADDR_WIDTH-1:0] addr1_q;
  reg                  collision_q;

  integer word;
  integer lane;

  initial begin
    dout0 = 32'bx;
    dout1 = 32'bx;
  end

  // Port 0 inputs
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #(HOLD_TIME) 32'bx;
  end

  // Port 1 inputs
  // A port 1 read of the word that port 0 writes in the same cycle is
  // undefined in the macro, so it returns X here.
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    collision_q <= !csb0 && !web0 && !csb1 && (addr0 == addr1);
    dout1 <= #(HOLD_TIME) 32'bx;
  end

  // Port 0 write or read
  // A write with an unknown enable or address spoils what it might have
  // written, so unknown control never leaves clean data behind.
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b1) begin
      dout0 <= #(READ_DELAY) memory[addr0_q];
    end else if (csb0_q !== 1'b1 && web0_q !== 1'b1) begin
      if (^addr0_q === 1'bx && wmask0_q !== 4'b0000) begin
        for (word = 0; word < DEPTH; word = word + 1)
          memory[word] = 32'bx;
      end else if (^addr0_q !== 1'bx) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (csb0_q === 1'b0 && web0_q === 1'b0 && wmask0_q[lane] === 1'b1)
            memory[addr0_q][lane*8 +: 8] = din0_q[lane*8 +: 8];
          else if (wmask0_q[lane] !== 1'b0)
            memory[addr0_q][lane*8 +: 8] = 8'bx;
        end
      end
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      if (collision_q === 1'b0)
        dout1 <= #(READ_DELAY) memory[addr1_q];
      else
        dout1 <= #(READ_DELAY) 32'bx;
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);

  sram_1rw1r_model #(
      .ADDR_WIDTH (8)
  ) u_model (
      .clk0   (clk0),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .clk1   (clk1),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
  );

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

  sram_1rw1r_model #(
      .ADDR_WIDTH (9)
  ) u_model (
      .clk0   (clk0),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (wmask0),
      .addr0  (addr0),
      .din0   (din0),
      .dout0  (dout0),
      .clk1   (clk1),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
  );

endmodule
