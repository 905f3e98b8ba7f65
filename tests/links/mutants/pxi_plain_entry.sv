// Input link stage that is a plain one-entry pipeline stage
module dcr_pxi_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_valid,
  input  logic        pin_sol,
  input  logic [31:0] pin_data,
  output logic        pin_ready,
  output logic        slice_valid,
  output logic        slice_sol,
  output logic [31:0] slice_data,
  input  logic        slice_ready,

  input  logic        line_enable
);

  logic entry_free;
  logic entry_valid_next;

  // Show ready whenever the entry is free next cycle
  assign entry_free = !slice_valid || slice_ready;
  assign entry_valid_next = entry_free ? (pin_valid && pin_ready) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      slice_valid <= entry_valid_next;
      pin_ready <= !entry_valid_next || slice_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_free) begin
      slice_sol <= pin_sol;
      slice_data <= pin_data;
    end
  end

endmodule
