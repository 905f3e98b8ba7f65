// Kernel loop measurement
module dcr_kernel_loop_tb;

  dcr_top_tb u_bench ();

  logic [7:0] met_valid;
  logic [7:0] zone0_loaded;
  int         cycle;
  int         metric_cycle;
  int         worst;
  int         lines;
  bit         waiting;

  assign met_valid = {u_bench.dut.u_slice_7.met_valid, u_bench.dut.u_slice_6.met_valid, u_bench.dut.u_slice_5.met_valid, u_bench.dut.u_slice_4.met_valid, u_bench.dut.u_slice_3.met_valid, u_bench.dut.u_slice_2.met_valid, u_bench.dut.u_slice_1.met_valid, u_bench.dut.u_slice_0.met_valid};
  assign zone0_loaded = {u_bench.dut.u_slice_7.u_coef.zone0_loaded, u_bench.dut.u_slice_6.u_coef.zone0_loaded, u_bench.dut.u_slice_5.u_coef.zone0_loaded, u_bench.dut.u_slice_4.u_coef.zone0_loaded, u_bench.dut.u_slice_3.u_coef.zone0_loaded, u_bench.dut.u_slice_2.u_coef.zone0_loaded, u_bench.dut.u_slice_1.u_coef.zone0_loaded, u_bench.dut.u_slice_0.u_coef.zone0_loaded};

  initial begin
    cycle = 0;
    worst = 0;
    lines = 0;
    waiting = 0;
  end

  // Time each loop from the last final metric to zone 0 in every slice
  always @(posedge u_bench.dut.core_clk) begin
    cycle <= cycle + 1;
    if (met_valid != 8'd0) begin
      metric_cycle <= cycle;
      waiting <= 1;
    end else if (waiting && (&zone0_loaded)) begin
      waiting <= 0;
      lines <= lines + 1;
      $display("kernel loop: %0d cycles from the last metric to zone 0", cycle - metric_cycle);
      if (cycle - metric_cycle > worst) begin
        worst <= cycle - metric_cycle;
      end
    end
  end

  // Judge the worst loop
  final begin
    $display("FIGURE kernel_loop_cycles %0d", worst);
    if (lines < 3) begin
      $display("KERNEL LOOP FAIL: only %0d loops seen", lines);
    end else if (worst > 13) begin
      $display("KERNEL LOOP FAIL: %0d cycles, limit 13", worst);
    end else begin
      $display("KERNEL LOOP PASS: %0d loops, worst %0d cycles", lines, worst);
    end
  end

endmodule
