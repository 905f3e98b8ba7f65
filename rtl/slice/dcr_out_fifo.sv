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

  // Keep fifteen entries behind the head
  localparam int STORE_DEPTH = 15;

  logic [32:0] store [STORE_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  store_count;
  logic        head_free;
  logic        head_from_store;
  logic        head_from_push;
  logic        store_push;

  // Steer the new entry
  //
  // Take pxo_ready straight into the head enable, because a registered
  // ready would allow only one transfer every second cycle.
  assign pop = pxo_valid && pxo_ready;
  assign head_free = !pxo_valid || pop;
  assign head_from_store = head_free && store_count != 4'd0;
  assign head_from_push = head_free && store_count == 4'd0 && push;
  assign store_push = push && !head_from_push;

  // Write the store
  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= {push_sol, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      store_count <= 4'd0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == 4'(STORE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      store_count <= store_count + 4'(store_push) - 4'(head_from_store);
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pxo_valid <= 1'b0;
    end else if (head_free) begin
      pxo_valid <= head_from_store || head_from_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store) begin
      {pxo_sol, pxo_data} <= store[read_pointer];
    end else if (head_from_push) begin
      {pxo_sol, pxo_data} <= {push_sol, push_data};
    end
  end

endmodule
