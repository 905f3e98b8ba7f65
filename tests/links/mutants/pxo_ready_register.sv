// Output link stage with a register on pxo_ready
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

  logic        pin_ready_q;
  logic        skid_valid;
  logic        skid_sol;
  logic [31:0] skid_data;
  logic        take;
  logic        head_free;
  logic        skid_valid_next;

  // Steer the entries with last cycle's ready
  always_ff @(posedge clk) begin
    pin_ready_q <= pin_ready;
  end

  assign take = slice_valid && slice_ready;
  assign head_free = !pin_valid || pin_ready_q;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (head_free) begin
      pin_valid <= skid_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      pin_sol <= skid_valid ? skid_sol : slice_sol;
      pin_data <= skid_valid ? skid_data : slice_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      slice_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && !skid_valid) begin
      skid_sol <= slice_sol;
      skid_data <= slice_data;
    end
  end

endmodule
