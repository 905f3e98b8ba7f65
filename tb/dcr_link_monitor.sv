// Pixel link pin monitor
`timescale 1ns/1ps

module dcr_link_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         line_rule,
  input  logic [7:0]   pxi_valid,
  input  logic [7:0]   pxi_sol,
  input  logic [7:0]   pxi_ready,
  input  logic [7:0]   pxo_valid,
  input  logic [7:0]   pxo_sol,
  input  logic [255:0] pxo_data,
  input  logic [7:0]   pxo_ready,
  output logic         failed
);

  localparam int WORDS = 512;
  localparam int FALL_EDGES = 8;
  localparam int RISE_EDGES = 4;
  localparam int HOLD_MIN = 20;

  string reason = "";
  logic reported = 1'b0;

  int low_edges = 0;
  int high_edges = 0;
  int last_low = 0;

  logic in_line [8];
  int   line_transfers [8];
  int   lines_begun [8];
  int   start_wait [8];
  int   held_starts [8];
  int   longest_hold [8];
  int   mid_line_drops [8];
  int   first_drop_transfer [8];
  logic out_waiting [8];
  logic [32:0] out_held [8];
  int   out_stalls [8];
  int   quiet_edges = 0;

  // Keep the first fault only
  task automatic flag(input string text);
    if (!reported) begin
      reported = 1'b1;
      reason = text;
    end
    failed <= 1'b1;
  endtask

  initial begin
    failed = 1'b0;
    for (int p = 0; p < 8; p++) begin
      in_line[p] = 1'b0;
      line_transfers[p] = 0;
      lines_begun[p] = 0;
      start_wait[p] = 0;
      held_starts[p] = 0;
      longest_hold[p] = 0;
      mid_line_drops[p] = 0;
      first_drop_transfer[p] = -1;
      out_waiting[p] = 1'b0;
      out_held[p] = '0;
      out_stalls[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    logic quiet;
    int rise_limit;

    // Count edges since the reset pin changed
    if (!core_rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (high_edges == 0)
        last_low = low_edges;
      low_edges = 0;
      high_edges++;
    end

    // Require quiet links while the slices are in reset
    // The pin takes three edges through the synchronizer and one through the registered copy to
    // the slices, so the slices are still in reset in the cycles that end at edges 1 to 4 after
    // the rise. Only the fall is allowed a few more edges, because a line cut by the reset is
    // lost either way.
    rise_limit = test_mode ? 1 : RISE_EDGES;
    quiet = (!core_rst_n && low_edges >= FALL_EDGES) ||
            (core_rst_n && last_low >= FALL_EDGES && high_edges <= rise_limit);
    if (quiet) begin
      quiet_edges++;
      if (pxi_ready !== 8'h00)
        flag(core_rst_n ? $sformatf("pxi_ready %02h at edge %0d after core_rst_n rose, with the slices still in reset", pxi_ready, high_edges)
                        : $sformatf("pxi_ready %02h while core_rst_n has been low for %0d edges", pxi_ready, low_edges));
      if (pxo_valid !== 8'h00)
        flag(core_rst_n ? $sformatf("pxo_valid %02h at edge %0d after core_rst_n rose, with the slices still in reset", pxo_valid, high_edges)
                        : $sformatf("pxo_valid %02h while core_rst_n has been low for %0d edges", pxo_valid, low_edges));
    end

    for (int p = 0; p < 8; p++) begin

      // Follow the input line at the pin
      if (!core_rst_n) begin
        in_line[p] = 1'b0;
        line_transfers[p] = 0;
        start_wait[p] = 0;
      end else begin
        if (in_line[p] && pxi_ready[p] !== 1'b1) begin
          mid_line_drops[p]++;
          if (first_drop_transfer[p] < 0)
            first_drop_transfer[p] = line_transfers[p];
          if (line_rule)
            flag($sformatf("link %0d: pxi_ready fell inside line %0d, after transfer %0d", p, lines_begun[p] - 1, line_transfers[p] - 1));
        end
        if (!in_line[p] && pxi_valid[p] && pxi_sol[p] && !pxi_ready[p])
          start_wait[p]++;
        if (pxi_valid[p] && pxi_ready[p]) begin
          if (pxi_sol[p]) begin
            if (!in_line[p] && start_wait[p] >= HOLD_MIN)
              held_starts[p]++;
            if (!in_line[p] && start_wait[p] > longest_hold[p])
              longest_hold[p] = start_wait[p];
            start_wait[p] = 0;
            if (!in_line[p])
              lines_begun[p]++;
            in_line[p] = 1'b1;
            line_transfers[p] = 1;
          end else if (in_line[p]) begin
            line_transfers[p]++;
            if (line_transfers[p] == WORDS)
              in_line[p] = 1'b0;
          end
        end
      end

      // Hold an offered output transfer until it is taken
      if (core_rst_n && out_waiting[p]) begin
        if (pxo_valid[p] !== 1'b1)
          flag($sformatf("link %0d: pxo_valid fell before the transfer was taken", p));
        else if ({pxo_sol[p], pxo_data[32*p +: 32]} !== out_held[p])
          flag($sformatf("link %0d: pxo_sol/pxo_data changed from %09h to %09h while pxo_ready was low",
                         p, out_held[p], {pxo_sol[p], pxo_data[32*p +: 32]}));
      end
      out_waiting[p] = core_rst_n && pxo_valid[p] === 1'b1 && pxo_ready[p] === 1'b0;
      out_held[p] = {pxo_sol[p], pxo_data[32*p +: 32]};
      if (out_waiting[p])
        out_stalls[p]++;
    end
  end

endmodule
