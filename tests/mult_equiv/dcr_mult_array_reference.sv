// Two-stage tap multiplier array, split products
module dcr_mult_array_reference #(
  parameter int TAPS = 8
) (
  input  logic                             clk,
  input  logic [TAPS-1:0][31:0]            pixels,
  input  logic [12*TAPS-1:0]               coef,
  input  logic [7:0]                       scale_in,
  output logic [TAPS-1:0][1:0][27:0]       products,
  output logic [7:0]                       scale_out
);

  logic [TAPS-1:0][1:0][20:0] part_low;
  logic [TAPS-1:0][1:0][20:0] part_high;
  logic [7:0]                 scale_stage;

  // Multiply pixel bytes by the tap
  //
  // Each 16x12 product is split into two 8x12 partial products here and
  // summed in the next stage.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 2; j++) begin
        part_low[t][j] <= $signed({1'b0, pixels[t][16*j +: 8]}) * $signed(coef[12*t +: 12]);
        part_high[t][j] <= $signed({1'b0, pixels[t][16*j+8 +: 8]}) * $signed(coef[12*t +: 12]);
      end
    end
    scale_stage <= scale_in;
  end

  // Combine the partial products
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 2; j++) begin
        products[t][j] <= (28'($signed(part_high[t][j])) <<< 8) + 28'($signed(part_low[t][j]));
      end
    end
    scale_out <= scale_stage;
  end

endmodule
