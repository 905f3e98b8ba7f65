// Single-bit synchronizer
module dcr_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  // Shift through the chain
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
