// Kernel loop units for timing
module dcr_kernel_loop_units (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         clear,
  input  logic [7:0]   met_valid,
  input  logic [207:0] met_data,
  input  logic         desc_valid,
  input  logic         desc_yield,
  input  logic [3:0]   desc_phase,
  input  logic [19:0]  desc_verr,
  input  logic [15:0]  desc_yaw,
  input  logic [23:0]  desc_jitter,
  input  logic [15:0]  shifts,
  input  logic [23:0]  th0,
  input  logic [23:0]  th1,
  input  logic [23:0]  th2,
  input  logic         deliver_allow,
  input  logic         issue,
  output logic [7:0]   krn_valid,
  output logic [47:0]  krn_index,
  output logic         loaded,
  output logic         committed
);

  logic         core_rst_q;
  logic         clear_q;
  logic [7:0]   met_valid_q;
  logic [207:0] met_data_q;
  logic         desc_valid_q;
  logic         desc_yield_q;
  logic [3:0]   desc_phase_q;
  logic [19:0]  desc_verr_q;
  logic [15:0]  desc_yaw_q;
  logic [23:0]  desc_jitter_q;
  logic [15:0]  shifts_q;
  logic [23:0]  th0_q;
  logic [23:0]  th1_q;
  logic [23:0]  th2_q;
  logic         deliver_allow_q;
  logic         issue_q;
  logic [28:0]  metric_sum_vector;
  logic [28:0]  metric_carry_vector;

  // Register the inputs as the top and the slice port registers do
  // Without them the paths from the configuration and the metric ports would be unconstrained
  // inputs, and only register-to-register paths are timed here.
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
    clear_q <= clear;
    met_valid_q <= met_valid;
    met_data_q <= met_data;
    desc_valid_q <= desc_valid;
    desc_yield_q <= desc_yield;
    desc_phase_q <= desc_phase;
    desc_verr_q <= desc_verr;
    desc_yaw_q <= desc_yaw;
    desc_jitter_q <= desc_jitter;
    shifts_q <= shifts;
    th0_q <= th0;
    th1_q <= th1;
    th2_q <= th2;
    deliver_allow_q <= deliver_allow;
    issue_q <= issue;
  end

  dcr_metric_sum u_metric_sum (
    .core_clk     (core_clk),
    .core_rst     (core_rst_q),
    .clear        (clear_q),
    .met_valid    (met_valid_q),
    .met_data     (met_data_q),
    .sum_vector   (metric_sum_vector),
    .carry_vector (metric_carry_vector)
  );

  dcr_kernel_sel u_kernel_sel (
    .core_clk            (core_clk),
    .core_rst            (core_rst_q),
    .clear               (clear_q),
    .desc_valid          (desc_valid_q),
    .desc_yield          (desc_yield_q),
    .desc_phase          (desc_phase_q),
    .desc_verr           (desc_verr_q),
    .desc_yaw            (desc_yaw_q),
    .desc_jitter         (desc_jitter_q),
    .shifts              (shifts_q),
    .th0                 (th0_q),
    .th1                 (th1_q),
    .th2                 (th2_q),
    .metric_sum_vector   (metric_sum_vector),
    .metric_carry_vector (metric_carry_vector),
    .deliver_allow       (deliver_allow_q),
    .issue               (issue_q),
    .krn_valid           (krn_valid),
    .krn_index           (krn_index),
    .loaded              (loaded),
    .committed           (committed)
  );

endmodule
