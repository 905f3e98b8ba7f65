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

  // Add three words without carry propagation
  function automatic logic [1:0][WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Reduce the partial products to a sum and a carry word
  //
  // Row 11 carries the coefficient's sign bit, whose weight is -2^11. It is
  // added inverted, and the constant row adds 2^11 - 2^27 (2^11 + 2^27 modulo
  // 2^28) to make it the two's complement, so every row stays unsigned.
  function automatic logic [1:0][WIDTH-1:0] carry_save_product(
    input logic [15:0] pixel,
    input logic [11:0] tap
  );
    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] level1 [9];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];
    logic [15:0]      sign_row;

    for (int i = 0; i < 11; i++) begin
      rows[i] = WIDTH'(pixel & {16{tap[i]}}) << i;
    end
    sign_row = ~(pixel & {16{tap[11]}});
    rows[11] = WIDTH'(sign_row) << 11;
    rows[12] = (WIDTH'(1) << 11) | (WIDTH'(1) << 27);

    // Compress 13 rows to 9, 6, 4, 3 and 2
    for (int g = 0; g < 4; g++) begin
      {level1[2*g + 1], level1[2*g]} = compress(rows[3*g], rows[3*g + 1], rows[3*g + 2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g + 1], level2[2*g]} = compress(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g + 1], level3[2*g]} = compress(level2[3*g], level2[3*g + 1], level2[3*g + 2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    carry_save_product = compress(level4[0], level4[1], level4[2]);
  endfunction

  // Form the carry-save products
  //
  // The carries are resolved in the next stage, so that partial product
  // generation, compression and carry propagation do not share one cycle.
  wire [TAPS-1:0][1:0][1:0][WIDTH-1:0] carry_save;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    for (genvar j = 0; j < 2; j++) begin : g_pixel
      assign carry_save[t][j] = carry_save_product(pixels[t][16*j +: 16], coef[12*t +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 2; j++) begin
        {pair_carry[t][j], pair_sum[t][j]} <= carry_save[t][j];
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
