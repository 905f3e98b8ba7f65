// Input link stage bench
`timescale 1ns/1ps

module dcr_pxi_stage_tb;

  localparam int LINE_TRANSFERS = 512;
  localparam int PROGRESS = 50000;

  logic        clk = 1'b0;
  logic        rst_n;

  logic        pin_valid;
  logic        pin_sol;
  logic [31:0] pin_data;
  logic        pin_ready;
  logic        slice_valid;
  logic        slice_sol;
  logic [31:0] slice_data;
  logic        slice_ready;
  logic        line_enable = 1'b1;

  int unsigned seed = 1;
  int          cycles = 300000;
  int          cycle = 0;
  logic        swath_starts = 1'b0;
  int          enable_lead = 3;

  dcr_pxi_stage u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .pin_valid   (pin_valid),
    .pin_sol     (pin_sol),
    .pin_data    (pin_data),
    .pin_ready   (pin_ready),
    .slice_valid (slice_valid),
    .slice_sol   (slice_sol),
    .slice_data  (slice_data),
    .slice_ready (slice_ready),
    .line_enable (line_enable)
  );

  always #0.4445 clk = ~clk;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Drive the reset
  int reset_left;
  int resets = 0;

  always_ff @(posedge clk) begin
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= 1'b0;
    end else if (cycle > 2000 && $urandom % 20000 == 0) begin
      reset_left <= pick(1, 40);
      resets <= resets + 1;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // Track the stage's reset and the slice's ready after it
  logic rst_q = 1'b0;
  logic stage_in_reset;
  logic ready_seen = 1'b0;

  assign stage_in_reset = !rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    if (!rst_n || stage_in_reset) begin
      ready_seen <= 1'b0;
    end else if (slice_ready) begin
      ready_seen <= 1'b1;
    end
  end

  // Source that keeps the pin rule
  //
  // A line starts with sol only while pin_ready is high and then runs to 512
  // transfers with random valid gaps. Some lines are cut by an early sol, and
  // some line gaps carry stray transfers without sol.
  logic        accepted;
  logic        line_active;
  int          line_index;
  int          gap_percent;
  int          restart_at;
  int          strays_left;
  int          pause_left;
  logic [31:0] next_word;
  int          lines_sent;
  int          restarts_sent;
  int          strays_sent;

  assign accepted = pin_valid && pin_ready;

  always_ff @(posedge clk) begin
    logic held;
    logic active;
    int   index;

    held = pin_valid && !pin_ready;
    active = line_active;
    index = line_index;

    if (accepted) begin
      next_word <= next_word + 1;
    end

    if (!rst_n) begin
      active = 1'b0;
      held = 1'b0;
      pause_left <= pick(0, 20);
      strays_left <= 0;
    end else if (accepted) begin
      if (pin_sol) begin
        active = 1'b1;
        index = 1;
        restart_at <= ($urandom % 40 == 0) ? pick(1, LINE_TRANSFERS - 1) : 0;
        gap_percent <= ($urandom % 4 == 0) ? 0 : pick(1, 40);
        if (line_active) restarts_sent <= restarts_sent + 1;
      end else if (active) begin
        index = index + 1;
        if (index == LINE_TRANSFERS) begin
          active = 1'b0;
          lines_sent <= lines_sent + 1;
          pause_left <= ($urandom % 3 == 0) ? pick(1, 30) : 0;
          strays_left <= ($urandom % 30 == 0) ? pick(1, 3) : 0;
        end
      end else begin
        strays_sent <= strays_sent + 1;
        strays_left <= strays_left - 1;
      end
    end

    line_active <= active;
    line_index <= index;

    if (held) begin
      // hold the offered transfer
    end else if (active) begin
      if (restart_at != 0 && index == restart_at) begin
        pin_valid <= 1'b1;
        pin_sol <= 1'b1;
      end else if ($urandom % 100 < gap_percent) begin
        pin_valid <= 1'b0;
      end else begin
        pin_valid <= 1'b1;
        pin_sol <= 1'b0;
      end
    end else if (pause_left > 0) begin
      pause_left <= pause_left - 1;
      pin_valid <= 1'b0;
    end else if (strays_left > 0 && !(accepted && !pin_sol && !line_active && strays_left == 1)) begin
      pin_valid <= 1'b1;
      pin_sol <= 1'b0;
    end else begin
      pin_valid <= 1'b1;
      pin_sol <= 1'b1;
    end
    if (!held) begin
      pin_data <= accepted ? next_word + 1 : next_word;
    end
  end

  // Model the top's line enable
  //
  // line_enable leaves a hub register and falls at random for 1 to 40 cycles,
  // as at a swath or BIST start. A quarter of the line ends also schedule a
  // fall 1 to 8 cycles later, which covers the cycles around the next line
  // start. The slice's lin_in_en is the OR of line_enable and its enable_lead
  // previous values, as the top builds it, and the slice registers it in its
  // port.
  logic [7:0]  enable_history = '1;
  logic        lin_in_en;
  logic        lin_in_en_q;
  int          enable_low = 0;
  int          enable_falls = 0;
  int          fall_in = 0;

  always_ff @(posedge clk) begin
    enable_history <= {enable_history[6:0], line_enable};
    if (enable_low > 0) begin
      enable_low <= enable_low - 1;
      line_enable <= 1'b0;
    end else if (swath_starts && cycle > 100 && (fall_in == 1 || $urandom % 1000 == 0)) begin
      enable_low <= pick(0, 39);
      enable_falls <= enable_falls + 1;
      line_enable <= 1'b0;
    end else begin
      line_enable <= 1'b1;
    end
    if (fall_in > 0) begin
      fall_in <= fall_in - 1;
    end else if (swath_starts && accepted && line_active && !pin_sol && line_index == LINE_TRANSFERS - 1 &&
                 $urandom % 4 == 0) begin
      fall_in <= pick(1, 8);
    end
  end

  assign lin_in_en = line_enable || |(enable_history & 8'((1 << enable_lead) - 1));

  // Model the slice's registered input port
  //
  // The equations follow the slice's input packer: the port register takes
  // the link while ready is high, a line may start only with the permit, and
  // ready is registered. The permit falls at every line start and comes back
  // after a random time, which holds some line starts for tens of cycles.
  // Between lines ready also needs lin_in_en from the slice's port register.
  logic        port_valid;
  logic        port_sol;
  logic [31:0] port_data;
  logic        slice_line;
  int          slice_index;
  int          permit_wait;
  int          lines_received;
  int          strays_received;
  int          restarts_received;
  int          held_starts;
  logic        port_fresh;
  int          late_errors = 0;

  always_ff @(posedge clk) begin
    logic permit;
    logic take;
    logic new_line;
    logic restart;
    logic line_transfer;
    logic line_end;
    logic line_next;
    int   index;
    int   wait_next;

    permit = (permit_wait == 0);
    take = port_valid && (slice_line || !port_sol || permit);
    new_line = port_valid && !slice_line && port_sol && permit;
    restart = port_valid && slice_line && port_sol;
    line_transfer = new_line || (port_valid && slice_line);
    index = (new_line || restart) ? 0 : slice_index;
    line_end = line_transfer && index == LINE_TRANSFERS - 1;
    line_next = (new_line || restart) ? 1'b1 : (line_end ? 1'b0 : slice_line);

    wait_next = permit_wait;
    if (new_line) begin
      case ($urandom % 20)
        0, 1, 2, 3, 4, 5, 6, 7: wait_next = pick(1, 400);
        8, 9, 10, 11, 12, 13, 14, 15, 16: wait_next = pick(530, 620);
        default: wait_next = pick(620, 1000);
      endcase
    end else if (permit_wait > 0) begin
      wait_next = permit_wait - 1;
    end

    // Check that a line start arrives while the slice still admits lines
    if (rst_n && new_line && port_fresh && !lin_in_en_q) begin
      late_errors++;
      if (late_errors <= 5)
        $display("pxi-stage: FAIL cycle %0d line start reached the slice port after its lin_in_en fell", cycle);
    end

    if (!rst_n) begin
      slice_ready <= 1'b0;
      port_valid <= 1'b0;
      port_fresh <= 1'b0;
      slice_line <= 1'b0;
      slice_index <= 0;
      permit_wait <= pick(1, 40);
      lin_in_en_q <= 1'b0;
    end else begin
      slice_ready <= (line_next || (wait_next == 0 && lin_in_en_q)) &&
                     (slice_ready || !port_valid || take);
      if (slice_ready) begin
        port_valid <= slice_valid;
        port_sol <= slice_sol;
        port_data <= slice_data;
      end else if (take) begin
        port_valid <= 1'b0;
      end
      port_fresh <= slice_ready && slice_valid;
      slice_line <= line_next;
      slice_index <= line_transfer ? index + 1 : slice_index;
      permit_wait <= wait_next;
      lin_in_en_q <= lin_in_en;
      if (line_end) lines_received <= lines_received + 1;
      if (restart) restarts_received <= restarts_received + 1;
      if (take && !slice_line && !port_sol) strays_received <= strays_received + 1;
    end
  end

  // Check the link
  typedef struct packed {
    logic        sol;
    logic [31:0] data;
    int          when;
  } transfer_t;

  transfer_t expected[$];
  transfer_t got;
  int        pin_transfers = 0;
  int        order_errors = 0;
  int        line_errors = 0;
  int        reset_errors = 0;
  int        early_errors = 0;
  int        latency_min = 1000;
  int        latency_max = 0;
  int        idle_run = -1;
  int        idle_min = 1000;
  int        idle_max = 0;
  int        idle_at_min = 0;
  int        line_ends = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Check that a started line keeps ready
    if (line_active && !stage_in_reset && !pin_ready) begin
      line_errors++;
      if (line_errors <= 5)
        $display("pxi-stage: FAIL cycle %0d pin_ready low inside a line at transfer %0d", cycle, line_index);
    end

    // Check that nothing is taken in reset or before the slice's ready
    if (accepted && stage_in_reset) begin
      reset_errors++;
      if (reset_errors <= 5)
        $display("pxi-stage: FAIL cycle %0d pin transfer while the slice is in reset", cycle);
    end else if (accepted && !ready_seen) begin
      early_errors++;
      if (early_errors <= 5)
        $display("pxi-stage: FAIL cycle %0d pin transfer before the slice's ready was seen after reset", cycle);
    end

    // Check every slice transfer against the pin's transfers
    if (slice_valid && slice_ready) begin
      if (expected.size() == 0) begin
        order_errors++;
        if (order_errors <= 5)
          $display("pxi-stage: FAIL cycle %0d slice transfer %08h with none expected", cycle, slice_data);
      end else begin
        got = expected.pop_front();
        if (got.data !== slice_data || got.sol !== slice_sol) begin
          order_errors++;
          if (order_errors <= 5)
            $display("pxi-stage: FAIL cycle %0d slice transfer %08h sol %0b, expected %08h sol %0b",
                     cycle, slice_data, slice_sol, got.data, got.sol);
        end
        latency_min = (cycle - got.when < latency_min) ? cycle - got.when : latency_min;
        latency_max = (cycle - got.when > latency_max) ? cycle - got.when : latency_max;
      end
    end

    if (accepted && !stage_in_reset) begin
      pin_transfers++;
      expected.push_back('{sol: pin_sol, data: pin_data, when: cycle});
    end

    // Measure the idle cycles at the pin after a line
    if (idle_run >= 0) begin
      if (pin_ready || !rst_n || stage_in_reset) begin
        if (rst_n && !stage_in_reset) begin
          idle_min = (idle_run < idle_min) ? idle_run : idle_min;
          idle_max = (idle_run > idle_max) ? idle_run : idle_max;
          idle_at_min += (idle_run <= 3);
          held_starts += (idle_run > 10);
        end
        idle_run = -1;
      end else begin
        idle_run++;
      end
    end
    if (accepted && !pin_sol && line_active && line_index == LINE_TRANSFERS - 1 && rst_n) begin
      idle_run = 0;
      line_ends++;
    end

    // Drop what a reset throws away
    if (!rst_n) begin
      expected.delete();
    end

    if (cycle % PROGRESS == 0 && cycle > 0)
      $display("pxi-stage: cycle %0d, %0d lines sent, %0d received, %0d errors", cycle, lines_sent,
               lines_received, order_errors + line_errors + reset_errors + early_errors);
  end

  // Run and report
  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("cycles=%d", cycles))
      ;
    if ($value$plusargs("enable_lead=%d", enable_lead))
      ;
    swath_starts = $test$plusargs("swath_starts");
    void'($urandom(seed));
    $display("pxi-stage: seed %0d, %0d cycles%s", seed, cycles,
             swath_starts ? $sformatf(", with swath starts, lin_in_en %0d cycles behind line_enable", enable_lead) : "");
    rst_n = 1'b0;
    reset_left = 5;
    pin_valid = 1'b0;
    pin_sol = 1'b0;
    next_word = 0;
    line_active = 1'b0;
    line_index = 0;
    restart_at = 0;
    gap_percent = 0;
    lines_sent = 0;
    restarts_sent = 0;
    strays_sent = 0;
    lines_received = 0;
    strays_received = 0;
    restarts_received = 0;
    held_starts = 0;
    wait (cycle == cycles);
    @(negedge clk);
    if (expected.size() > 2) begin
      order_errors++;
      $display("pxi-stage: FAIL %0d transfers still in the stage at the end", expected.size());
    end
    $display("FIGURE pxi lines_sent %0d received %0d restarts %0d/%0d strays %0d/%0d held_line_starts %0d",
             lines_sent, lines_received, restarts_sent, restarts_received, strays_sent, strays_received,
             held_starts);
    $display("FIGURE pxi resets %0d line_enable_falls %0d", resets, enable_falls);
    $display("FIGURE pxi pin_to_slice_cycles min %0d max %0d", latency_min, latency_max);
    $display("FIGURE pxi idle_cycles_after_line min %0d max %0d, %0d of %0d lines at 3 or less",
             idle_min, idle_max, idle_at_min, line_ends);
    $display("CHECK pxi_order %s (%0d errors)", order_errors == 0 ? "PASS" : "FAIL", order_errors);
    $display("CHECK pxi_line_ready %s (%0d errors)", line_errors == 0 ? "PASS" : "FAIL", line_errors);
    $display("CHECK pxi_reset %s (%0d errors)", reset_errors == 0 ? "PASS" : "FAIL", reset_errors);
    $display("CHECK pxi_after_reset %s (%0d errors)", early_errors == 0 ? "PASS" : "FAIL", early_errors);
    $display("CHECK pxi_late_start %s (%0d errors)", late_errors == 0 ? "PASS" : "FAIL", late_errors);
    if (lines_received < cycles / 2000 || held_starts == 0 || (swath_starts && enable_falls == 0))
      $display("CHECK pxi_activity FAIL (%0d lines, %0d held starts)", lines_received, held_starts);
    else
      $display("CHECK pxi_activity PASS (%0d lines, %0d held starts)", lines_received, held_starts);
    $finish;
  end

endmodule
