// AHB-Lite master tasks for the netlist benches

localparam int AHB_OKAY = 0;
localparam int AHB_ERROR = 1;

// Run one transfer
//
// The including module declares the ahb_ signals and a task fail(text). The
// bus is driven and sampled on the falling edge of ahb_clk, so that the bench
// never races the bridge on the rising edge.
task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int resp);
  int waits;
  logic error_seen;
  rdata = '0;
  resp = AHB_ERROR;

  // Drive the address phase
  @(negedge ahb_clk);
  ahb_hsel = 1'b1;
  ahb_htrans = 2'b10;
  ahb_haddr = address;
  ahb_hwrite = write;
  ahb_hsize = 3'b010;
  waits = 0;
  while (ahb_hreadyout !== 1'b1) begin
    @(negedge ahb_clk);
    waits++;
    if (waits > 200)
      fail($sformatf("AHB address phase at %03h never taken", address));
  end

  // Follow the data phase
  error_seen = 1'b0;
  waits = 0;
  forever begin
    @(negedge ahb_clk);
    if (waits == 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = wdata;
    end
    waits++;
    if (error_seen) begin
      resp = AHB_ERROR;
      break;
    end
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
      error_seen = 1'b1;
    else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      resp = AHB_OKAY;
      rdata = ahb_hrdata;
      break;
    end else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB response at %03h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    if (waits > 1000)
      fail($sformatf("AHB data phase at %03h never completes", address));
  end
endtask

task automatic ahb_write(input logic [31:0] address, input logic [31:0] value);
  logic [31:0] unused;
  int resp;
  ahb_transfer(1'b1, address, value, unused, resp);
  if (resp != AHB_OKAY)
    fail($sformatf("write %08h to %03h answered ERROR", value, address));
endtask

task automatic ahb_read(input logic [31:0] address, output logic [31:0] value);
  int resp;
  ahb_transfer(1'b0, address, '0, value, resp);
  if (resp != AHB_OKAY)
    fail($sformatf("read of %03h answered ERROR", address));
endtask

// Poll STATUS until the core is out of reset and the toggles agree
task automatic ahb_wait_ready(input int limit);
  logic [31:0] status;
  int polls;
  polls = 0;
  forever begin
    ahb_read(32'h004, status);
    if (status[0] === 1'b0 && status[2] === 1'b0)
      break;
    polls++;
    if (polls > limit)
      fail($sformatf("STATUS stays %08h after %0d polls", status, polls));
  end
endtask
