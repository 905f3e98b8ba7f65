// Input link stage
module dcr_pxi_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pin_valid,
  input  logic        pin_sol,
  input  logic [31:0] pin_data,
  output logic        pin_ready,

  output logic        slice_valid,
  output logic        slice_sol,
  output logic [31:0] slice_data,
  input  logic        slice_ready,

  input  logic        line_enable
);

  localparam int LINE_TRANSFERS = 512;

  logic       line_open;
  logic       closing;
  logic       just_sent;
  logic       enable_q;
  logic [8:0] transfer_count;
  logic       count_at_last;

  logic       pin_take;
  logic       send;
  logic       entry_free;
  logic       entry_valid_next;
  logic       line_last;
  logic       line_open_next;
  logic       closing_next;
  logic       slice_settled;
  logic       pin_ready_next;

  // Hold one transfer for the slice
  assign pin_take = pin_valid && pin_ready;
  assign send = slice_valid && slice_ready;
  assign entry_free = !slice_valid || slice_ready;
  assign entry_valid_next = entry_free ? pin_take : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_free) begin
      slice_sol <= pin_sol;
      slice_data <= pin_data;
    end
  end

  // Count the line at the pins as the slice does
  //
  // A sol opens a line or restarts the one in progress at transfer 0, and a
  // transfer without sol between lines is passed on for the slice to discard.
  // count_at_last is a register that equals (transfer_count == LINE_TRANSFERS - 1),
  // updated with the count, so that the pin's valid reaches closing and
  // pin_ready through a few gates instead of the count's compare.
  assign line_last = line_open && !pin_sol && count_at_last;

  always_comb begin
    line_open_next = line_open;
    closing_next = closing;
    if (pin_take && pin_sol) begin
      line_open_next = 1'b1;
    end else if (pin_take && line_last) begin
      line_open_next = 1'b0;
      closing_next = 1'b1;
    end
    if (closing && slice_settled && slice_ready) begin
      closing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      closing <= 1'b1;
      transfer_count <= 9'd0;
      count_at_last <= 1'b0;
    end else begin
      line_open <= line_open_next;
      closing <= closing_next;
      if (pin_take && pin_sol) begin
        transfer_count <= 9'd1;
        count_at_last <= 1'b0;
      end else if (pin_take && line_open) begin
        transfer_count <= transfer_count + 9'd1;
        count_at_last <= (transfer_count == 9'(LINE_TRANSFERS - 2));
      end
    end
  end

  // Wait for the slice's answer to the line's last transfer
  //
  // The slice's ready is a register that reacts to a transfer in the cycle
  // after it lands in the slice's port, so after a line has been sent it is
  // believed only from the second cycle after the last transfer left here.
  // After reset the same wait applies, and the slice's ready is low until the
  // slice is out of reset and can take a line.
  assign slice_settled = !slice_valid && !just_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      just_sent <= 1'b0;
    end else begin
      just_sent <= send;
    end
  end

  // Register the line enable from the hub
  //
  // The top lowers line_enable three cycles before the slice's lin_in_en, so
  // that a line start taken here before the enable fell is in the slice's port
  // while the slice still admits new lines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= line_enable;
    end
  end

  // Decide the registered ready
  //
  // Inside a line ready stays high, because the slice takes every transfer of
  // a line that it has started. It falls only if the slice's ready falls with
  // the entry full, to avoid overwriting the entry. Between lines it follows
  // the slice's ready once the slice has answered the last line, and only
  // while the line enable is high.
  always_comb begin
    if (line_open_next) begin
      pin_ready_next = !entry_valid_next || slice_ready;
    end else if (closing_next) begin
      pin_ready_next = 1'b0;
    end else begin
      pin_ready_next = slice_ready && enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= pin_ready_next;
    end
  end

endmodule
