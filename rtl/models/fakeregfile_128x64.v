// Coefficient table macro model
module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wdata_in,
  wmask_in,
  wen_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wen_in;
  input             wclk;

  reg [63:0] memory [0:127];

  // Inject a stuck-at fault by plusarg
  //
  // With +macro_fault=<text>, every instance whose %m path contains <text>
  // stores data bit 0 as 0 (stuck-at-0 in the array). In a slice the table
  // is <slice>.u_ctab.u_rf.u_macro, so under dcr_top the text
  // u_slice_3.u_ctab selects the table of slice 3 only.
  reg [8*256-1:0] fault_text;
  reg [8*256-1:0] own_path;
  reg [8*256-1:0] raw_path;
  reg             stuck_bit0;
  reg             matched;
  integer         text_length;
  integer         path_length;
  integer         start;
  integer         position;

  initial begin
    stuck_bit0 = 1'b0;
    fault_text = {8*256{1'b0}};
    own_path = {8*256{1'b0}};
    if ($value$plusargs("macro_fault=%s", fault_text)) begin
      $sformat(raw_path, "%m");
      // Read a netlist's escaped names as the RTL's: drop backslashes and spaces, take each
      // / of a flattened hierarchy for a dot, and drop the u_ that a flattened netlist puts
      // ahead of a generate block's name (.u_g_bank for .g_bank). The text is scanned from
      // its last character.
      own_path = {8*256{1'b0}};
      path_length = 0;
      for (position = 0; position < 256; position = position + 1) begin
        if (position < 254 && path_length > 1 && raw_path[8*position +: 8] == "_" &&
            raw_path[8*(position+1) +: 8] == "u" && raw_path[8*(position+2) +: 8] == "." &&
            own_path[8*(path_length-1) +: 8] == "g" && own_path[8*(path_length-2) +: 8] == "_") begin
          position = position + 1;
        end else if (raw_path[8*position +: 8] != 8'd0 && raw_path[8*position +: 8] != "\\" && raw_path[8*position +: 8] != " ") begin
          own_path[8*path_length +: 8] = (raw_path[8*position +: 8] == "/") ? "." : raw_path[8*position +: 8];
          path_length = path_length + 1;
        end
      end
      text_length = 0;
      path_length = 0;
      for (position = 0; position < 256; position = position + 1) begin
        if (fault_text[8*position +: 8] != 8'd0)
          text_length = position + 1;
        if (own_path[8*position +: 8] != 8'd0)
          path_length = position + 1;
      end
      for (start = 0; start + text_length <= path_length; start = start + 1) begin
        matched = (text_length > 0);
        for (position = 0; position < text_length; position = position + 1)
          if (own_path[8*(start+position) +: 8] != fault_text[8*position +: 8])
            matched = 1'b0;
        if (matched)
          stuck_bit0 = 1'b1;
      end
      if (stuck_bit0)
        $display("fakeregfile_128x64: data bit 0 stuck at 0 in %m");
    end
  end

  // Write masked bits
  integer bit_index;

  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        if (wmask_in[bit_index])
          memory[waddr_in][bit_index] <= (bit_index == 0) ? (wdata_in[0] & ~stuck_bit0) : wdata_in[bit_index];
    end
  end

  // Read one word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
