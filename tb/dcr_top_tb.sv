// Resampler top-level testbench
`timescale 1ns/1ps

module dcr_top_tb;

  localparam int MAX_LINES = 256;
  localparam int MAX_WRITES = 1024;
  localparam int TAPS = 8;
  localparam real AHB_PERIOD_NS = 4.0;
  localparam real AHB_RESET_NS = 6 * AHB_PERIOD_NS;
  localparam real CORE_RESET_AHB_NS = 4 * AHB_PERIOD_NS;
  localparam real AHB_FIRST_EDGE_NS = 0.3 + AHB_PERIOD_NS / 2;
  localparam int RANDOM_RESETS = 6;
  localparam real RESET_SKEW_NS = 1.1;
  localparam int RESET_SETTLE = 8;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int LINE_LIMIT = 562;
  localparam int SENSOR_HALF_CYCLES = 1125;
  localparam int STEADY_LINE = 2;
  localparam int DELAY_LINES = 4;
  localparam int DELAY_GROWTH_LIMIT = 40;
  localparam int MBIST_LIMIT = 30000;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int QUEUE_DEPTH = 8;
  localparam int COMMIT_LEAD = 47;
  localparam int COMMIT_MARGIN = 24;
  localparam int MID_LINE = 256;
  localparam int DRAIN_HOLD = 800;
  localparam int BIST_CUT = 1200;
  localparam int FLOOD_CYCLES = 500;
  localparam int END_HOLD_WORD = 496;
  localparam int END_HOLD_CYCLES = 200;
  localparam int EARLY_OFFSET = -5;
  localparam int RANDOM_GAP_PERCENT = 12;
  localparam int PIN_HOLDS = 6;
  localparam int FLOOD_RESET_LEAD = 60;
  localparam int FLOOD_RESET_TAIL = 200;
  localparam int STALL_LINE = 3;
  localparam int DECIDE_SETTLE = 100;

  // Register offsets
  localparam logic [31:0] REG_ID          = 32'h000;
  localparam logic [31:0] REG_STATUS      = 32'h004;
  localparam logic [31:0] REG_KDATA0      = 32'h010;
  localparam logic [31:0] REG_BIST_FAIL0  = 32'h020;
  localparam logic [31:0] REG_BIST_FAIL1  = 32'h024;
  localparam logic [31:0] REG_BIST_FAIL2  = 32'h028;
  localparam logic [31:0] REG_CTRL        = 32'h040;
  localparam logic [31:0] REG_CORE_STATUS = 32'h044;
  localparam logic [31:0] REG_NOMINAL     = 32'h048;
  localparam logic [31:0] REG_OUT_PITCH   = 32'h04C;
  localparam logic [31:0] REG_PHASE_SCALE = 32'h050;
  localparam logic [31:0] REG_SHIFTS      = 32'h054;
  localparam logic [31:0] REG_TH0         = 32'h058;
  localparam logic [31:0] REG_TH1         = 32'h05C;
  localparam logic [31:0] REG_TH2         = 32'h060;
  localparam logic [31:0] REG_KCOMMIT     = 32'h064;
  localparam logic [31:0] REG_DROP_COUNT  = 32'h068;
  localparam logic [31:0] REG_MOT_DROP    = 32'h06C;
  localparam logic [31:0] REG_LINE_COUNT  = 32'h070;
  localparam logic [31:0] REG_OUT_COUNT   = 32'h074;
  localparam logic [31:0] REG_SYNC_ERR    = 32'h078;

  localparam logic [31:0] NOMINAL_RESET = 32'h0000_0100;
  localparam string CASE_FILES [3] = '{"meta.hex", "setup.hex", "expect.hex"};
  localparam string IMAGE_FILES [2] = '{"pixels.hex", "motion.hex"};
  localparam logic [31:0] END_OF_WRITES = 32'hFFFF_FFFF;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORT} resp_t;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;
  real core_period_ns = 0.889;
  real core_reset_ns;
  real ahb_reset_ns = AHB_RESET_NS;
  int  ahb_reset_periods = 6;
  logic ahb_pause = 1'b0;

  // Pixel links
  logic [7:0]   pxi_valid;
  logic [7:0]   pxi_ready;
  logic [7:0]   pxi_sol;
  logic [255:0] pxi_data;
  logic [7:0]   pxo_valid;
  logic [7:0]   pxo_ready;
  logic [7:0]   pxo_sol;
  logic [255:0] pxo_data;

  // Motion words
  logic         mot_valid;
  logic [63:0]  mot_data;
  logic         source_valid;
  logic [63:0]  source_data;
  logic         inject_valid = 1'b0;
  logic [63:0]  inject_data = '0;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = 3'b000;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Test pins
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  // Traffic control
  logic traffic_restart = 1'b1;
  logic traffic_run = 1'b0;
  int   line_period = 0;
  int   line_half_cycles = 0;
  logic late_words = 1'b0;
  logic framing = 1'b0;
  int   sync_errors = 0;
  int   ready_percent = 100;
  int   burst_cycles = 0;
  logic alternate_ready = 1'b0;
  logic random_ready = 1'b0;
  int   gap_percent = 0;
  int   hold_word = END_HOLD_WORD;
  int   hold_cycles = END_HOLD_CYCLES;
  logic line_rule = 1'b0;
  logic monitor_failed;
  logic lockstep = 1'b0;
  logic watch_registers = 1'b0;
  int   hold_link = -1;
  int   hold_line = 0;
  logic flood = 1'b0;
  logic [7:0] withdraw = 8'h00;
  int   flood_words = 0;
  logic stall = 1'b0;
  logic dense = 1'b0;
  logic lead = 1'b0;
  logic motion_hold = 1'b0;
  logic [7:0] pause_links = 8'h00;
  int   pause_line = 0;
  int   pause_word = 0;
  logic two_versions = 1'b0;
  logic output_quiet = 1'b0;
  string quiet_reason = "";

  int lines_started;
  int lines_sent;
  int out_started;
  int out_done;
  int out_transfers;
  logic sink_failed;

  // Bench state
  string test_name = "";
  string case_name = "";
  string case_folder = "";
  int cycle = 0;
  int cycle_limit = 100000;
  logic finished = 1'b0;
  logic ahb_active = 1'b0;
  logic ahb_was_active = 1'b0;
  logic ahb_monitor = 1'b0;
  logic drive_in_reset = 1'b0;
  int ahb_quiet = 0;
  int data_phase_cycles = 0;
  realtime release_ns = 0.0;
  realtime address_ns = 0.0;
  int address_cycle = 0;
  int sent_seen = 0;
  int started_seen = 0;
  int input_done_cycle = 0;
  int start_latency = 0;
  int out_reported = 0;
  int traffic_cycle = 0;

  logic [31:0] meta [0:7];
  logic [63:0] setup_writes [0:MAX_WRITES-1];
  logic [63:0] rewrite_writes [0:MAX_WRITES-1];

  assign ahb_hready = ahb_hreadyout;

  logic [63:0]  inject_queue [$];

  // Merge the case words with words sent by the test itself
  assign mot_valid = source_valid | inject_valid;
  assign mot_data = inject_valid ? inject_data : source_data;

  // Send the queued test words, one a cycle
  // The words are driven from this clocked process and never from the task that queues them.
  // Under Verilator --timing, nonblocking writes made by a task that waits on the clock did not
  // wake the merge above, so mot_data kept the last case word while mot_valid rose.
  always @(posedge core_clk) begin
    if (inject_queue.size() > 0) begin
      inject_valid <= 1'b1;
      inject_data <= inject_queue.pop_front();
    end else begin
      inject_valid <= 1'b0;
    end
  end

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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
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

  dcr_pixel_source u_source (
    .core_clk      (core_clk),
    .restart       (traffic_restart),
    .run           (traffic_run),
    .line_period   (line_period),
    .line_half_cycles (line_half_cycles),
    .late_words    (late_words),
    .gap_percent   (gap_percent),
    .framing       (framing),
    .flood         (flood),
    .withdraw      (withdraw),
    .pause_links   (pause_links),
    .pause_line    (pause_line),
    .pause_word    (pause_word),
    .pxi_ready     (pxi_ready),
    .pxi_valid     (pxi_valid),
    .pxi_sol       (pxi_sol),
    .pxi_data      (pxi_data),
    .lines_started (lines_started),
    .lines_sent    (lines_sent)
  );

  dcr_pixel_sink u_sink (
    .core_clk      (core_clk),
    .restart       (traffic_restart),
    .ready_percent (ready_percent),
    .burst_cycles  (burst_cycles),
    .alternate_ready (alternate_ready),
    .random_ready  (random_ready),
    .hold_link     (hold_link),
    .hold_line     (hold_line),
    .hold_word     (hold_word),
    .hold_cycles   (hold_cycles),
    .stall         (stall),
    .two_versions  (two_versions),
    .pxo_valid     (pxo_valid),
    .pxo_sol       (pxo_sol),
    .pxo_data      (pxo_data),
    .pxo_ready     (pxo_ready),
    .lines_started (out_started),
    .lines_done    (out_done),
    .transfers     (out_transfers),
    .failed        (sink_failed)
  );

  dcr_link_monitor u_monitor (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .line_rule     (line_rule),
    .pxi_valid     (pxi_valid),
    .pxi_sol       (pxi_sol),
    .pxi_ready     (pxi_ready),
    .pxo_valid     (pxo_valid),
    .pxo_sol       (pxo_sol),
    .pxo_data      (pxo_data),
    .pxo_ready     (pxo_ready),
    .failed        (monitor_failed)
  );

  dcr_motion_source u_motion (
    .core_clk      (core_clk),
    .restart       (traffic_restart),
    .run           (traffic_run),
    .dense         (dense),
    .lead          (lead),
    .hold          (motion_hold),
    .lines_started (lines_started),
    .lines_sent    (lines_sent),
    .mot_valid     (source_valid),
    .mot_data      (source_data)
  );

  // Generate the core clock
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_reset_ns = 32 * period_ps / 1000.0;
    if (core_reset_ns < CORE_RESET_AHB_NS)
      core_reset_ns = CORE_RESET_AHB_NS;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Generate the AHB clock with an offset to the core clock
  initial begin
    #0.3;
    forever begin
      #(AHB_PERIOD_NS / 2);
      ahb_clk = 1'b1;
      #(AHB_PERIOD_NS / 2);
      ahb_clk = 1'b0;

      // Hold the clock low while the bench asks, which is allowed with no access outstanding
      if (ahb_pause)
        wait (!ahb_pause);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Stop on a hang
  always @(posedge core_clk)
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: %0d core cycles", cycle));

  // Stop on a data fault
  always @(posedge core_clk)
    if (sink_failed)
      fail(u_sink.reason);

  // Stop on a pin rule fault
  always @(posedge core_clk)
    if (monitor_failed)
      fail(u_monitor.reason);

  // Stop on an output line offered before the new swath has any input line
  always @(posedge core_clk)
    if (output_quiet && pxo_valid !== 8'h00)
      fail($sformatf("pxo_valid %02h %s, before any input line of the new swath", pxo_valid, quiet_reason));

  // Report output lines as every slice completes them
  always @(posedge core_clk) begin
    out_reported <= out_done;
    if (out_done > out_reported && !traffic_restart)
      note($sformatf("output line %0d complete on every slice", out_done - 1));
  end

  // Measure from the last input line written to the next output line start
  always @(posedge core_clk) begin
    sent_seen <= lines_sent;
    started_seen <= out_started;
    if (lines_sent != sent_seen)
      input_done_cycle <= cycle;
    if (out_started != started_seen)
      start_latency <= cycle - input_done_cycle;
  end

  // Count the stray words taken during a flood
  always @(posedge core_clk)
    if (flood || pxi_valid != 8'h00)
      flood_words <= flood_words + $countones(pxi_valid & pxi_ready);

  // Check that the slices run in step
  // With the inputs in step and one pxo_ready for every link, the eight slices see the same
  // sequence, so their pxi_ready and pxo_valid must agree in every cycle.
  always @(posedge core_clk)
    if (lockstep && (pxi_ready != 8'h00 && pxi_ready != 8'hFF || pxo_valid != 8'h00 && pxo_valid != 8'hFF))
      fail($sformatf("slices out of step: pxi_ready %02h pxo_valid %02h", pxi_ready, pxo_valid));

  // Check the idle AHB response
  always @(negedge ahb_clk) begin
    ahb_was_active <= ahb_active;
    if (ahb_quiet > 0)
      ahb_quiet <= ahb_quiet - 1;
    else if (ahb_monitor && !ahb_active && !ahb_was_active && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("idle AHB bus answers hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // Check that ahb_hreadyout stays high through the bridge reset
  // The rule holds from the first ahb_clk edge that samples ahb_rst_n low until the pin rises.
  // It is checked at every falling edge and at every change of ahb_hreadyout in between.
  int reset_edges = 0;
  string reset_context = "";

  always @(posedge ahb_clk)
    reset_edges <= ahb_rst_n ? 0 : reset_edges + 1;

  always @(negedge ahb_clk)
    check_reset_ready();

  always @(ahb_hreadyout)
    check_reset_ready();

  task automatic check_reset_ready();
    if (!ahb_rst_n && reset_edges > 0 && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b after AHB edge %0d of the bridge reset%s", ahb_hreadyout, reset_edges,
                     reset_context == "" ? "" : {", ", reset_context}));
  endtask

  task automatic fail(input string text);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d)", text, cycle);
      $finish;
    end
  endtask

  // Print progress, and nothing once a fault has ended the run
  task automatic note(input string text);
    if (!finished)
      $display("[%0d] %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One AHB transfer, aborted when ahb_rst_n falls
  // Drive and sample on the falling edge, so that the bench never races the bridge on the rising edge.
  // The transfer is coded once in the process below and not in the task, because Verilator
  // inlines a task at every call, and nearly two hundred register accesses made the bench take
  // tens of minutes to compile.
  logic        bus_write;
  logic [31:0] bus_address;
  logic [31:0] bus_wdata;
  logic [2:0]  bus_size;
  logic [31:0] bus_rdata;
  resp_t       bus_resp;
  int          bus_requests = 0;
  int          bus_answers = 0;

  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output resp_t resp);
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_requests++;
    wait (bus_answers == bus_requests);
    rdata = bus_rdata;
    resp = bus_resp;
  endtask

  initial begin
    int waits;
    logic error_seen;
    forever begin
      wait (bus_requests != bus_answers);
      ahb_active = 1'b1;
      bus_rdata = '0;
      bus_resp = RESP_ABORT;

      // Drive the address phase
      @(negedge ahb_clk);
      if (ahb_rst_n || drive_in_reset) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = bus_address;
        ahb_hwrite = bus_write;
        ahb_hsize = bus_size;
      end
      waits = 0;
      while ((ahb_rst_n || drive_in_reset) && !ahb_hreadyout) begin
        @(negedge ahb_clk);
        waits++;
        if (waits > 200)
          fail($sformatf("AHB address phase at %03h never taken", bus_address));
      end

      // Follow the data phase
      if (ahb_rst_n || drive_in_reset) begin
        address_ns = $realtime + AHB_PERIOD_NS / 2;
        address_cycle = cycle;
        waits = 0;
        error_seen = 1'b0;
        forever begin
          @(negedge ahb_clk);
          if (waits == 0) begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = bus_wdata;
          end
          waits++;
          if (!ahb_rst_n && !drive_in_reset)
            break;
          if (error_seen) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
              fail($sformatf("ERROR response at %03h: second cycle hreadyout %b hresp %b", bus_address, ahb_hreadyout, ahb_hresp));
            bus_resp = RESP_ERROR;
            break;
          end
          if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
            error_seen = 1'b1;
          end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
            fail($sformatf("ERROR response at %03h without its first cycle", bus_address));
          end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
            bus_resp = RESP_OKAY;
            bus_rdata = ahb_hrdata;
            break;
          end else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
            fail($sformatf("AHB response at %03h: hreadyout %b hresp %b", bus_address, ahb_hreadyout, ahb_hresp));
          end
          if (waits > 400)
            fail($sformatf("AHB data phase at %03h never completes", bus_address));
        end
        data_phase_cycles = waits;
      end

      // Leave the bus idle
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_active = 1'b0;
      bus_answers++;
    end
  end

  function automatic string resp_text(input resp_t resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "aborted by ahb_rst_n";
    endcase
  endfunction

  task automatic write_reg(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    resp_t resp;
    ahb_access(1'b1, address, value, 3'b010, unused, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write %08h to %03h answered %s", value, address, resp_text(resp)));
  endtask

  task automatic read_reg(input logic [31:0] address, output logic [31:0] value);
    resp_t resp;
    ahb_access(1'b0, address, '0, 3'b010, value, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %03h answered %s", address, resp_text(resp)));
  endtask

  task automatic expect_reg(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h", name, data & mask, value & mask));
  endtask

  task automatic expect_error(input logic write, input logic [31:0] address, input logic [2:0] size, input string name);
    logic [31:0] data;
    resp_t resp;
    ahb_access(write, address, 32'h0000_0001, size, data, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("%s answered %s, expected ERROR", name, resp_text(resp)));
  endtask

  // Read until the masked value matches
  task automatic poll_reg(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit, input string name);
    logic [31:0] data;
    int start;
    start = cycle;
    forever begin
      read_reg(address, data);
      if ((data & mask) === (value & mask))
        break;
      if (cycle - start > limit)
        fail($sformatf("%s stays %08h after %0d cycles, waiting for %08h", name, data & mask, cycle - start, value & mask));
    end
  endtask

  // Wait until the bridge and the core are out of reset and idle
  task automatic wait_bridge_ready();
    repeat (4) @(posedge ahb_clk);
    poll_reg(REG_STATUS, 32'h5, 32'h0, 4000, "STATUS core_in_reset/core_busy");
  endtask

  task automatic wait_core_idle();
    poll_reg(REG_CORE_STATUS, 32'h13, 32'h0, 20000, "CORE_STATUS swath_pending/bist_busy/kernel_write_pending");
  endtask

  // Hold each requested reset low for its own minimum
  task automatic pulse_resets(input logic core, input logic bridge);
    if (bridge) begin
      ahb_rst_n = 1'b0;
      ahb_quiet = 6;
    end
    if (core)
      core_rst_n = 1'b0;
    fork
      begin
        if (bridge) begin
          #(ahb_reset_ns);
          ahb_rst_n = 1'b1;
          release_ns = $realtime;
        end
      end
      begin
        if (core) begin
          #(core_reset_ns);
          core_rst_n = 1'b1;
          release_ns = $realtime;
        end
      end
    join
  endtask

  // Start both domains from reset
  task automatic power_on();
    ahb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    if (test_name == "resets") begin

      // Release each reset after its own minimum length
      fork
        begin
          #(ahb_reset_ns);
          ahb_rst_n = 1'b1;
        end
        begin
          #(core_reset_ns);
          core_rst_n = 1'b1;
        end
      join
      note($sformatf("resets released after their minimum lengths, %0.3f ns and %0.3f ns", ahb_reset_ns, core_reset_ns));
    end else begin
      repeat (48) @(posedge core_clk);
      #0.2;
      ahb_rst_n = 1'b1;
      core_rst_n = 1'b1;
      note("resets released");
    end
    ahb_monitor = 1'b1;
    wait_bridge_ready();
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4443_5200 + TAPS, "ID");
    wait_core_idle();
    note("bridge and core ready");
  endtask

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string parent_folder(input string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == "/")
        return path.substr(0, i - 1);
    return ".";
  endfunction

  // Load the files of one case
  // A case without pixels.hex shares the pixel lines and motion words of the folder above it.
  task automatic load_case(input string name);
    string missing;
    string image_folder;
    case_folder = {"tests/cases/", name};
    image_folder = case_folder;
    if (!file_exists({case_folder, "/", IMAGE_FILES[0]}))
      image_folder = parent_folder(case_folder);
    missing = "";
    foreach (CASE_FILES[i])
      if (!file_exists({case_folder, "/", CASE_FILES[i]}))
        missing = {missing, " ", CASE_FILES[i]};
    foreach (IMAGE_FILES[i])
      if (!file_exists({image_folder, "/", IMAGE_FILES[i]}))
        missing = {missing, " ", IMAGE_FILES[i]};
    if (missing != "") begin
      fail($sformatf("case %s lacks%s", case_folder, missing));
      return;
    end
    $readmemh({case_folder, "/meta.hex"}, meta);
    for (int i = 0; i < MAX_WRITES; i++) begin
      setup_writes[i] = {END_OF_WRITES, 32'h0};
      rewrite_writes[i] = {END_OF_WRITES, 32'h0};
    end
    $readmemh({case_folder, "/setup.hex"}, setup_writes);
    if (meta[5] != 32'hFFFF_FFFF) begin
      if (!file_exists({case_folder, "/rewrite.hex"})) begin
        fail($sformatf("case %s lacks rewrite.hex", case_folder));
        return;
      end
      $readmemh({case_folder, "/rewrite.hex"}, rewrite_writes);
    end
    if (meta[0] > MAX_LINES || meta[1] > MAX_LINES || meta[1] < 1) begin
      fail($sformatf("case %s: %0d input and %0d output lines do not fit the bench", name, meta[0], meta[1]));
      return;
    end
    u_source.load(image_folder, meta[0]);
    u_sink.load(case_folder, meta[1]);
    u_motion.load(image_folder, meta[0]);
    note($sformatf("case %s: %0d input lines, %0d output lines, %0d motion words", name, meta[0], meta[1], u_motion.word_total));
  endtask

  // Apply the AHB writes of setup.hex or rewrite.hex
  task automatic apply_writes(input logic rewrite);
    logic [63:0] entry;
    string kind;
    int count;
    kind = rewrite ? "rewrite" : "setup";
    count = 0;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = rewrite ? rewrite_writes[i] : setup_writes[i];
      if (entry[63:32] == END_OF_WRITES)
        break;
      write_reg(entry[63:32], entry[31:0]);
      count++;
    end
    note($sformatf("%0d %s writes done", count, kind));
  endtask

  task automatic start_traffic();
    output_quiet = 1'b0;
    traffic_run = 1'b0;
    traffic_restart = 1'b1;
    wait_cycles(3);
    traffic_restart = 1'b0;
    traffic_run = 1'b1;
    traffic_cycle = u_sink.cycle;
    note("traffic started");
  endtask

  task automatic stop_traffic();
    traffic_run = 1'b0;
    traffic_restart = 1'b1;
    wait_cycles(3);
    traffic_restart = 1'b0;
  endtask

  // Wait for output lines, failing when the links fall silent
  task automatic wait_output(input int lines);
    int last;
    int quiet;
    last = out_transfers;
    quiet = 0;
    while (out_done < lines) begin
      @(posedge core_clk);
      if (out_transfers != last) begin
        last = out_transfers;
        quiet = 0;
      end else begin
        quiet++;
        if (quiet > PROGRESS_LIMIT)
          fail($sformatf("output line %0d missing: no output transfer for %0d cycles (%0d input lines sent)", out_done, quiet, lines_sent));
      end
    end
  endtask

  task automatic wait_started(input int lines);
    int start;
    start = cycle;
    while (out_started < lines) begin
      @(posedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail($sformatf("output line %0d never starts", lines - 1));
    end
  endtask

  // Check the counters of a completed swath
  task automatic check_counters();
    expect_reg(REG_DROP_COUNT, 32'hFFFF, meta[2], "DROP_COUNT");
    expect_reg(REG_LINE_COUNT, 32'hFFFF, meta[3], "LINE_COUNT");
    expect_reg(REG_OUT_COUNT, 32'hFFFF, meta[4], "OUT_COUNT");
    expect_reg(REG_MOT_DROP, 32'hFFFF, meta[6], "MOT_DROP");
    expect_reg(REG_SYNC_ERR, 32'hFFFF, sync_errors, "SYNC_ERR");
    expect_reg(REG_CORE_STATUS, 32'hC, 32'h0, "CORE_STATUS mot_overflow/wait_motion");
    note($sformatf("counters match: DROP_COUNT %0d LINE_COUNT %0d OUT_COUNT %0d MOT_DROP %0d", meta[2], meta[3], meta[4], meta[6]));
  endtask

  // Build a motion word with both encoders at one position
  function automatic logic [63:0] motion_word(input logic [19:0] position, input logic mark);
    return {mark, 7'h0, 16'h0, position, position};
  endfunction

  // Send stray words, then marks first_mark onwards of a line pitch of 400 counts
  task automatic send_motion(input logic [19:0] start, input int strays, input int first_mark, input int marks);
    int words;
    for (int i = 0; i < strays; i++)
      inject_queue.push_back(motion_word(start - 20'd40 + 20'(i), 1'b0));
    for (int i = first_mark; i < first_mark + marks; i++)
      inject_queue.push_back(motion_word(start + 20'(400 * i), 1'b1));
    words = 0;
    while (inject_queue.size() > 0 || inject_valid) begin
      @(posedge core_clk);
      if (inject_valid && mot_data !== inject_data)
        fail($sformatf("bench: injected motion word %016h reads %016h at the pins", inject_data, mot_data));
      if (inject_valid && mot_data === inject_data)
        words++;
    end
    if (words != strays + marks)
      fail($sformatf("bench: %0d of %0d injected motion words seen at the pins", words, strays + marks));
    note($sformatf("%0d motion words sent to the pins", words));
  endtask

  // Send stray words, a start mark and a number of closing marks
  task automatic send_motion_lines(input logic [19:0] start, input int strays, input int marks);
    send_motion(start, strays, 0, marks + 1);
  endtask

  // Start a swath and wait until it runs
  task automatic start_swath();
    write_reg(REG_CTRL, 32'h1);
    note("swath start written");
    poll_reg(REG_CORE_STATUS, 32'h1, 32'h0, 20000, "CORE_STATUS swath_pending");
  endtask

  // Return the line that links 1 to 7 have all reached, or -1
  function automatic int lines_on_idle_links();
    for (int p = 2; p < 8; p++)
      if (u_source.line[p] != u_source.line[1])
        return -1;
    return u_source.line[1];
  endfunction

  // Start a swath while link 0 alone is in the middle of a line
  // Only lines 0 and 1 are offered and no motion is sent, so links 1 to 7 end idle after line 1
  // and the partly written line in slice 0 is all that holds the swath start back.
  task automatic swath_start_mid_line();
    int start;
    u_source.load(case_folder, 2);
    motion_hold = 1'b1;
    pause_links = 8'h01;
    pause_line = 1;
    pause_word = MID_LINE;
    start_traffic();
    start = cycle;
    while (u_source.line[0] != 1 || u_source.word[0] != MID_LINE || lines_on_idle_links() != 2) begin
      @(posedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail("links never reach the mid-line hold");
    end
    note($sformatf("link 0 held at transfer %0d of input line 1, links 1 to 7 idle after line 1", MID_LINE));

    // Check that the drain waits for the partial line
    write_reg(REG_CTRL, 32'h1);
    wait_cycles(DRAIN_HOLD);
    expect_reg(REG_CORE_STATUS, 32'h1, 32'h1, "CORE_STATUS swath_pending while link 0 is in mid-line");
    if (pxi_ready !== 8'h01)
      fail($sformatf("pxi_ready %02h while the swath start waits for link 0, expected 01", pxi_ready));
    note($sformatf("swath start held %0d cycles by the partial line on link 0", DRAIN_HOLD));

    // Finish the line and let the swath start complete
    pause_links = 8'h00;
    poll_reg(REG_CORE_STATUS, 32'h1, 32'h0, 4000, "CORE_STATUS swath_pending after link 0 finished its line");
    if (u_source.line[0] != 2)
      fail($sformatf("swath start completed with link 0 at transfer %0d of line %0d", u_source.word[0], u_source.line[0]));
    expect_reg(REG_LINE_COUNT, 32'hFFFF, 32'h0, "LINE_COUNT after the mid-line swath start");
    expect_reg(REG_SYNC_ERR, 32'hFFFF, 32'h0, "SYNC_ERR after the mid-line swath start");
    stop_traffic();
    motion_hold = 1'b0;
    note("swath start completed after link 0 finished input line 1");
  endtask

  // Return 1 when every link is at the start of a line, with at most its first transfer taken
  // A slice that keeps the pin rule leaves the first transfer at the pin, the current slice
  // takes it into its port register, and the test holds either way.
  function automatic logic links_at_line_start(input int number);
    for (int p = 0; p < 8; p++)
      if (u_source.line[p] != number || u_source.word[p] > 1)
        return 1'b0;
    return 1'b1;
  endfunction

  // Start a swath while the written lines wait for motion and line 2 waits in the port
  task automatic swath_start_held_line();
    int start;
    load_case(case_name);
    apply_writes(1'b0);
    wait_core_idle();
    cycle_limit = cycle + 40000;

    // Offer lines 0 to 2 with the motion held
    u_source.load(case_folder, 3);
    motion_hold = 1'b1;
    start_traffic();
    start = cycle;
    while (lines_sent != 2 || !links_at_line_start(2)) begin
      @(posedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail("bench: the links never hold input line 2 at its start");
    end

    // Check that line 2 is held by the bank interlock
    wait_cycles(200);
    if (!links_at_line_start(2) || pxi_ready !== 8'h00)
      fail($sformatf("input line 2 not held at its start: pxi_ready %02h, link 0 at transfer %0d of line %0d",
                     pxi_ready, u_source.word[0], u_source.line[0]));
    expect_reg(REG_CORE_STATUS, 32'h9, 32'h8, "CORE_STATUS swath_pending/wait_motion before the swath start");
    expect_reg(REG_LINE_COUNT, 32'hFFFF, 32'h0, "LINE_COUNT before the swath start");
    note($sformatf("input lines 0 and 1 written without motion, every link holds line 2 at its start (link 0 after %0d transfers)", u_source.word[0]));

    // Withdraw line 2 where none of it was taken, then write the swath start and let the drain settle
    // A slice that keeps the pin rule has taken nothing of line 2 and may finish the swath start
    // at once. Line 2 must then not arrive as line 0 of the new swath. A link that has taken the
    // first transfer is in the middle of the line and must go on offering it.
    for (int p = 0; p < 8; p++)
      withdraw[p] = u_source.word[p] == 0;
    write_reg(REG_CTRL, 32'h1);
    note("swath start written");
    wait_cycles(DRAIN_HOLD);
    note($sformatf("%0d cycles after the swath start: pxi_ready %02h, link 0 at transfer %0d of line %0d",
                   DRAIN_HOLD, pxi_ready, u_source.word[0], u_source.line[0]));

    // Release the case words up to the mark that closes line 1
    motion_hold = 1'b0;
    start = cycle;
    while (u_motion.segment < 2) begin
      @(negedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail("bench: the records of input lines 0 and 1 are never sent");
    end
    motion_hold = 1'b1;
    note("records of input lines 0 and 1 sent");
    poll_reg(REG_CORE_STATUS, 32'h1, 32'h0, 4000, "CORE_STATUS swath_pending after the records of input lines 0 and 1");
    note("swath start completed");

    // Check the counters the swath start cleared
    // A design that drops the held transfer sees the rest of line 2 as framing errors, so
    // SYNC_ERR is left to the clean swath below.
    stop_traffic();
    withdraw = 8'h00;
    motion_hold = 1'b0;
    expect_reg(REG_LINE_COUNT, 32'hFFFF, 32'h0, "LINE_COUNT after the swath start");
    expect_reg(REG_OUT_COUNT, 32'hFFFF, 32'h0, "OUT_COUNT after the swath start");
    expect_reg(REG_DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT after the swath start");
    expect_reg(REG_MOT_DROP, 32'hFFFF, 32'h0, "MOT_DROP after the swath start");
    expect_reg(REG_CORE_STATUS, 32'h1F, 32'h0, "CORE_STATUS after the swath start");

    // Start a clean swath, because records that arrive after the clear open a new swath
    start_swath();
    expect_reg(REG_SYNC_ERR, 32'hFFFF, 32'h0, "SYNC_ERR after the second swath start");
  endtask

  // Hold the motion words back until the first pixel lines wait for them
  // With no slot done, the bank interlock lets lines 0 and 1 in, so line 2 must not complete
  // while the motion is held. Its first transfer can still be taken into a port register.
  task automatic check_wait_motion();
    int start;
    start = cycle;
    while (lines_sent < 1) begin
      @(posedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail("input line 0 never completes while the motion is held");
    end
    poll_reg(REG_CORE_STATUS, 32'h8, 32'h8, 2000, "CORE_STATUS wait_motion with line 0 written and no motion");
    note($sformatf("wait_motion set %0d cycles after the traffic started", cycle - start));
    wait_cycles(1200);
    if (lines_sent != 2)
      fail($sformatf("%0d input lines complete with no slot done, expected 2", lines_sent));
    note($sformatf("input lines 0 and 1 complete, link 0 has taken %0d transfers of line 2", u_source.word[0]));
    expect_reg(REG_CORE_STATUS, 32'h8, 32'h8, "CORE_STATUS wait_motion while the motion is held");
    expect_reg(REG_LINE_COUNT, 32'hFFFF, 32'h0, "LINE_COUNT while the motion is held");
    motion_hold = 1'b0;
    note("motion released");
  endtask

  // Flood every input link with stray words until SYNC_ERR stops at 0xFFFF
  task automatic flood_framing_errors();
    int expected;

    // Check the sum of eight links erring in the same cycles
    flood_words = 0;
    flood = 1'b1;
    wait_cycles(FLOOD_CYCLES);
    flood = 1'b0;
    wait_cycles(32);
    expected = sync_errors + flood_words;
    expect_reg(REG_SYNC_ERR, 32'hFFFF, expected, "SYNC_ERR after stray words on all eight links");
    note($sformatf("%0d stray words in %0d cycles counted, SYNC_ERR %0d", flood_words, FLOOD_CYCLES, expected));

    // Run the counter into its limit
    flood = 1'b1;
    while (sync_errors + flood_words < 32'h1_0000 + 8 * FLOOD_CYCLES)
      @(posedge core_clk);
    flood = 1'b0;
    wait_cycles(32);
    expect_reg(REG_SYNC_ERR, 32'hFFFF, 32'hFFFF, "SYNC_ERR after more than 65,535 framing errors");
    start_swath();
    expect_reg(REG_SYNC_ERR, 32'hFFFF, 32'h0, "SYNC_ERR after the swath start");
    note($sformatf("SYNC_ERR held 0xFFFF after %0d framing errors and cleared at the swath start", sync_errors + flood_words));
  endtask

  // Overrun the motion record queue with no pixel lines
  // Each step is read back on its own, so that a wrong count in one step cannot make up for
  // a wrong count in another.
  task automatic overflow_motion_queue();
    int marks;
    marks = QUEUE_DEPTH + 3;
    start_swath();
    note("sending 2 stray words with no pixel lines");
    send_motion(20'h4_0000, 2, 0, 0);
    wait_cycles(16);
    expect_reg(REG_MOT_DROP, 32'hFFFF, 2, "MOT_DROP after 2 stray words");
    expect_reg(REG_CORE_STATUS, 32'h4, 32'h0, "CORE_STATUS mot_overflow after 2 stray words");

    // Fill the queue exactly
    note($sformatf("sending a start mark and %0d closing marks", QUEUE_DEPTH));
    send_motion(20'h4_0000, 0, 0, QUEUE_DEPTH + 1);
    wait_cycles(16);
    expect_reg(REG_MOT_DROP, 32'hFFFF, 2, "MOT_DROP with the record queue full");
    expect_reg(REG_CORE_STATUS, 32'h4, 32'h0, "CORE_STATUS mot_overflow with the record queue full");

    // Overrun it
    note($sformatf("sending %0d more closing marks", marks - QUEUE_DEPTH));
    send_motion(20'h4_0000, 0, QUEUE_DEPTH + 1, marks - QUEUE_DEPTH);
    wait_cycles(16);
    expect_reg(REG_MOT_DROP, 32'hFFFF, 2 + marks - QUEUE_DEPTH, "MOT_DROP after the queue overflow");
    expect_reg(REG_CORE_STATUS, 32'hC, 32'h4, "CORE_STATUS mot_overflow/wait_motion after the queue overflow");
    expect_reg(REG_LINE_COUNT, 32'hFFFF, 32'h0, "LINE_COUNT after the queue overflow");

    // Clear the overflow with a swath start
    start_swath();
    expect_reg(REG_CORE_STATUS, 32'h4, 32'h0, "CORE_STATUS mot_overflow after the swath start");
    expect_reg(REG_MOT_DROP, 32'hFFFF, 32'h0, "MOT_DROP after the swath start");
    note("queue overflow counted and cleared");
  endtask

  // Apply rewrite.hex up to its KCOMMIT, and the KCOMMIT alone
  task automatic apply_writes_until_commit();
    logic [63:0] entry;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = rewrite_writes[i];
      if (entry[63:32] == END_OF_WRITES || entry[43:32] == REG_KCOMMIT[11:0])
        break;
      write_reg(entry[63:32], entry[31:0]);
    end
  endtask

  task automatic commit_rewrite();
    logic [63:0] entry;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = rewrite_writes[i];
      if (entry[63:32] == END_OF_WRITES)
        break;
      if (entry[43:32] == REG_KCOMMIT[11:0])
        write_reg(entry[63:32], entry[31:0]);
    end
  endtask

  // Commit the rewrite just before the next output line starts
  // Zone 0 of a line can only be loaded after its input line is written and paired with its
  // motion record, so the commit is timed from that write, using the start latency of the
  // line before. Its address phase must still lead the output line by one AHB cycle, the
  // request synchronizer and the read pipeline, which proves that the core held the commit
  // before the line was issued.
  task automatic commit_before_line_start();
    int delay;
    int lead;
    delay = start_latency - COMMIT_LEAD;
    if (delay < 0)
      delay = 0;
    wait (lines_sent != sent_seen);
    wait_cycles(delay);
    note($sformatf("input line %0d written %0d cycles ago, committing the rewrite", lines_sent - 1, delay));
    commit_rewrite();
    if (out_started != meta[5] + 1)
      fail("bench: the output line after the rewrite point started before the KCOMMIT completed");
    wait_started(meta[5] + 2);
    lead = u_sink.start_cycle[meta[5] + 1] - address_cycle;
    note($sformatf("KCOMMIT address phase %0d cycles before output line %0d started", lead, meta[5] + 1));
    if (lead < COMMIT_MARGIN)
      fail($sformatf("bench: KCOMMIT address phase only %0d cycles before the output line", lead));
  endtask

  // Commit the staged kernel again while the first commit still waits for its table write
  task automatic check_delayed_commit();
    logic [63:0] entry;
    logic [31:0] index;
    int waited;
    index = '0;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = rewrite_writes[i];
      if (entry[63:32] == END_OF_WRITES)
        break;
      if (entry[43:32] == REG_KCOMMIT[11:0])
        index = entry[31:0];
    end
    expect_reg(REG_CORE_STATUS, 32'h10, 32'h10, "CORE_STATUS kernel_write_pending while a yielding line runs");
    write_reg(REG_KCOMMIT, index);
    waited = data_phase_cycles;
    note($sformatf("second KCOMMIT acknowledged after %0d AHB cycles", waited));
    if (waited < 20)
      fail($sformatf("second KCOMMIT acknowledged after %0d AHB cycles while the first still waited for its table write", waited));
  endtask

  // Reset the bridge alone while a captured commit waits for its table write
  //
  // The bridge reset clears KDATA0..3, so a core that took the commit's words from
  // the bridge after the reset would write a zero kernel and fail the output check.
  task automatic bridge_reset_during_waiting_commit();
    logic [63:0] entry;
    logic [31:0] index;
    logic [31:0] data;
    logic [31:0] nominal_before;
    resp_t resp;
    int tries;
    index = '0;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = rewrite_writes[i];
      if (entry[63:32] == END_OF_WRITES)
        break;
      if (entry[43:32] == REG_KCOMMIT[11:0])
        index = entry[31:0];
    end
    wait_started(meta[5] + 2);
    write_reg(REG_KCOMMIT, index);
    expect_reg(REG_CORE_STATUS, 32'h10, 32'h10, "CORE_STATUS kernel_write_pending before the bridge reset");
    read_reg(REG_NOMINAL, nominal_before);
    note("bridge reset alone while a kernel commit waits in the core");
    @(negedge ahb_clk);
    pulse_resets(1'b0, 1'b1);
    tries = 0;
    resp = RESP_ERROR;
    while (resp != RESP_OKAY) begin
      @(negedge ahb_clk);
      ahb_access(1'b0, REG_NOMINAL, '0, 3'b010, data, resp);
      tries++;
      if (tries > 40)
        fail("NOMINAL still answers ERROR 40 accesses after a bridge reset");
    end
    if (data !== nominal_before)
      fail($sformatf("NOMINAL reads %08h after a bridge reset, expected %08h", data, nominal_before));
    note($sformatf("first read after the bridge reset: OKAY after %0d accesses, NOMINAL correct", tries));
    expect_reg(REG_CORE_STATUS, 32'h10, 32'h10, "CORE_STATUS kernel_write_pending kept across a bridge reset");
  endtask

  // Kernel commits timed against the start of a yielding line
  // SLOT_LATENCY is the time from the slot start decision to the first transfer of its output
  // line at the east pins with pxo_ready high, in core_clk cycles.
  localparam int SLOT_LATENCY = 16;
  localparam int MEET_FIRST = 2;
  localparam int MEET_SPAN = 11;
  localparam int SWEEP_FIRST = -16;
  localparam int SWEEP_SPAN = 48;
  localparam real RESTART_NS = 0.1;

  // Send a KCOMMIT of kernel 0 with its address phase driven in a given core_clk cycle
  // ahb_clk is held low from a falling edge and restarted RESTART_NS after a core_clk edge, or
  // half a core_clk period later for the second phase, so the master drives the address at the
  // falling edge one AHB period after the restart. A free-running ahb_clk keeps nearly one phase
  // against core_clk and reaches only some offsets from a line end.
  task automatic commit_in_cycle(input int target, input logic late_phase);
    ahb_pause = 1'b1;
    @(negedge ahb_clk);
    while (cycle < target - 5)
      @(posedge core_clk);
    #(late_phase ? RESTART_NS + core_period_ns / 2 : RESTART_NS);
    ahb_pause = 1'b0;
    write_reg(REG_KCOMMIT, 32'h0);
    if (address_cycle < target || address_cycle > target + 1)
      fail($sformatf("bench: KCOMMIT address phase driven in cycle %0d, aimed at %0d", address_cycle, target));
  endtask

  // Put ahb_clk back on the edges of a free-running clock, which ahb_edges_since assumes
  task automatic realign_ahb_clock();
    realtime restart;
    ahb_pause = 1'b1;
    @(negedge ahb_clk);
    restart = $ceil(($realtime - 0.3) / AHB_PERIOD_NS) * AHB_PERIOD_NS + 0.3;
    #(restart - $realtime);
    ahb_pause = 1'b0;
  endtask

  // Return the kernel record that the setup or the rewrite stages before its first KCOMMIT
  function automatic logic [127:0] staged_record(input logic rewrite);
    logic [63:0] entry;
    logic [127:0] record;
    record = '0;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = rewrite ? rewrite_writes[i] : setup_writes[i];
      if (entry[63:32] == END_OF_WRITES || entry[43:32] == REG_KCOMMIT[11:0])
        break;
      if (entry[43:32] >= REG_KDATA0[11:0] && entry[43:32] <= REG_KDATA0[11:0] + 12)
        record[32 * ((entry[43:32] - REG_KDATA0[11:0]) / 4) +: 32] = entry[31:0];
    end
    return record;
  endfunction

  // Check which version of kernel 0 a completed output line used
  // Line m must match one version in all zones of all slices. The newer version is the one
  // committed after line m-1. It is required when that KCOMMIT completed before the slot could
  // start, and the older one is required when its address phase came after the slot start.
  task automatic check_kernel_version(input int m, input int address_at, input int okay_at,
                                      inout int newer_lines, inout int older_lines, inout int bound_lines);
    logic [127:0] original;
    logic [127:0] rewritten;
    int version;
    int newer;
    int lead;
    string text;
    original = u_sink.old_zones[m];
    rewritten = u_sink.new_zones[m];
    newer = m % 2;
    text = m > 0 ? $sformatf(", KCOMMIT %0d cycles after line %0d ended", address_at - u_sink.end_cycle[m - 1], m - 1) : "";
    if (!(&original) && !(&rewritten)) begin
      fail($sformatf("output line %0d mixes both versions of kernel 0: zones with the original only %032h, with the rewritten only %032h%s",
                     m, original & ~rewritten, rewritten & ~original, text));
      return;
    end
    version = (&rewritten) ? 1 : 0;
    if (m == 0) begin
      if (version != 0)
        fail("output line 0 uses the rewritten kernel 0 before any commit");
      return;
    end

    lead = u_sink.start_cycle[m] - okay_at;
    if (version != newer && lead > SLOT_LATENCY)
      fail($sformatf("output line %0d uses the older kernel 0, but the KCOMMIT after line %0d completed %0d cycles before the line started",
                     m, m - 1, lead));
    if (version == newer && u_sink.start_cycle[m] - address_at <= SLOT_LATENCY)
      fail($sformatf("output line %0d uses the newer kernel 0, but the KCOMMIT address phase came %0d cycles before the line started",
                     m, u_sink.start_cycle[m] - address_at));
    if (lead > SLOT_LATENCY || u_sink.start_cycle[m] - address_at <= SLOT_LATENCY)
      bound_lines++;
    if (version == newer)
      newer_lines++;
    else
      older_lines++;
    note($sformatf("output line %0d: %s kernel 0 in every zone%s, line %0d started %0d cycles after the OKAY",
                   m, version == newer ? "newer" : "older", text, m, lead));
  endtask

  // Commit kernel 0 after every output line of case kernel_zero, at offsets from its last transfer
  // The commits alternate between the rewritten and the original record, so that every output
  // line shows whether the commit before it arrived in time. The record for the next commit is
  // staged while the line runs.
  task automatic commit_after_line_ends(input int first_offset, input int span, input logic late_phase);
    logic [127:0] records [2];
    int address_at [MAX_LINES];
    int okay_at [MAX_LINES];
    int target;
    int newer_lines;
    int older_lines;
    int bound_lines;

    // Stop the sources before the new case replaces their lines
    stop_traffic();
    start_swath();
    load_case("kernel_zero");
    u_sink.load_rewritten(case_folder);
    records[0] = staged_record(1'b0);
    records[1] = staged_record(1'b1);
    apply_writes(1'b0);
    verify_setup();
    wait_core_idle();
    note($sformatf("KCOMMIT of kernel 0 at %0d to %0d cycles after every output line, ahb_clk phase %0d",
                   first_offset, first_offset + span - 1, late_phase));
    cycle_limit = cycle + 30000 + meta[0] * 1200;
    newer_lines = 0;
    older_lines = 0;
    bound_lines = 0;
    two_versions = 1'b1;
    start_traffic();

    for (int m = 0; m < meta[1]; m++) begin
      wait_started(m + 1);
      if (m + 1 < meta[1]) begin
        for (int i = 0; i < 4; i++)
          write_reg(REG_KDATA0 + 4 * i, records[(m + 1) % 2][32 * i +: 32]);

        // Commit at the offset from the last transfer of line m
        // With pxo_ready high a line is 512 transfers in consecutive cycles, so its end is known
        // from its start.
        target = u_sink.start_cycle[m] + 511 + first_offset + m % span;
        commit_in_cycle(target, late_phase);
        address_at[m] = address_cycle;
        okay_at[m] = cycle;
      end

      wait_output(m + 1);
      if (u_sink.end_cycle[m] != u_sink.start_cycle[m] + 511)
        fail($sformatf("bench: output line %0d took %0d cycles at the east pins", m, u_sink.end_cycle[m] - u_sink.start_cycle[m] + 1));
      check_kernel_version(m, m > 0 ? address_at[m - 1] : 0, m > 0 ? okay_at[m - 1] : 0,
                           newer_lines, older_lines, bound_lines);
    end

    wait_cycles(1500);
    traffic_run = 1'b0;
    if (out_transfers != meta[1] * 8 * 512)
      fail($sformatf("%0d output transfers for %0d lines, expected %0d", out_transfers, meta[1], meta[1] * 8 * 512));
    check_counters();
    two_versions = 1'b0;
    note($sformatf("%0d output lines with the newer kernel 0 and %0d with the older, %0d of them fixed by the timing",
                   newer_lines, older_lines, bound_lines));

    realign_ahb_clock();
  endtask

  task automatic commit_sweeps();
    commit_after_line_ends(MEET_FIRST, MEET_SPAN, 1'b0);
    commit_after_line_ends(MEET_FIRST, MEET_SPAN, 1'b1);
    commit_after_line_ends(SWEEP_FIRST, SWEEP_SPAN, 1'b0);
    commit_after_line_ends(SWEEP_FIRST, SWEEP_SPAN, 1'b1);
  endtask

  // Read back the configuration registers that setup.hex wrote
  task automatic verify_setup();
    logic [63:0] entry;
    logic [31:0] value [logic [11:0]];
    logic [31:0] mask;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = setup_writes[i];
      if (entry[63:32] == END_OF_WRITES)
        break;
      if (entry[43:32] >= REG_NOMINAL[11:0] && entry[43:32] <= REG_TH2[11:0])
        value[entry[43:32]] = entry[31:0];
    end
    foreach (value[address]) begin
      if (address == REG_NOMINAL[11:0] || address == REG_OUT_PITCH[11:0])
        mask = 32'hFFFFF;
      else if (address == REG_PHASE_SCALE[11:0] || address == REG_SHIFTS[11:0])
        mask = 32'hFFFF;
      else
        mask = 32'hFFFFFF;
      expect_reg({20'h0, address}, mask, value[address], $sformatf("register %03h after setup", address));
    end
  endtask

  // Run one case to its last output line
  task automatic run_case(input string name);
    load_case(name);
    apply_writes(1'b0);
    verify_setup();
    wait_core_idle();
    cycle_limit = cycle + 30000 + meta[0] * (line_period > 600 ? 2 * line_period : 1200);
    start_traffic();
    if (motion_hold)
      check_wait_motion();

    if (test_name == "rewrite") begin
      wait_started(meta[5] + 1);
      note($sformatf("output line %0d started, committing the rewrite", meta[5]));
      apply_writes(1'b1);
      check_delayed_commit();
      bridge_reset_during_waiting_commit();
    end else if (test_name == "gap_rewrite") begin
      wait_output(meta[5] + 1);
      wait_cycles(300);
      note($sformatf("output line %0d complete, started %0d cycles after its last input line; staging the rewrite", meta[5], start_latency));
      apply_writes_until_commit();
      commit_before_line_start();
    end else if (test_name == "pins") begin
      hold_output_links();
    end else if (test_name == "stall") begin
      wait_started(3);
      note("holding pxo_ready low for 2000 cycles");
      stall = 1'b1;
      wait_cycles(2000);
      stall = 1'b0;
      note($sformatf("pxo_ready released: %0d input lines sent, motion at segment %0d", lines_sent, u_motion.segment));

      // Start the next slot with the link 0 FIFO still full
      // Holding the last 16 transfers of a line lets every read of the slot issue, so the slot
      // ends, but leaves no credit for the first read of the next one.
      hold_line = out_started + 1;
      hold_link = 0;
      note($sformatf("holding link 0 for %0d cycles from transfer %0d of output line %0d", END_HOLD_CYCLES, END_HOLD_WORD, hold_line));
      wait_started(hold_line + 2);
      hold_link = -1;
    end

    if (watch_registers)
      read_during_traffic();
    wait_output(meta[1]);
    wait_cycles(1);
    note($sformatf("all %0d output lines checked, watching for extra lines", meta[1]));
    wait_cycles(1500);
    traffic_run = 1'b0;

    // Count every transfer once
    if (out_transfers != meta[1] * 8 * 512)
      fail($sformatf("%0d output transfers for %0d lines, expected %0d", out_transfers, meta[1], meta[1] * 8 * 512));
    check_counters();
  endtask

  task automatic report_line_cycles();
    int last;
    int span;
    int cycles;
    last = meta[1] - 1;
    if (last < 2) begin
      fail($sformatf("case %s has too few output lines for line_cycles", case_name));
      return;
    end
    span = last >= 8 ? 8 : last;
    cycles = (u_sink.start_cycle[last] - u_sink.start_cycle[last - span] + span - 1) / span;
    note($sformatf("output lines %0d to %0d start %0d cycles apart", last - span, last, cycles));
    if (!finished)
      $display("FIGURE line_cycles %0d", cycles);
    if (cycles > LINE_LIMIT)
      fail($sformatf("line_cycles %0d exceeds %0d", cycles, LINE_LIMIT));
  endtask

  // Check reset values and the ERROR cases of the bridge
  task automatic check_register_map();
    expect_reg(REG_NOMINAL, 32'hFFFFF, NOMINAL_RESET, "NOMINAL");
    expect_reg(REG_OUT_PITCH, 32'hFFFFF, 32'h100, "OUT_PITCH");
    expect_reg(REG_PHASE_SCALE, 32'hFFFF, 32'h800, "PHASE_SCALE");
    expect_reg(REG_SHIFTS, 32'hFFFF, 32'h0, "SHIFTS");
    expect_reg(REG_TH0, 32'hFFFFFF, 32'hFFFFFF, "TH0");
    expect_reg(REG_TH1, 32'hFFFFFF, 32'hFFFFFF, "TH1");
    expect_reg(REG_TH2, 32'hFFFFFF, 32'hFFFFFF, "TH2");
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    expect_reg(REG_KCOMMIT, 32'hFFFF_FFFF, 32'h0, "KCOMMIT");

    // Write a read-only register and read a write-only one
    write_reg(REG_LINE_COUNT, 32'h1234);
    expect_reg(REG_LINE_COUNT, 32'hFFFF, 32'h0, "LINE_COUNT after write");
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4443_5200 + TAPS, "ID after write");

    // Stage a kernel record and read it back
    for (int i = 0; i < 4; i++)
      write_reg(REG_KDATA0 + 4 * i, 32'h5A5A_0000 + i);
    for (int i = 0; i < 4; i++)
      expect_reg(REG_KDATA0 + 4 * i, 32'hFFFF_FFFF, 32'h5A5A_0000 + i, "KDATA");

    // Try the transfers that must end in ERROR
    expect_error(1'b0, 32'h030, 3'b010, "read of unmapped offset 0x030");
    expect_error(1'b0, 32'h0FC, 3'b010, "read of unmapped offset 0x0FC");
    expect_error(1'b1, 32'h07C, 3'b010, "write of unmapped offset 0x07C");
    expect_error(1'b0, 32'h100, 3'b010, "read of offset 0x100");
    expect_error(1'b0, 32'h049, 3'b010, "unaligned read of NOMINAL");
    expect_error(1'b1, REG_NOMINAL, 3'b001, "halfword write of NOMINAL");
    expect_error(1'b0, REG_ID, 3'b000, "byte read of ID");
    expect_reg(REG_NOMINAL, 32'hFFFFF, NOMINAL_RESET, "NOMINAL after refused write");
    expect_reg(32'hABCD_E048, 32'hFFFFF, NOMINAL_RESET, "NOMINAL through high address bits");
    note("register map checked");
    check_register_readback();
  endtask

  // Return the fail bits of the macros that +macro_fault selects
  // The models fault every instance whose path contains the text, so the same match is made
  // here against the path of each macro under dut.
  function automatic logic [79:0] fault_mask(input string text);
    string path;
    logic [79:0] mask;
    mask = '0;
    for (int p = 0; p < 8; p++) begin
      for (int m = 0; m < 10; m++) begin
        if (m < 9)
          path = $sformatf("dut.u_slice_%0d.g_bank[%0d].u_bank.u_ram.u_macro", p, m);
        else
          path = $sformatf("dut.u_slice_%0d.u_ctab.u_rf.u_macro", p);
        for (int i = 0; i + text.len() <= path.len(); i++)
          if (text.len() > 0 && path.substr(i, i + text.len() - 1) == text)
            mask[10 * p + m] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Queue a BIST behind a waiting swath start, then cut it short with a core reset
  task automatic cut_bist_by_reset();
    int start;

    // Hold link 0 in mid-line so that the swath start waits
    u_source.load("tests/cases/basic", 1);
    motion_hold = 1'b1;
    pause_links = 8'h01;
    pause_line = 0;
    pause_word = MID_LINE;
    start_traffic();
    start = cycle;
    while (u_source.line[0] != 0 || u_source.word[0] != MID_LINE || lines_on_idle_links() != 1) begin
      @(posedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail("links never reach the mid-line hold");
    end
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CTRL, 32'h2);
    expect_reg(REG_CORE_STATUS, 32'h3, 32'h3, "CORE_STATUS swath_pending/bist_busy with a BIST behind a waiting swath start");
    note("BIST requested while the swath start waits for link 0");

    // Release the line and let the BIST run into the March
    pause_links = 8'h00;
    while (u_source.line[0] != 1)
      @(posedge core_clk);
    stop_traffic();
    motion_hold = 1'b0;
    wait_cycles(BIST_CUT);
    expect_reg(REG_CORE_STATUS, 32'h2, 32'h2, "CORE_STATUS bist_busy before the core reset");
    pulse_resets(1'b1, 1'b0);
    wait_bridge_ready();
    expect_reg(REG_STATUS, 32'h2, 32'h0, "STATUS bist_done after a core reset in BIST");
    expect_reg(REG_CORE_STATUS, 32'h1F, 32'h0, "CORE_STATUS after a core reset in BIST");
    expect_reg(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0 after a core reset in BIST");
    expect_reg(REG_BIST_FAIL1, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL1 after a core reset in BIST");
    expect_reg(REG_BIST_FAIL2, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL2 after a core reset in BIST");
    note($sformatf("core reset %0d cycles into BIST left no result and no BIST state", BIST_CUT));
  endtask

  // Run the March test and check the fail bits
  task automatic test_mbist(input logic [79:0] expected, input logic cut_first);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] fail2;
    logic [79:0] fails;
    int start;
    int polls;

    check_register_map();
    expect_reg(REG_STATUS, 32'h2, 32'h0, "STATUS bist_done before the run");
    expect_reg(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0 before the run");
    cycle_limit = cycle + 2 * MBIST_LIMIT;
    if (cut_first)
      cut_bist_by_reset();

    // Start the full run, after a cut with both CTRL bits, which act as one bist_start
    write_reg(REG_CTRL, cut_first ? 32'h3 : 32'h2);
    start = cycle;
    note("BIST started");
    expect_reg(REG_CORE_STATUS, 32'h2, 32'h2, "CORE_STATUS bist_busy during the run");

    // Read the fail registers until done shows
    polls = 0;
    forever begin
      read_reg(REG_BIST_FAIL0, fail0);
      read_reg(REG_BIST_FAIL1, fail1);
      read_reg(REG_BIST_FAIL2, fail2);
      read_reg(REG_STATUS, status);
      if (status[1])
        break;
      if (fail0 !== 0 || fail1 !== 0 || fail2 !== 0)
        fail($sformatf("BIST_FAIL reads %08h %08h %08h before bist_done", fail2, fail1, fail0));
      polls++;
      if (polls % 100 == 0)
        note($sformatf("BIST running, %0d cycles", cycle - start));
      if (cycle - start > MBIST_LIMIT)
        fail($sformatf("BIST not done after %0d cycles", cycle - start));
    end
    note($sformatf("BIST done after %0d cycles, %0d polls", cycle - start, polls));
    if (!finished)
      $display("FIGURE mbist_cycles %0d", cycle - start);

    // Check that no March element was cut short
    if (cycle - start < MARCH_CYCLES)
      fail($sformatf("BIST done after %0d cycles, fewer than the %0d operations of March C-", cycle - start, MARCH_CYCLES));

    // Compare the fail bits
    read_reg(REG_BIST_FAIL0, fail0);
    read_reg(REG_BIST_FAIL1, fail1);
    read_reg(REG_BIST_FAIL2, fail2);
    fails = {fail2[15:0], fail1, fail0};
    if (fail2[31:16] !== 16'h0)
      fail($sformatf("BIST_FAIL2 unused bits read %04h", fail2[31:16]));
    if (fails !== expected)
      fail($sformatf("BIST fail bits %020h, expected %020h", fails, expected));
    note($sformatf("BIST fail bits %020h as expected", fails));

    // Wait for the automatic swath start
    wait_core_idle();
  endtask

  // Setup values for the reset checks
  logic [31:0] nominal_setup;
  logic [31:0] nominal_now;
  logic [127:0] kernel_record;
  logic [5:0] kernel_index;
  int reset_step = 0;

  task automatic scan_setup();
    logic [63:0] entry;
    nominal_setup = NOMINAL_RESET;
    kernel_index = 6'd0;
    kernel_record = '0;
    for (int i = 0; i < MAX_WRITES; i++) begin
      entry = setup_writes[i];
      if (entry[63:32] == END_OF_WRITES)
        break;
      if (entry[43:32] == REG_NOMINAL[11:0])
        nominal_setup = entry[31:0];
      if (entry[43:32] >= REG_KDATA0[11:0] && entry[43:32] <= REG_KDATA0[11:0] + 12)
        kernel_record[32 * ((entry[43:32] - REG_KDATA0[11:0]) / 4) +: 32] = entry[31:0];
      if (entry[43:32] == REG_KCOMMIT[11:0]) begin
        kernel_index = entry[5:0];
        break;
      end
    end
  endtask

  // Make the first transfer after a reset, read back and prove one more write
  task automatic after_reset(input logic core, input logic bridge, input logic [31:0] previous,
                             input logic [31:0] target, input resp_t target_resp, input logic target_used);
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] first_address;
    resp_t resp;

    // Aim at a bridge-local register after a bridge reset alone with a kernel commit, else at NOMINAL
    first = 32'h3C000 + reset_step;
    first_address = bridge && !core && !target_used ? REG_KDATA0 + 12 : REG_NOMINAL;
    ahb_access(1'b1, first_address, first, 3'b010, data, resp);
    if (address_ns - release_ns > 2 * AHB_PERIOD_NS)
      fail($sformatf("bench: first transfer after reset came %0.3f ns after the release", address_ns - release_ns));
    if (resp != RESP_ERROR)
      fail($sformatf("write to %03h in the first cycle after reset answered %s, expected ERROR", first_address, resp_text(resp)));
    wait_bridge_ready();
    if (first_address != REG_NOMINAL) begin
      read_reg(first_address, data);
      if (data == first)
        fail($sformatf("write refused with ERROR after reset still reached %03h", first_address));
    end

    // Read back the register the transfers wrote
    read_reg(REG_NOMINAL, data);
    if (data == first)
      fail("write refused with ERROR after reset still reached NOMINAL");
    if (core && data !== NOMINAL_RESET)
      fail($sformatf("NOMINAL %05h after core reset, expected reset value %05h", data, NOMINAL_RESET));
    if (!core && target_used && target_resp == RESP_OKAY && data !== target)
      fail($sformatf("write of %05h completed OKAY but NOMINAL reads %05h after bridge reset", target, data));
    if (!core && target_used && target_resp == RESP_ERROR && data !== previous)
      fail($sformatf("write of %05h answered ERROR but NOMINAL reads %05h", target, data));
    if (!core && data !== previous && !(target_used && data === target))
      fail($sformatf("NOMINAL %05h after bridge reset, expected %05h or %05h", data, previous, target));

    // Prove that the next write lands once
    nominal_now = 32'h21000 + reset_step;
    write_reg(REG_NOMINAL, nominal_now);
    expect_reg(REG_NOMINAL, 32'hFFFFF, nominal_now, "NOMINAL after reset and rewrite");
  endtask

  // Drive a local read address phase after ahb_rst_n has fallen, and abandon its data phase
  // A master with a shorter reset synchronizer than the bridge can still start a transfer in the
  // cycles before the bridge reset takes effect.
  task automatic late_local_read(input int lag);
    repeat (lag + 1) @(negedge ahb_clk);
    ahb_active = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_active = 1'b0;
  endtask

  // Reset at a given AHB cycle of a core register write or a kernel commit
  task automatic reset_in_transfer(input logic core, input logic bridge, input logic commit, input int offset);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] target;
    string kind;
    resp_t resp;

    reset_step++;
    previous = nominal_now;
    target = commit ? {26'h0, kernel_index} : 32'h5A000 + reset_step;
    if (commit)
      for (int i = 0; i < 4; i++)
        write_reg(REG_KDATA0 + 4 * i, ~kernel_record[32*i +: 32]);

    @(negedge ahb_clk);
    fork
      begin
        repeat (offset < -2 ? -2 - offset : 0) @(negedge ahb_clk);
        ahb_access(1'b1, commit ? REG_KCOMMIT : REG_NOMINAL, target, 3'b010, data, resp);
      end
      begin
        repeat (offset < -2 ? 0 : offset + 2) @(posedge ahb_clk);
        #(RESET_SKEW_NS);
        pulse_resets(core, bridge);
      end
    join

    if (core && bridge)
      kind = "core and bridge";
    else if (core)
      kind = "core";
    else
      kind = "bridge";
    if (commit)
      kind = {kind, " reset in KCOMMIT"};
    else
      kind = {kind, " reset in NOMINAL write"};
    note($sformatf("%s at AHB cycle %0d: transfer %s", kind, offset, resp_text(resp)));
    after_reset(core, bridge, previous, target, resp, !commit);
    if (commit)
      poll_reg(REG_CORE_STATUS, 32'h10, 32'h0, 4000, "CORE_STATUS kernel_write_pending after reset");
  endtask

  // Hold one output link at a time long enough that the next input line start must wait
  // Each hold keeps a slot from finishing, so every slice holds its next input line start,
  // and the monitor checks at every west pin that pxi_ready then stays high to the line's end.
  task automatic hold_output_links();
    int lengths [PIN_HOLDS] = '{40, 120, 400, 1000, 60, 250};
    int links [PIN_HOLDS] = '{5, 2, 7, 0, 4, 6};
    int words [PIN_HOLDS] = '{300, 100, 480, 1, 511, 200};
    int done;
    wait_started(2);
    for (int i = 0; i < PIN_HOLDS; i++) begin
      done = u_sink.holds_done;
      hold_link = links[i];
      hold_line = out_started;
      hold_word = words[i];
      hold_cycles = lengths[i];
      note($sformatf("holding pxo_ready low on link %0d for %0d cycles from transfer %0d of output line %0d",
                     links[i], lengths[i], words[i], hold_line));
      wait (u_sink.holds_done != done);
      hold_link = -1;
    end
    hold_word = END_HOLD_WORD;
    hold_cycles = END_HOLD_CYCLES;
  endtask

  // Require a held input line start on every link
  task automatic check_held_starts();
    for (int p = 0; p < 8; p++) begin
      note($sformatf("link %0d: %0d input line starts held %0d cycles or more, longest %0d, pxi_ready fell %0d times inside a line",
                     p, u_monitor.held_starts[p], u_monitor.HOLD_MIN, u_monitor.longest_hold[p], u_monitor.mid_line_drops[p]));
      if (u_monitor.held_starts[p] == 0)
        fail($sformatf("bench: no input line start held on link %0d", p));
    end
  endtask

  // Run a case with random ready runs on every output link and random gaps on every input link
  task automatic test_random_ready(input string name);
    random_ready = 1'b1;
    gap_percent = RANDOM_GAP_PERCENT;
    note($sformatf("random pxo_ready runs on every link, profile drawn per link every %0d cycles; pxi_valid gaps at %0d%%",
                   u_sink.PROFILE_CYCLES, RANDOM_GAP_PERCENT));
    run_case(name);
    random_ready = 1'b0;
    gap_percent = 0;
    for (int p = 0; p < 8; p++)
      note($sformatf("link %0d: %0d cycles with an output transfer waiting for pxo_ready", p, u_monitor.out_stalls[p]));
    note($sformatf("ready profiles drawn: coin %0d, short runs %0d, long high %0d, mostly low %0d, high %0d",
                   u_sink.profile_count[0], u_sink.profile_count[1], u_sink.profile_count[2],
                   u_sink.profile_count[3], u_sink.profile_count[4]));
  endtask

  // Run the vibration case with alternate pxo_ready on every link, slices checked in step
  task automatic test_vibration(input string name);
    alternate_ready = 1'b1;
    lockstep = 1'b1;
    note("pxo_ready high on alternate cycles on every link, slices checked in step");
    run_case(name);
    alternate_ready = 1'b0;
    lockstep = 1'b0;
  endtask

  // Run the swaths across the encoder wrap with a yaw and with the stage ahead of the output grid
  // wrap_yaw has both encoders 2000 counts apart through the wrap, fast_stage moves 260 counts
  // a line against an OUT_PITCH of 256, and short_pitch 256 counts against 250. In the last two
  // the scheduler falls two lines behind late in the swath, so only their full length shows it.
  task automatic run_resample_cases(input string only);
    string names [4];
    names = '{"wrap_yaw", "fast_stage", "short_pitch", "many_drops"};
    foreach (names[i]) begin
      if (only != "" && only != names[i])
        continue;
      start_swath();
      run_case(names[i]);
      note($sformatf("case %s: %0d slots after the first %0d lines, %0d output lines, %0d dropped",
                     names[i], meta[0] - (TAPS - 1), TAPS - 1, meta[1], meta[2]));
    end
  endtask

  // Return the mean cycles between output line starts from STEADY_LINE to the last line, rounded up
  function automatic int steady_line_cycles();
    int last;
    last = meta[1] - 1;
    return (u_sink.start_cycle[last] - u_sink.start_cycle[STEADY_LINE] + last - STEADY_LINE - 1) / (last - STEADY_LINE);
  endfunction

  // Return the cycles from the offer of an output line's newest input line to the line's end
  // Every slot from TAPS - 1 on yields in the drop_rate cases, so output line k comes from the
  // slot of input line k + TAPS - 1, which the source offers at its sensor-rate time.
  function automatic int line_delay(input int line);
    int offer;
    offer = traffic_cycle + ((line + TAPS - 1) * SENSOR_HALF_CYCLES + 1) / 2;
    return u_sink.end_cycle[line] - offer;
  endfunction

  function automatic int mean_delay(input int first);
    int sum;
    sum = 0;
    for (int line = first; line < first + DELAY_LINES; line++)
      sum += line_delay(line);
    return sum / DELAY_LINES;
  endfunction

  // Run one image at OUT_PITCH 200, 100 and 1, with up to 1, 2 and 255 drops in a slot
  // Each case runs twice. At full rate the mean line period of the steady part must stay within
  // LINE_LIMIT. At the sensor's rate every line must be taken as it is offered, so the delay from
  // a line's offer to the end of its output line must not grow along the swath. The faults are
  // reported together after the last case, so that every figure is printed.
  task automatic test_drop_rate();
    int pitches [3] = '{200, 100, 1};
    string name;
    string fault;
    string delays;
    int cycles;
    int first;
    int last;
    int growth;
    int worst_cycles;
    int worst_growth;
    fault = "";
    worst_cycles = 0;
    worst_growth = 0;
    foreach (pitches[i]) begin
      name = $sformatf("drop_rate/pitch_%0d", pitches[i]);

      // Measure the line period at full rate
      start_swath();
      run_case(name);
      cycles = steady_line_cycles();
      note($sformatf("case %s at full rate: %0d outputs dropped, output lines %0d to %0d start %0d cycles apart",
                     name, meta[2], STEADY_LINE, meta[1] - 1, cycles));
      if (cycles > worst_cycles)
        worst_cycles = cycles;
      if (cycles > LINE_LIMIT)
        fault = {fault, fault == "" ? "" : "; ", $sformatf("case %s: line_cycles %0d exceeds %0d", name, cycles, LINE_LIMIT)};

      // Measure the delay at the sensor's rate
      start_swath();
      line_half_cycles = SENSOR_HALF_CYCLES;
      note($sformatf("input lines offered every %0d.%0d cycles", SENSOR_HALF_CYCLES / 2, 5 * (SENSOR_HALF_CYCLES % 2)));
      run_case(name);
      line_half_cycles = 0;
      delays = "";
      for (int line = 0; line < meta[1]; line++)
        delays = {delays, $sformatf(" %0d", line_delay(line))};
      note($sformatf("case %s at the sensor's rate: cycles from offer to output line end:%s", name, delays));
      first = mean_delay(0);
      last = mean_delay(meta[1] - DELAY_LINES);
      growth = last - first;
      note($sformatf("case %s at the sensor's rate: mean delay %0d for output lines 0 to %0d, %0d for %0d to %0d, growth %0d",
                     name, first, DELAY_LINES - 1, last, meta[1] - DELAY_LINES, meta[1] - 1, growth));
      if (growth > worst_growth)
        worst_growth = growth;
      if (growth > DELAY_GROWTH_LIMIT)
        fault = {fault, fault == "" ? "" : "; ",
                 $sformatf("case %s: delay grows %0d cycles at the sensor's rate, limit %0d", name, growth, DELAY_GROWTH_LIMIT)};
    end

    if (!finished) begin
      $display("FIGURE drop_line_cycles %0d", worst_cycles);
      $display("FIGURE drop_delay_growth %0d", worst_growth);
    end
    if (fault != "")
      fail(fault);
  endtask

  // Offer stray words on every link before, through and after a core reset
  // The monitor checks that no link takes a word while the slices are in reset. Words taken
  // after the release are framing errors and must all be counted in SYNC_ERR.
  task automatic flood_through_reset();
    note("stray words offered on every link through a core reset");
    flood = 1'b1;
    wait_cycles(FLOOD_RESET_LEAD);
    pulse_resets(1'b1, 1'b0);
    flood_words = 0;
    wait_cycles(FLOOD_RESET_TAIL);
    flood = 1'b0;
    wait_cycles(32);
    wait_bridge_ready();
    if (flood_words == 0)
      fail("no stray word taken after the core reset");
    expect_reg(REG_SYNC_ERR, 32'hFFFF, flood_words, "SYNC_ERR for stray words taken after a core reset");
    note($sformatf("%0d stray words taken after the release, none in reset, all counted", flood_words));
  endtask

  // Write every register and read it back
  // Read-write registers keep exactly their field bits, read-only registers ignore writes, and
  // write-only registers read 0.
  task automatic check_register_readback();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] rw_address [11] = '{REG_KDATA0, REG_KDATA0 + 4, REG_KDATA0 + 8, REG_KDATA0 + 12,
                                     REG_NOMINAL, REG_OUT_PITCH, REG_PHASE_SCALE, REG_SHIFTS,
                                     REG_TH0, REG_TH1, REG_TH2};
    logic [31:0] rw_mask [11] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                  32'hF_FFFF, 32'hF_FFFF, 32'hFFFF, 32'hFFFF,
                                  32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF};
    logic [31:0] ro_address [10] = '{REG_ID, REG_STATUS, REG_BIST_FAIL0, REG_BIST_FAIL1, REG_BIST_FAIL2,
                                     REG_CORE_STATUS, REG_DROP_COUNT, REG_MOT_DROP, REG_LINE_COUNT,
                                     REG_SYNC_ERR};
    logic [31:0] ro_mask [10] = '{32'hFFFF_FFFF, 32'h7, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF,
                                  32'h1F, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] kept;

    // Read-write registers
    foreach (rw_address[i]) begin
      read_reg(rw_address[i], kept);
      foreach (patterns[j]) begin
        write_reg(rw_address[i], patterns[j]);
        expect_reg(rw_address[i], 32'hFFFF_FFFF, patterns[j] & rw_mask[i], $sformatf("register %03h after writing %08h", rw_address[i], patterns[j]));
      end
      write_reg(rw_address[i], kept);
    end

    // Read-only registers, and OUT_COUNT
    for (int i = 0; i < 11; i++) begin
      logic [31:0] address;
      logic [31:0] mask;
      address = i < 10 ? ro_address[i] : REG_OUT_COUNT;
      mask = i < 10 ? ro_mask[i] : 32'hFFFF;
      read_reg(address, old_value);
      write_reg(address, ~old_value);
      read_reg(address, new_value);
      if (new_value !== old_value)
        fail($sformatf("read-only register %03h reads %08h after a write, %08h before", address, new_value, old_value));
      if ((new_value & ~mask) !== 32'h0)
        fail($sformatf("register %03h reads %08h outside its fields", address, new_value & ~mask));
    end

    // Write-only registers, with no command bit set
    write_reg(REG_CTRL, 32'hFFFF_FFFC);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write without command bits");
    expect_reg(REG_CORE_STATUS, 32'h3, 32'h0, "CORE_STATUS swath_pending/bist_busy after CTRL bits 31:2");
    write_reg(REG_KCOMMIT, 32'hFFFF_FFC0 | 32'd63);
    expect_reg(REG_KCOMMIT, 32'hFFFF_FFFF, 32'h0, "KCOMMIT after a commit");
    poll_reg(REG_CORE_STATUS, 32'h10, 32'h0, 2000, "CORE_STATUS kernel_write_pending after a commit with no lines");
    note("every register written and read back");
  endtask

  // Read the counters and status while a case runs
  // The counters only rise during a swath and end at the case's figures, and the status shows
  // no reset, BIST or swath start.
  task automatic read_during_traffic();
    logic [31:0] address [5] = '{REG_DROP_COUNT, REG_MOT_DROP, REG_LINE_COUNT, REG_OUT_COUNT, REG_SYNC_ERR};
    logic [31:0] limit [5];
    logic [31:0] last [5];
    logic [31:0] value;
    int reads;
    int changes;
    limit = '{meta[2], meta[6], meta[3], meta[4], sync_errors};
    last = '{default: 32'h0};
    reads = 0;
    changes = 0;
    while (out_done < meta[1]) begin
      foreach (address[i]) begin
        read_reg(address[i], value);
        if (value[31:16] !== 16'h0 || value < last[i] || value > limit[i])
          fail($sformatf("counter %03h reads %08h during traffic, after %08h, final %0d", address[i], value, last[i], limit[i]));
        if (value != last[i])
          changes++;
        last[i] = value;
      end
      read_reg(REG_CORE_STATUS, value);
      if ((value & 32'hFFFF_FFE7) !== 32'h0)
        fail($sformatf("CORE_STATUS reads %08h during traffic", value));
      read_reg(REG_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS reads %08h during traffic", value));
      reads++;
      if (reads % 20 == 0)
        note($sformatf("register reads during traffic: LINE_COUNT %0d OUT_COUNT %0d SYNC_ERR %0d", last[2], last[3], last[4]));
    end
    if (changes < 4)
      fail($sformatf("bench: the counters changed only %0d times between %0d rounds of reads", changes, reads));
    note($sformatf("%0d rounds of counter and status reads during traffic, %0d counter changes seen", reads, changes));
  endtask

  // Expect one access to answer as given
  task automatic expect_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                               input resp_t expected, input string name);
    logic [31:0] data;
    resp_t resp;
    ahb_access(write, address, wdata, 3'b010, data, resp);
    if (resp != expected)
      fail($sformatf("%s answered %s, expected %s", name, resp_text(resp), resp_text(expected)));
  endtask

  // Access bridge and core registers while the core is in reset
  task automatic access_during_core_reset();
    logic [31:0] data;
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS core_in_reset during a core reset");
    expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4443_5200 + TAPS, "ID during a core reset");
    write_reg(REG_KDATA0 + 8, 32'h0BAD_CAFE);
    expect_reg(REG_KDATA0 + 8, 32'hFFFF_FFFF, 32'h0BAD_CAFE, "KDATA2 during a core reset");
    expect_reg(REG_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0 during a core reset");
    expect_reg(REG_BIST_FAIL2, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL2 during a core reset");
    for (logic [31:0] address = REG_CTRL; address <= REG_SYNC_ERR; address += 4) begin
      expect_access(1'b0, address, '0, RESP_ERROR, $sformatf("read of core register %03h during a core reset", address));
      expect_access(1'b1, address, 32'h1, RESP_ERROR, $sformatf("write of core register %03h during a core reset", address));
    end
    note("core registers answer ERROR and bridge registers OKAY during a core reset");
  endtask

  // Access every kind of register while the bridge reset holds
  // A master reset by the same pin starts no transfer while ahb_rst_n is low. These stray
  // transfers must still see ahb_hreadyout high and ahb_hresp low, so each one ends at once
  // with an OKAY answer, and none of them may change a register.
  task automatic access_during_bridge_reset();
    logic [31:0] nominal_before;
    logic [31:0] data;
    read_reg(REG_NOMINAL, nominal_before);
    write_reg(REG_KDATA0 + 4, 32'h1357_9BDF);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    ahb_quiet = 6;
    repeat (4) @(posedge ahb_clk);
    drive_in_reset = 1'b1;
    expect_access(1'b0, REG_ID, '0, RESP_OKAY, "read of ID during a bridge reset");
    expect_access(1'b0, REG_KDATA0 + 4, '0, RESP_OKAY, "read of KDATA1 during a bridge reset");
    expect_access(1'b1, REG_KDATA0, 32'h2468_ACE0, RESP_OKAY, "write of KDATA0 during a bridge reset");
    expect_access(1'b0, REG_NOMINAL, '0, RESP_OKAY, "read of NOMINAL during a bridge reset");
    expect_access(1'b1, REG_NOMINAL, 32'h7_7777, RESP_OKAY, "write of NOMINAL during a bridge reset");
    expect_access(1'b1, REG_CTRL, 32'h1, RESP_OKAY, "write of CTRL during a bridge reset");
    drive_in_reset = 1'b0;
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    release_ns = $realtime;
    wait_bridge_ready();
    expect_reg(REG_KDATA0, 32'hFFFF_FFFF, 32'h0, "KDATA0 after a write during the bridge reset");
    expect_reg(REG_KDATA0 + 4, 32'hFFFF_FFFF, 32'h0, "KDATA1 after the bridge reset");
    expect_reg(REG_NOMINAL, 32'hFFFF_FFFF, nominal_before, "NOMINAL after a write during the bridge reset");
    expect_reg(REG_CORE_STATUS, 32'h1, 32'h0, "CORE_STATUS swath_pending after a CTRL write during the bridge reset");
    note("every access during the bridge reset ended at once with ahb_hreadyout high and changed nothing");
  endtask

  // Return the AHB rising edges since a time
  function automatic int ahb_edges_since(input realtime start, input realtime stop);
    realtime first;
    first = $ceil((start - AHB_FIRST_EDGE_NS) / AHB_PERIOD_NS) * AHB_PERIOD_NS + AHB_FIRST_EDGE_NS;
    if (stop + 0.01 < first)
      return 0;
    return int'($floor((stop + 0.01 - first) / AHB_PERIOD_NS)) + 1;
  endfunction

  // Read ID and NOMINAL at each AHB edge after the bridge reset ends
  // A transfer whose address phase is sampled at the first three edges after the rise gets ERROR,
  // and from the fourth edge bridge registers answer OKAY with their value.
  task automatic access_after_bridge_reset();
    logic [31:0] data;
    resp_t resp;
    int edges;
    for (int wait_count = 0; wait_count < 6; wait_count++) begin
      @(negedge ahb_clk);
      pulse_resets(1'b0, 1'b1);
      repeat (wait_count) @(negedge ahb_clk);
      ahb_access(1'b0, REG_ID, '0, 3'b010, data, resp);
      edges = ahb_edges_since(release_ns, address_ns);
      if (edges <= 3 && resp != RESP_ERROR)
        fail($sformatf("read of ID at AHB edge %0d after ahb_rst_n rose answered %s, expected ERROR", edges, resp_text(resp)));
      if (edges > 3 && (resp != RESP_OKAY || data !== 32'h4443_5200 + TAPS))
        fail($sformatf("read of ID at AHB edge %0d after ahb_rst_n rose answered %s with %08h", edges, resp_text(resp), data));
      note($sformatf("read of ID at AHB edge %0d after the bridge reset: %s", edges, resp_text(resp)));
      wait_bridge_ready();
    end
  endtask

  // Bridge resets while a core access holds the bus
  localparam int HELD_READ_CYCLES = 4;
  localparam int HELD_COMMITS = 5;
  localparam int HOLD_STEP = 7;

  // Hold ahb_rst_n low for a number of AHB periods
  task automatic bridge_reset_periods(input int periods);
    ahb_rst_n = 1'b0;
    ahb_quiet = 6;
    #(periods * AHB_PERIOD_NS);
    ahb_rst_n = 1'b1;
    release_ns = $realtime;
  endtask

  // Reset the bridge at a rising edge of a held data phase
  // Cycle 0 is the first data phase cycle. The master sees ahb_rst_n at its next falling edge
  // and drives IDLE from then on, so the transfer ends without a response.
  task automatic reset_held_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                                   input int cycle_in_phase, input int periods);
    logic [31:0] data;
    resp_t resp;
    @(negedge ahb_clk);
    fork
      ahb_access(write, address, wdata, 3'b010, data, resp);
      begin
        repeat (cycle_in_phase + 2) @(posedge ahb_clk);
        #(RESET_SKEW_NS);
        if (ahb_hreadyout !== 1'b0 || !ahb_active)
          fail($sformatf("bench: %s, but the bus is not held", reset_context));
        bridge_reset_periods(periods);
      end
    join
    if (resp != RESP_ABORT)
      fail($sformatf("%s: the transfer answered %s", reset_context, resp_text(resp)));
  endtask

  // Access the bus a number of falling edges after a bridge reset, then prove normal service
  // A transfer sampled at one of the first three rising edges after the release gets ERROR and a
  // later one is served. Core accesses follow once STATUS shows the toggles at rest.
  task automatic check_bus_after_reset(input int wait_count, input logic [31:0] shifts);
    logic [31:0] data;
    resp_t resp;
    int edges;
    repeat (wait_count) @(negedge ahb_clk);
    ahb_access(1'b0, REG_ID, '0, 3'b010, data, resp);
    edges = ahb_edges_since(release_ns, address_ns);
    if (edges <= 3 && resp != RESP_ERROR)
      fail($sformatf("%s: read of ID at AHB edge %0d after ahb_rst_n rose answered %s, expected ERROR",
                     reset_context, edges, resp_text(resp)));
    if (edges > 3 && (resp != RESP_OKAY || data !== 32'h4443_5200 + TAPS))
      fail($sformatf("%s: read of ID at AHB edge %0d after ahb_rst_n rose answered %s with %08h",
                     reset_context, edges, resp_text(resp), data));
    wait_bridge_ready();
    expect_reg(REG_SHIFTS, 32'hFFFF, shifts, {"SHIFTS after the bridge reset, ", reset_context});
    write_reg(REG_SHIFTS, shifts);
    write_reg(REG_KDATA0 + 12, 32'hC0DE_0000 + edges);
    expect_reg(REG_KDATA0 + 12, 32'hFFFF_FFFF, 32'hC0DE_0000 + edges, {"KDATA3 after the bridge reset, ", reset_context});
    read_reg(REG_CORE_STATUS, data);
  endtask

  // Reset the bridge in the data phase of a core read
  task automatic reset_in_held_reads();
    logic [31:0] addresses [2] = '{REG_CORE_STATUS, REG_SHIFTS};
    logic [31:0] shifts;
    int trials;
    cycle_limit = cycle + 100000;
    read_reg(REG_SHIFTS, shifts);
    trials = 0;
    foreach (addresses[a]) begin
      for (int offset = 0; offset < HELD_READ_CYCLES; offset++) begin
        for (int periods = 6; periods <= 10; periods++) begin
          reset_context = $sformatf("read of %03h held, ahb_rst_n low from data phase cycle %0d for %0d periods",
                                    addresses[a], offset, periods);
          reset_held_access(1'b0, addresses[a], '0, offset, periods);
          check_bus_after_reset(trials % 6, shifts);
          reset_context = "";
          trials++;
        end
      end
      note($sformatf("bridge resets of 6 to 10 periods in data phase cycles 0 to %0d of a read of %03h: ahb_hreadyout high in reset, bus served after it",
                     HELD_READ_CYCLES - 1, addresses[a]));
    end
  endtask

  // Reset the bridge while a KCOMMIT is held behind a kernel that waits for the running slot
  // Case kernel_zero uses kernel 0 in every zone. The first commit repeats its record, and the
  // held one carries the inverted record and must be dropped, so the output check shows if it
  // ever reaches the table.
  task automatic reset_in_held_commits();
    logic [127:0] record;
    logic [31:0] shifts;
    int periods;
    int hold;

    // Stop the sources before the new case replaces their lines
    stop_traffic();
    start_swath();
    load_case("kernel_zero");
    record = staged_record(1'b0);
    apply_writes(1'b0);
    wait_core_idle();
    cycle_limit = cycle + 30000 + meta[0] * 1200;
    read_reg(REG_SHIFTS, shifts);
    start_traffic();

    for (int i = 0; i < HELD_COMMITS; i++) begin
      wait_started(out_started + 1);
      for (int k = 0; k < 4; k++)
        write_reg(REG_KDATA0 + 4 * k, record[32 * k +: 32]);
      write_reg(REG_KCOMMIT, 32'h0);
      expect_reg(REG_CORE_STATUS, 32'h10, 32'h10, "CORE_STATUS kernel_write_pending while the slot runs");
      for (int k = 0; k < 4; k++)
        write_reg(REG_KDATA0 + 4 * k, ~record[32 * k +: 32]);

      periods = 6 + i % 5;
      hold = 2 + HOLD_STEP * i;
      reset_context = $sformatf("KCOMMIT held behind a waiting kernel, ahb_rst_n low from data phase cycle %0d for %0d periods",
                                hold, periods);
      reset_held_access(1'b1, REG_KCOMMIT, 32'h0, hold, periods);
      check_bus_after_reset(i, shifts);
      note({reset_context, ": bus served after the reset"});
      reset_context = "";
    end

    poll_reg(REG_CORE_STATUS, 32'h10, 32'h0, 4000, "CORE_STATUS kernel_write_pending after the held commits");
    wait_output(meta[1]);
    wait_cycles(1500);
    traffic_run = 1'b0;
    if (out_transfers != meta[1] * 8 * 512)
      fail($sformatf("%0d output transfers for %0d lines, expected %0d", out_transfers, meta[1], meta[1] * 8 * 512));
    check_counters();
    note($sformatf("all %0d output lines correct, so every held KCOMMIT was dropped at its bridge reset", meta[1]));
  endtask

  // Follow core accesses and STATUS after the core reset ends
  // An access followed by a STATUS read that still shows core_in_reset must have answered ERROR,
  // and an access after STATUS shows neither core_in_reset nor core_busy must answer OKAY.
  task automatic access_after_core_reset(input logic [31:0] expected_nominal);
    logic [31:0] data;
    logic [31:0] status;
    resp_t resp;
    int errors;
    logic clear_seen;
    errors = 0;
    clear_seen = 1'b0;
    forever begin
      ahb_access(1'b0, REG_NOMINAL, '0, 3'b010, data, resp);
      if (clear_seen && (resp != RESP_OKAY || data[19:0] !== expected_nominal[19:0]))
        fail($sformatf("read of NOMINAL after STATUS cleared answered %s with %08h", resp_text(resp), data));
      if (clear_seen)
        break;
      if (resp == RESP_ERROR)
        errors++;
      read_reg(REG_STATUS, status);
      if (status[0] && resp != RESP_ERROR)
        fail($sformatf("read of NOMINAL before STATUS core_in_reset cleared answered %s", resp_text(resp)));
      clear_seen = status[2:0] == 3'b000;
      if (errors > 100)
        fail("core accesses still answer ERROR 100 accesses after the core reset");
    end
    note($sformatf("after the core reset, %0d core reads answered ERROR before STATUS cleared, then OKAY", errors));
  endtask

  // Reset at a given time from the start of a transfer
  // Kinds: 0 NOMINAL write, 1 KCOMMIT, 2 NOMINAL read.
  task automatic reset_at_time(input logic core, input logic bridge, input int kind, input real delay_ns);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] target;
    resp_t resp;

    reset_step++;
    previous = nominal_now;
    target = kind == 1 ? {26'h0, kernel_index} : (kind == 0 ? 32'h5A000 + reset_step : previous);
    if (kind == 1)
      for (int i = 0; i < 4; i++)
        write_reg(REG_KDATA0 + 4 * i, ~kernel_record[32*i +: 32]);

    @(negedge ahb_clk);
    fork
      ahb_access(kind != 2, kind == 1 ? REG_KCOMMIT : REG_NOMINAL, target, 3'b010, data, resp);
      begin
        if (delay_ns > 0.0)
          #(delay_ns);
        pulse_resets(core, bridge);
      end
    join
    if (kind == 2 && !core && resp == RESP_OKAY && data !== previous)
      fail($sformatf("read of NOMINAL answered OKAY with %08h around a bridge reset, expected %08h", data, previous));
    after_reset(core, bridge, previous, target, resp, kind != 1);
    if (kind == 1)
      poll_reg(REG_CORE_STATUS, 32'h10, 32'h0, 4000, "CORE_STATUS kernel_write_pending after reset");
  endtask

  // Sweep each reset over every core_clk cycle of a transfer between the clocks
  task automatic sweep_core_cycles(input int data_cycles);
    int points;
    string names [3] = '{"write", "commit", "read"};
    points = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int resets = 0; resets < 3; resets++) begin
        for (real delay_ns = 0.0; delay_ns < (data_cycles + 2) * AHB_PERIOD_NS; delay_ns += core_period_ns) begin
          reset_at_time(resets != 1, resets != 0, kind, delay_ns);
          points++;
        end
        note($sformatf("%s reset swept over every core_clk cycle of a core register %s",
                       resets == 0 ? "core" : (resets == 1 ? "bridge" : "core and bridge"), names[kind]));
      end
    end
    note($sformatf("%0d resets placed in transfers, one core_clk cycle apart", points));
  endtask

  // Apply resets at their minimum length at random times during traffic
  // After a bridge reset alone the case must still complete, because the core keeps running.
  // After a core reset the core registers read their reset values, the bridge keeps KDATA,
  // and the case is started again from its setup.
  task automatic random_resets(input int count);
    int kind;
    int delay;
    logic [31:0] data;
    logic [31:0] staged;
    logic [31:0] random_address;
    resp_t resp;
    load_case(case_name);
    for (int i = 0; i < count; i++) begin
      kind = i % 3;
      delay = $urandom_range(300, 6000);
      apply_writes(1'b0);
      wait_core_idle();
      random_ready = 1'b1;
      gap_percent = RANDOM_GAP_PERCENT;
      start_traffic();
      wait_cycles(delay);
      staged = $urandom;
      write_reg(REG_KDATA0 + 8, staged);
      random_address = REG_DROP_COUNT + 4 * $urandom_range(0, 4);
      note($sformatf("%s reset at minimum length %0d cycles into case %s, during a read of %03h",
                     kind == 0 ? "core" : (kind == 1 ? "bridge" : "core and bridge"), delay, case_name, random_address));
      fork
        ahb_access(1'b0, random_address, '0, 3'b010, data, resp);
        begin
          #($urandom_range(0, 40) * 1.0);
          pulse_resets(kind != 1, kind != 0);
        end
      join
      if (kind == 1) begin
        wait_bridge_ready();
        expect_reg(REG_KDATA0 + 8, 32'hFFFF_FFFF, 32'h0, "KDATA2 after a bridge reset in traffic");
        expect_reg(REG_NOMINAL, 32'hF_FFFF, nominal_setup, "NOMINAL after a bridge reset in traffic");
        wait_output(meta[1]);
        wait_cycles(1500);
        if (out_transfers != meta[1] * 8 * 512)
          fail($sformatf("%0d output transfers for %0d lines after a bridge reset, expected %0d", out_transfers, meta[1], meta[1] * 8 * 512));
        check_counters();
        note("case completed across the bridge reset");
        stop_traffic();
        start_swath();
      end else begin
        stop_traffic();
        wait_bridge_ready();
        wait_core_idle();
        expect_reg(REG_KDATA0 + 8, 32'hFFFF_FFFF, kind == 0 ? staged : 32'h0, "KDATA2 after a core reset in traffic");
        expect_reg(REG_NOMINAL, 32'hFFFF_FFFF, NOMINAL_RESET, "NOMINAL after a core reset in traffic");
        expect_reg(REG_OUT_PITCH, 32'hFFFF_FFFF, 32'h100, "OUT_PITCH after a core reset in traffic");
        expect_reg(REG_TH2, 32'hFFFF_FFFF, 32'hFF_FFFF, "TH2 after a core reset in traffic");
        expect_reg(REG_LINE_COUNT, 32'hFFFF_FFFF, 32'h0, "LINE_COUNT after a core reset in traffic");
        expect_reg(REG_OUT_COUNT, 32'hFFFF_FFFF, 32'h0, "OUT_COUNT after a core reset in traffic");
        expect_reg(REG_SYNC_ERR, 32'hFFFF_FFFF, 32'h0, "SYNC_ERR after a core reset in traffic");
        expect_reg(REG_CORE_STATUS, 32'hFFFF_FFFF, 32'h0, "CORE_STATUS after a core reset in traffic");
        expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset in traffic");
      end
      random_ready = 1'b0;
      gap_percent = 0;
    end
  endtask

  // Hold a decided slot behind an output line that cannot leave
  // pxo_ready falls once output line STALL_LINE has started, so its slot cannot finish. The
  // source offers the input lines up to the one of the next slot and no more, so that slot is
  // paired and decided and then waits, with no line start left to keep a slice busy.
  task automatic hold_decided_slot();
    int lines;
    int start;
    lines = STALL_LINE + TAPS + 1;
    if (meta[1] != meta[0] - (TAPS - 1) || meta[0] < lines)
      fail($sformatf("bench: case %s must yield in every slot from %0d on and have at least %0d input lines",
                     case_name, TAPS - 1, lines));
    u_source.load(case_folder, lines);
    cycle_limit = cycle + 30000 + lines * 1200;
    start_traffic();
    wait_started(STALL_LINE + 1);
    stall = 1'b1;

    // Wait for the last input line and its record
    start = cycle;
    while (lines_sent != lines || u_motion.segment < lines) begin
      @(posedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail($sformatf("bench: input line %0d or its record never sent while output line %0d is held", lines - 1, STALL_LINE));
    end
    wait_cycles(DECIDE_SETTLE);
    if (out_started != STALL_LINE + 1)
      fail($sformatf("output line %0d started while output line %0d is held", out_started - 1, STALL_LINE));
    note($sformatf("output lines 0 to %0d match, line %0d held at the east pins with input lines 0 to %0d written, so slot %0d waits decided",
                   STALL_LINE - 1, STALL_LINE, lines - 1, lines - 1));
  endtask

  // Reset the core alone while a decided slot waits
  // The block is then as after a swath start, so the east links stay silent until the next
  // swath has its lines, and that swath must match in every output line.
  task automatic core_reset_with_decided_slot();
    load_case(case_name);
    apply_writes(1'b0);
    wait_core_idle();
    hold_decided_slot();
    note("core_rst_n alone while a decided slot waits");
    pulse_resets(1'b1, 1'b0);
    quiet_reason = "after a core reset with a decided slot waiting";
    output_quiet = 1'b1;
    stall = 1'b0;
    stop_traffic();
    wait_bridge_ready();
    wait_core_idle();
    run_case(case_name);
    note($sformatf("all %0d output lines of the swath after the core reset match", meta[1]));
  endtask

  // Start a swath while a decided slot waits
  // The swath start waits for the held output line. The waiting slot may still run or be
  // discarded, but once the start has completed no output line may come before the next
  // swath has its lines.
  task automatic swath_start_with_decided_slot();
    start_swath();
    load_case(case_name);
    hold_decided_slot();
    write_reg(REG_CTRL, 32'h1);
    note("swath start written while a decided slot waits");
    wait_cycles(DRAIN_HOLD);
    expect_reg(REG_CORE_STATUS, 32'h1, 32'h1, $sformatf("CORE_STATUS swath_pending while output line %0d is held", STALL_LINE));
    stall = 1'b0;
    poll_reg(REG_CORE_STATUS, 32'h1, 32'h0, 4000,
             $sformatf("CORE_STATUS swath_pending after output line %0d was released", STALL_LINE));
    quiet_reason = "after a swath start with a decided slot waiting";
    output_quiet = 1'b1;
    if (out_done != out_started)
      fail($sformatf("output line %0d incomplete when the swath start completed", out_done));
    note($sformatf("swath start completed after output line %0d, with %0d output lines complete", STALL_LINE, out_done));
    stop_traffic();
    run_case(case_name);
    note($sformatf("all %0d output lines of the swath after the swath start match", meta[1]));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    resp_t resp;
    int last_offset;
    int read_cycles;

    check_register_map();
    cycle_limit = cycle + 400000;
    load_case(case_name);
    scan_setup();
    apply_writes(1'b0);
    wait_core_idle();
    start_traffic();

    // Stage distinct kernel words for the bridge reset to clear
    wait_started(2);
    for (int i = 0; i < 4; i++)
      write_reg(REG_KDATA0 + 4 * i, 32'hA5C3_0F01 << i);

    // Reset the bridge alone in mid-traffic
    note("ahb_rst_n alone in mid-traffic");
    pulse_resets(1'b0, 1'b1);
    ahb_access(1'b0, REG_ID, '0, 3'b010, data, resp);
    if (address_ns - release_ns > 2 * AHB_PERIOD_NS)
      fail($sformatf("bench: first transfer after reset came %0.3f ns after the release", address_ns - release_ns));
    if (resp != RESP_ERROR)
      fail($sformatf("read of ID in the first cycle after ahb_rst_n answered %s, expected ERROR", resp_text(resp)));
    wait_bridge_ready();
    expect_reg(REG_NOMINAL, 32'hFFFFF, nominal_setup, "NOMINAL after bridge reset in traffic");
    for (int i = 0; i < 4; i++)
      expect_reg(REG_KDATA0 + 4 * i, 32'hFFFF_FFFF, 32'h0, $sformatf("KDATA%0d after bridge reset", i));

    // Start local reads as the bridge reset takes effect
    for (int lag = 0; lag < 3; lag++) begin
      @(negedge ahb_clk);
      fork
        pulse_resets(1'b0, 1'b1);
        late_local_read(lag);
      join
      wait_bridge_ready();
      expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h4443_5200 + TAPS, "ID after a read abandoned by the bridge reset");
    end
    note("local reads started 1 to 3 AHB cycles after ahb_rst_n fell were abandoned cleanly");
    access_during_bridge_reset();
    access_after_bridge_reset();

    // Reset the core alone in mid-traffic
    wait_started(3);
    wait_cycles(100);
    note("core_rst_n alone in mid-traffic");
    traffic_run = 1'b0;
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        wait_cycles(RESET_SETTLE + 2);
        stop_traffic();
      end
      begin
        #15.7;
        ahb_access(1'b0, REG_CORE_STATUS, '0, 3'b010, data, resp);
        if (resp != RESP_ERROR)
          fail($sformatf("core register read during core reset answered %s, expected ERROR", resp_text(resp)));
      end
    join
    reset_step++;
    after_reset(1'b1, 1'b0, nominal_setup, 32'h0, RESP_ABORT, 1'b0);

    // Measure one core register write and one read
    write_reg(REG_NOMINAL, nominal_now);
    last_offset = data_phase_cycles + 1;
    note($sformatf("core register write takes %0d data phase cycles", data_phase_cycles));
    read_reg(REG_NOMINAL, data);
    read_cycles = data_phase_cycles;
    note($sformatf("core register read takes %0d data phase cycles", read_cycles));

    // Sweep each reset over the cycles of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int commit = 0; commit < 2; commit++) begin
        for (int offset = (kind == 0 ? EARLY_OFFSET : (kind == 1 ? 0 : -1)); offset <= last_offset; offset++)
          reset_in_transfer(kind != 1, kind != 0, commit[0], offset);
      end
    end

    sweep_core_cycles(last_offset > read_cycles + 1 ? last_offset : read_cycles + 1);
    random_resets(RANDOM_RESETS);

    // Hold the core in reset while motion words arrive
    note("core_rst_n held low while motion words arrive");
    core_rst_n = 1'b0;
    poll_reg(REG_STATUS, 32'h1, 32'h1, 200, "STATUS core_in_reset during core reset");
    expect_error(1'b0, REG_MOT_DROP, 3'b010, "read of MOT_DROP during core reset");
    send_motion_lines(20'h8_0000, 2, QUEUE_DEPTH + 2);
    access_during_core_reset();
    wait_cycles(32);
    core_rst_n = 1'b1;
    access_after_core_reset(NOMINAL_RESET);
    wait_bridge_ready();
    expect_reg(REG_MOT_DROP, 32'hFFFF, 32'h0, "MOT_DROP after motion words in core reset");
    expect_reg(REG_CORE_STATUS, 32'hC, 32'h0, "CORE_STATUS mot_overflow/wait_motion after motion words in core reset");
    note("motion words in core reset were dropped uncounted");

    // Reset the core through the synchronizer bypass
    // With test_mode = 1 the pin reaches the slices two core_clk edges after it falls, against
    // five through the synchronizer, so pxi_ready must be low after the third edge.
    if (pxi_ready !== 8'hFF)
      fail($sformatf("pxi_ready %02h before the test_mode reset, expected ff", pxi_ready));
    test_mode = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #0.1;
    if (pxi_ready !== 8'h00)
      fail($sformatf("pxi_ready %02h three core_clk edges after core_rst_n fell with test_mode = 1", pxi_ready));
    #(core_reset_ns);
    core_rst_n = 1'b1;
    wait_cycles(16);
    test_mode = 1'b0;
    wait_bridge_ready();
    note("core reset with test_mode = 1 bypassed the synchronizer");

    flood_through_reset();

    // Restart a swath, then reset the core and start a swath while a decided slot waits
    note("restarting the swath after the resets");
    core_reset_with_decided_slot();
    swath_start_with_decided_slot();

    // Reset the bridge in held core accesses, after the case has ended
    reset_in_held_commits();
    reset_in_held_reads();
  endtask

  initial begin
    string fault;
    logic [79:0] faulty;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if ($test$plusargs("line_rule"))
      line_rule = 1'b1;
    if ($value$plusargs("ahb_reset_periods=%d", ahb_reset_periods))
      ahb_reset_ns = ahb_reset_periods * AHB_PERIOD_NS;
    note($sformatf("test %s case %s", test_name, case_name));
    power_on();
    cycle_limit = cycle + 100000;

    case (test_name)
      "workload": begin
        run_case(case_name);
        report_line_cycles();
      end
      "sensor": begin
        line_period = 563;
        late_words = 1'b1;
        framing = 1'b1;
        sync_errors = 3;
        watch_registers = 1'b1;
        note("link 5 sends two stray words before input line 2 and restarts that line at transfer 100");
        run_case(case_name);
        watch_registers = 1'b0;
        flood_framing_errors();
      end
      "backpressure": begin
        ready_percent = 60;
        run_case(case_name);

        // Block each output link for a third of the time, each at its own phase
        start_swath();
        burst_cycles = 150;
        note($sformatf("output links blocked for %0d of every %0d cycles, staggered by 97 cycles", burst_cycles, 3 * burst_cycles));
        run_case("taps");
        burst_cycles = 0;
        ready_percent = 100;

        start_swath();
        test_vibration("vibration");
        start_swath();
        test_random_ready("taps");
      end
      "vibration": begin
        test_vibration(case_name);
      end
      "random_ready": begin
        test_random_ready(case_name);
      end
      "pins": begin
        line_rule = 1'b1;
        note("pxi_ready checked at every west pin: high from a line's first transfer to its last");
        run_case(case_name);
        check_held_starts();
      end
      "rewrite", "dense": begin
        dense = test_name == "dense";
        run_case(case_name);
        if (test_name == "rewrite")
          commit_sweeps();
      end
      "commit_sweep": begin
        commit_sweeps();
      end
      "held_reset": begin
        if (case_name != "reads")
          reset_in_held_commits();
        if (case_name != "commits")
          reset_in_held_reads();
      end
      "gap_rewrite": begin
        line_period = 1125;
        run_case(case_name);
      end
      "stall": begin
        lead = 1'b1;
        run_case(case_name);
      end
      "resets": begin
        test_resets();
      end
      "swath": begin
        swath_start_held_line();
        run_case(case_name);
        start_swath();
        run_case("swath_a");
        swath_start_mid_line();
        motion_hold = 1'b1;
        run_case("swath_b");
        overflow_motion_queue();
        note("running swath_b again after the overflow");
        run_case("swath_b");
        run_resample_cases("");
        test_drop_rate();
      end
      "drop_rate": begin
        test_drop_rate();
      end
      "resample": begin
        run_resample_cases(case_name);
      end
      "motion_queue": begin
        overflow_motion_queue();
      end
      "swath_hold": begin
        swath_start_held_line();
        run_case(case_name);
      end
      "mbist", "mbist_fault": begin
        faulty = '0;
        if ($value$plusargs("macro_fault=%s", fault)) begin
          faulty = fault_mask(fault);
          if (faulty == '0)
            fail($sformatf("macro_fault %s names no slice macro", fault));
          note($sformatf("macros matching %s faulted, expecting fail bits %020h", fault, faulty));
        end else if (test_name == "mbist_fault") begin
          fail("mbist_fault needs +macro_fault=<instance path text>");
        end
        test_mbist(faulty, test_name == "mbist");
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    if (!finished) begin
      finished = 1'b1;
      note("all checks passed");
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
