module part (clk, d, q);
  input clk;
  input d;
  output q;
  wire clock;
  wire first;
  wire second;
  wire late0;
  wire late1;
  wire late2;
  wire late3;
  wire late4;
  wire late5;

  BUFx2_ASAP7_75t_R delay0 (.A(clk), .Y(late0));
  BUFx2_ASAP7_75t_R delay1 (.A(late0), .Y(late1));
  BUFx2_ASAP7_75t_R delay2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R delay3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R delay4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R delay5 (.A(late4), .Y(late5));
  BUFx4_ASAP7_75t_R root (.A(late5), .Y(clock));
  SDFHx1_ASAP7_75t_R r_in (.CLK(clock), .D(d), .SE(1'b0), .SI(1'b0), .QN(first));
  SDFHx1_ASAP7_75t_R r_out (.CLK(clock), .D(first), .SE(1'b0), .SI(1'b0), .QN(second));
  BUFx2_ASAP7_75t_R drive (.A(second), .Y(q));
endmodule
