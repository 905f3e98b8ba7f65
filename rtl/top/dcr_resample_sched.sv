// Output line scheduler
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

  // IDLE and HOLD keep the codes that ready and desc_valid decode
  typedef enum logic [3:0] {
    IDLE     = 4'd0,
    CAPTURED = 4'd1,
    CHECK    = 4'd2,
    MULTIPLY = 4'd3,
    DECIDE   = 4'd4,
    DIVIDE   = 4'd5,
    FINISH   = 4'd6,
    ADD      = 4'd7,
    HOLD     = 4'd9
  } state_t;

  state_t      state;
  logic [19:0] position;
  logic [19:0] pitch;
  logic        early;
  logic        last_fill;
  logic [19:0] next_position;
  logic [19:0] gap;
  logic [19:0] distance;
  logic [20:0] triple;
  logic [21:0] pitch_triple;
  logic [35:0] product;
  logic [35:0] pitch_product;
  logic [15:0] scale;
  logic [3:0]  count;
  logic        behind;
  logic [35:0] product_shift;
  logic [35:0] product_high;
  logic [35:0] product_low;
  logic [35:0] product_sum;
  logic [35:0] product_major;
  logic [35:0] pitch_shift;
  logic [35:0] pitch_high;
  logic [35:0] pitch_low;
  logic [35:0] pitch_sum;
  logic [35:0] pitch_major;
  logic [38:0] trial_once;
  logic [38:0] trial_twice;
  logic [38:0] trial_y;
  logic [38:0] trial_z;
  logic [38:0] trial_sum;
  logic [38:0] trial_major;
  logic [38:0] trial_thrice;
  logic [1:0]  digit;
  logic [1:0]  last_digit;
  logic [35:0] remainder_next;
  logic [19:0] distance_shift;
  logic [19:0] distance_once;
  logic [19:0] distance_twice;
  logic [19:0] distance_thrice;
  logic [19:0] distance_next;
  logic [19:0] position_once;
  logic [19:0] position_twice;
  logic [36:0] left;
  logic        left_yield;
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
          state <= distance[19] ? HOLD : MULTIPLY;
        end
        MULTIPLY: begin
          if (count == 4'd0) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= behind ? DIVIDE : HOLD;
        end
        DIVIDE: begin
          if (count == 4'd0) begin
            state <= ADD;
          end
        end
        ADD: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= HOLD;
        end
        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Measure the distance of the next output
  assign gap = position - next_position;

  always_ff @(posedge core_clk) begin
    if (state == CAPTURED) begin
      distance <= gap;
    end else if (state == DECIDE) begin
      distance <= '0;
    end else if ((state == DIVIDE) | (state == ADD)) begin
      distance <= distance_next;
    end
  end

  // Multiply the distance and OUT_PITCH by PHASE_SCALE, four bits a cycle from the top
  // Each step adds two base-4 multiples in carry-save form ahead of one carry chain. The scale
  // rotates, so it is whole again after the four steps.
  function automatic logic [21:0] times_digit(input logic [1:0] value, input logic [19:0] once,
                                               input logic [21:0] thrice);
    case (value)
      2'd1:    return {2'd0, once};
      2'd2:    return {1'd0, once, 1'b0};
      2'd3:    return thrice;
      default: return '0;
    endcase
  endfunction

  assign product_shift = {product[31:0], 4'd0};
  assign product_high = {12'd0, times_digit(scale[15:14], distance, {1'b0, triple}), 2'b00};
  assign product_low = {14'd0, times_digit(scale[13:12], distance, {1'b0, triple})};
  assign product_sum = product_shift ^ product_high ^ product_low;
  assign product_major = (product_shift & product_high) | (product_shift & product_low)
                       | (product_high & product_low);

  assign pitch_shift = {pitch_product[31:0], 4'd0};
  assign pitch_high = {12'd0, times_digit(scale[15:14], pitch, pitch_triple), 2'b00};
  assign pitch_low = {14'd0, times_digit(scale[13:12], pitch, pitch_triple)};
  assign pitch_sum = pitch_shift ^ pitch_high ^ pitch_low;
  assign pitch_major = (pitch_shift & pitch_high) | (pitch_shift & pitch_low) | (pitch_high & pitch_low);

  always_ff @(posedge core_clk) begin
    if (pop & (state == IDLE)) begin
      scale <= phase_scale;
    end else if (state == MULTIPLY) begin
      scale <= {scale[11:0], scale[15:12]};
    end
  end

  // Classify the drops
  // The output is dropped when its phase is over 15, exactly when d x PHASE_SCALE >= 2^20.
  assign behind = (product[35:20] != 16'd0);

  // Divide out the drops, two quotient bits a cycle
  // With N = d x PHASE_SCALE - 2^20 and M = OUT_PITCH x PHASE_SCALE, the slot drops
  // floor(N / M) + 1 outputs and leaves (N mod M) + 2^20 - M as the next output's
  // d x PHASE_SCALE, so the phase needs no second multiply. The remainder stays in the
  // product, the dividend's low bits and then the quotient in the triple, and the quotient
  // times OUT_PITCH in the distance.
  assign trial_once = {1'b0, product, triple[19:18]} - {3'd0, pitch_product};
  assign trial_twice = {1'b0, product, triple[19:18]} - {2'd0, pitch_product, 1'b0};

  // The third trial subtracts both in carry-save form, with the two's complement ones as
  // the carry's low bit and the carry in.
  assign trial_y = ~{3'd0, pitch_product};
  assign trial_z = ~{2'd0, pitch_product, 1'b0};
  assign trial_sum = {1'b0, product, triple[19:18]} ^ trial_y ^ trial_z;
  assign trial_major = ({1'b0, product, triple[19:18]} & trial_y) | ({1'b0, product, triple[19:18]} & trial_z)
                     | (trial_y & trial_z);
  assign trial_thrice = trial_sum + {trial_major[37:0], 1'b1} + 39'd1;

  always_comb begin
    if (~trial_thrice[38]) begin
      digit = 2'd3;
      remainder_next = trial_thrice[35:0];
    end else if (~trial_twice[38]) begin
      digit = 2'd2;
      remainder_next = trial_twice[35:0];
    end else if (~trial_once[38]) begin
      digit = 2'd1;
      remainder_next = trial_once[35:0];
    end else begin
      digit = 2'd0;
      remainder_next = {product[33:0], triple[19:18]};
    end
  end

  // The distance takes each digit's multiple of OUT_PITCH one cycle after the digit, from a
  // register, so that no adder follows the trials: each step of the division adds the digit
  // before, and ADD adds the last.
  always_ff @(posedge core_clk) begin
    if (state == DECIDE) begin
      last_digit <= 2'd0;
    end else if (state == DIVIDE) begin
      last_digit <= digit;
    end
  end

  assign distance_shift = {distance[17:0], 2'b00};
  assign distance_once = distance_shift + pitch;
  assign distance_twice = distance_shift + {pitch[18:0], 1'b0};
  assign distance_thrice = distance_shift + pitch_triple[19:0];

  always_comb begin
    case (last_digit)
      2'd1:    distance_next = distance_once;
      2'd2:    distance_next = distance_twice;
      2'd3:    distance_next = distance_thrice;
      default: distance_next = distance_shift;
    endcase
  end

  // Step the multiplies and the division
  always_ff @(posedge core_clk) begin
    case (state)
      CHECK: begin
        triple <= {1'b0, distance} + {distance, 1'b0};
        pitch_triple <= {2'b00, pitch} + {1'b0, pitch, 1'b0};
        product <= '0;
        pitch_product <= '0;
        count <= 4'd3;
      end
      MULTIPLY: begin
        product <= product_sum + {product_major[34:0], 1'b0};
        pitch_product <= pitch_sum + {pitch_major[34:0], 1'b0};
        count <= count - 4'd1;
      end
      DECIDE: begin
        product <= {20'd0, product[35:20] - 16'd1};
        triple <= {1'b0, product[19:0]};
        count <= 4'd9;
      end
      DIVIDE: begin
        product <= remainder_next;
        triple <= {1'b0, triple[17:0], digit};
        count <= count - 4'd1;
      end
      default: begin
      end
    endcase
  end

  // Find what is left after the drops
  assign left = {1'b0, product} + 37'h100000 - {1'b0, pitch_product};
  assign left_yield = ~left[36];

  // Track the next output position
  // After the drops it moves by the dropped outputs' pitches and by one or two more. Both
  // sums are formed beside the remainder's test, which then selects one.
  assign position_once = next_position + distance + pitch;
  assign position_twice = next_position + distance + {pitch[18:0], 1'b0};

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      next_position <= '0;
    end else if ((state == CAPTURED) & last_fill) begin
      next_position <= position + pitch;
    end else if ((state == DECIDE) & ~behind) begin
      next_position <= next_position + pitch;
    end else if (state == FINISH) begin
      next_position <= left_yield ? position_twice : position_once;
    end
  end

  // Decide the slot
  always_ff @(posedge core_clk) begin
    if ((state == CAPTURED) | (state == CHECK)) begin
      desc_yield <= 1'b0;
      desc_phase <= '0;
    end else if ((state == DECIDE) & ~behind) begin
      desc_yield <= 1'b1;
      desc_phase <= product[19:16];
    end else if (state == FINISH) begin
      desc_yield <= left_yield;
      desc_phase <= left[19:16];
    end
  end

  // Count the drops, saturating
  assign drop_sum = {1'b0, drop_count} + {1'b0, triple[15:0]} + 17'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst | clear) begin
      drop_count <= '0;
    end else if (state == FINISH) begin
      if (drop_sum[16] | (triple[19:16] != 4'd0)) begin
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
