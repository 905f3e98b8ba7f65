// Output scale and saturation
module dcr_out_scale (
  input  logic                 clk,
  input  logic [1:0][31:0]     sums,
  input  logic [7:0]           scale,
  output logic [1:0][15:0]     pixels
);

  logic [1:0][23:0] part_low;
  logic [1:0][24:0] part_high;
  logic [1:0][39:0] scaled;

  // Multiply the sum halves by the scale
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      part_low[j] <= sums[j][15:0] * scale;
      part_high[j] <= $signed(sums[j][31:16]) * $signed({1'b0, scale});
    end
  end

  // Combine the partial products
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      scaled[j] <= (40'($signed(part_high[j])) <<< 16) + 40'(part_low[j]);
    end
  end

  // Round half up and saturate
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic signed [40:0] rounded;
      logic signed [23:0] shifted;
      rounded = 41'($signed(scaled[j])) + 41'sd65536;
      shifted = 24'(rounded >>> 17);
      if (shifted < 0) begin
        pixels[j] <= 16'd0;
      end else if (shifted > 24'sd65535) begin
        pixels[j] <= 16'hffff;
      end else begin
        pixels[j] <= shifted[15:0];
      end
    end
  end

endmodule
