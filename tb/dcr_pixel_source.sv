// Pixel link source
`timescale 1ns/1ps

module dcr_pixel_source (
  input  logic         core_clk,
  input  logic         restart,
  input  logic         run,
  input  int           line_period,
  input  int           line_half_cycles,
  input  logic         late_words,
  input  int           gap_percent,
  input  logic         framing,
  input  logic         flood,
  input  logic [7:0]   withdraw,
  input  logic [7:0]   pause_links,
  input  int           pause_line,
  input  int           pause_word,
  input  logic [7:0]   pxi_ready,
  output logic [7:0]   pxi_valid,
  output logic [7:0]   pxi_sol,
  output logic [255:0] pxi_data,
  output int           lines_started,
  output int           lines_sent
);

  localparam int MAX_LINES = 256;
  localparam int WORDS = 512;
  localparam int FRAME_LINK = 5;
  localparam int FRAME_LINE = 2;
  localparam int STRAY_WORDS = 2;
  localparam int RESTART_WORD = 100;

  logic [31:0] pixels [0:MAX_LINES*8*WORDS-1];
  int line_total = 0;

  int line [8];
  int word [8];
  int bubble [8];
  int clock_count;
  int strays;
  logic stray_out;
  logic restarted;

  // Load one case
  task automatic load(input string folder, input int lines);
    $readmemh({folder, "/pixels.hex"}, pixels);
    line_total = lines;
  endtask

  // Hold valid low before some of the last words of a line, so they arrive late
  function automatic int gap_before(input int index);
    if (index == WORDS - 1)
      return 12;
    if (index >= WORDS - 64 && index % 8 == 0)
      return 1;
    return 0;
  endfunction

  // Allow a line start only at its slot of the line period
  // line_half_cycles gives the period in half cycles, for a sensor rate such as 562.5 cycles a line.
  function automatic logic line_due(input int number);
    if (number >= line_total)
      return 1'b0;
    if (line_half_cycles > 0)
      return 2 * clock_count >= number * line_half_cycles;
    if (line_period == 0)
      return 1'b1;
    return clock_count >= number * line_period;
  endfunction

  always @(posedge core_clk) begin
    int next_line;
    int next_word;
    int fewest;
    int strays_now;

    // Return to line 0
    if (restart) begin
      pxi_valid <= '0;
      pxi_sol <= '0;
      clock_count <= 0;
      lines_started <= 0;
      lines_sent <= 0;
      strays <= 0;
      stray_out <= 1'b0;
      restarted <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        line[p] <= 0;
        word[p] <= 0;
        bubble[p] <= 0;
      end

    // Offer stray words on every link, leaving the line position alone
    end else if (flood) begin
      for (int p = 0; p < 8; p++) begin
        pxi_valid[p] <= 1'b1;
        pxi_sol[p] <= 1'b0;
        pxi_data[32*p +: 32] <= 32'hF100_0000 + p;
      end
    end else begin
      if (run)
        clock_count <= clock_count + 1;
      fewest = line_total;

      for (int p = 0; p < 8; p++) begin
        // Withdraw the offered word, leaving the line position alone
        if (withdraw[p]) begin
          pxi_valid[p] <= 1'b0;
          if (line[p] < fewest)
            fewest = line[p];
          continue;
        end

        next_line = line[p];
        next_word = word[p];
        strays_now = strays;

        // Count a stray word, which the slice must discard
        if (p == FRAME_LINK && stray_out && pxi_valid[p] && pxi_ready[p]) begin
          strays_now = strays + 1;
          strays <= strays_now;
        end else if (pxi_valid[p] && pxi_ready[p]) begin
          if (p == 0 && word[p] == 0)
            lines_started <= lines_started + 1;
          if (word[p] == WORDS - 1) begin
            next_word = 0;
            next_line = line[p] + 1;
          end else begin
            next_word = word[p] + 1;
          end
          if (late_words)
            bubble[p] <= gap_before(next_word);

          // Start one line over with sol in mid-line
          if (framing && p == FRAME_LINK && line[p] == FRAME_LINE && next_word == RESTART_WORD && !restarted) begin
            next_word = 0;
            restarted <= 1'b1;
          end
        end
        line[p] <= next_line;
        word[p] <= next_word;
        if (next_line < fewest)
          fewest = next_line;

        // Present the next word unless one is still waiting for ready
        if (pxi_valid[p] && !pxi_ready[p]) begin
          pxi_valid[p] <= 1'b1;
        end else if (pxi_valid[p] && late_words && gap_before(next_word) > 0) begin
          pxi_valid[p] <= 1'b0;
        end else if (bubble[p] > 1) begin
          bubble[p] <= bubble[p] - 1;
          pxi_valid[p] <= 1'b0;
        end else if (pause_links[p] && next_line == pause_line && next_word == pause_word) begin
          pxi_valid[p] <= 1'b0;
        end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          pxi_valid[p] <= 1'b0;
        end else if (run && next_line < line_total && (next_word != 0 || line_due(next_line))) begin
          bubble[p] <= 0;
          pxi_valid[p] <= 1'b1;
          if (framing && p == FRAME_LINK && next_line == FRAME_LINE && next_word == 0 && !restarted && strays_now < STRAY_WORDS) begin
            stray_out <= 1'b1;
            pxi_sol[p] <= 1'b0;
            pxi_data[32*p +: 32] <= 32'hDEAD_0000 + strays_now;
          end else begin
            if (p == FRAME_LINK)
              stray_out <= 1'b0;
            pxi_sol[p] <= next_word == 0;
            pxi_data[32*p +: 32] <= pixels[((next_line * 8) + p) * WORDS + next_word];
          end
        end else begin
          pxi_valid[p] <= 1'b0;
        end
      end

      lines_sent <= fewest;
    end
  end

endmodule
