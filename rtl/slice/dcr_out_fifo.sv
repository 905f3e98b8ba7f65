// Output pixel FIFO
module dcr_out_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic        push_sol,
  input  logic [31:0] push_data,

  output logic        pxo_valid,
  output logic        pxo_sol,
  output logic [31:0] pxo_data,
  input  logic        pxo_ready,
  output logic        pop
);

  // Keep sixteen entries behind the head
  logic [32:0] store [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  store_count;
  logic        store_filled;
  logic [4:0]  count_kept;
  logic [4:0]  count_taken;
  logic        filled_kept;
  logic        filled_taken;
  logic        head_free;
  logic        head_load;

  // Keep the store read apart from the head enable, so that synthesis cannot
  // fold the late pxo_ready into the sixteen-way read multiplexer.
  (* keep *) logic [32:0] head_in;

  // Steer the head
  //
  // Every new entry goes through the store, so that pxo_ready reaches only the
  // head register and the read pointer. It arrives late, with three quarters of
  // the period spent outside the slice.
  assign pop = pxo_valid && pxo_ready;
  assign head_free = !pxo_valid || pxo_ready;
  assign head_load = head_free && store_filled;
  assign head_in = store[read_pointer];

  // Prepare both next counts ahead of pxo_ready
  assign count_kept = store_count + 5'(push);
  assign count_taken = store_count + 5'(push) - 5'd1;
  assign filled_kept = count_kept != 5'd0;
  assign filled_taken = count_taken != 5'd0;

  // Write the store
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= {push_sol, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      store_count <= 5'd0;
      store_filled <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      store_count <= head_load ? count_taken : count_kept;
      store_filled <= head_load ? filled_taken : filled_kept;
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pxo_valid <= 1'b0;
    end else if (head_free) begin
      pxo_valid <= store_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {pxo_sol, pxo_data} <= head_in;
    end
  end

endmodule
