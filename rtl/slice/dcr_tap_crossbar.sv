// Tap crossbar
module dcr_tap_crossbar #(
  parameter int TAPS = 8,
  parameter int BANKS = TAPS + 1,
  parameter int BANK_BITS = $clog2(BANKS)
) (
  input  logic                        clk,
  input  logic [BANKS-1:0][63:0]      bank_data,
  input  logic [BANK_BITS-1:0]        slot_bank,
  input  logic                        high_half,
  output logic [TAPS-1:0][31:0]       pixels
);

  logic [TAPS-1:0][BANKS-1:0] select;
  logic [BANKS-1:0][31:0]     bank_half;

  // Decode the bank of each tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      logic [BANK_BITS:0] tap_bank;
      if (slot_bank >= BANK_BITS'(t)) begin
        tap_bank = {1'b0, slot_bank} - (BANK_BITS+1)'(t);
      end else begin
        tap_bank = {1'b0, slot_bank} + (BANK_BITS+1)'(BANKS - t);
      end
      for (int b = 0; b < BANKS; b++) begin
        select[t][b] <= (tap_bank == (BANK_BITS+1)'(b));
      end
    end
  end

  // Pick the half word
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_half[b] = high_half ? bank_data[b][63:32] : bank_data[b][31:0];
    end
  end

  // Route one bank to each tap
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      logic [31:0] routed;
      routed = '0;
      for (int b = 0; b < BANKS; b++) begin
        routed = routed | (bank_half[b] & {32{select[t][b]}});
      end
      pixels[t] <= routed;
    end
  end

endmodule
