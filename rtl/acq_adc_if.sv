// ADC port registers in adc_clk
module acq_adc_if (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              enable,
    input  logic signed [9:0] adc_i,
    input  logic signed [9:0] adc_q,
    input  logic              adc_valid,
    output logic              sample_valid,
    output logic signed [9:0] sample_i,
    output logic signed [9:0] sample_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= adc_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= adc_i;
    sample_q <= adc_q;
  end

endmodule
