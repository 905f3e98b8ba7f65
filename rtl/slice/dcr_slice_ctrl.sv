// Slice slot control
module dcr_slice_ctrl #(
  parameter int TAPS = 8,
  parameter int BANKS = TAPS + 1,
  parameter int BANK_BITS = $clog2(BANKS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lin_clear,
  input  logic                 lin_go,
  input  logic                 lin_yield,
  output logic                 lin_done,
  output logic                 go_yield,
  output logic                 slot_running,

  input  logic                 pop,
  output logic [BANKS-1:0]     read_enable,
  output logic [7:0]           read_addr,

  output logic [BANK_BITS-1:0] slot_bank,
  output logic                 high_half,
  output logic                 zone_swap,
  output logic [3:0]           zone,

  output logic                 round_valid,
  output logic                 round_first,
  output logic                 round_last,
  input  logic                 metric_closing
);

  // Count stages from crossbar to rounding
  localparam int DATA_STAGES = 8;
  localparam int CREDITS = 16;

  logic                   reading;
  logic [7:0]             word;
  logic                   issued;
  logic [4:0]             credit_used;
  logic                   popped;
  logic                   issue;
  logic                   lin_done_next;
  logic [BANK_BITS-1:0]   write_side_bank;
  logic [3:0]             read_valid;
  logic [3:0][7:0]        read_word;
  logic [DATA_STAGES-1:0] stage_valid;
  logic [DATA_STAGES-1:0] stage_first;
  logic [DATA_STAGES-1:0] stage_last;

  // Start and retire slots
  assign go_yield = lin_go && lin_yield;
  assign lin_done_next = (lin_go && !lin_yield) || metric_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lin_done <= 1'b0;
      slot_running <= 1'b0;
    end else begin
      lin_done <= lin_done_next;
      if (lin_clear || metric_closing) begin
        slot_running <= 1'b0;
      end else if (go_yield) begin
        slot_running <= 1'b1;
      end
    end
  end

  // Rotate the slot bank
  always_ff @(posedge clk) begin
    if (!rst_n || lin_clear) begin
      slot_bank <= '0;
    end else if (lin_done_next) begin
      slot_bank <= (slot_bank == BANK_BITS'(BANKS - 1)) ? '0 : slot_bank + 1'b1;
    end
  end

  // Issue one read every second cycle
  //
  // A read is issued only while the FIFO can take both of its pairs, counting
  // every pair still in the pipeline, so the read side never stalls. The
  // credit of a pop returns a cycle late to keep pxo_ready off the counter.
  assign issue = (reading || go_yield) && !issued && credit_used <= 5'(CREDITS - 2);

  always_ff @(posedge clk) begin
    if (!rst_n || lin_clear) begin
      reading <= 1'b0;
      word <= 8'd0;
      issued <= 1'b0;
    end else begin
      issued <= issue;
      if (issue) begin
        word <= word + 8'd1;
        reading <= (word != 8'd255);
      end else if (go_yield) begin
        reading <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      credit_used <= 5'd0;
    end else begin
      popped <= pop;
      credit_used <= credit_used + (issue ? 5'd2 : 5'd0) - 5'(popped);
    end
  end

  // Read every tap bank
  //
  // The bank after the slot bank holds the oldest line, which no tap reads and
  // which may be taking the next input line.
  assign write_side_bank = (slot_bank == BANK_BITS'(BANKS - 1)) ? '0 : slot_bank + 1'b1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = issue && write_side_bank != BANK_BITS'(b);
    end
  end

  assign read_addr = word;

  // Follow each word to the macro output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
    end else begin
      read_valid <= {read_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_word <= {read_word[2:0], word};
  end

  // Split the word into two pairs
  assign high_half = read_valid[3];
  assign zone_swap = read_valid[2] && read_word[2][3:0] == 4'd0;
  assign zone = read_word[2][7:4];

  // Tag the pairs down to rounding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DATA_STAGES-2:0], read_valid[2] || read_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[DATA_STAGES-2:0], read_valid[2] && read_word[2] == 8'd0};
    stage_last <= {stage_last[DATA_STAGES-2:0], read_valid[3] && read_word[3] == 8'd255};
  end

  assign round_valid = stage_valid[DATA_STAGES-1];
  assign round_first = stage_first[DATA_STAGES-1];
  assign round_last = stage_last[DATA_STAGES-1];

endmodule
