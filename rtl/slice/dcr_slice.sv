// Deconvolution slice
module dcr_slice #(
  parameter int TAPS = 8
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic               pxi_valid,
  input  logic               pxi_sol,
  input  logic [31:0]        pxi_data,
  output logic               pxi_ready,

  output logic               pxo_valid,
  output logic               pxo_sol,
  output logic [31:0]        pxo_data,
  input  logic               pxo_ready,

  input  logic               lin_in_en,
  input  logic               lin_clear,
  input  logic               lin_go,
  input  logic               lin_yield,
  output logic               lin_written,
  output logic               lin_busy,
  output logic               lin_done,
  output logic               lin_sync_err,

  output logic               met_valid,
  output logic [25:0]        met_data,

  input  logic               krn_valid,
  input  logic [5:0]         krn_index,
  output logic               krn_ready,

  input  logic               ctab_we,
  input  logic [6:0]         ctab_addr,
  input  logic [63:0]        ctab_data,

  input  logic               bist_mode,
  input  logic               bist_clear,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [7:0]         bist_addr,
  input  logic               bist_data,
  output logic [TAPS+1:0]    bist_fail,

  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int BANKS = TAPS + 1;
  localparam int BANK_BITS = $clog2(BANKS);

  logic                        lin_in_en_q;
  logic                        lin_clear_q;
  logic                        lin_go_q;
  logic                        lin_yield_q;
  logic                        krn_valid_q;
  logic [5:0]                  krn_index_q;
  logic                        ctab_we_q;
  logic [6:0]                  ctab_addr_q;
  logic [63:0]                 ctab_data_q;
  logic                        bist_mode_q;
  logic                        bist_clear_q;
  logic                        bist_we_q;
  logic                        bist_re_q;
  logic [7:0]                  bist_addr_q;
  logic                        bist_data_q;

  logic                        line_active;
  logic                        port_pending;
  logic                        write_valid;
  logic [BANKS-1:0]            write_bank;
  logic [7:0]                  write_addr;
  logic [63:0]                 write_data;

  logic                        go_yield;
  logic                        slot_running;
  logic                        pop;
  logic [BANKS-1:0]            read_enable;
  logic [7:0]                  read_addr;
  logic [BANK_BITS-1:0]        slot_bank;
  logic                        high_half;
  logic                        zone_swap;
  logic [3:0]                  zone;
  logic                        round_valid;
  logic                        round_first;
  logic                        round_last;
  logic                        metric_closing;

  logic [BANKS-1:0][63:0]      bank_data;
  logic [BANKS-1:0]            bank_fail;
  logic                        table_fail;
  logic                        fetch_enable;
  logic [6:0]                  fetch_addr;
  logic [63:0]                 table_data;
  logic [12*TAPS-1:0]          coef;
  logic [7:0]                  scale;

  logic [TAPS-1:0][31:0]       tap_pixels;
  logic [TAPS-1:0][1:0][27:0]  products;
  logic [7:0]                  product_scale;
  logic [1:0][31:0]            sums;
  logic [7:0]                  sum_scale;
  logic [1:0][15:0]            out_pixels;

  // Register the control ports
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lin_in_en_q <= 1'b0;
      lin_clear_q <= 1'b0;
      lin_go_q <= 1'b0;
      krn_valid_q <= 1'b0;
      ctab_we_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
    end else begin
      lin_in_en_q <= lin_in_en;
      lin_clear_q <= lin_clear;
      lin_go_q <= lin_go;
      krn_valid_q <= krn_valid;
      ctab_we_q <= ctab_we;
      bist_mode_q <= bist_mode;
      bist_clear_q <= bist_clear;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
    end
  end

  always_ff @(posedge core_clk) begin
    lin_yield_q <= lin_yield;
    krn_index_q <= krn_index;
    ctab_addr_q <= ctab_addr;
    ctab_data_q <= ctab_data;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // Take in and pack input lines
  dcr_input_packer #(
    .BANKS (BANKS)
  ) u_packer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .pxi_valid    (pxi_valid),
    .pxi_sol      (pxi_sol),
    .pxi_data     (pxi_data),
    .pxi_ready    (pxi_ready),
    .lin_in_en    (lin_in_en_q),
    .lin_clear    (lin_clear_q),
    .slot_done    (lin_done),
    .line_active  (line_active),
    .port_pending (port_pending),
    .lin_written  (lin_written),
    .lin_sync_err (lin_sync_err),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // Sequence the output slots
  dcr_slice_ctrl #(
    .TAPS (TAPS)
  ) u_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .lin_clear      (lin_clear_q),
    .lin_go         (lin_go_q),
    .lin_yield      (lin_yield_q),
    .lin_done       (lin_done),
    .go_yield       (go_yield),
    .slot_running   (slot_running),
    .pop            (pop),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .slot_bank      (slot_bank),
    .high_half      (high_half),
    .zone_swap      (zone_swap),
    .zone           (zone),
    .round_valid    (round_valid),
    .round_first    (round_first),
    .round_last     (round_last),
    .metric_closing (metric_closing)
  );

  // Place the line banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dcr_line_bank u_bank (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .read_enable  (read_enable[b]),
      .read_addr    (read_addr),
      .write_enable (write_valid && write_bank[b]),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .read_data    (bank_data[b]),
      .bist_mode    (bist_mode_q),
      .bist_clear   (bist_clear_q),
      .bist_we      (bist_we_q),
      .bist_re      (bist_re_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_fail    (bank_fail[b])
    );
  end

  // Hold the zone kernels
  dcr_coef_table u_ctab (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_enable  (fetch_enable),
    .read_addr    (fetch_addr),
    .read_data    (table_data),
    .write_enable (ctab_we_q),
    .write_addr   (ctab_addr_q),
    .write_data   (ctab_data_q),
    .bist_mode    (bist_mode_q),
    .bist_clear   (bist_clear_q),
    .bist_we      (bist_we_q),
    .bist_re      (bist_re_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_fail    (table_fail)
  );

  dcr_coef_store #(
    .TAPS (TAPS)
  ) u_coef (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lin_clear    (lin_clear_q),
    .krn_valid    (krn_valid_q),
    .krn_index    (krn_index_q),
    .krn_ready    (krn_ready),
    .table_write  (ctab_we_q),
    .go_yield     (go_yield),
    .slot_running (slot_running),
    .zone_swap    (zone_swap),
    .zone         (zone),
    .fetch_enable (fetch_enable),
    .fetch_addr   (fetch_addr),
    .table_data   (table_data),
    .coef         (coef),
    .scale        (scale)
  );

  // Filter the pixel pairs
  dcr_tap_crossbar #(
    .TAPS (TAPS)
  ) u_crossbar (
    .clk       (core_clk),
    .bank_data (bank_data),
    .slot_bank (slot_bank),
    .high_half (high_half),
    .pixels    (tap_pixels)
  );

  dcr_mult_array #(
    .TAPS (TAPS)
  ) u_mult (
    .clk       (core_clk),
    .pixels    (tap_pixels),
    .coef      (coef),
    .scale_in  (scale),
    .products  (products),
    .scale_out (product_scale)
  );

  dcr_adder_tree #(
    .TAPS (TAPS)
  ) u_adder (
    .clk       (core_clk),
    .products  (products),
    .scale_in  (product_scale),
    .sums      (sums),
    .scale_out (sum_scale)
  );

  dcr_out_scale u_scale (
    .clk    (core_clk),
    .sums   (sums),
    .scale  (sum_scale),
    .pixels (out_pixels)
  );

  // Queue the output pairs and drive the output skid
  dcr_out_fifo u_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .push      (round_valid),
    .push_sol  (round_first),
    .push_data ({out_pixels[1], out_pixels[0]}),
    .pxo_valid (pxo_valid),
    .pxo_sol   (pxo_sol),
    .pxo_data  (pxo_data),
    .pxo_ready (pxo_ready),
    .pop       (pop)
  );

  // Measure the edge energy
  dcr_edge_metric u_metric (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .pair_valid (round_valid),
    .pair_first (round_first),
    .pair_last  (round_last),
    .pixel_low  (out_pixels[0]),
    .pixel_high (out_pixels[1]),
    .closing    (metric_closing),
    .met_valid  (met_valid),
    .met_data   (met_data)
  );

  // Register the status ports
  //
  // lin_busy also covers a ready port, a held transfer and a slot start, so
  // once it reads low after lin_in_en has fallen no input line can begin.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lin_busy <= 1'b0;
      bist_fail <= '0;
    end else begin
      lin_busy <= line_active || port_pending || pxi_ready || slot_running || lin_go_q;
      bist_fail <= {table_fail, bank_fail};
    end
  end

  // Tie off scan until stitching
  assign scan_out = 8'd0;

endmodule
