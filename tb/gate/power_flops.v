`timescale 1ns/10ps

// SCAN AND PLAIN FLOPS
module DFFHQNx1_delayed (output QN, input D, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= D;

  assign #0.02 QN = !state;
endmodule

module DFFHQNx2_delayed (output QN, input D, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= D;

  assign #0.02 QN = !state;
endmodule

module DFFHQNx3_delayed (output QN, input D, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= D;

  assign #0.02 QN = !state;
endmodule

module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign #0.02 QN = !state;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign #0.02 QN = !state;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign #0.02 QN = !state;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
  reg state = 1'b0;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign #0.02 QN = !state;
endmodule
