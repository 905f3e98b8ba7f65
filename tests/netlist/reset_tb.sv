// Four-state reset bench for dcr_top
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real AHB_PERIOD_NS = 4.0;
  localparam real AHB_RESET_NS = 6 * AHB_PERIOD_NS;
  localparam real CORE_RESET_NS = 32 * CORE_PERIOD_NS;

  // Control outputs, checked in every cycle once their reset has acted:
  //   pxi_ready[7:0], pxo_valid[7:0]      core_clk
  //   ahb_hreadyout, ahb_hresp            ahb_clk
  // Payload outputs, checked only while they are qualified:
  //   pxo_sol[p], pxo_data[32p+31:32p]    while pxo_valid[p] is 1
  //   ahb_hrdata                          in the last cycle of an OKAY read
  //   scan_out                            never, it only carries data with scan_en = 1

  logic         core_clk = 1'b0;
  logic         ahb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_rst_n = 1'b0;

  logic [7:0]   pxi_valid = '0;
  logic [7:0]   pxi_sol = '0;
  logic [255:0] pxi_data = '0;
  logic [7:0]   pxi_ready;
  logic [7:0]   pxo_valid;
  logic [7:0]   pxo_ready = '1;
  logic [7:0]   pxo_sol;
  logic [255:0] pxo_data;

  logic         mot_valid = 1'b0;
  logic [63:0]  mot_data = '0;

  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  logic         core_checked = 1'b0;
  logic         ahb_checked = 1'b0;
  logic [7:0]   seen_ready = '0;
  logic [7:0]   seen_valid = '0;
  logic [7:0]   seen_sol = '0;
  logic [255:0] seen_data = '0;
  logic         seen_hreadyout = 1'b0;
  logic         seen_hresp = 1'b0;
  logic [31:0]  seen_hrdata = '0;
  int           unknown_count = 0;
  int           reads_checked = 0;
  int           core_cycles = 0;
  logic         finished = 1'b0;
  real          run_ns = 1000.0;

  // A single slave drives the bus ready
  assign ahb_hready = ahb_hreadyout;

  dcr_top dut (
    .core_clk      (core_clk),
    .ahb_clk       (ahb_clk),
    .core_rst_n    (core_rst_n),
    .ahb_rst_n     (ahb_rst_n),
    .pxi_valid     (pxi_valid),
    .pxi_ready     (pxi_ready),
    .pxi_sol       (pxi_sol),
    .pxi_data      (pxi_data),
    .pxo_valid     (pxo_valid),
    .pxo_ready     (pxo_ready),
    .pxo_sol       (pxo_sol),
    .pxo_data      (pxo_data),
    .mot_valid     (mot_valid),
    .mot_data      (mot_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  task automatic fail(input string text);
    if (!finished) begin
      finished = 1'b1;
      $display("NETSIM RESET FAIL %s at %0.3f ns", text, $realtime);
      $finish;
    end
  endtask

  `include "netsim_ahb.svh"

  // Generate the clocks
  initial begin
    forever begin
      #0.445 core_clk = 1'b1;
      #0.444 core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(AHB_PERIOD_NS / 2) ahb_clk = 1'b1;
      #(AHB_PERIOD_NS / 2) ahb_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // Flag an output bit once
  function automatic logic known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report(input string name, input int index, input logic value);
    unknown_count++;
    $display("[%0.3f ns] %s[%0d] is %b", $realtime, name, index, value);
  endtask

  // Check the core outputs
  always @(negedge core_clk) begin
    if (core_checked && !finished) begin
      for (int p = 0; p < 8; p++) begin
        if (!known(pxi_ready[p]) && !seen_ready[p]) begin
          seen_ready[p] = 1'b1;
          report("pxi_ready", p, pxi_ready[p]);
        end
        if (!known(pxo_valid[p]) && !seen_valid[p]) begin
          seen_valid[p] = 1'b1;
          report("pxo_valid", p, pxo_valid[p]);
        end
        if (pxo_valid[p] === 1'b1) begin
          if (!known(pxo_sol[p]) && !seen_sol[p]) begin
            seen_sol[p] = 1'b1;
            report("pxo_sol", p, pxo_sol[p]);
          end
          for (int b = 32 * p; b < 32 * p + 32; b++)
            if (!known(pxo_data[b]) && !seen_data[b]) begin
              seen_data[b] = 1'b1;
              report("pxo_data", b, pxo_data[b]);
            end
        end
      end
    end
  end

  // Check the bus outputs
  always @(negedge ahb_clk) begin
    if (ahb_checked && !finished) begin
      if (!known(ahb_hreadyout) && !seen_hreadyout) begin
        seen_hreadyout = 1'b1;
        report("ahb_hreadyout", 0, ahb_hreadyout);
      end
      if (!known(ahb_hresp) && !seen_hresp) begin
        seen_hresp = 1'b1;
        report("ahb_hresp", 0, ahb_hresp);
      end
    end
  end

  // Read a register and check its data
  task automatic read_checked(input logic [31:0] address, input string name, output logic [31:0] value);
    ahb_read(address, value);
    reads_checked++;
    $display("[%0.3f ns] %s reads %08h", $realtime, name, value);
    for (int b = 0; b < 32; b++)
      if (!known(value[b]) && !seen_hrdata[b]) begin
        seen_hrdata[b] = 1'b1;
        report("ahb_hrdata", b, value[b]);
      end
  endtask

  // Release each reset after its minimum length
  initial begin
    fork
      begin
        #(AHB_RESET_NS);
        ahb_rst_n = 1'b1;
        ahb_checked = 1'b1;
        $display("[%0.3f ns] ahb_rst_n released after %0.1f ns, bus outputs checked from here", $realtime, AHB_RESET_NS);
      end
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
        core_checked = 1'b1;
        $display("[%0.3f ns] core_rst_n released after %0d core_clk cycles, link outputs checked from here", $realtime, core_cycles);
      end
    join
  end

  // Read bridge and core registers, then idle
  initial begin
    logic [31:0] value;
    void'($value$plusargs("run_ns=%f", run_ns));
    wait (core_rst_n && ahb_rst_n);
    repeat (4) @(posedge ahb_clk);
    read_checked(32'h000, "ID", value);
    if (value !== 32'h4443_5208)
      fail($sformatf("ID reads %08h, expected 44435208", value));
    ahb_wait_ready(200);
    $display("[%0.3f ns] STATUS shows the core out of reset", $realtime);
    read_checked(32'h044, "CORE_STATUS", value);
    read_checked(32'h048, "NOMINAL", value);
    if (value !== 32'h0000_0100)
      fail($sformatf("NOMINAL reads %08h, expected 00000100", value));
    while ($realtime < CORE_RESET_NS + run_ns)
      @(posedge core_clk);

    // Print the verdict
    $display("reset bench: %0d core_clk cycles, %0d reads checked, %0d output bits unknown", core_cycles, reads_checked, unknown_count);
    if (unknown_count != 0)
      fail($sformatf("%0d output bits are X or Z after reset", unknown_count));
    finished = 1'b1;
    $display("NETSIM RESET PASS");
    $finish;
  end

endmodule
