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
  logic        head_free;
  logic        head_load;

  // Steer the head
  //
  // Every new entry goes through the store, so that pxo_ready reaches only the
  // head register and the read pointer. It arrives late, with three quarters of
  // the period spent outside the slice.
  assign pop = pxo_valid && pxo_ready;
  assign head_free = !pxo_valid || pxo_ready;
  assign head_load = head_free && store_count != 5'd0;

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
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (head_load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      store_count <= store_count + 5'(push) - 5'(head_load);
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pxo_valid <= 1'b0;
    end else if (head_free) begin
      pxo_valid <= store_count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {pxo_sol, pxo_data} <= store[read_pointer];
    end
  end

endmodule
