// Edge metric sum
module dcr_metric_sum (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         clear,

  input  logic [7:0]   met_valid,
  input  logic [207:0] met_data,

  output logic [28:0]  sum_vector,
  output logic [28:0]  carry_vector
);

  logic [25:0] captured [8];
  logic [7:0]  arrived;
  logic [28:0] operand [8];
  logic [28:0] level1_sum [2];
  logic [28:0] level1_carry [2];
  logic [28:0] level2_sum [2];
  logic [28:0] level2_carry [2];
  logic [28:0] level3_sum;
  logic [28:0] level3_carry;
  logic [28:0] level4_sum;
  logic [28:0] level4_carry;

  // Capture each final metric in loop cycle 1
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (met_valid[p]) begin
        captured[p] <= met_data[26*p +: 26];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | clear | (&arrived)) begin
      arrived <= '0;
    end else begin
      arrived <= arrived | met_valid;
    end
  end

  // Compress all eight in loop cycle 2
  //
  // The sum leaves in carry-save form, and kernel_sel resolves it in its threshold adders,
  // because four carry-save levels and a 29-bit carry-propagate add miss the cycle at SS.
  // sum_vector + carry_vector is exactly the sum, because the sum of eight 26-bit metrics
  // fits 29 bits and no carry is lost at the top.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      operand[p] = {3'd0, captured[p]};
    end
  end

  assign level1_sum[0] = operand[0] ^ operand[1] ^ operand[2];
  assign level1_carry[0] = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
  assign level1_sum[1] = operand[3] ^ operand[4] ^ operand[5];
  assign level1_carry[1] = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
  assign level2_sum[1] = level1_carry[1] ^ operand[6] ^ operand[7];
  assign level2_carry[1] = ((level1_carry[1] & operand[6]) | (level1_carry[1] & operand[7]) | (operand[6] & operand[7])) << 1;

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;

  assign level4_sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1]) | (level3_carry & level2_carry[1])) << 1;

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      sum_vector <= '0;
      carry_vector <= '0;
    end else if (&arrived) begin
      sum_vector <= level4_sum;
      carry_vector <= level4_carry;
    end
  end

endmodule
