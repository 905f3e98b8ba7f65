// Memory BIST bench for the dcr_top netlist
`timescale 1ns/1ps

module mbist_tb;

  localparam real AHB_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int MBIST_LIMIT = 30000;
  localparam int MARCH_CYCLES = 10 * 256;

  localparam logic [31:0] REG_ID          = 32'h000;
  localparam logic [31:0] REG_STATUS      = 32'h004;
  localparam logic [31:0] REG_BIST_FAIL0  = 32'h020;
  localparam logic [31:0] REG_BIST_FAIL1  = 32'h024;
  localparam logic [31:0] REG_BIST_FAIL2  = 32'h028;
  localparam logic [31:0] REG_CTRL        = 32'h040;
  localparam logic [31:0] REG_CORE_STATUS = 32'h044;

  logic         core_clk = 1'b0;
  logic         ahb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_rst_n = 1'b0;

  logic [7:0]   pxi_ready;
  logic [7:0]   pxo_valid;
  logic [7:0]   pxo_sol;
  logic [255:0] pxo_data;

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
  logic [67:0]  scan_out;

  int           cycle = 0;
  logic         finished = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  dcr_top dut (
    .core_clk      (core_clk),
    .ahb_clk       (ahb_clk),
    .core_rst_n    (core_rst_n),
    .ahb_rst_n     (ahb_rst_n),
    .pxi_valid     (8'h00),
    .pxi_ready     (pxi_ready),
    .pxi_sol       (8'h00),
    .pxi_data      (256'd0),
    .pxo_valid     (pxo_valid),
    .pxo_ready     (8'hFF),
    .pxo_sol       (pxo_sol),
    .pxo_data      (pxo_data),
    .mot_valid     (1'b0),
    .mot_data      (64'd0),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (68'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(input string text);
    if (!finished) begin
      finished = 1'b1;
      $display("NETSIM MBIST FAIL %s (core cycle %0d)", text, cycle);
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
    cycle <= cycle + 1;

  always @(posedge core_clk)
    if (cycle > 4 * MBIST_LIMIT)
      fail("watchdog");

  // Map a +macro_fault text to its fail bit, 10p + m
  function automatic int fault_bit(input string text);
    int slice;
    int macro;
    slice = -1;
    macro = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (i + 8 < text.len() && text.substr(i, i + 7) == "u_slice_")
        slice = int'(text.getc(i + 8)) - 48;
      if (i + 7 < text.len() && text.substr(i, i + 6) == "g_bank[")
        macro = int'(text.getc(i + 7)) - 48;
      if (i + 5 < text.len() && text.substr(i, i + 5) == "u_ctab")
        macro = 9;
    end
    if (slice < 0 || slice > 7 || macro < 0 || macro > 9)
      return -1;
    return 10 * slice + macro;
  endfunction

  initial begin
    string fault;
    int faulty;
    int start;
    int cycles;
    int polls;
    logic [31:0] value;
    logic [31:0] status;
    logic [79:0] fails;
    logic [79:0] expected;

    faulty = -1;
    if ($value$plusargs("macro_fault=%s", fault)) begin
      faulty = fault_bit(fault);
      if (faulty < 0)
        fail($sformatf("macro_fault %s names no slice macro", fault));
      $display("[%0d] macro %s faulted, expecting fail bit %0d", cycle, fault, faulty);
    end

    // Reset both domains for their minimum length
    fork
      begin
        #(4 * AHB_PERIOD_NS);
        ahb_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
    join
    $display("[%0d] resets released", cycle);
    repeat (4) @(posedge ahb_clk);
    ahb_wait_ready(500);
    ahb_read(REG_ID, value);
    if (value !== 32'h4443_5208)
      fail($sformatf("ID reads %08h", value));
    ahb_read(REG_STATUS, status);
    if (status[1] !== 1'b0)
      fail("bist_done is set before the run");
    $display("[%0d] bridge and core ready", cycle);

    // Start the March test
    ahb_write(REG_CTRL, 32'h2);
    start = cycle;
    $display("[%0d] BIST started", cycle);
    ahb_read(REG_CORE_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("CORE_STATUS %08h does not show bist_busy", value));

    // Poll STATUS until bist_done
    polls = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (status[1] === 1'b1)
        break;
      polls++;
      if (polls % 200 == 0)
        $display("[%0d] BIST running, %0d cycles", cycle, cycle - start);
      if (cycle - start > MBIST_LIMIT)
        fail($sformatf("BIST not done after %0d cycles", cycle - start));
    end
    cycles = cycle - start;
    $display("MBIST cycles %0d", cycles);
    if (cycles < MARCH_CYCLES)
      fail($sformatf("BIST done after %0d cycles, fewer than the %0d operations of March C-", cycles, MARCH_CYCLES));

    // Read all 80 fail bits
    ahb_read(REG_BIST_FAIL0, value);
    fails[31:0] = value;
    ahb_read(REG_BIST_FAIL1, value);
    fails[63:32] = value;
    ahb_read(REG_BIST_FAIL2, value);
    fails[79:64] = value[15:0];
    if (value[31:16] !== 16'h0)
      fail($sformatf("BIST_FAIL2 unused bits read %04h", value[31:16]));
    expected = '0;
    if (faulty >= 0)
      expected[faulty] = 1'b1;
    $display("[%0d] fail bits %020h, expected %020h", cycle, fails, expected);
    for (int m = 0; m < 80; m++)
      if (fails[m] !== expected[m])
        $display("  slice %0d macro %0d: fail bit %b, expected %b", m / 10, m % 10, fails[m], expected[m]);
    if (fails !== expected)
      fail("fail bits differ");
    if (cycles > MBIST_LIMIT)
      fail($sformatf("%0d cycles exceed the limit of %0d", cycles, MBIST_LIMIT));

    finished = 1'b1;
    $display("NETSIM MBIST PASS %0d cycles, %s", cycles, faulty < 0 ? "all 80 macros clear" : $sformatf("only bit %0d set", faulty));
    $finish;
  end

endmodule
