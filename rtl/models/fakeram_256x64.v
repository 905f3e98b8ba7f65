// Line bank macro model
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  // Inject a stuck-at fault by plusarg
  //
  // With +macro_fault=<text>, every instance whose %m path contains <text>
  // stores data bit 0 as 0 (stuck-at-0 in the array). In a slice the banks
  // are <slice>.g_bank[<b>].u_bank.u_ram.u_macro and the table is
  // <slice>.u_ctab.u_rf.u_macro, so under dcr_top the text
  // u_slice_3.g_bank[5].u_bank selects bank 5 of slice 3 only.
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
        $display("fakeram_256x64: data bit 0 stuck at 0 in %m");
    end
  end

  // Write or read one word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= {wd_in[63:1], wd_in[0] & ~stuck_bit0};
      else
        rd_out <= memory[addr_in];
    end
  end

endmodule
