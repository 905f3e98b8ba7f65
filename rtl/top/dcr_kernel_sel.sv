// Zone kernel selection
module dcr_kernel_sel (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        clear,

  input  logic        desc_valid,
  input  logic        desc_yield,
  input  logic [3:0]  desc_phase,
  input  logic [19:0] desc_verr,
  input  logic [15:0] desc_yaw,
  input  logic [23:0] desc_jitter,
  input  logic [15:0] shifts,
  input  logic [23:0] th0,
  input  logic [23:0] th1,
  input  logic [23:0] th2,
  input  logic [28:0] metric_sum_vector,
  input  logic [28:0] metric_carry_vector,

  input  logic        deliver_allow,
  input  logic        issue,
  output logic [7:0]  krn_valid,
  output logic [47:0] krn_index,
  output logic        loaded,
  output logic        committed
);

  typedef enum logic [3:0] {
    IDLE,
    PREP_ABS,
    PREP_TERMS,
    PREP_LOAD,
    FILL_FIRST,
    FILL_SECOND,
    PRIMED,
    DELIVER,
    LOADED
  } state_t;

  state_t      state;
  logic [3:0]  vel_shift;
  logic [3:0]  yaw_shift;
  logic [3:0]  jit_shift;
  logic [3:0]  met_shift;
  logic [15:0] yaw_mag;
  logic [19:0] verr_mag;
  logic [19:0] term_vel;
  logic [23:0] term_jit;
  logic [24:0] term_sum;
  logic [21:0] yaw_x1;
  logic [21:0] yaw_x32;
  logic [21:0] yaw_x64;
  logic [21:0] yaw_x128;
  logic [21:0] yaw_step;
  logic        advance;
  logic [15:0] low_total;
  logic [15:0] low_carry;
  logic [28:0] met_sum_shifted;
  logic [28:0] met_carry_shifted;
  logic        met_carry_in;

  logic [21:0] product [8];
  logic [21:0] yaw_term [8];
  logic [24:0] partial [8];
  logic [5:0]  index [8];
  logic [23:0] threshold [3];
  logic [29:0] met_sum_negated;
  logic [29:0] met_carry_negated;
  logic [29:0] threshold_wide [3];
  logic [29:0] csa_sum [3];
  logic [29:0] majority [3];
  logic [29:0] csa_carry [3];
  logic [29:0] difference [3];
  logic [24:0] limit [3];
  logic [1:0]  above [8];

  logic        s3_valid;
  logic        s4_valid;
  logic        s4_last;
  logic [3:0]  s4_zone;
  logic        s5_valid;
  logic        s5_last;

  assign {met_shift, jit_shift, yaw_shift, vel_shift} = shifts;

  assign loaded = (state == LOADED);
  assign committed = (state == DELIVER) | (state == LOADED);

  // Step the selection
  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (desc_valid & desc_yield) begin
            state <= PREP_ABS;
          end
        end
        PREP_ABS:    state <= PREP_TERMS;
        PREP_TERMS:  state <= PREP_LOAD;
        PREP_LOAD:   state <= FILL_FIRST;
        FILL_FIRST:  state <= FILL_SECOND;
        FILL_SECOND: state <= PRIMED;
        PRIMED: begin
          if (deliver_allow) begin
            state <= DELIVER;
          end
        end
        DELIVER: begin
          if (s5_valid & s5_last) begin
            state <= LOADED;
          end
        end
        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Prepare the record terms
  always_ff @(posedge core_clk) begin
    if (state == PREP_ABS) begin
      yaw_mag <= desc_yaw[15] ? 16'(-desc_yaw) : desc_yaw;
      verr_mag <= desc_verr[19] ? 20'(-desc_verr) : desc_verr;
    end
    if (state == PREP_TERMS) begin
      term_vel <= verr_mag >> vel_shift;
      term_jit <= desc_jitter >> jit_shift;
    end
    if (state == PREP_LOAD) begin
      term_sum <= {5'd0, term_vel} + {1'b0, term_jit};
    end
  end

  assign yaw_x1 = {6'd0, yaw_mag};
  assign yaw_x32 = {1'b0, yaw_mag, 5'd0};
  assign yaw_x64 = {yaw_mag, 6'd0};
  assign yaw_x128 = {yaw_mag[14:0], 7'd0};
  assign yaw_step = {5'd0, yaw_mag, 1'b0};

  // Move the zone pipeline one zone on
  assign advance = (state == FILL_FIRST) | (state == FILL_SECOND) | (s4_valid & ~s4_last);

  // Build |yaw| * |zoff| per slice, zone by zone
  // Zone 0 of slice p has |zoff| = 127 - 32p below p = 4 and 32p - 127 from there, formed from
  // shifted copies of |yaw|. Each later zone then adds or subtracts 2 |yaw| instead of multiplying.
  // yaw_x128 loses bit 15 of |yaw| = 32768, but 127 |yaw| still comes out right modulo 2^22.
  always_ff @(posedge core_clk) begin
    if (state == PREP_TERMS) begin
      product[0] <= yaw_x128 - yaw_x1;
      product[1] <= yaw_x64 - yaw_x1;
      product[2] <= yaw_x64 - yaw_x1;
      product[3] <= yaw_x32 - yaw_x1;
      product[4] <= yaw_x1;
      product[5] <= yaw_x32 + yaw_x1;
      product[6] <= yaw_x64 + yaw_x1;
      product[7] <= yaw_x64 + yaw_x1;
    end else if (state == PREP_LOAD) begin
      product[1] <= product[1] + yaw_x32;
      product[7] <= product[7] + yaw_x32;
    end else if (advance) begin
      for (int p = 0; p < 4; p++) begin
        product[p] <= product[p] - yaw_step;
      end
      for (int p = 4; p < 8; p++) begin
        product[p] <= product[p] + yaw_step;
      end
    end
  end

  // Shift the yaw term and add the record terms
  always_ff @(posedge core_clk) begin
    if (advance) begin
      for (int p = 0; p < 8; p++) begin
        yaw_term[p] <= product[p] >> yaw_shift;
        partial[p] <= {3'd0, yaw_term[p]} + term_sum;
      end
    end
  end

  // Scale the metric sum in loop cycle 3
  // The sum arrives in carry-save form. S >> met_shift is kept as both vectors shifted apart
  // plus the carry out of the bits shifted off, so this cycle needs no 29-bit carry-propagate add.
  assign low_total = {1'b0, metric_sum_vector[14:0]} + {1'b0, metric_carry_vector[14:0]};
  assign low_carry = {low_total[15], low_total[14:0] ^ metric_sum_vector[14:0] ^ metric_carry_vector[14:0]};

  always_ff @(posedge core_clk) begin
    if ((state == PRIMED) & deliver_allow) begin
      met_sum_shifted <= metric_sum_vector >> met_shift;
      met_carry_shifted <= metric_carry_vector >> met_shift;
      met_carry_in <= low_carry[met_shift];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= (state == PRIMED) & deliver_allow;
    end
  end

  // Move the metric term into the thresholds in loop cycle 4
  // smear >= TH is tested as partial >= TH - t_m, so the per-slice add and its saturation
  // drop out. Every threshold fits 24 bits, so the saturation never changes a class.
  //
  // TH - t_m is TH + ~sum + ~carry + 2 - carry_in in 30 bits: one carry-save level with
  // 1 - carry_in in the free bit 0 of its carry, and the last 1 as the adder's carry-in, which
  // the subtraction of the complemented carry supplies. Only the sign and the low 24 bits are
  // kept, because a limit that is not negative is below 2^24.
  assign threshold[0] = th0;
  assign threshold[1] = th1;
  assign threshold[2] = th2;

  assign met_sum_negated = {1'b1, ~met_sum_shifted};
  assign met_carry_negated = {1'b1, ~met_carry_shifted};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      threshold_wide[i] = {6'd0, threshold[i]};
      csa_sum[i] = threshold_wide[i] ^ met_sum_negated ^ met_carry_negated;
      majority[i] = (threshold_wide[i] & met_sum_negated) | (threshold_wide[i] & met_carry_negated) |
                    (met_sum_negated & met_carry_negated);
      csa_carry[i] = {majority[i][28:0], ~met_carry_in};
      difference[i] = csa_sum[i] - ~csa_carry[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (s3_valid) begin
      for (int i = 0; i < 3; i++) begin
        limit[i] <= {difference[i][29], difference[i][23:0]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      s4_valid <= 1'b0;
      s4_zone <= '0;
    end else if (s3_valid) begin
      s4_valid <= 1'b1;
      s4_zone <= '0;
    end else if (s4_valid) begin
      s4_valid <= ~s4_last;
      s4_zone <= s4_zone + 4'd1;
    end
  end

  assign s4_last = (s4_zone == 4'd15);

  // Classify each slice's zone in loop cycle 5
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      above[p] = 2'd0;
      for (int i = 0; i < 3; i++) begin
        above[p] = above[p] + 2'(limit[i][24] | (partial[p] >= {1'b0, limit[i][23:0]}));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s4_valid) begin
      for (int p = 0; p < 8; p++) begin
        index[p] <= {desc_phase, above[p]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      s5_valid <= 1'b0;
      s5_last <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_last <= s4_valid & s4_last;
    end
  end

  // Drive the krn_ port registers in loop cycle 6
  // The kernel loop counts the farthest slice's met_ port register as cycle 0. Zone 0 leaves
  // here in cycle 6, and the slice has until cycle 13 to fill its shadow registers.
  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      krn_valid <= '0;
    end else begin
      krn_valid <= {8{s5_valid}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (s5_valid) begin
      for (int p = 0; p < 8; p++) begin
        krn_index[6*p +: 6] <= index[p];
      end
    end
  end

endmodule
