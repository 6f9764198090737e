module chip (clk, in, out);
  input clk;
  input in;
  output out;
  wire clock;
  wire launch;
  wire back;
  wire held;

  BUFx4_ASAP7_75t_R root (.A(clk), .Y(clock));
  SDFHx1_ASAP7_75t_R t_in (.CLK(clock), .D(in), .SE(1'b0), .SI(1'b0), .QN(launch));
  part u_part (.clk(clk), .d(launch), .q(back));
  SDFHx1_ASAP7_75t_R t_out (.CLK(clock), .D(back), .SE(1'b0), .SI(1'b0), .QN(held));
  BUFx2_ASAP7_75t_R drive (.A(held), .Y(out));
endmodule
