// Register read path check
`timescale 1ns/1ps

module dcr_reads_tb;

  localparam real CORE_HALF_NS = 0.4445;
  localparam real AHB_HALF_NS = 2.0;
  localparam int READ_LATENCY = 5;
  localparam int WAIT_LIMIT = 400;

  localparam int OWNER_CORE = 0;
  localparam int OWNER_SCHED = 1;
  localparam int OWNER_MOTION = 2;
  localparam int OWNER_LINE = 3;

  logic         core_clk = 1'b0;
  logic         ahb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [7:0]   pxi_ready;
  logic [7:0]   pxo_valid;
  logic [7:0]   pxo_sol;
  logic [255:0] pxo_data;
  logic [67:0]  scan_out;

  int           errors = 0;
  int           reads = 0;
  int           issue_cycle = -1;
  int           core_cycle = 0;
  logic [3:0]   owners_seen;
  logic [3:0]   owners_expected;
  string        cut_unit;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(AHB_HALF_NS) ahb_clk = ~ahb_clk;

  dcr_top dut (
    .core_clk      (core_clk),
    .ahb_clk       (ahb_clk),
    .core_rst_n    (core_rst_n),
    .ahb_rst_n     (ahb_rst_n),
    .pxi_valid     (8'd0),
    .pxi_ready     (pxi_ready),
    .pxi_sol       (8'd0),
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
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (68'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(input string text);
    $display("READS FAIL: %s", text);
    errors++;
  endtask

  // Cut one unit's word at its output to show that the check sees it
  initial begin
    if ($value$plusargs("cut=%s", cut_unit)) begin
      $display("reads: cutting the read word of %s", cut_unit);
      if (cut_unit == "line") force dut.line_read_word = '0;
      else if (cut_unit == "motion") force dut.motion_read_word = '0;
      else if (cut_unit == "sched") force dut.sched_read_word = '0;
      else if (cut_unit == "core") force dut.u_core_regs.core_read_word = '0;
    end
  end

  // Time every read from its issue to the merged valid
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (dut.u_core_regs.read_issue) begin
      if (issue_cycle >= 0)
        fail("a read was issued while another was in flight");
      issue_cycle <= core_cycle;
      owners_seen <= '0;
    end else if (issue_cycle >= 0) begin
      owners_seen <= owners_seen | {dut.line_read_valid, dut.motion_read_valid,
                                    dut.sched_read_valid, dut.u_core_regs.core_read_valid};
      if ({dut.line_read_valid, dut.motion_read_valid, dut.sched_read_valid, dut.u_core_regs.core_read_valid} != 4'd0
          && core_cycle - issue_cycle != READ_LATENCY - 1)
        fail($sformatf("a unit answered %0d cycles after the issue, expected %0d", core_cycle - issue_cycle, READ_LATENCY - 1));
      if (dut.u_core_regs.read_done_low) begin
        if (core_cycle - issue_cycle != READ_LATENCY)
          fail($sformatf("read valid %0d cycles after the issue, expected %0d", core_cycle - issue_cycle, READ_LATENCY));
        if (owners_seen != owners_expected)
          fail($sformatf("units %b answered, expected %b", owners_seen, owners_expected));
        reads++;
        issue_cycle <= -1;
      end
    end
  end

  // One AHB transfer, driven on the falling edge
  task automatic access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (!ahb_hreadyout) @(negedge ahb_clk);
    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge ahb_clk);
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("access at %03h never completes", address));
        break;
      end
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (ahb_hresp) @(negedge ahb_clk);
  endtask

  task automatic write_reg(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, value, unused, error);
    if (error)
      fail($sformatf("write of %03h answered ERROR", address));
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] value, input logic [3:0] owners,
                             input string name);
    logic [31:0] data;
    logic error;
    owners_expected = owners;
    access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("%s answered ERROR", name));
    else if (data !== value)
      fail($sformatf("%s reads %08h, expected %08h", name, data, value));
    else
      $display("reads: %-12s %08h", name, data);
  endtask

  task automatic expect_error(input logic [31:0] address, input string name);
    logic [31:0] data;
    logic error;
    access(1'b0, address, '0, data, error);
    if (!error)
      fail($sformatf("%s answered OKAY during the core reset", name));
    else
      $display("reads: %-12s ERROR during the core reset", name);
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      access(1'b0, 32'h004, '0, data, error);
      polls++;
    end while ((error || data[0] || data[2]) && polls < 100);
    if (polls >= 100)
      fail("STATUS never shows the core ready");
  endtask

  initial begin
    $display("reads: reset");
    repeat (48) @(posedge core_clk);
    ahb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();

    // Check the reset values
    $display("reads: reset values");
    expect_read(32'h048, 32'h0000_0100, 4'b0001, "NOMINAL");
    expect_read(32'h04C, 32'h0000_0100, 4'b0001, "OUT_PITCH");
    expect_read(32'h050, 32'h0000_0800, 4'b0001, "PHASE_SCALE");
    expect_read(32'h054, 32'h0000_0000, 4'b0001, "SHIFTS");
    expect_read(32'h058, 32'h00FF_FFFF, 4'b0001, "TH0");
    expect_read(32'h068, 32'h0000_0000, 4'b0010, "DROP_COUNT");
    expect_read(32'h070, 32'h0000_0000, 4'b1000, "LINE_COUNT");

    // Write and read back the configuration
    $display("reads: configuration words");
    write_reg(32'h048, 32'hFFFA_5C31);
    write_reg(32'h04C, 32'hFFF3_A5C7);
    write_reg(32'h050, 32'hFFFF_6E19);
    write_reg(32'h054, 32'hFFFF_B2D4);
    write_reg(32'h058, 32'hFF9C_3E15);
    write_reg(32'h05C, 32'hFF63_C1EA);
    write_reg(32'h060, 32'hFFA7_0F5B);
    expect_read(32'h048, 32'h000A_5C31, 4'b0001, "NOMINAL");
    expect_read(32'h04C, 32'h0003_A5C7, 4'b0001, "OUT_PITCH");
    expect_read(32'h050, 32'h0000_6E19, 4'b0001, "PHASE_SCALE");
    expect_read(32'h054, 32'h0000_B2D4, 4'b0001, "SHIFTS");
    expect_read(32'h058, 32'h009C_3E15, 4'b0001, "TH0");
    expect_read(32'h05C, 32'h0063_C1EA, 4'b0001, "TH1");
    expect_read(32'h060, 32'h00A7_0F5B, 4'b0001, "TH2");
    expect_read(32'h040, 32'h0000_0000, 4'b0001, "CTRL");
    expect_read(32'h064, 32'h0000_0000, 4'b0001, "KCOMMIT");

    // Read the other units' counters
    $display("reads: unit counters");
    force dut.u_resample_sched.drop_count = 16'hD00D;
    force dut.u_motion_fe.mot_drop = 16'h3C5A;
    force dut.u_line_sync.line_count = 16'h1E2D;
    force dut.u_line_sync.out_count = 16'hB487;
    force dut.u_line_sync.sync_err_count = 16'h69F0;
    expect_read(32'h068, 32'h0000_D00D, 4'b0010, "DROP_COUNT");
    expect_read(32'h06C, 32'h0000_3C5A, 4'b0100, "MOT_DROP");
    expect_read(32'h070, 32'h0000_1E2D, 4'b1000, "LINE_COUNT");
    expect_read(32'h074, 32'h0000_B487, 4'b1000, "OUT_COUNT");
    expect_read(32'h078, 32'h0000_69F0, 4'b1000, "SYNC_ERR");
    release dut.u_resample_sched.drop_count;
    release dut.u_motion_fe.mot_drop;
    release dut.u_line_sync.line_count;
    release dut.u_line_sync.out_count;
    release dut.u_line_sync.sync_err_count;

    // Read each CORE_STATUS bit from its own unit
    $display("reads: CORE_STATUS bits");
    expect_read(32'h044, 32'h0000_0000, 4'b1101, "CORE_STATUS");
    force dut.u_line_sync.swath_pending = 1'b1;
    expect_read(32'h044, 32'h0000_0001, 4'b1101, "CORE_STATUS");
    release dut.u_line_sync.swath_pending;
    force dut.u_line_sync.bist_busy = 1'b1;
    expect_read(32'h044, 32'h0000_0002, 4'b1101, "CORE_STATUS");
    release dut.u_line_sync.bist_busy;
    force dut.u_motion_fe.mot_overflow = 1'b1;
    expect_read(32'h044, 32'h0000_0004, 4'b1101, "CORE_STATUS");
    // Leave the flag low, since a released variable keeps its forced value
    force dut.u_motion_fe.mot_overflow = 1'b0;
    release dut.u_motion_fe.mot_overflow;
    force dut.u_line_sync.wait_motion = 1'b1;
    expect_read(32'h044, 32'h0000_0008, 4'b1101, "CORE_STATUS");
    release dut.u_line_sync.wait_motion;

    // Answer ERROR while the core is in reset
    $display("reads: core reset");
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    expect_error(32'h048, "NOMINAL");
    expect_error(32'h070, "LINE_COUNT");
    core_rst_n = 1'b1;
    wait_ready();
    expect_read(32'h048, 32'h0000_0100, 4'b0001, "NOMINAL");

    // Read the bridge registers
    $display("reads: bridge words");
    write_reg(32'h010, 32'h8421_C3A5);
    write_reg(32'h01C, 32'h5A3C_1E87);
    expect_read(32'h000, 32'h4443_5208, 4'b0000, "ID");
    expect_read(32'h010, 32'h8421_C3A5, 4'b0000, "KDATA0");
    expect_read(32'h01C, 32'h5A3C_1E87, 4'b0000, "KDATA3");

    // Read the kernel flag last, since forcing it starts table writes
    force dut.u_core_regs.kernel_valid = 1'b1;
    expect_read(32'h044, 32'h0000_0010, 4'b1101, "CORE_STATUS");

    if (reads != 28)
      fail($sformatf("%0d core reads timed, expected 28", reads));
    if (errors == 0)
      $display("READS PASS: %0d core reads, read valid %0d cycles after the issue", reads, READ_LATENCY);
    else
      $display("READS FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("READS FAIL: watchdog");
    $finish;
  end

endmodule
