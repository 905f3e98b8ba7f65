// Output link stage with one entry and a registered ready
module dcr_pxo_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_valid,
  input  logic        slice_sol,
  input  logic [31:0] slice_data,
  output logic        slice_ready,
  output logic        pin_valid,
  output logic        pin_sol,
  output logic [31:0] pin_data,
  input  logic        pin_ready
);

  logic head_free;
  logic pin_valid_next;

  // Accept only into an entry that is empty next cycle
  assign head_free = !pin_valid || pin_ready;
  assign pin_valid_next = head_free ? (slice_valid && slice_ready) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      slice_ready <= !pin_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      pin_sol <= slice_sol;
      pin_data <= slice_data;
    end
  end

endmodule
