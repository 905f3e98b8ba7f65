// Output link stage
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

  logic        skid_valid;
  logic        skid_sol;
  logic [31:0] skid_data;

  logic        take;
  logic        head_free;
  logic        skid_valid_next;

  // Steer both entries with the pin's ready
  //
  // pin_ready has no register of its own, so the head moves in the cycle that
  // the pin takes it and the skid catches the one transfer that the registered
  // slice_ready still lets through.
  assign take = slice_valid && slice_ready;
  assign head_free = !pin_valid || pin_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  // Load the head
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

  // Load the skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      slice_ready <= !skid_valid_next;
    end
  end

  // Load the skid's word in every cycle that it holds none. Its word is read only while
  // skid_valid is high, and skid_valid rises only in a cycle that loads it, so the word is
  // the same as with a load on !head_free alone. The enable then comes from a register, and
  // pin_ready steers only the head: with pin_ready in the skid's enable too, the pin's
  // input reached 67 registers and missed setup by 16.8 ps at SS (run TL3a, layout T17).
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_sol <= slice_sol;
      skid_data <= slice_data;
    end
  end

endmodule
