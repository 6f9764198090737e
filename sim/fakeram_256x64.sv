module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic        known;

  // unknown access pins; never taken in a two-state simulator
  assign known = ((^{ce_in, we_in, addr_in}) === 1'b0) || ((^{ce_in, we_in, addr_in}) === 1'b1);

  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (known) begin
      rd_out <= mem[addr_in];
      // a write replaces the word; the kit's model ORs it into the old one
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
