// Input skid and packer
module dcr_input_packer #(
  parameter int BANKS = 9
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pxi_valid,
  input  logic             pxi_sol,
  input  logic [31:0]      pxi_data,
  output logic             pxi_ready,

  input  logic             lin_in_en,
  input  logic             lin_clear,
  input  logic             slot_done,
  output logic             line_active,
  output logic             port_pending,
  output logic             lin_written,
  output logic             lin_sync_err,

  output logic             write_valid,
  output logic [BANKS-1:0] write_bank,
  output logic [7:0]       write_addr,
  output logic [63:0]      write_data
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic                 capture_valid;
  logic                 capture_sol;
  logic [31:0]          capture_data;
  logic                 capture_ready;
  logic                 held_valid;
  logic [31:0]          held_data;
  logic                 arrived;
  logic                 port_valid;
  logic                 port_sol;
  logic [31:0]          port_data;
  logic [8:0]           transfer_count;
  logic [31:0]          low_half;
  logic [1:0]           lines_ahead;
  logic [BANK_BITS-1:0] bank_pointer;
  logic                 line_end_write;
  logic                 line_end_pins;

  logic                 permit_now;
  logic                 take;
  logic                 discard;
  logic                 new_line;
  logic                 restart;
  logic                 line_transfer;
  logic [8:0]           transfer_index;
  logic                 line_end;
  logic                 line_active_next;
  logic [1:0]           lines_ahead_next;
  logic                 could_accept;

  // Register the port
  //
  // The port flops have no reset and no enable, so that nothing sits between a
  // pin and its flop. The captured transfer counts only if pxi_ready was high.
  always_ff @(posedge clk) begin
    capture_valid <= pxi_valid;
    capture_sol <= pxi_sol;
    capture_data <= pxi_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= pxi_ready;
    end
  end

  assign arrived = capture_valid && capture_ready;

  // Hold a line start that cannot begin yet
  //
  // Only a transfer with sol = 1 waiting for the bank interlock is ever held, so
  // the held copy needs no sol bit. No transfer arrives while one is held,
  // because pxi_ready was low for it (see the ready decision below).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= port_valid && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_data <= capture_data;
    end
  end

  assign port_valid = held_valid || arrived;
  assign port_sol = held_valid || capture_sol;
  assign port_data = held_valid ? held_data : capture_data;

  // Classify the port transfer
  assign permit_now = (lines_ahead < 2'd2);
  assign take = port_valid && (line_active || !port_sol || permit_now);
  assign discard = port_valid && !line_active && !port_sol;
  assign new_line = port_valid && !line_active && port_sol && permit_now;
  assign restart = port_valid && line_active && port_sol;
  assign line_transfer = new_line || (port_valid && line_active);
  assign transfer_index = (new_line || restart) ? 9'd0 : transfer_count;
  assign line_end = line_transfer && (transfer_index == 9'd511);

  // Track the line in progress
  always_comb begin
    line_active_next = line_active;
    if (lin_clear) begin
      line_active_next = 1'b0;
    end else if (new_line || restart) begin
      line_active_next = 1'b1;
    end else if (line_end) begin
      line_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      transfer_count <= 9'd0;
    end else begin
      line_active <= line_active_next;
      if (lin_clear) begin
        transfer_count <= 9'd0;
      end else if (line_transfer) begin
        transfer_count <= transfer_index + 9'd1;
      end
    end
  end

  // Count lines started against slots done
  always_comb begin
    lines_ahead_next = lines_ahead;
    if (lin_clear) begin
      lines_ahead_next = 2'd0;
    end else if (new_line && !slot_done) begin
      lines_ahead_next = lines_ahead + 2'd1;
    end else if (slot_done && !new_line && lines_ahead != 2'd0) begin
      lines_ahead_next = lines_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_ahead <= 2'd0;
    end else begin
      lines_ahead <= lines_ahead_next;
    end
  end

  // Advance the bank pointer
  always_ff @(posedge clk) begin
    if (!rst_n || lin_clear) begin
      bank_pointer <= '0;
    end else if (line_end) begin
      bank_pointer <= (bank_pointer == BANK_BITS'(BANKS - 1)) ? '0 : bank_pointer + 1'b1;
    end
  end

  // Decide the registered ready
  //
  // Ready for the next cycle is raised only when whatever stands in the port
  // flops or the held copy next cycle is certain to be taken then: either the
  // line is still active or a new line is permitted. The transfer taken in the
  // cycle in which ready falls, and the one taken right after a line's last
  // transfer, therefore never meets a held transfer.
  assign could_accept = line_active_next || (lin_in_en && lines_ahead_next < 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pxi_ready <= 1'b0;
    end else begin
      pxi_ready <= could_accept;
    end
  end

  // Pack two transfers per word
  always_ff @(posedge clk) begin
    if (line_transfer && !transfer_index[0]) begin
      low_half <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= line_transfer && transfer_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (line_transfer && transfer_index[0]) begin
      write_addr <= transfer_index[8:1];
      write_data <= {port_data, low_half};
      for (int b = 0; b < BANKS; b++) begin
        write_bank[b] <= (bank_pointer == BANK_BITS'(b));
      end
    end
  end

  // Report the written line
  //
  // Delay the pulse by the bank pin register so that it leaves the slice
  // after the macro has taken the last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_end_write <= 1'b0;
      line_end_pins <= 1'b0;
      lin_written <= 1'b0;
      lin_sync_err <= 1'b0;
    end else begin
      line_end_write <= line_end;
      line_end_pins <= line_end_write;
      lin_written <= line_end_pins;
      lin_sync_err <= discard || restart;
    end
  end

  assign port_pending = port_valid;

endmodule
