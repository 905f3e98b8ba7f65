// Input port testbench
`timescale 1ns/1ps

module dcr_input_port_tb;

  localparam int BANKS = 9;
  localparam int WORDS = 512;
  localparam int LINES = 60;
  localparam int CYCLE_LIMIT = 200000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             pxi_valid = 1'b0;
  logic             pxi_sol = 1'b0;
  logic [31:0]      pxi_data = '0;
  logic             pxi_ready;
  logic             lin_in_en = 1'b0;
  logic             slot_done = 1'b0;
  logic             line_active;
  logic             port_pending;
  logic             lin_written;
  logic             lin_sync_err;
  logic             write_valid;
  logic [BANKS-1:0] write_bank;
  logic [7:0]       write_addr;
  logic [63:0]      write_data;

  // Source and checker state
  int        sent_line = 0;
  int        sent_word = 0;
  int        gap_percent;
  int        word_line = 0;
  int        word_index = 0;
  int        written = 0;
  int        done = 0;
  int        held_starts = 0;
  int        cycle = 0;
  logic      after_last = 1'b0;
  logic      held_before = 1'b0;
  logic      start_late = 1'b0;
  string     first_fault = "";

  dcr_input_packer #(
    .BANKS (BANKS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pxi_valid    (pxi_valid),
    .pxi_sol      (pxi_sol),
    .pxi_data     (pxi_data),
    .pxi_ready    (pxi_ready),
    .lin_in_en    (lin_in_en),
    .lin_clear    (1'b0),
    .slot_done    (slot_done),
    .line_active  (line_active),
    .port_pending (port_pending),
    .lin_written  (lin_written),
    .lin_sync_err (lin_sync_err),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  always #0.4445 clk = ~clk;

  task automatic fault(input string text);
    if (first_fault == "")
      first_fault = text;
  endtask

  function automatic logic [31:0] pixel(input int line, input int word);
    return {line[15:0], word[15:0]};
  endfunction

  // Offer the lines in order, holding each transfer until it is taken
  always_ff @(posedge clk) begin
    int next_line;
    int next_word;
    cycle <= cycle + 1;
    next_line = sent_line;
    next_word = sent_word;
    if (rst_n && pxi_valid && pxi_ready) begin
      if (sent_word == WORDS - 1) begin
        next_word = 0;
        next_line = sent_line + 1;
      end else begin
        next_word = sent_word + 1;
      end

      after_last <= sent_word == WORDS - 1;
      if (sent_word == 0)
        start_late <= after_last;
    end

    // Check the input rule: once transfer 1 is due, ready stays high to the line end
    if (rst_n && !pxi_ready && sent_word > 1)
      fault($sformatf("cycle %0d: pxi_ready low before transfer %0d of line %0d", cycle, sent_word, sent_line));
    if (rst_n && !pxi_ready && sent_word == 1 && !start_late)
      fault($sformatf("cycle %0d: pxi_ready low after line %0d started while it was permitted", cycle, sent_line));
    if (rst_n && !(pxi_valid && pxi_ready))
      after_last <= 1'b0;
    sent_line <= next_line;
    sent_word <= next_word;

    if (pxi_valid && !pxi_ready) begin
      pxi_valid <= 1'b1;
    end else if (next_line < LINES && $urandom_range(99) >= gap_percent) begin
      pxi_valid <= 1'b1;
      pxi_sol <= next_word == 0;
      pxi_data <= pixel(next_line, next_word);
    end else begin
      pxi_valid <= 1'b0;
      pxi_sol <= $urandom_range(1) == 1;
      pxi_data <= $urandom;
    end
  end

  // Finish slots at random, never more than the lines written
  always_ff @(posedge clk) begin
    slot_done <= rst_n && done + (slot_done ? 1 : 0) < written && $urandom_range(599) == 0;
    if (slot_done)
      done <= done + 1;
    if ($urandom_range(299) == 0)
      lin_in_en <= !lin_in_en || $urandom_range(3) != 0;
  end

  // Compare every bank word with the transfers sent
  always_ff @(posedge clk) begin
    if (rst_n && write_valid) begin
      if (word_line >= LINES)
        fault($sformatf("cycle %0d: word beyond the last line", cycle));
      else if (write_addr != 8'(word_index) || write_bank != BANKS'(1) << (word_line % BANKS)
               || write_data != {pixel(word_line, 2 * word_index + 1), pixel(word_line, 2 * word_index)})
        fault($sformatf("cycle %0d: word %0d of line %0d: bank %03h address %0d data %016h",
                        cycle, word_index, word_line, write_bank, write_addr, write_data));
      if (word_index == WORDS / 2 - 1) begin
        word_index <= 0;
        word_line <= word_line + 1;
      end else begin
        word_index <= word_index + 1;
      end
    end
    if (rst_n && lin_written)
      written <= written + 1;
    if (rst_n && lin_sync_err)
      fault($sformatf("cycle %0d: framing error on a well-framed stream", cycle));
    if (rst_n && dut.held_valid && !held_before)
      held_starts <= held_starts + 1;
    held_before <= dut.held_valid;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    gap_percent = 10;
    void'($value$plusargs("gap=%d", gap_percent));
    repeat (8) @(posedge clk);
    if (pxi_ready)
      fault("pxi_ready high in reset");
    rst_n <= 1'b1;
    while (written < LINES && first_fault == "" && cycle < CYCLE_LIMIT)
      @(posedge clk);
    if (first_fault == "" && written != LINES)
      fault($sformatf("%0d of %0d lines written after %0d cycles", written, LINES, cycle));
    if (first_fault == "" && word_line != LINES)
      fault($sformatf("%0d of %0d lines reached the banks", word_line, LINES));
    if (first_fault == "") begin
      $display("input_port: PASS  %0d lines, %0d line starts held for the interlock, %0d cycles",
               written, held_starts, cycle);
      $display("1 passed, 0 failed");
      $display("INPUT PORT PASS");
    end else begin
      $display("input_port: FAIL  %s", first_fault);
      $display("0 passed, 1 failed");
      $display("INPUT PORT FAIL");
    end
    $finish;
  end

endmodule
