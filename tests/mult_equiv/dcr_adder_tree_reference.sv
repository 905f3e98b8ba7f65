// Two-stage tap adder tree, grouped sums
module dcr_adder_tree_reference #(
  parameter int TAPS = 8
) (
  input  logic                        clk,
  input  logic [TAPS-1:0][1:0][27:0]  products,
  input  logic [7:0]                  scale_in,
  output logic [1:0][31:0]            sums,
  output logic [7:0]                  scale_out
);

  localparam int FIRST_GROUP = (TAPS + 1) / 2;

  logic [1:0][31:0] group_first;
  logic [1:0][31:0] group_second;
  logic [7:0]       scale_stage;

  // Add each half of the taps
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic signed [31:0] first_total;
      logic signed [31:0] second_total;
      first_total = '0;
      second_total = '0;
      for (int t = 0; t < TAPS; t++) begin
        if (t < FIRST_GROUP) begin
          first_total = first_total + 32'($signed(products[t][j]));
        end else begin
          second_total = second_total + 32'($signed(products[t][j]));
        end
      end
      group_first[j] <= first_total;
      group_second[j] <= second_total;
    end
    scale_stage <= scale_in;
  end

  // Add the two halves
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      sums[j] <= group_first[j] + group_second[j];
    end
    scale_out <= scale_stage;
  end

endmodule
