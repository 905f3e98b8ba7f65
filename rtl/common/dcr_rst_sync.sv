// Reset synchronizer
module dcr_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stage;

  // Delay the pin by three flops
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage[2];

endmodule
