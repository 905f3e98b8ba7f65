// Scan shift bench for dcr_slice and dcr_top
`timescale 1ns/1ps

module scan_tb;

`ifdef NETSIM_SCAN_TOP
  localparam int CHAINS = 68;
  localparam string LEVEL = "dcr_top";
`else
  localparam int CHAINS = 8;
  localparam string LEVEL = "dcr_slice";
`endif
  localparam int LENGTH_LIMIT = 1200;
  localparam int MARGIN = 20;
  localparam int SAMPLES = 4096;

  logic              clk = 1'b0;
  logic              core_clk;
  logic              lagged_clk = 1'b0;
  real               core_lag_ns = 0.0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0]       expected [0:CHAINS-1];
  logic [CHAINS-1:0] driven [0:SAMPLES-1];
  logic [CHAINS-1:0] sampled [0:SAMPLES-1];
  string             chain_file;

  // Let core_clk lag ahb_clk by +core_lag_ns, as a later core_clk tree would. A chain that
  // crosses from ahb_clk into core_clk then shifts right only through its lockup latch.
  always @(posedge clk) lagged_clk <= #(core_lag_ns) 1'b1;
  always @(negedge clk) lagged_clk <= #(core_lag_ns) 1'b0;
  assign core_clk = (core_lag_ns > 0.0) ? lagged_clk : clk;

`ifdef NETSIM_SCAN_TOP
  dcr_top dut (
    .core_clk      (core_clk),
    .ahb_clk       (clk),
    .core_rst_n    (1'b1),
    .ahb_rst_n     (1'b1),
    .pxi_valid     (8'h00),
    .pxi_ready     (),
    .pxi_sol       (8'h00),
    .pxi_data      (256'd0),
    .pxo_valid     (),
    .pxo_ready     (8'hFF),
    .pxo_sol       (),
    .pxo_data      (),
    .mot_valid     (1'b0),
    .mot_data      (64'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  dcr_slice dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .pxi_valid    (1'b0),
    .pxi_sol      (1'b0),
    .pxi_data     (32'd0),
    .pxi_ready    (),
    .pxo_valid    (),
    .pxo_sol      (),
    .pxo_data     (),
    .pxo_ready    (1'b1),
    .lin_in_en    (1'b0),
    .lin_clear    (1'b0),
    .lin_go       (1'b0),
    .lin_yield    (1'b0),
    .lin_written  (),
    .lin_busy     (),
    .lin_done     (),
    .lin_sync_err (),
    .met_valid    (),
    .met_data     (),
    .krn_valid    (1'b0),
    .krn_index    (6'd0),
    .krn_ready    (),
    .ctab_we      (1'b0),
    .ctab_addr    (7'd0),
    .ctab_data    (64'd0),
    .bist_mode    (1'b0),
    .bist_clear   (1'b0),
    .bist_we      (1'b0),
    .bist_re      (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_fail    (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Give each chain its own pseudo-random pattern, so that crossed chains fail
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    int longest;
    int pattern_bits;
    int search;
    int cycles;
    int failures;
    int length;
    int parity;
    int found_length;
    int found_parity;
    logic match;
    logic [31:0] state [0:CHAINS-1];
    string clock;
    string verdict;
    string seen;

    // Read the expected chains
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "chains.hex";
    if ($value$plusargs("core_lag_ns=%f", core_lag_ns))
      $display("scan bench: core_clk lags ahb_clk by %0.1f ns", core_lag_ns);
    for (int k = 0; k < CHAINS; k++)
      expected[k] = 32'hxxxx_xxxx;
    $readmemh(chain_file, expected);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (^expected[k] === 1'bx) begin
        $display("NETSIM SCAN FAIL no expected length for chain %0d in %s", k, chain_file);
        $finish;
      end
      if (expected[k][15:0] > longest)
        longest = expected[k][15:0];
    end
    pattern_bits = longest + MARGIN;
    search = (longest > LENGTH_LIMIT ? longest : LENGTH_LIMIT) + MARGIN;
    cycles = search + pattern_bits;
    if (cycles > SAMPLES) begin
      $display("NETSIM SCAN FAIL %0d shift cycles exceed the bench's %0d samples", cycles, SAMPLES);
      $finish;
    end
    $display("scan bench: %s, %0d chains, longest reported %0d, pattern of %0d bits, %0d shift cycles",
             LEVEL, CHAINS, longest, pattern_bits, cycles);

    // Build the patterns
    for (int k = 0; k < CHAINS; k++)
      state[k] = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);
    for (int t = 0; t < SAMPLES; t++)
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = next_state(state[k]);
        driven[t][k] = (t < pattern_bits) ? state[k][0] : 1'b0;
      end

    // Shift with both clocks free-running at 10 ns
    // Inputs change at the falling edge and scan_out is sampled 1 ns before the
    // rising edge, so a chain of L flops returns bit t in sample t + L.
    for (int t = 0; t < cycles; t++) begin
      #5;
      clk = 1'b0;
      scan_in = driven[t];
      #4;
      sampled[t] = scan_out;
      #1;
      clk = 1'b1;
      if (t % 500 == 0)
        $display("scan bench: shift cycle %0d of %0d", t, cycles);
    end

    // Find each chain's delay and parity
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = expected[k][15:0];
      parity = expected[k][16];
      clock = expected[k][20] ? "ahb_clk" : "core_clk";
      if (expected[k][21])
        clock = {clock, expected[k][20] ? "+core_clk" : "+ahb_clk"};
      found_length = -1;
      found_parity = 0;
      for (int delay = 0; delay <= search && found_length < 0; delay++)
        for (int invert = 0; invert < 2 && found_length < 0; invert++) begin
          match = 1'b1;
          for (int t = 0; t < pattern_bits && match; t++)
            if (sampled[delay + t][k] !== (driven[t][k] ^ invert[0]))
              match = 1'b0;
          if (match) begin
            found_length = delay;
            found_parity = invert;
          end
        end
      if (found_length < 0) begin
        seen = "";
        for (int t = 0; t < 32; t++)
          seen = {seen, $sformatf("%b", sampled[length + t][k])};
        verdict = $sformatf("FAIL pattern not returned, scan_out after %0d cycles gives %s", length, seen);
      end else if (found_length != length || found_parity != parity)
        verdict = "FAIL disagrees with the chain report";
      else if (found_length > LENGTH_LIMIT)
        verdict = $sformatf("FAIL longer than %0d flops", LENGTH_LIMIT);
      else if (found_length == 0)
        verdict = "FAIL holds no flop";
      else
        verdict = "PASS";
      if (verdict != "PASS")
        failures++;
      $display("chain %0d clock %s length %0d (report %0d) parity %0d (report %0d) %s",
               k, clock, found_length, length, found_parity, parity, verdict);
    end

    // Print the verdict
    if (failures != 0)
      $display("NETSIM SCAN FAIL %0d of %0d chains of %s", failures, CHAINS, LEVEL);
    else
      $display("NETSIM SCAN PASS %0d chains of %s", CHAINS, LEVEL);
    $finish;
  end

endmodule
