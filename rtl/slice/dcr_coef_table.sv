// Coefficient table with BIST collar
module dcr_coef_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        function_ren;
  logic [6:0]  function_raddr;
  logic        collar_mode;
  logic        collar_ren;
  logic        collar_wen;
  logic [6:0]  collar_addr;
  logic        collar_data;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        macro_rclk;
  logic        macro_wclk;
  logic        read_landed;
  logic        compare_macro;
  logic        compare_output;
  logic        expect_macro;
  logic        expect_output;

  // Register the functional read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      function_ren <= 1'b0;
    end else begin
      function_ren <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    function_raddr <= read_addr;
  end

  // Register the BIST command
  //
  // Drop addresses from 128 up, so the table takes no part in the upper
  // half of a March element.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_mode <= 1'b0;
      collar_ren <= 1'b0;
      collar_wen <= 1'b0;
    end else begin
      collar_mode <= bist_mode;
      collar_ren <= bist_re && !bist_addr[7];
      collar_wen <= bist_we && !bist_addr[7];
    end
  end

  always_ff @(posedge clk) begin
    collar_addr <= bist_addr[6:0];
    collar_data <= bist_data;
  end

  // Select the macro inputs
  assign macro_ren = collar_mode ? collar_ren : function_ren;
  assign macro_raddr = collar_mode ? collar_addr : function_raddr;
  assign macro_wen = collar_mode ? collar_wen : write_enable;
  assign macro_waddr = collar_mode ? collar_addr : write_addr;
  assign macro_wdata = collar_mode ? {64{collar_data}} : write_data;

  // Gate both table clocks
  dcr_clk_gate u_rclk_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gated_clk   (macro_rclk)
  );

  dcr_clk_gate u_wclk_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gated_clk   (macro_wclk)
  );

  dcr_rf_128x64 u_rf (
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata)
  );

  // Register the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_landed <= 1'b0;
    end else begin
      read_landed <= macro_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (read_landed) begin
      read_data <= macro_rdata;
    end
  end

  // Compare BIST reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_macro <= 1'b0;
      compare_output <= 1'b0;
    end else begin
      compare_macro <= collar_mode && collar_ren;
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
