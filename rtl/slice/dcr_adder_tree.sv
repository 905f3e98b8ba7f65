// Tap adder tree
module dcr_adder_tree #(
  parameter int TAPS = 8
) (
  input  logic                        clk,
  input  logic [TAPS-1:0][1:0][27:0]  products,
  input  logic [7:0]                  scale_in,
  output logic [1:0][31:0]            sums,
  output logic [7:0]                  scale_out
);

  logic [1:0][31:0] total_sum;
  logic [1:0][31:0] total_carry;
  logic [7:0]       scale_stage;

  // Reduce the tap products to a sum and a carry word
  function automatic logic [1:0][31:0] carry_save_total(input logic [TAPS-1:0][31:0] terms);
    logic [31:0] rows [TAPS];
    logic [31:0] next [TAPS];
    int count;
    int fill;

    for (int t = 0; t < TAPS; t++) begin
      rows[t] = terms[t];
    end

    // Compress groups of three rows until two are left
    count = TAPS;
    while (count > 2) begin
      fill = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        next[fill]     = rows[i] ^ rows[i+1] ^ rows[i+2];
        next[fill + 1] = ((rows[i] & rows[i+1]) | (rows[i] & rows[i+2]) | (rows[i+1] & rows[i+2])) << 1;
        fill += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        next[fill] = rows[i];
        fill += 1;
      end
      rows = next;
      count = fill;
    end

    carry_save_total[0] = rows[0];
    carry_save_total[1] = rows[1];
  endfunction

  // Compress the taps of each pixel
  wire [1:0][1:0][31:0] carry_save;

  for (genvar j = 0; j < 2; j++) begin : g_pixel
    wire [TAPS-1:0][31:0] terms;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign terms[t] = 32'($signed(products[t][j]));
    end

    assign carry_save[j] = carry_save_total(terms);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      {total_carry[j], total_sum[j]} <= carry_save[j];
    end
    scale_stage <= scale_in;
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      sums[j] <= total_sum[j] + total_carry[j];
    end
    scale_out <= scale_stage;
  end

endmodule
