// Output pixel FIFO and skid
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

  logic [32:0] store [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  store_count;
  logic        store_filled;
  logic [4:0]  count_next;

  logic        spare_free;
  logic [32:0] spare;
  logic        move;

  // Keep both prepared output words apart from the store read, so that synthesis
  // cannot fold pxo_ready back into the sixteen-way read multiplexer.
  (* keep *) logic [32:0] head_in;
  (* keep *) logic [32:0] out_ready;
  (* keep *) logic [32:0] out_waiting;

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

  // Move the head entry into the skid
  //
  // spare_free is the skid's registered ready, so the store, its pointers and the
  // read credits never see pxo_ready. A pop returns one read credit.
  assign head_in = store[read_pointer];
  assign move = store_filled && spare_free;
  assign pop = move;
  assign count_next = store_count + 5'(push) - 5'(move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      store_count <= 5'd0;
      store_filled <= 1'b0;
    end else begin
      if (move) begin
        read_pointer <= read_pointer + 4'd1;
      end
      store_count <= count_next;
      store_filled <= count_next != 5'd0;
    end
  end

  // Load the spare entry while it is free
  //
  // The spare takes the store head in every cycle in which it is free, and keeps
  // it only if the output register is held in that cycle. Its load therefore does
  // not wait for pxo_ready.
  always_ff @(posedge clk) begin
    if (spare_free) begin
      spare <= head_in;
    end
  end

  // Prepare the output word for both values of pxo_ready
  assign out_ready = spare_free ? head_in : spare;
  assign out_waiting = pxo_valid ? {pxo_sol, pxo_data} : head_in;

  // Steer the skid with pxo_ready
  //
  // The output register holds while pxo_valid is high and pxo_ready is low, and a
  // move in that cycle fills the spare. With pxo_ready high the output register
  // takes the spare if it is full, else the moved head, and the spare is free again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pxo_valid <= 1'b0;
      spare_free <= 1'b1;
    end else if (pxo_ready) begin
      pxo_valid <= !spare_free || store_filled;
      spare_free <= 1'b1;
    end else begin
      pxo_valid <= pxo_valid || store_filled;
      spare_free <= spare_free && !(pxo_valid && store_filled);
    end
  end

  always_ff @(posedge clk) begin
    {pxo_sol, pxo_data} <= pxo_ready ? out_ready : out_waiting;
  end

endmodule
