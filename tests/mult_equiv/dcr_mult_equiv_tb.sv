// Multiplier and adder tree equivalence bench
module dcr_mult_equiv_tb;

  localparam int TAPS = 8;

  // Sweep 2^24 vectors unless +sweep_bits=N asks for fewer
  longint SWEEP = 64'd1 << 24;
  int     sweep_bits;
  initial begin
    if ($value$plusargs("sweep_bits=%d", sweep_bits)) begin
      SWEEP = 64'd1 << sweep_bits;
    end
  end

  logic clk = 1'b0;
  always #1 clk = ~clk;

  // Stimulus
  logic [TAPS-1:0][31:0]       pixels;
  logic [12*TAPS-1:0]          coef;
  logic [7:0]                  scale_in;
  logic [TAPS-1:0][1:0][27:0]  terms;
  logic [7:0]                  term_scale;

  // Designs under test and references
  logic [TAPS-1:0][1:0][27:0]  products, products_reference;
  logic [7:0]                  product_scale, product_scale_reference;
  logic [1:0][31:0]            sums, sums_reference;
  logic [7:0]                  sum_scale, sum_scale_reference;

  dcr_mult_array #(.TAPS(TAPS)) u_mult (
    .clk(clk), .pixels(pixels), .coef(coef), .scale_in(scale_in),
    .products(products), .scale_out(product_scale)
  );

  dcr_mult_array_reference #(.TAPS(TAPS)) u_mult_reference (
    .clk(clk), .pixels(pixels), .coef(coef), .scale_in(scale_in),
    .products(products_reference), .scale_out(product_scale_reference)
  );

  dcr_adder_tree #(.TAPS(TAPS)) u_adder (
    .clk(clk), .products(terms), .scale_in(term_scale),
    .sums(sums), .scale_out(sum_scale)
  );

  dcr_adder_tree_reference #(.TAPS(TAPS)) u_adder_reference (
    .clk(clk), .products(terms), .scale_in(term_scale),
    .sums(sums_reference), .scale_out(sum_scale_reference)
  );

  // Arithmetic products, delayed by the two stages
  logic [1:0][TAPS-1:0][1:0][27:0] expected;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 2; j++) begin
        expected[0][t][j] <= 28'($signed({1'b0, pixels[t][16*j +: 16]}) * $signed(coef[12*t +: 12]));
      end
    end
    expected[1] <= expected[0];
  end

  // Random source
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] step(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // Drive one vector of the sweep and random adder terms
  longint cycle = 0;
  longint total = 0;
  longint errors = 0;
  string  phase = "corners";
  int     corner = 0;

  localparam int CORNERS = 12;

  function automatic logic [27:0] corner_term(input int index, input int position);
    case (index)
      0: return 28'h0000000;
      1: return 28'h7ffffff;
      2: return 28'h8000000;
      3: return 28'hfffffff;
      4: return position[0] ? 28'h7ffffff : 28'h8000000;
      5: return 28'($signed(17'hffff) * $signed(12'h800));
      6: return 28'($signed(17'hffff) * $signed(12'h7ff));
      7: return position[0] ? 28'h0000001 : 28'hfffffff;
      8: return 28'h5555555;
      9: return 28'haaaaaaa;
      10: return 28'h0000001;
      default: return position[1] ? 28'h7ffffff : 28'hfffffff;
    endcase
  endfunction

  function automatic logic [15:0] corner_pixel(input int index, input int position);
    case (index % 4)
      0: return 16'h0000;
      1: return 16'hffff;
      2: return position[0] ? 16'hffff : 16'h0001;
      default: return 16'h8000;
    endcase
  endfunction

  function automatic logic [11:0] corner_coef(input int index);
    case (index / 4)
      0: return 12'h800;
      1: return 12'h7ff;
      default: return 12'hfff;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [63:0] value;
    logic [27:0] index;

    value = state;
    if (phase == "corners") begin
      for (int t = 0; t < TAPS; t++) begin
        coef[12*t +: 12] <= corner_coef(corner);
        for (int j = 0; j < 2; j++) begin
          pixels[t][16*j +: 16] <= corner_pixel(corner, 2*t + j);
          terms[t][j] <= corner_term(corner, 2*t + j);
        end
      end
      scale_in <= 8'(corner);
      term_scale <= 8'hff - 8'(corner);
      corner++;
      if (corner == CORNERS) begin
        phase = "sweep";
        $display("equiv: %0d corner vectors applied, sweep of %0d vectors started", CORNERS, SWEEP);
        $fflush;
      end
    end else begin
      // Give each pixel and coefficient pair to exactly one lane over the sweep
      //
      // Lane 2t + j gets coefficient c[11:0] ^ 16t and pixel
      // {c[23:12], c[3:0] ^ (2t + j)}, so the sixteen lanes of 2^24 cycles
      // take all 2^28 pairs, and every lane sees every coefficient.
      index = 28'(cycle);
      for (int t = 0; t < TAPS; t++) begin
        coef[12*t +: 12] <= index[11:0] ^ 12'(16 * t);
        for (int j = 0; j < 2; j++) begin
          pixels[t][16*j +: 16] <= {index[23:12], index[3:0] ^ 4'(2 * t + j)};
        end
      end
      scale_in <= 8'(cycle);

      for (int t = 0; t < TAPS; t++) begin
        for (int j = 0; j < 2; j++) begin
          value = step(value);
          terms[t][j] <= value[27:0];
        end
      end
      term_scale <= value[63:56];
      state <= value;
      cycle++;
    end
  end

  // Compare once both stages hold applied vectors
  always @(negedge clk) begin
    total++;
    if (total > 2) begin
      if (products !== products_reference || products !== expected[1] || product_scale !== product_scale_reference) begin
        errors++;
        if (errors <= 5) begin
          $display("equiv: MISMATCH products at vector %0d (%s)", total, phase);
          for (int t = 0; t < TAPS; t++) begin
            for (int j = 0; j < 2; j++) begin
              if (products[t][j] !== expected[1][t][j] || products[t][j] !== products_reference[t][j]) begin
                $display("equiv:   tap %0d pixel %0d product %h reference %h arithmetic %h",
                         t, j, products[t][j], products_reference[t][j], expected[1][t][j]);
              end
            end
          end
        end
      end
      if (sums !== sums_reference || sum_scale !== sum_scale_reference) begin
        errors++;
        if (errors <= 5) begin
          $display("equiv: MISMATCH sums at vector %0d (%s): %h %h reference %h %h",
                   total, phase, sums[1], sums[0], sums_reference[1], sums_reference[0]);
        end
      end
    end
    if (cycle[19:0] == 0 && cycle != 0 && phase == "sweep") begin
      $display("equiv: %0d of %0d sweep vectors, %0d mismatches", cycle, SWEEP, errors);
      $fflush;
    end
    if (cycle == SWEEP + 3 || errors >= 20) begin
      if (errors == 0) begin
        $display("EQUIV PASS: %0d vectors of 16 products and 2 sums, %0d sweep vectors", total, SWEEP);
      end else begin
        $display("EQUIV FAIL: %0d mismatches in %0d vectors", errors, total);
      end
      $finish;
    end
  end

endmodule
