// Slice port testbench
`timescale 1ns/1ps

module dcr_slice_tb;

  localparam int TAPS = 8;
  localparam int BANKS = TAPS + 1;
  localparam int LINE = 512;
  localparam int BANK_WORDS = 256;
  localparam int TABLE_WORDS = 128;
  localparam int LINES = 10;
  localparam int RESET_CYCLES = 40;
  localparam int ENABLE_LOW_CYCLES = 50;
  localparam int HOLD_CYCLES = 30;
  localparam int PARTIAL_TRANSFERS = 100;
  localparam int WRITTEN_DELAY = 4;
  localparam int EMPTY_SLOT_LIMIT = 4;
  localparam int COLLAR_SETTLE = 16;
  localparam int COMPARE_WAIT = 12;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RESET_PLACEMENTS = COMPARE_WAIT;
  localparam int PROGRESS_LIMIT = 5000;

  // Clock
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  real  core_period_ns = 0.889;

  // Slice ports
  logic                pxi_valid = 1'b0;
  logic                pxi_sol = 1'b0;
  logic [31:0]         pxi_data = '0;
  logic                pxi_ready;
  logic                pxo_valid;
  logic                pxo_sol;
  logic [31:0]         pxo_data;
  logic                pxo_ready = 1'b1;
  logic                lin_in_en = 1'b0;
  logic                lin_clear = 1'b0;
  logic                lin_go = 1'b0;
  logic                lin_yield = 1'b0;
  logic                lin_written;
  logic                lin_busy;
  logic                lin_done;
  logic                lin_sync_err;
  logic                met_valid;
  logic [25:0]         met_data;
  logic                krn_valid = 1'b0;
  logic [5:0]          krn_index = '0;
  logic                krn_ready;
  logic                ctab_we = 1'b0;
  logic [6:0]          ctab_addr = '0;
  logic [63:0]         ctab_data = '0;
  logic                bist_mode = 1'b0;
  logic                bist_clear = 1'b0;
  logic                bist_we = 1'b0;
  logic                bist_re = 1'b0;
  logic [7:0]          bist_addr = '0;
  logic                bist_data = 1'b0;
  logic [TAPS+1:0]     bist_fail;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;

  // Bench state
  string test_name = "";
  int    cycle = 0;
  int    cycle_limit = 200000;
  logic  finished = 1'b0;
  int    lines_written = 0;
  int    sync_errors = 0;
  int    sync_errors_sent = 0;
  int    slots_done = 0;
  int    held_line = -1;
  int    written_due [$];

  // Expected content, one bit for each word: 1 = all ones
  logic [BANK_WORDS-1:0]  line_pattern [LINES];
  logic [BANK_WORDS-1:0]  bank_pattern [BANKS];
  logic [TABLE_WORDS-1:0] table_pattern;

  dcr_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pxi_valid    (pxi_valid),
    .pxi_sol      (pxi_sol),
    .pxi_data     (pxi_data),
    .pxi_ready    (pxi_ready),
    .pxo_valid    (pxo_valid),
    .pxo_sol      (pxo_sol),
    .pxo_data     (pxo_data),
    .pxo_ready    (pxo_ready),
    .lin_in_en    (lin_in_en),
    .lin_clear    (lin_clear),
    .lin_go       (lin_go),
    .lin_yield    (lin_yield),
    .lin_written  (lin_written),
    .lin_busy     (lin_busy),
    .lin_done     (lin_done),
    .lin_sync_err (lin_sync_err),
    .met_valid    (met_valid),
    .met_data     (met_data),
    .krn_valid    (krn_valid),
    .krn_index    (krn_index),
    .krn_ready    (krn_ready),
    .ctab_we      (ctab_we),
    .ctab_addr    (ctab_addr),
    .ctab_data    (ctab_data),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Generate the clock
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Stop on a hang
  always @(posedge core_clk)
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: %0d core cycles", cycle));

  task automatic fail(input string text);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d)", text, cycle);
      $finish;
    end
  endtask

  task automatic note(input string text);
    if (!finished)
      $display("[%0d] %s", cycle, text);
  endtask

  // Sample the slice outputs half a cycle after each edge
  // The bench drives and samples on the falling edge, so it never races the slice's flops.
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (lin_sync_err) begin
        sync_errors <= sync_errors + 1;
        if (sync_errors + 1 > sync_errors_sent)
          fail($sformatf("lin_sync_err pulse %0d, but only %0d framing errors were sent", sync_errors + 1, sync_errors_sent));
      end
      if (lin_done)
        slots_done <= slots_done + 1;
      if (met_valid)
        fail("met_valid after an empty slot");
      if (pxo_valid)
        fail("pxo_valid with no yielding slot");
    end
  end

  // Check each lin_written pulse against the last transfer of its line
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (written_due.size() > 0 && written_due[0] < cycle)
        fail($sformatf("no lin_written in cycle %0d, %0d cycles after the last transfer of line %0d",
                       written_due[0], WRITTEN_DELAY, lines_written));
      if (lin_written) begin
        if (written_due.size() == 0 || written_due[0] != cycle)
          fail($sformatf("lin_written with no line completed %0d cycles before", WRITTEN_DELAY));
        else
          void'(written_due.pop_front());
        lines_written <= lines_written + 1;
      end
    end
  end

  // Word pattern of each input line and of the table
  // The parity of the address flips the word between neighbours at every address bit, and a
  // random bit for each group of 16 words tells the lines apart.
  function automatic logic word_value(input logic [15:0] groups, input int address);
    return ^(address[7:0]) ^ groups[address / 16];
  endfunction

  task automatic make_patterns();
    logic [15:0] groups;
    for (int n = 0; n < LINES; n++) begin
      groups = 16'($urandom);
      // Give the held line starts one word 0 of each value
      if (n == 2)
        groups[0] = 1'b0;
      if (n == 3)
        groups[0] = 1'b1;
      for (int w = 0; w < BANK_WORDS; w++)
        line_pattern[n][w] = word_value(groups, w);
    end
    groups = 16'($urandom);
    for (int w = 0; w < TABLE_WORDS; w++)
      table_pattern[w] = word_value(groups, w);
  endtask

  // Reset the slice and check the link outputs in and after reset
  task automatic reset_slice();
    core_rst_n = 1'b0;
    @(posedge core_clk);
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
      if (pxi_ready !== 1'b0 || pxo_valid !== 1'b0)
        fail($sformatf("pxi_ready %b pxo_valid %b while core_rst_n is low", pxi_ready, pxo_valid));
    end
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (pxi_ready !== 1'b0)
      fail("pxi_ready high in the first cycle after core_rst_n rose");
    note("slice reset, links quiet in reset and in the first cycle after it");
  endtask

  // Offer one transfer and wait until the slice takes it
  // Returns the number of cycles that it waited for pxi_ready, and flags the line as held once
  // it has waited HOLD_CYCLES.
  task automatic offer(input logic sol, input logic [31:0] data, input int hold_number, output int waited);
    @(negedge core_clk);
    pxi_valid = 1'b1;
    pxi_sol = sol;
    pxi_data = data;
    waited = 0;
    while (!pxi_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited == HOLD_CYCLES && hold_number >= 0)
        held_line = hold_number;
      if (waited > PROGRESS_LIMIT)
        fail($sformatf("pxi_ready low for %0d cycles", waited));
    end
  endtask

  task automatic idle_link();
    @(negedge core_clk);
    pxi_valid = 1'b0;
    pxi_sol = 1'b0;
  endtask

  // Offer a word without sol between lines, which the slice must discard and count
  task automatic send_stray();
    int waited;
    sync_errors_sent++;
    offer(1'b0, 32'hDEAD_BEEF, -1, waited);
    idle_link();
    note("stray word without sol taken between lines");
  endtask

  // Send input line n back to back with the previous one
  // With hold set, the line start must be taken in the cycle after the previous line's last
  // transfer and then held until a slot has finished. With partial above 0, the line first
  // runs for that many transfers of the inverse pattern and then restarts with sol.
  task automatic send_line(input int number, input logic hold, input int partial);
    int waited;
    int slots_before;
    logic value;

    for (int k = 0; k < partial; k++) begin
      value = !line_pattern[number][k / 2];
      offer(k == 0, {32{value}}, -1, waited);
      if (k > 0 && waited > 0)
        fail($sformatf("pxi_ready fell inside the partial line %0d at transfer %0d", number, k));
    end
    if (partial > 0)
      sync_errors_sent++;

    for (int k = 0; k < LINE; k++) begin
      value = line_pattern[number][k / 2];
      slots_before = slots_done;
      offer(k == 0, {32{value}}, k == 1 && hold ? number : -1, waited);

      // Check the line start against the bank interlock
      if (k == 0 && hold && waited > 0)
        fail($sformatf("line %0d start not taken in the cycle after the previous line", number));
      if (k == 1 && hold) begin
        if (waited < HOLD_CYCLES)
          fail($sformatf("held start of line %0d released after %0d cycles with no slot finished", number, waited));
        if (slots_done == slots_before)
          fail($sformatf("held start of line %0d released with no slot finished", number));
      end
      if (waited > 0 && (k > 1 || (k == 1 && !hold)))
        fail($sformatf("pxi_ready fell inside line %0d at transfer %0d", number, k));
    end

    // Expect lin_written a fixed time after the last transfer
    written_due.push_back(cycle + WRITTEN_DELAY);
    if (hold)
      note($sformatf("line %0d written after a held start, word 0 all %0ds", number, line_pattern[number][0]));
    else
      note($sformatf("line %0d written", number));
  endtask

  // Wait until the held line start has waited long enough, then finish an empty slot
  task automatic release_held(input int number);
    int start;
    start = cycle;
    while (held_line != number) begin
      @(negedge core_clk);
      if (cycle - start > PROGRESS_LIMIT)
        fail($sformatf("line %0d start never held", number));
    end
    empty_slot();
  endtask

  // Run one empty slot
  task automatic empty_slot();
    int go_cycle;
    int done_before;
    done_before = slots_done;
    @(negedge core_clk);
    lin_go = 1'b1;
    lin_yield = 1'b0;
    go_cycle = cycle;
    @(negedge core_clk);
    lin_go = 1'b0;
    while (slots_done == done_before) begin
      @(negedge core_clk);
      if (cycle - go_cycle > EMPTY_SLOT_LIMIT + 1)
        fail($sformatf("empty slot not retired within %0d cycles", EMPTY_SLOT_LIMIT));
    end
  endtask

  // Write every table word
  task automatic write_table();
    for (int w = 0; w < TABLE_WORDS; w++) begin
      @(negedge core_clk);
      ctab_we = 1'b1;
      ctab_addr = 7'(w);
      ctab_data = {64{table_pattern[w]}};
    end
    @(negedge core_clk);
    ctab_we = 1'b0;
    note($sformatf("%0d table words written", TABLE_WORDS));
  endtask

  // Read one address in every macro through the BIST collars and return the fail bits
  task automatic bist_probe(input int address, input logic data, output logic [TAPS+1:0] fails);
    @(negedge core_clk);
    bist_clear = 1'b1;
    @(negedge core_clk);
    bist_clear = 1'b0;
    bist_re = 1'b1;
    bist_addr = 8'(address);
    bist_data = data;
    @(negedge core_clk);
    bist_re = 1'b0;
    repeat (COMPARE_WAIT) @(negedge core_clk);
    fails = bist_fail;
  endtask

  // Write one pattern into every word of every macro through the BIST collars
  task automatic bist_fill(input logic data);
    for (int address = 0; address < BANK_WORDS; address++) begin
      @(negedge core_clk);
      bist_we = 1'b1;
      bist_addr = 8'(address);
      bist_data = data;
    end
    @(negedge core_clk);
    bist_we = 1'b0;
    repeat (COMPARE_WAIT) @(negedge core_clk);
  endtask

  // Reset the slice in a mismatching BIST read
  // bist_data stays 0 in and after the reset, so a compare that outlives the reset meets a
  // mismatch against the word of all ones.
  task automatic read_across_reset(input int address, input int placement);
    @(negedge core_clk);
    bist_re = 1'b1;
    bist_addr = 8'(address);
    bist_data = 1'b0;
    if (placement == 0)
      core_rst_n = 1'b0;
    for (int c = 1; c <= placement; c++) begin
      @(negedge core_clk);
      bist_re = 1'b0;
      if (c == placement)
        core_rst_n = 1'b0;
    end
    for (int c = 1; c <= CORE_RESET_CYCLES; c++) begin
      @(negedge core_clk);
      bist_re = 1'b0;
      if (bist_fail !== '0)
        fail($sformatf("core reset in cycle %0d of a BIST read: bist_fail %03h in reset cycle %0d",
                       placement, bist_fail, c));
    end
    core_rst_n = 1'b1;
    for (int c = 1; c <= COMPARE_WAIT; c++) begin
      @(negedge core_clk);
      if (bist_fail !== '0)
        fail($sformatf("core reset in cycle %0d of a BIST read: bist_fail %03h in cycle %0d after the reset, with no bist_clear",
                       placement, bist_fail, c));
    end
  endtask

  // Reset the slice in each cycle of a BIST read
  // A matching read before each reset and a mismatching one after it show that the compare
  // still works around every placement.
  task automatic test_bist_reset();
    logic [TAPS+1:0] fails;

    reset_slice();
    @(negedge core_clk);
    bist_mode = 1'b1;
    repeat (COLLAR_SETTLE) @(negedge core_clk);
    bist_fill(1'b1);
    note($sformatf("every word of all %0d macros written all ones through BIST", BANKS + 1));

    bist_probe(0, 1'b0, fails);
    if (fails !== '1)
      fail($sformatf("BIST read of all ones against all 0s with no reset: fail bits %03h, expected all set", fails));
    note("a mismatching BIST read with no reset sets every fail bit");

    for (int placement = 0; placement < RESET_PLACEMENTS; placement++) begin
      bist_probe(placement, 1'b1, fails);
      if (fails !== '0)
        fail($sformatf("BIST read of all ones against all 1s before reset %0d: fail bits %03h, expected 0",
                       placement, fails));
      read_across_reset(placement, placement);
      bist_probe(placement, 1'b0, fails);
      if (fails !== '1)
        fail($sformatf("BIST read of all ones against all 0s after reset %0d: fail bits %03h, expected all set",
                       placement, fails));
      note($sformatf("core reset in cycle %0d of a mismatching BIST read: fail bits 0 in it and for %0d cycles after it",
                     placement, COMPARE_WAIT));
    end
    @(negedge core_clk);
    bist_mode = 1'b0;
  endtask

  // Compare every word of every macro with what was written
  task automatic read_back();
    logic [TAPS+1:0] fails;
    logic [TAPS+1:0] expected;

    @(negedge core_clk);
    bist_mode = 1'b1;
    repeat (COLLAR_SETTLE) @(negedge core_clk);
    for (int address = 0; address < BANK_WORDS; address++) begin
      for (int data = 0; data < 2; data++) begin
        for (int m = 0; m < BANKS; m++)
          expected[m] = bank_pattern[m][address] != data[0];
        expected[TAPS+1] = address < TABLE_WORDS && table_pattern[address % TABLE_WORDS] != data[0];
        bist_probe(address, data[0], fails);
        if (fails !== expected)
          fail($sformatf("BIST read of address %0d against all %0ds: fail bits %03h, expected %03h",
                         address, data, fails, expected));
      end
      if (address % 64 == 63)
        note($sformatf("addresses 0 to %0d read back in all %0d macros", address, BANKS + 1));
    end
    @(negedge core_clk);
    bist_mode = 1'b0;
  endtask

  // Write lines through the input port and read every macro back through BIST
  task automatic test_bank_readback();
    make_patterns();
    reset_slice();

    // Hold line starts with lin_in_en low
    pxi_valid = 1'b1;
    pxi_sol = 1'b1;
    pxi_data = '1;
    repeat (ENABLE_LOW_CYCLES) begin
      @(negedge core_clk);
      if (pxi_ready)
        fail("pxi_ready high with lin_in_en low");
    end
    pxi_valid = 1'b0;
    lin_in_en = 1'b1;
    note($sformatf("no line start taken in %0d cycles with lin_in_en low", ENABLE_LOW_CYCLES));

    write_table();

    // Lines 0 and 1 back to back, then two line starts held by the interlock
    fork
      begin
        send_line(0, 1'b0, 0);
        send_line(1, 1'b0, 0);
        send_line(2, 1'b1, 0);
        send_line(3, 1'b1, 0);
        idle_link();
      end
      begin
        release_held(2);
        release_held(3);
      end
    join

    // A stray word and a restarted line
    empty_slot();
    send_stray();
    send_line(4, 1'b0, PARTIAL_TRANSFERS);
    idle_link();
    note($sformatf("line 4 restarted at transfer %0d", PARTIAL_TRANSFERS));

    // Wrap the bank rotation
    for (int n = 5; n < LINES; n++) begin
      empty_slot();
      send_line(n, 1'b0, 0);
      idle_link();
    end
    repeat (2 * WRITTEN_DELAY) @(negedge core_clk);
    if (lines_written != LINES)
      fail($sformatf("%0d lin_written pulses for %0d lines", lines_written, LINES));
    if (sync_errors != sync_errors_sent)
      fail($sformatf("%0d lin_sync_err pulses for %0d framing errors", sync_errors, sync_errors_sent));
    note($sformatf("%0d lines written, %0d framing errors counted, %0d empty slots", lines_written, sync_errors, slots_done));

    // Line n is in bank n mod 9, the newest line wins
    for (int n = 0; n < LINES; n++)
      bank_pattern[n % BANKS] = line_pattern[n];
    read_back();
    note("every bank and table word reads back as written");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s", test_name));

    case (test_name)
      "bank_readback": begin
        test_bank_readback();
      end
      "bist_reset": begin
        test_bist_reset();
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
