`timescale 1ns/10ps

module DFFHQNx1_delayed (output QN, input D, CLK);
  wire state;

  DFFHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module DFFHQNx2_delayed (output QN, input D, CLK);
  wire state;

  DFFHQNx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module DFFHQNx3_delayed (output QN, input D, CLK);
  wire state;

  DFFHQNx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
  wire state;

  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
  wire state;

  SDFHx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
  wire state;

  SDFHx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
  wire state;

  SDFHx4_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule
