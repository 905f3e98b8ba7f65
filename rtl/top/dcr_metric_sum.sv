// Edge metric sum
module dcr_metric_sum (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         clear,

  input  logic [7:0]   met_valid,
  input  logic [207:0] met_data,

  output logic [28:0]  metric_sum
);

  logic [25:0] captured [8];
  logic [7:0]  arrived;
  logic [28:0] total;

  // Capture each final metric in loop cycle 1
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (met_valid[p]) begin
        captured[p] <= met_data[26*p +: 26];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | clear | (&arrived)) begin
      arrived <= '0;
    end else begin
      arrived <= arrived | met_valid;
    end
  end

  // Add all eight in loop cycle 2
  always_comb begin
    total = '0;
    for (int p = 0; p < 8; p++) begin
      total = total + {3'd0, captured[p]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      metric_sum <= '0;
    end else if (&arrived) begin
      metric_sum <= total;
    end
  end

endmodule
