// Edge-energy metric
module dcr_edge_metric (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [15:0] pixel_low,
  input  logic [15:0] pixel_high,

  output logic        closing,
  output logic        met_valid,
  output logic [25:0] met_data
);

  logic [15:0] previous_high;
  logic [16:0] step_sum;
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic [15:0] inner_step;
  logic [15:0] outer_step;

  // Measure both column steps
  assign inner_step = (pixel_high > pixel_low) ? pixel_high - pixel_low : pixel_low - pixel_high;
  assign outer_step = (pixel_low > previous_high) ? pixel_low - previous_high : previous_high - pixel_low;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      previous_high <= pixel_high;
      step_sum <= {1'b0, inner_step} + (pair_first ? 17'd0 : {1'b0, outer_step});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= pair_first;
    step_last <= pair_last;
  end

  // Accumulate over the line
  //
  // met_data is the accumulator itself, which is final in the cycle that
  // met_valid is high.
  assign closing = step_valid && step_last;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      met_data <= (step_first ? 26'd0 : met_data) + 26'(step_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      met_valid <= 1'b0;
    end else begin
      met_valid <= closing;
    end
  end

endmodule
