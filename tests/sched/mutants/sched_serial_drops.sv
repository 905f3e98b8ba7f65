// Output line scheduler that divides out more drops serially, in up to 63 cycles
module dcr_resample_sched #(
  parameter int TAPS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        clear,

  input  logic        pop,
  input  logic [15:0] line_index,
  input  logic [19:0] rec_pos,
  input  logic [19:0] rec_verr,
  input  logic [15:0] rec_yaw,
  input  logic [23:0] rec_jitter,
  input  logic [19:0] out_pitch,
  input  logic [15:0] phase_scale,

  input  logic        issue,
  output logic        ready,
  output logic        desc_valid,
  output logic        desc_yield,
  output logic [3:0]  desc_phase,
  output logic [19:0] desc_verr,
  output logic [15:0] desc_yaw,
  output logic [23:0] desc_jitter,

  input  logic        read_strobe,
  output logic [31:0] read_word,
  output logic        read_valid
);

  localparam logic [15:0] FIRST_YIELD = 16'(TAPS - 1);
  localparam logic [15:0] LAST_FILL   = 16'(TAPS - 2);

  typedef enum logic [3:0] {
    IDLE,
    CAPTURED,
    CHECK,
    MULTIPLY,
    DECIDE,
    LIMIT,
    EXCESS,
    SKIP,
    ADVANCE,
    HOLD
  } state_t;

  state_t      state;
  logic [19:0] position;
  logic [19:0] pitch;
  logic        early;
  logic        last_fill;
  logic        redo;
  logic [19:0] next_position;
  logic [19:0] gap;
  logic [20:0] distance;
  logic [20:0] ahead;
  logic [20:0] triple;
  logic [20:0] ahead_triple;
  logic [34:0] product;
  logic [34:0] ahead_product;
  logic [20:0] addend;
  logic [20:0] ahead_addend;
  logic [2:0]  digit;
  logic [15:0] scale;
  logic        behind;
  logic        drop_yield;
  logic        drop_more;
  logic [19:0] limit;
  logic [19:0] quotient;
  logic [19:0] remainder;
  logic [19:0] divisor;
  logic [20:0] minuend;
  logic [20:0] trial;
  logic [4:0]  count;
  logic [15:0] drop_add;
  logic [16:0] drop_sum;
  logic [15:0] drop_count;
  logic        read_take;
  logic        read_select;

  assign ready = (state == IDLE);
  assign desc_valid = (state == HOLD);

  // Take the record at the queue head
  always_ff @(posedge core_clk) begin
    if (pop & (state == IDLE)) begin
      position <= rec_pos;
      pitch <= out_pitch;
      early <= (line_index < FIRST_YIELD);
      last_fill <= (line_index == LAST_FILL);
      desc_verr <= rec_verr;
      desc_yaw <= rec_yaw;
      desc_jitter <= rec_jitter;
    end
  end

  // Step the schedule
  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pop) begin
            state <= CAPTURED;
          end
        end
        CAPTURED: begin
          state <= early ? HOLD : CHECK;
        end
        CHECK: begin
          state <= distance[20] ? HOLD : MULTIPLY;
        end
        MULTIPLY: begin
          if (digit == 3'd0) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= drop_more ? LIMIT : HOLD;
        end
        LIMIT: begin
          if (count == 5'd0) begin
            state <= EXCESS;
          end
        end
        EXCESS: begin
          state <= SKIP;
        end
        SKIP: begin
          if (count == 5'd0) begin
            state <= ADVANCE;
          end
        end
        ADVANCE: begin
          state <= CHECK;
        end
        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Track the next output position
  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      next_position <= '0;
    end else if ((state == CAPTURED) & last_fill) begin
      next_position <= position + pitch;
    end else if ((state == CHECK) & redo) begin
      next_position <= gap;
    end else if ((state == DECIDE) & ~drop_more) begin
      next_position <= next_position + (drop_yield ? {pitch[18:0], 1'b0} : pitch);
    end
  end

  // Measure the distances of this output and the next one
  // The distance is kept on 21 bits, because after the drops it can reach -(2^20 - 18).
  // The next one is exact only for a distance of 0 or more, the only case that uses it.
  assign gap = position - ((state == CHECK) ? distance[19:0] : next_position);

  always_ff @(posedge core_clk) begin
    if (state == CAPTURED) begin
      distance <= {gap[19], gap};
      ahead <= {gap[19], gap} - {1'b0, pitch};
    end else if (state == ADVANCE) begin
      distance <= {1'b0, limit} + trial + 21'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == CAPTURED) begin
      redo <= 1'b0;
    end else if (state == ADVANCE) begin
      redo <= 1'b1;
    end
  end

  // Multiply both distances by PHASE_SCALE, two bits a cycle from the top
  // The scale rotates instead of shifting, so it is whole again after the eight steps.
  always_comb begin
    case (scale[15:14])
      2'd1: begin
        addend = {1'b0, distance[19:0]};
        ahead_addend = {1'b0, ahead[19:0]};
      end
      2'd2: begin
        addend = {distance[19:0], 1'b0};
        ahead_addend = {ahead[19:0], 1'b0};
      end
      2'd3: begin
        addend = triple;
        ahead_addend = ahead_triple;
      end
      default: begin
        addend = '0;
        ahead_addend = '0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (pop & (state == IDLE)) begin
      scale <= phase_scale;
    end else if (state == MULTIPLY) begin
      scale <= {scale[13:0], scale[15:14]};
    end
  end

  // Classify the drops
  // A single drop is decided from the second product in the normal time. More drops take the
  // closed form below, because OUT_PITCH = 1 can need 2^19 of them. The pass after the closed
  // form always yields, so that OUT_PITCH = 0 cannot hold the scheduler.
  assign behind = (product[34:20] != 15'd0) & ~redo;
  assign drop_yield = behind & ~ahead[20] & (ahead_product[34:20] == 15'd0);
  assign drop_more = behind & ~ahead[20] & (ahead_product[34:20] != 15'd0);

  // Find the outputs to drop
  // Phase p > 15 exactly when d > D = floor((2^20 - 1) / PHASE_SCALE). The first division
  // gives D, the second splits d - D - 1 into q x OUT_PITCH + r. That drops q + 1 outputs
  // and leaves the distance D + 1 + r - OUT_PITCH, without a pass per drop.
  assign divisor = (state == LIMIT) ? {4'd0, scale} : pitch;
  assign minuend = (state == ADVANCE) ? {1'b0, remainder} : {remainder, quotient[19]};
  assign trial = minuend - {1'b0, divisor};

  // Step the multiplies and the divisions
  // The divisions keep their quotient, remainder and limit in the low bits of the products and
  // of ahead_triple, which are idle from the decision until the next multiply. The top's flops
  // then still fit its four scan chains of 1,200.
  assign quotient = ahead_product[19:0];
  assign remainder = product[19:0];
  assign limit = ahead_triple[19:0];

  always_ff @(posedge core_clk) begin
    case (state)
      CHECK: begin
        triple <= {1'b0, distance[19:0]} + {distance[19:0], 1'b0};
        ahead_triple <= {1'b0, ahead[19:0]} + {ahead[19:0], 1'b0};
        product <= '0;
        ahead_product <= '0;
        digit <= 3'd7;
      end
      MULTIPLY: begin
        product <= {product[32:0], 2'b00} + {14'd0, addend};
        ahead_product <= {ahead_product[32:0], 2'b00} + {14'd0, ahead_addend};
        digit <= digit - 3'd1;
      end
      DECIDE: begin
        if (drop_more) begin
          ahead_product[19:0] <= 20'hFFFFF;
          product[19:0] <= '0;
          count <= 5'd19;
        end
      end
      EXCESS: begin
        ahead_triple[19:0] <= quotient;
        ahead_product[19:0] <= distance[19:0] + ~quotient;
        product[19:0] <= '0;
        count <= 5'd19;
      end
      LIMIT, SKIP: begin
        if (trial[20]) begin
          product[19:0] <= {remainder[18:0], quotient[19]};
          ahead_product[19:0] <= {quotient[18:0], 1'b0};
        end else begin
          product[19:0] <= trial[19:0];
          ahead_product[19:0] <= {quotient[18:0], 1'b1};
        end
        count <= count - 5'd1;
      end
      default: begin
      end
    endcase
  end

  // Decide the slot
  always_ff @(posedge core_clk) begin
    if ((state == CAPTURED) | (state == CHECK)) begin
      desc_yield <= 1'b0;
      desc_phase <= '0;
    end else if ((state == DECIDE) & ~behind) begin
      desc_yield <= 1'b1;
      desc_phase <= product[19:16];
    end else if ((state == DECIDE) & drop_yield) begin
      desc_yield <= 1'b1;
      desc_phase <= ahead_product[19:16];
    end
  end

  // Count the drops, saturating
  assign drop_add = (state == ADVANCE) ? quotient[15:0] : 16'd0;
  assign drop_sum = {1'b0, drop_count} + {1'b0, drop_add} + 17'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      drop_count <= '0;
    end else if ((state == ADVANCE) | ((state == DECIDE) & behind & ~drop_more)) begin
      if (drop_sum[16] | ((state == ADVANCE) & (quotient[19:16] != 4'd0))) begin
        drop_count <= 16'hFFFF;
      end else begin
        drop_count <= drop_sum[15:0];
      end
    end
  end

  // Register the read word
  // DROP_COUNT is the only register here, so the strobe alone selects it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_take <= 1'b0;
      read_select <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_take <= read_strobe;
      read_select <= read_take;
      read_valid <= read_select;
    end
  end

  always_ff @(posedge core_clk) begin
    read_word <= {16'd0, {16{read_select}} & drop_count};
  end

endmodule
