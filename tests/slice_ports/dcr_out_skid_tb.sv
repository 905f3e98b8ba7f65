// Output skid testbench
`timescale 1ns/1ps

module dcr_out_skid_tb;

  localparam int CREDITS = 16;
  localparam int PIPE_DEPTH = 11;
  localparam int TRANSFERS = 20000;
  localparam int CYCLE_LIMIT = 400000;

  typedef enum int {HIGH, RANDOM_HALF, RANDOM_MOSTLY, RANDOM_RARE, ALTERNATE, BURSTS, DOUBLE_DROP} pattern_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push;
  logic        push_sol;
  logic [31:0] push_data;
  logic        pxo_valid;
  logic        pxo_sol;
  logic [31:0] pxo_data;
  logic        pxo_ready = 1'b0;
  logic        pop;

  // Producer state, the slot control's credit rule
  logic [4:0]  credit_used;
  logic        popped;
  logic        issued;
  logic [PIPE_DEPTH+1:0] in_flight;
  int unsigned issue_count;
  int unsigned push_count;

  // Checker state
  int unsigned seen;
  int unsigned popped_total;
  int unsigned ready_cycles;
  int unsigned cycle;
  int unsigned reset_cycles;
  int unsigned pushed_before;
  logic        held_valid;
  logic [32:0] held_word;
  int          failures = 0;
  int          passes = 0;
  string       first_fault = "";
  pattern_t    pattern;

  dcr_out_fifo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_sol  (push_sol),
    .push_data (push_data),
    .pxo_valid (pxo_valid),
    .pxo_sol   (pxo_sol),
    .pxo_data  (pxo_data),
    .pxo_ready (pxo_ready),
    .pop       (pop)
  );

  always #0.4445 clk = ~clk;

  task automatic fault(input string text);
    if (first_fault == "")
      first_fault = text;
  endtask

  // Issue one read every second cycle while credits allow
  wire issue = rst_n && !issued && credit_used <= 5'(CREDITS - 2) && issue_count < TRANSFERS / 2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_used <= '0;
      popped <= 1'b0;
      issued <= 1'b0;
      in_flight <= '0;
      issue_count <= 0;
    end else begin
      issued <= issue;
      popped <= pop;
      credit_used <= credit_used + (issue ? 5'd2 : 5'd0) - 5'(popped);
      in_flight <= {in_flight[PIPE_DEPTH:0], issue};
      if (issue)
        issue_count <= issue_count + 1;
    end
  end

  // Push both pairs of a read, PIPE_DEPTH and PIPE_DEPTH + 1 cycles after it
  assign push = in_flight[PIPE_DEPTH] || in_flight[PIPE_DEPTH+1];
  assign push_data = push_count;
  assign push_sol = push_count % 512 == 0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_count <= 0;
    else if (push)
      push_count <= push_count + 1;
  end

  // Drive pxo_ready for the next cycle
  always_ff @(posedge clk) begin
    case (pattern)
      HIGH:          pxo_ready <= 1'b1;
      RANDOM_HALF:   pxo_ready <= $urandom_range(1) == 1;
      RANDOM_MOSTLY: pxo_ready <= $urandom_range(9) != 0;
      RANDOM_RARE:   pxo_ready <= $urandom_range(9) == 0;
      ALTERNATE:     pxo_ready <= cycle % 2 == 0;
      BURSTS:        pxo_ready <= (cycle / 37) % 3 != 0;
      DOUBLE_DROP:   pxo_ready <= cycle % 7 >= 2;
      default:       pxo_ready <= 1'b1;
    endcase
  end

  // Check every cycle at the port
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    pushed_before <= push_count;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n) begin
      seen <= 0;
      popped_total <= 0;
      ready_cycles <= 0;
      held_valid <= 1'b0;
      if (reset_cycles > 0 && pxo_valid)
        fault($sformatf("cycle %0d: pxo_valid high after %0d cycles of reset", cycle, reset_cycles));
    end else begin
      if (pop)
        popped_total <= popped_total + 1;
      if (push_count + (push ? 1 : 0) - (popped_total + (pop ? 1 : 0)) > CREDITS)
        fault($sformatf("cycle %0d: store over %0d entries", cycle, CREDITS));

      // Hold the word while it waits
      if (held_valid && !(pxo_valid && {pxo_sol, pxo_data} == held_word))
        fault($sformatf("cycle %0d: waiting word %09h changed to %b %09h", cycle, held_word, pxo_valid, {pxo_sol, pxo_data}));
      held_valid <= pxo_valid && !pxo_ready;
      held_word <= {pxo_sol, pxo_data};

      // Follow the ready pattern: a word pushed two cycles back must be offered
      if (!pxo_valid && pushed_before > seen)
        fault($sformatf("cycle %0d: pxo_valid low with %0d words pushed two cycles back and %0d taken",
                        cycle, pushed_before, seen));

      // Take one transfer and compare it with the next word in order
      if (pxo_ready && seen < TRANSFERS)
        ready_cycles <= ready_cycles + 1;
      if (pxo_valid && pxo_ready) begin
        if (pxo_data != seen || pxo_sol != (seen % 512 == 0))
          fault($sformatf("cycle %0d: transfer %0d carries %0d sol %b", cycle, seen, pxo_data, pxo_sol));
        seen <= seen + 1;
      end
    end
  end

  task automatic run_pattern(input pattern_t which);
    int start;
    pattern = which;
    first_fault = "";
    rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    if (first_fault != "")
      $display("slice_ports: reset of %s failed: %s", which.name(), first_fault);
    first_fault = "";
    rst_n <= 1'b1;
    start = cycle;
    while (seen < TRANSFERS && first_fault == "" && cycle - start < CYCLE_LIMIT)
      @(posedge clk);
    repeat (40) @(posedge clk);
    if (first_fault == "" && seen != TRANSFERS)
      fault($sformatf("%0d of %0d transfers after %0d cycles", seen, TRANSFERS, cycle - start));
    if (first_fault == "" && pxo_valid)
      fault("pxo_valid still high after the last transfer");
    if (first_fault == "") begin
      passes++;
      $display("slice_ports: %-13s PASS  %0d transfers, %0d cycles with pxo_ready high before the last",
               which.name(), seen, ready_cycles);
    end else begin
      failures++;
      $display("slice_ports: %-13s FAIL  %s", which.name(), first_fault);
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    pattern = HIGH;
    for (int p = HIGH; p <= DOUBLE_DROP; p++)
      run_pattern(pattern_t'(p));
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0)
      $display("SLICE PORTS PASS");
    else
      $display("SLICE PORTS FAIL");
    $finish;
  end

endmodule
