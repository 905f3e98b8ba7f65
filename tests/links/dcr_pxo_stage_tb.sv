// Output link stage bench
`timescale 1ns/1ps

module dcr_pxo_stage_tb;

  localparam int LINE_TRANSFERS = 512;
  localparam int PROGRESS = 20000;

  logic        clk = 1'b0;
  logic        rst_n;

  logic        slice_valid;
  logic        slice_sol;
  logic [31:0] slice_data;
  logic        slice_ready;
  logic        pin_valid;
  logic        pin_sol;
  logic [31:0] pin_data;
  logic        pin_ready;

  int unsigned seed = 1;
  int          cycles = 100000;
  int          cycle = 0;

  dcr_pxo_stage u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_valid (slice_valid),
    .slice_sol   (slice_sol),
    .slice_data  (slice_data),
    .slice_ready (slice_ready),
    .pin_valid   (pin_valid),
    .pin_sol     (pin_sol),
    .pin_data    (pin_data),
    .pin_ready   (pin_ready)
  );

  always #0.4445 clk = ~clk;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Drive the reset and the pin's ready
  int reset_left;
  int resets = 0;
  int phase_left;
  int ready_mode;
  int ready_percent;
  int source_full;
  int source_percent;
  int full_cycles;

  always_ff @(posedge clk) begin
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= 1'b0;
    end else if (cycle > 1000 && $urandom % 6000 == 0) begin
      reset_left <= pick(1, 20);
      resets <= resets + 1;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end

    if (phase_left == 0) begin
      phase_left <= pick(20, 600);
      ready_mode <= pick(0, 5);
      ready_percent <= pick(5, 95);
      source_full <= ($urandom % 10 < 7);
      source_percent <= pick(20, 95);
    end else begin
      phase_left <= phase_left - 1;
    end

    case (ready_mode)
      0: pin_ready <= 1'b1;
      1: pin_ready <= ($urandom % 100 < ready_percent);
      2: pin_ready <= cycle[0];
      3: pin_ready <= (cycle % 7 < 3);
      4: pin_ready <= (phase_left % 64 < 40);
      default: pin_ready <= ($urandom % 2 == 0);
    endcase
  end

  // Model the slice's output skid
  //
  // The head is steered by slice_ready directly, and the source behind it
  // sees a registered ready, as in the slice's output FIFO.
  logic        skid_valid;
  logic        skid_sol;
  logic [31:0] skid_data;
  logic        source_ready;
  logic [31:0] next_word;
  logic        source_want;
  logic        offer;
  logic        head_free;

  always_ff @(posedge clk) begin
    source_want <= source_full || ($urandom % 100 < source_percent);
  end

  assign offer = source_ready && source_want;
  assign head_free = !slice_valid || slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      skid_valid <= 1'b0;
      source_ready <= 1'b0;
    end else begin
      if (head_free) begin
        slice_valid <= skid_valid || offer;
        slice_sol <= skid_valid ? skid_sol : (next_word % LINE_TRANSFERS == 0);
        slice_data <= skid_valid ? skid_data : next_word;
        skid_valid <= 1'b0;
        source_ready <= 1'b1;
      end else if (offer) begin
        skid_valid <= 1'b1;
        skid_sol <= (next_word % LINE_TRANSFERS == 0);
        skid_data <= next_word;
        source_ready <= 1'b0;
      end else begin
        source_ready <= !skid_valid;
      end
      if (offer) begin
        next_word <= next_word + 1;
      end
    end
  end

  // Check the transfers
  typedef struct packed {
    logic        sol;
    logic [31:0] data;
    int          when;
  } transfer_t;

  transfer_t expected[$];
  transfer_t got;
  logic      rst_seen = 1'b0;
  logic      in_reset;
  int        slice_transfers = 0;
  int        pin_transfers = 0;
  int        order_errors = 0;
  int        rate_errors = 0;
  int        reset_errors = 0;
  int        rate_checked = 0;
  int        latency_min = 1000;
  int        latency_max = 0;
  int        ready_low_run = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_reset = !rst_seen;

    // Check that nothing leaves or enters in reset
    if (in_reset && (pin_valid || slice_ready)) begin
      reset_errors++;
      if (reset_errors <= 5)
        $display("pxo-stage: FAIL cycle %0d pin_valid %0b slice_ready %0b in reset", cycle, pin_valid, slice_ready);
    end

    // Check every pin transfer against the slice's transfers
    if (pin_valid && pin_ready) begin
      pin_transfers++;
      if (expected.size() == 0) begin
        order_errors++;
        if (order_errors <= 5)
          $display("pxo-stage: FAIL cycle %0d pin transfer %08h with none expected", cycle, pin_data);
      end else begin
        got = expected.pop_front();
        if (got.data !== pin_data || got.sol !== pin_sol) begin
          order_errors++;
          if (order_errors <= 5)
            $display("pxo-stage: FAIL cycle %0d pin transfer %08h sol %0b, expected %08h sol %0b",
                     cycle, pin_data, pin_sol, got.data, got.sol);
        end
        latency_min = (cycle - got.when < latency_min) ? cycle - got.when : latency_min;
        latency_max = (cycle - got.when > latency_max) ? cycle - got.when : latency_max;
      end
    end

    // Check one transfer a cycle while the slice sends at full rate
    if (rst_n && !in_reset && source_full && full_cycles >= 8 && pin_ready) begin
      rate_checked++;
      if (!pin_valid) begin
        rate_errors++;
        if (rate_errors <= 5)
          $display("pxo-stage: FAIL cycle %0d pin_ready high with no transfer at full rate", cycle);
      end
    end
    full_cycles <= (source_full && rst_n && !in_reset) ? full_cycles + 1 : 0;

    if (slice_valid && slice_ready) begin
      slice_transfers++;
      expected.push_back('{sol: slice_sol, data: slice_data, when: cycle});
    end

    // Drop what a reset throws away
    if (!rst_n) begin
      expected.delete();
    end
    rst_seen <= rst_n;

    if (cycle % PROGRESS == 0 && cycle > 0)
      $display("pxo-stage: cycle %0d, %0d transfers at the pin, %0d errors", cycle,
               pin_transfers, order_errors + rate_errors + reset_errors);
  end

  // Run and report
  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("cycles=%d", cycles))
      ;
    void'($urandom(seed));
    $display("pxo-stage: seed %0d, %0d cycles", seed, cycles);
    rst_n = 1'b0;
    reset_left = 5;
    phase_left = 0;
    full_cycles = 0;
    pin_ready = 1'b0;
    next_word = 0;
    wait (cycle == cycles);
    @(negedge clk);
    if (expected.size() > 2) begin
      order_errors++;
      $display("pxo-stage: FAIL %0d transfers still in the stage at the end", expected.size());
    end
    $display("FIGURE pxo slice_to_pin_cycles min %0d max %0d", latency_min, latency_max);
    $display("FIGURE pxo pin_transfers %0d rate_checked_cycles %0d resets %0d", pin_transfers, rate_checked, resets);
    $display("CHECK pxo_order %s (%0d errors)", order_errors == 0 ? "PASS" : "FAIL", order_errors);
    $display("CHECK pxo_rate %s (%0d errors)", rate_errors == 0 ? "PASS" : "FAIL", rate_errors);
    $display("CHECK pxo_reset %s (%0d errors)", reset_errors == 0 ? "PASS" : "FAIL", reset_errors);
    if (pin_transfers < cycles / 4)
      $display("CHECK pxo_activity FAIL (%0d pin transfers)", pin_transfers);
    else
      $display("CHECK pxo_activity PASS (%0d pin transfers)", pin_transfers);
    $finish;
  end

endmodule
