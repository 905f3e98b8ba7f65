// Kernel loop units against their reference
`timescale 1ns/1ps

module dcr_kernel_loop_equiv_tb;

  localparam int CYCLES_DEFAULT = 2000000;

  logic         core_clk = 1'b0;
  logic         core_rst;
  logic         clear;
  logic [7:0]   met_valid;
  logic [207:0] met_data;
  logic         desc_valid;
  logic         desc_yield;
  logic [3:0]   desc_phase;
  logic [19:0]  desc_verr;
  logic [15:0]  desc_yaw;
  logic [23:0]  desc_jitter;
  logic [15:0]  shifts;
  logic [23:0]  th_random [3];
  logic [23:0]  th [3];
  logic [2:0]   th_aimed;
  logic [1:0]   th_offset [3];
  logic [2:0]   th_slice [3];
  logic         deliver_allow;
  logic         issue;

  logic [28:0]  reference_sum;
  logic [7:0]   reference_krn_valid;
  logic [47:0]  reference_krn_index;
  logic         reference_loaded;
  logic         reference_committed;

  logic [28:0]  sum_vector;
  logic [28:0]  carry_vector;
  logic [7:0]   krn_valid;
  logic [47:0]  krn_index;
  logic         loaded;
  logic         committed;

  int           cycles;
  int           cycle;
  int           seed;
  int           errors;
  int           starts;
  int           zone0_checks;
  int           exact_hits;
  int           carry_in_hits;
  int           saturated;
  int           class_seen [4];

  dcr_metric_sum_reference u_reference_sum (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .clear      (clear),
    .met_valid  (met_valid),
    .met_data   (met_data),
    .metric_sum (reference_sum)
  );

  dcr_kernel_sel_reference u_reference_sel (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .clear         (clear),
    .desc_valid    (desc_valid),
    .desc_yield    (desc_yield),
    .desc_phase    (desc_phase),
    .desc_verr     (desc_verr),
    .desc_yaw      (desc_yaw),
    .desc_jitter   (desc_jitter),
    .shifts        (shifts),
    .th0           (th[0]),
    .th1           (th[1]),
    .th2           (th[2]),
    .metric_sum    (reference_sum),
    .deliver_allow (deliver_allow),
    .issue         (issue),
    .krn_valid     (reference_krn_valid),
    .krn_index     (reference_krn_index),
    .loaded        (reference_loaded),
    .committed     (reference_committed)
  );

  dcr_metric_sum u_sum (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .clear        (clear),
    .met_valid    (met_valid),
    .met_data     (met_data),
    .sum_vector   (sum_vector),
    .carry_vector (carry_vector)
  );

  dcr_kernel_sel u_sel (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .clear               (clear),
    .desc_valid          (desc_valid),
    .desc_yield          (desc_yield),
    .desc_phase          (desc_phase),
    .desc_verr           (desc_verr),
    .desc_yaw            (desc_yaw),
    .desc_jitter         (desc_jitter),
    .shifts              (shifts),
    .th0                 (th[0]),
    .th1                 (th[1]),
    .th2                 (th[2]),
    .metric_sum_vector   (sum_vector),
    .metric_carry_vector (carry_vector),
    .deliver_allow       (deliver_allow),
    .issue               (issue),
    .krn_valid           (krn_valid),
    .krn_index           (krn_index),
    .loaded              (loaded),
    .committed           (committed)
  );

  always #0.4445 core_clk = ~core_clk;

  // Aim the thresholds at the zone-0 smear of a random slice
  // While the reference forms its limits, a threshold is set to partial + t_m - 1, + 0 or + 1
  // of one slice, so that the compares are tried exactly at their boundary.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      th[i] = th_random[i];
      if (u_reference_sel.s3_valid && th_aimed[i] && (th_offset[i] != 2'd3)) begin
        th[i] = 24'(u_reference_sel.partial[th_slice[i]] + u_reference_sel.term_met + 25'(th_offset[i]) - 25'd1);
      end
    end
  end

  // Draw a metric with weight on the extremes
  function automatic logic [25:0] draw_metric();
    case ($urandom_range(3))
      0: return 26'h3FFFFFF;
      1: return 26'($urandom_range(255));
      default: return 26'($urandom);
    endcase
  endfunction

  // Draw one cycle of inputs
  task automatic draw_inputs();
    core_rst = ($urandom_range(19999) == 0);
    clear = ($urandom_range(1999) == 0);
    case ($urandom_range(3))
      0: met_valid = 8'hFF;
      1: met_valid = 8'h00;
      default: met_valid = 8'($urandom) & 8'($urandom);
    endcase
    for (int p = 0; p < 8; p++) begin
      met_data[26*p +: 26] = draw_metric();
    end
    desc_valid = $urandom_range(1);
    desc_yield = $urandom_range(1);
    desc_phase = 4'($urandom);
    desc_verr = ($urandom_range(3) == 0) ? 20'h80000 : 20'($urandom);
    desc_yaw = ($urandom_range(3) == 0) ? 16'h8000 : 16'($urandom);
    desc_jitter = ($urandom_range(3) == 0) ? 24'hFFFFFF : 24'($urandom);
    if ($urandom_range(7) == 0) begin
      shifts = 16'($urandom);
    end
    for (int i = 0; i < 3; i++) begin
      th_random[i] = ($urandom_range(3) == 0) ? 24'($urandom_range(4095)) : 24'($urandom);
      th_aimed[i] = ($urandom_range(2) != 0);
      th_offset[i] = 2'($urandom_range(2));
      th_slice[i] = 3'($urandom);
    end
    deliver_allow = ($urandom_range(2) == 0);
    issue = ($urandom_range(2) == 0);
  endtask

  // Count what the run reached
  always @(posedge core_clk) begin
    if (!core_rst && u_reference_sel.s3_valid) begin
      starts++;
      if (u_sel.met_carry_in) begin
        carry_in_hits++;
      end
      if (u_reference_sel.term_met[24]) begin
        saturated++;
      end
      for (int i = 0; i < 3; i++) begin
        for (int p = 0; p < 8; p++) begin
          if (25'(u_reference_sel.partial[p] + u_reference_sel.term_met) == {1'b0, th[i]}) begin
            exact_hits++;
          end
        end
      end
    end
    if (!core_rst && u_reference_sel.s4_valid && (u_reference_sel.s4_zone == 4'd0)) begin
      zone0_checks++;
      for (int p = 0; p < 8; p++) begin
        class_seen[u_reference_sel.above[p]]++;
      end
    end
  end

  // Compare the outputs in every cycle
  task automatic compare(int at);
    if ({krn_valid, krn_index, loaded, committed} !==
        {reference_krn_valid, reference_krn_index, reference_loaded, reference_committed}) begin
      errors++;
      if (errors <= 10) begin
        $display("EQUIV MISMATCH cycle %0d: krn_valid %h/%h krn_index %h/%h loaded %b/%b committed %b/%b",
                 at, krn_valid, reference_krn_valid, krn_index, reference_krn_index,
                 loaded, reference_loaded, committed, reference_committed);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = CYCLES_DEFAULT;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    starts = 0;
    zone0_checks = 0;
    exact_hits = 0;
    carry_in_hits = 0;
    saturated = 0;
    class_seen = '{0, 0, 0, 0};
    shifts = 16'($urandom);
    draw_inputs();
    core_rst = 1'b1;
    $display("equiv: %0d cycles, seed %0d", cycles, seed);

    // Reset both for a few cycles
    repeat (4) @(posedge core_clk);
    #0.1;

    // Run random inputs and compare
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #0.1;
      compare(cycle);
      draw_inputs();
      if ((cycle % 500000) == 499999) begin
        $display("equiv: %0d cycles, %0d starts, %0d mismatches", cycle + 1, starts, errors);
      end
    end

    $display("FIGURE equiv_starts %0d", starts);
    $display("FIGURE equiv_zone0_checks %0d", zone0_checks);
    $display("FIGURE equiv_exact_threshold_hits %0d", exact_hits);
    $display("FIGURE equiv_carry_in_hits %0d", carry_in_hits);
    $display("FIGURE equiv_saturated_terms %0d", saturated);
    $display("FIGURE equiv_classes %0d %0d %0d %0d", class_seen[0], class_seen[1], class_seen[2], class_seen[3]);
    if (errors != 0) begin
      $display("EQUIV FAIL: %0d mismatching cycles", errors);
    end else if ((zone0_checks < 1000) || (exact_hits < 100) || (carry_in_hits < 100) || (saturated < 100)) begin
      $display("EQUIV FAIL: the stimulus reached too few cases");
    end else begin
      $display("EQUIV PASS: %0d cycles, %0d zone-0 compares", cycles, zone0_checks);
    end
    $finish;
  end

endmodule
