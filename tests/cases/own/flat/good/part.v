module part (clk, d, q);
  input clk;
  input d;
  output q;
  wire clock;
  wire first;
  wire second;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clock));
  SDFHx1_ASAP7_75t_R r_in (.CLK(clock), .D(d), .SE(1'b0), .SI(1'b0), .QN(first));
  SDFHx1_ASAP7_75t_R r_out (.CLK(clock), .D(first), .SE(1'b0), .SI(1'b0), .QN(second));
  BUFx2_ASAP7_75t_R drive (.A(second), .Y(q));
endmodule
