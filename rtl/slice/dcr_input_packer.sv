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
  logic                 port_free_next;

  // Capture the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (pxi_ready) begin
      port_valid <= pxi_valid;
    end else if (take) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pxi_ready) begin
      port_sol <= pxi_sol;
      port_data <= pxi_data;
    end
  end

  // Classify the held transfer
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
  // Ready is raised only when the held register is free next cycle and any
  // transfer then arriving can be taken, so the one transfer in flight after
  // ready falls always finds room in the port register.
  assign could_accept = line_active_next || (lin_in_en && lines_ahead_next < 2'd2);
  assign port_free_next = pxi_ready || !port_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pxi_ready <= 1'b0;
    end else begin
      pxi_ready <= could_accept && port_free_next;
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
