// Tap multiplier array
module dcr_mult_array #(
  parameter int TAPS = 8
) (
  input  logic                             clk,
  input  logic [TAPS-1:0][31:0]            pixels,
  input  logic [12*TAPS-1:0]               coef,
  input  logic [7:0]                       scale_in,
  output logic [TAPS-1:0][1:0][27:0]       products,
  output logic [7:0]                       scale_out
);

  localparam int WIDTH = 28;
  localparam int ROWS  = 13;

  logic [TAPS-1:0][1:0][WIDTH-1:0] pair_sum;
  logic [TAPS-1:0][1:0][WIDTH-1:0] pair_carry;
  logic [7:0]                      scale_stage;

  // Reduce the partial products to a sum and a carry word
  //
  // Row 11 carries the coefficient's sign bit, whose weight is -2^11. It is
  // added inverted, and the constant row adds 2^11 - 2^27 (2^11 + 2^27 modulo
  // 2^28) to make it the two's complement, so every row stays unsigned.
  function automatic logic [1:0][WIDTH-1:0] carry_save_product(
    input logic [15:0] pixel,
    input logic [11:0] tap
  );
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [ROWS-1:0][WIDTH-1:0] next;
    logic [15:0]                sign_row;
    int count;
    int fill;

    for (int i = 0; i < 11; i++) begin
      rows[i] = WIDTH'(pixel & {16{tap[i]}}) << i;
    end
    sign_row = ~(pixel & {16{tap[11]}});
    rows[11] = WIDTH'(sign_row) << 11;
    rows[12] = (WIDTH'(1) << 11) | (WIDTH'(1) << 27);

    // Compress groups of three rows until two are left
    count = ROWS;
    while (count > 2) begin
      next = '0;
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

    carry_save_product[0] = rows[0];
    carry_save_product[1] = rows[1];
  endfunction

  // Form the carry-save products
  //
  // The carries are resolved in the next stage, so that partial product
  // generation, compression and carry propagation do not share one cycle.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 2; j++) begin
        {pair_carry[t][j], pair_sum[t][j]} <= carry_save_product(pixels[t][16*j +: 16], coef[12*t +: 12]);
      end
    end
    scale_stage <= scale_in;
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 2; j++) begin
        products[t][j] <= pair_sum[t][j] + pair_carry[t][j];
      end
    end
    scale_out <= scale_stage;
  end

endmodule
