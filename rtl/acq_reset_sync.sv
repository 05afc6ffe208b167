// Reset asserted at once and released after two flops of the domain clock
module acq_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic bypass,
    output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Test mode hands the reset pin straight to the domain
  assign rst_n_out = bypass ? rst_n_in : released;

endmodule
