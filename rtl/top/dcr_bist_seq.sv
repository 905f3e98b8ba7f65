// March C- sequencer
module dcr_bist_seq (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        request,
  input  logic        run,
  input  logic [79:0] bist_fail,

  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_addr,
  output logic        bist_data,

  output logic        finished,
  output logic        done,
  output logic [79:0] fail_hold
);

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        pair;
  logic        down;
  logic        op_read;
  logic        op_data;
  logic        element_end;

  // Decode the element
  // Elements 0..5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  assign pair = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_read = (element == 3'd5) | (pair & ~second);

  always_comb begin
    case (element)
      3'd1, 3'd3: op_data = second;
      3'd2, 3'd4: op_data = ~second;
      default:    op_data = 1'b0;
    endcase
  end

  assign element_end = (~pair | second) & (address == (down ? 8'd0 : 8'd255));

  // Sequence the run
  // SELECT gives the slices 16 cycles to switch their collars before the clear, and DRAIN
  // waits 32 cycles after the last read so that its compare has reached bist_fail.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= SELECT;
            wait_count <= '0;
          end
        end
        SELECT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd15) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
          wait_count <= '0;
        end
        MARCH: begin
          if (element_end & (element == 3'd5)) begin
            state <= DRAIN;
          end
        end
        default: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd31) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Walk elements, addresses and operations
  always_ff @(posedge core_clk) begin
    if (state != MARCH) begin
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (pair & ~second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
      end else begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Drive the bist_ port registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
    end else begin
      bist_mode <= (state != IDLE);
      bist_clear <= (state == CLEAR);
      bist_we <= (state == MARCH) & ~op_read;
      bist_re <= (state == MARCH) & op_read;
    end
  end

  always_ff @(posedge core_clk) begin
    bist_addr <= address;
    bist_data <= op_data;
  end

  // Latch the result
  assign finished = (state == DRAIN) & (wait_count == 5'd31);

  always_ff @(posedge core_clk) begin
    if (finished) begin
      fail_hold <= bist_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | request) begin
      done <= 1'b0;
    end else if (finished) begin
      done <= 1'b1;
    end
  end

endmodule
