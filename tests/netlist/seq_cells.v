// Behavioural ASAP7 sequential cells for Verilator

// Flops
// Verilator evaluates the kit's sequential UDP tables without nonblocking
// semantics, so a shift chain moves through every flop in one edge. These
// models take their function from the kit's cell descriptions and update with
// nonblocking assignments.
module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK)
    Q <= D;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// Lockup latch
// Open while CLK is low, as the kit's DLLx1, DLLx2 and DLLx3. The layout flow
// may size the latch up (DLLx2 on layout T20).
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule

// Clock gates
// The enable latch is open while CLK is low, so GCLK follows CLK only in
// cycles whose enable or test enable was high before the rising edge.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
