module part (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q1;
  wire q2;
  wire q3;

  SDFHx1_ASAP7_75t_R \r[0]$_DFF_P_  (.CLK(clk), .D(q3), .SE(scan_en), .SI(scan_in[0]), .QN(q1));
  SDFHx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R \r[2]$_DFF_P_  (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_R out0 (.A(q3), .Y(scan_out[0]));
endmodule
