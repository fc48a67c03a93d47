// Flop models for zero-delay netlist simulation. The kit's flops are table primitives, which change their output
// while the clock edge still travels through gates and buffers, so a flop behind a clock gate sees its
// neighbor's new value. These update with nonblocking assignments instead, after every clock pin has seen the
// edge.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK) Q <= D;
endmodule

// set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule
