// Zone kernel store
module dcr_coef_store #(
  parameter int TAPS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lin_clear,
  input  logic                 krn_valid,
  input  logic [5:0]           krn_index,
  output logic                 krn_ready,
  input  logic                 table_write,

  input  logic                 go_yield,
  input  logic                 slot_running,
  input  logic                 zone_swap,
  input  logic [3:0]           zone,

  output logic                 fetch_enable,
  output logic [6:0]           fetch_addr,
  input  logic [63:0]          table_data,

  output logic [12*TAPS-1:0]   coef,
  output logic [7:0]           scale
);

  localparam int HIGH_TAP_BITS = 12 * TAPS - 64;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_LOW,
    FETCH_HIGH
  } fetch_state_t;

  logic [5:0]               zone_index [16];
  logic [4:0]               index_count;
  logic [4:0]               index_count_next;
  fetch_state_t             fetch_state;
  logic [5:0]               fetch_index;
  logic                     fetch_preload;
  logic [2:0]               fetch_valid;
  logic [2:0]               fetch_high;
  logic [2:0]               fetch_zone0;
  logic                     fetch_busy;
  logic                     first_index;
  logic                     preload_start;
  logic                     zone_start;
  logic                     stale;
  logic                     zone0_loaded;
  logic                     zone0_loaded_next;
  logic                     zone0_landing;
  logic [63:0]              shadow_low;
  logic [HIGH_TAP_BITS-1:0] shadow_high;
  logic [7:0]               shadow_scale;

  // Queue the zone indices
  always_comb begin
    index_count_next = index_count;
    if (lin_clear || go_yield) begin
      index_count_next = 5'd0;
    end else if (krn_valid && index_count != 5'd16) begin
      index_count_next = index_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_count <= 5'd0;
    end else begin
      index_count <= index_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (krn_valid && index_count != 5'd16) begin
      zone_index[index_count[3:0]] <= krn_index;
    end
  end

  // Start a table fetch
  //
  // Zone 0 is fetched straight from the port register in the cycle its index
  // arrives, because the kernel loop has no cycle to spare for the queue.
  assign fetch_busy = (fetch_state != FETCH_IDLE) || (fetch_valid != 3'd0);
  assign first_index = krn_valid && index_count == 5'd0;
  assign preload_start = !fetch_busy && !slot_running && !go_yield && !zone0_loaded && (index_count != 5'd0 || first_index);
  assign zone_start = zone_swap && zone != 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (preload_start || zone_start) begin
            fetch_state <= FETCH_LOW;
          end
        end
        FETCH_LOW: begin
          fetch_state <= FETCH_HIGH;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE) begin
      if (zone_start) begin
        fetch_index <= zone_index[zone + 4'd1];
      end else if (first_index) begin
        fetch_index <= krn_index;
      end else begin
        fetch_index <= zone_index[0];
      end
      fetch_preload <= !zone_start;
    end
  end

  // Issue both words
  assign fetch_enable = (fetch_state == FETCH_LOW) || (fetch_state == FETCH_HIGH);
  assign fetch_addr = {fetch_index, fetch_state == FETCH_HIGH};

  // Follow the words through the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 3'd0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], fetch_enable};
    end
  end

  always_ff @(posedge clk) begin
    fetch_high <= {fetch_high[1:0], fetch_state == FETCH_HIGH};
    fetch_zone0 <= {fetch_zone0[1:0], fetch_preload};
  end

  // Load the shadow registers
  always_ff @(posedge clk) begin
    if (fetch_valid[2] && !fetch_high[2]) begin
      shadow_low <= table_data;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[2] && fetch_high[2]) begin
      shadow_high <= table_data[HIGH_TAP_BITS-1:0];
      shadow_scale <= table_data[63:56];
    end
  end

  // Track the zone 0 kernel
  //
  // A table write during the zone 0 fetch marks the result stale, so the
  // fetch is repeated and the shadow never holds a half-old kernel.
  assign zone0_landing = fetch_valid[2] && fetch_high[2] && fetch_zone0[2];

  always_ff @(posedge clk) begin
    if (!rst_n || lin_clear) begin
      stale <= 1'b1;
    end else if (table_write) begin
      stale <= 1'b1;
    end else if (preload_start) begin
      stale <= 1'b0;
    end
  end

  always_comb begin
    zone0_loaded_next = zone0_loaded;
    if (lin_clear || go_yield || table_write) begin
      zone0_loaded_next = 1'b0;
    end else if (zone0_landing) begin
      zone0_loaded_next = !stale;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone0_loaded <= 1'b0;
      krn_ready <= 1'b0;
    end else begin
      zone0_loaded <= zone0_loaded_next;
      krn_ready <= zone0_loaded_next && index_count_next == 5'd16;
    end
  end

  // Swap in the next zone
  always_ff @(posedge clk) begin
    if (zone_swap) begin
      coef <= {shadow_high, shadow_low};
      scale <= shadow_scale;
    end
  end

endmodule
