module chip (clk);
  input clk;
endmodule
