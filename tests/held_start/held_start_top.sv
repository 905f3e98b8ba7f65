// Held line start behind a west link stage
module held_start_top (
  input  logic        clk,
  input  logic        core_rst_n_sync,
  input  logic        pin_valid,
  input  logic        pin_sol,
  input  logic [31:0] pin_data,
  input  logic        enable_next,
  input  logic        lin_clear,
  input  logic        slot_done
);

  logic        slice_rst_n;
  logic        line_enable;
  logic [1:0]  enable_delay;
  logic        lin_in_en;
  logic        lin_in_en_q;
  logic        slice_valid;
  logic        slice_sol;
  logic [31:0] slice_data;
  logic        slice_ready;
  logic        pin_ready;
  logic        line_active;
  logic        port_pending;
  logic        lin_written;
  logic        lin_sync_err;
  logic        write_valid;
  logic [8:0]  write_bank;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  // Copy the reset to the stage and the slice
  always_ff @(posedge clk)
    slice_rst_n <= core_rst_n_sync;

  // Drive the enables as line_sync does
  always_ff @(posedge clk) begin
    if (!core_rst_n_sync) begin
      line_enable <= 1'b1;
      enable_delay <= '1;
      lin_in_en <= 1'b1;
    end else begin
      line_enable <= enable_next;
      enable_delay <= {enable_delay[0], line_enable};
      lin_in_en <= enable_next | line_enable | (|enable_delay);
    end
  end

  // Register lin_in_en at the slice port
  always_ff @(posedge clk) begin
    if (!slice_rst_n)
      lin_in_en_q <= 1'b0;
    else
      lin_in_en_q <= lin_in_en;
  end

  dcr_pxi_stage u_stage (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .pin_valid   (pin_valid),
    .pin_sol     (pin_sol),
    .pin_data    (pin_data),
    .pin_ready   (pin_ready),
    .slice_valid (slice_valid),
    .slice_sol   (slice_sol),
    .slice_data  (slice_data),
    .slice_ready (slice_ready),
    .line_enable (line_enable)
  );

  dcr_input_packer #(
    .BANKS (9)
  ) u_packer (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .pxi_valid    (slice_valid),
    .pxi_sol      (slice_sol),
    .pxi_data     (slice_data),
    .pxi_ready    (slice_ready),
    .lin_in_en    (lin_in_en_q),
    .lin_clear    (lin_clear),
    .slot_done    (slot_done),
    .line_active  (line_active),
    .port_pending (port_pending),
    .lin_written  (lin_written),
    .lin_sync_err (lin_sync_err),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // Start from a reset
  logic [1:0] started = 2'd0;

  always_ff @(posedge clk)
    if (started != 2'd3)
      started <= started + 2'd1;

  always_comb
    if (started == 2'd0)
      assume (!core_rst_n_sync);

  // Check that no line start is ever held
  always_comb
    if (started == 2'd3)
      assert (!u_packer.held_valid);

  // Name the state of both sides
  logic       arrived;
  logic       active;
  logic       open;
  logic       closing;
  logic       entry;
  logic       sol_entry;
  logic       sol_port;
  logic [9:0] pin_count;
  logic [9:0] in_flight;

  assign arrived = u_packer.arrived;
  assign active = u_packer.line_active;
  assign open = u_stage.line_open;
  assign closing = u_stage.closing;
  assign entry = u_stage.slice_valid;
  assign sol_entry = entry && u_stage.slice_sol;
  assign sol_port = arrived && u_packer.capture_sol;
  assign pin_count = {1'b0, u_stage.transfer_count};
  assign in_flight = {1'b0, u_packer.transfer_count} + {9'd0, arrived} + {9'd0, entry};

  // Clear a swath only once the drain has found the slice idle
  // line_sync pulses lin_clear after every slice's lin_busy has read low, which covers an
  // active line, a port transfer and a high pxi_ready, with line_enable low since the drain began.
  always_comb
    if (started == 2'd3)
      assume (!lin_clear || !open && !entry && !active && !arrived && !slice_ready && !u_stage.enable_q);

  // Count the cycles since both resets were released
  logic [2:0] up;

  always_ff @(posedge clk)
    if (!core_rst_n_sync || !slice_rst_n)
      up <= 3'd0;
    else if (up != 3'd7)
      up <= up + 3'd1;

  // Tie the stage's line count to the packer's, for the induction
  always_comb begin
    if (started == 2'd3) begin
      if (core_rst_n_sync)
        assert (!(line_enable || |enable_delay) || lin_in_en);
      if (up == 3'd7) begin
        assert (u_stage.just_sent == arrived);
        // The stage's registered compare equals the compare of its count
        assert (u_stage.count_at_last == (u_stage.transfer_count == 9'd511));
        assert (!(open && closing));
        assert (!u_stage.enable_q || enable_delay[0]);
        assert (!(|enable_delay) || lin_in_en_q || !core_rst_n_sync);
        assert (!slice_ready || active || u_packer.lines_ahead < 2'd2);
        assert (!(pin_ready && entry) || slice_ready);
        if (open)
          assert (sol_entry && pin_count == 10'd1 ||
                  sol_port && !sol_entry && pin_count == 10'd1 + {9'd0, entry} ||
                  !sol_port && !sol_entry && active && in_flight == pin_count);
        if (!open && closing)
          assert (!pin_ready && !sol_entry && !sol_port &&
                  (!active && !entry && !arrived || active && in_flight == 10'd512));
        if (!open && !closing)
          assert (!active && !sol_entry && !sol_port);
      end
    end
  end

  // Show that lines start and slots finish under the assumptions
  always_comb begin
    if (started == 2'd3) begin
      cover (active && u_packer.transfer_count == 9'd3);
      cover (active && u_packer.lines_ahead == 2'd1 && slot_done);
    end
  end

endmodule
