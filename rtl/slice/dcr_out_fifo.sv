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
  logic [3:0]  pointer_next;
  logic        valid_waiting;
  logic [4:0]  count_waiting;
  logic        filled_waiting;
  logic [3:0]  pointer_waiting;

  // Keep the store read and both prepared heads apart, so that synthesis cannot
  // fold the late pxo_ready back into the sixteen-way read multiplexer.
  (* keep *) logic [32:0] head_in;
  (* keep *) logic [32:0] head_ready;
  (* keep *) logic [32:0] head_waiting;

  // Steer the head
  //
  // Every new entry goes through the store, so that pxo_ready reaches only the
  // head register and the read pointer. It arrives late, with three quarters of
  // the period spent outside the slice, so each register's next value is
  // prepared for both values of pxo_ready and pxo_ready only selects between them.
  assign pop = pxo_valid && pxo_ready;
  assign head_in = store[read_pointer];

  // Prepare both next counts ahead of pxo_ready
  assign count_kept = store_count + 5'(push);
  assign count_taken = store_count + 5'(push) - 5'd1;
  assign filled_kept = count_kept != 5'd0;
  assign filled_taken = count_taken != 5'd0;
  assign pointer_next = read_pointer + 4'd1;

  // Prepare the state for a waiting sink, where only an empty head can load
  assign head_waiting = (!pxo_valid && store_filled) ? head_in : {pxo_sol, pxo_data};
  assign valid_waiting = pxo_valid || store_filled;
  assign count_waiting = (!pxo_valid && store_filled) ? count_taken : count_kept;
  assign filled_waiting = (!pxo_valid && store_filled) ? filled_taken : filled_kept;
  assign pointer_waiting = (!pxo_valid && store_filled) ? pointer_next : read_pointer;

  // Prepare the state for a ready sink, where the head loads whenever the store holds an entry
  assign head_ready = store_filled ? head_in : {pxo_sol, pxo_data};

  // Write the store
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= {push_sol, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // Select the prepared state with pxo_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      store_count <= 5'd0;
      store_filled <= 1'b0;
      pxo_valid <= 1'b0;
    end else if (pxo_ready) begin
      read_pointer <= store_filled ? pointer_next : read_pointer;
      store_count <= store_filled ? count_taken : count_kept;
      store_filled <= store_filled ? filled_taken : filled_kept;
      pxo_valid <= store_filled;
    end else begin
      read_pointer <= pointer_waiting;
      store_count <= count_waiting;
      store_filled <= filled_waiting;
      pxo_valid <= valid_waiting;
    end
  end

  always_ff @(posedge clk) begin
    {pxo_sol, pxo_data} <= pxo_ready ? head_ready : head_waiting;
  end

endmodule
