module chip (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire gated;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire si4;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_R a1 (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q1));
  SDFHx1_ASAP7_75t_R a2 (.CLK(gated), .D(q1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_L a3 (.CLK(gated), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R out1 (.A(q3), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R in2 (.A(scan_in[2]), .Y(si4));
  SDFHx2_ASAP7_75t_SL b1 (.CLK(clk), .D(q3), .SE(scan_en), .SI(si4), .QN(q4));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_R out2 (.A(q5), .Y(scan_out[2]));
  part u_part (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(scan_out[0]));
endmodule
