// Line bank with BIST collar
module dcr_line_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        function_ce;
  logic        function_we;
  logic [7:0]  function_addr;
  logic        collar_mode;
  logic        collar_ce;
  logic        collar_we;
  logic [7:0]  collar_addr;
  logic        collar_data;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wd;
  logic [63:0] macro_rd;
  logic        macro_clk;
  logic        read_landed;
  logic        compare_pins;
  logic        compare_macro;
  logic        compare_output;
  logic        expect_macro;
  logic        expect_output;

  // Register the functional access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      function_ce <= 1'b0;
      function_we <= 1'b0;
    end else begin
      function_ce <= read_enable || write_enable;
      function_we <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    function_addr <= write_enable ? write_addr : read_addr;
  end

  // Register the BIST command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_mode <= 1'b0;
      collar_ce <= 1'b0;
      collar_we <= 1'b0;
    end else begin
      collar_mode <= bist_mode;
      collar_ce <= bist_we || bist_re;
      collar_we <= bist_we;
    end
  end

  always_ff @(posedge clk) begin
    collar_addr <= bist_addr;
    collar_data <= bist_data;
  end

  // Select the macro inputs
  assign macro_ce = collar_mode ? collar_ce : function_ce;
  assign macro_we = collar_mode ? collar_we : function_we;
  assign macro_addr = collar_mode ? collar_addr : function_addr;
  assign macro_wd = collar_mode ? {64{collar_data}} : write_data;

  // Gate the bank clock
  dcr_clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  dcr_ram_256x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (macro_rd)
  );

  // Register the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_landed <= 1'b0;
    end else begin
      read_landed <= macro_ce && !macro_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_landed) begin
      read_data <= macro_rd;
    end
  end

  // Compare BIST reads
  assign compare_pins = collar_mode && collar_ce && !collar_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_macro <= 1'b0;
      compare_output <= 1'b0;
    end else begin
      compare_macro <= compare_pins;
      compare_output <= compare_macro;
    end
  end

  always_ff @(posedge clk) begin
    expect_macro <= collar_data;
    expect_output <= expect_macro;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_output && read_data != {64{expect_output}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
