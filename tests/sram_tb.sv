module sram_tb;

  logic        clk;
  logic        done;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  int          passed = 0;
  int          failed = 0;

  hse_sram_256x64 dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  initial begin
    clk = 1'b0;
    done = 1'b0;
    while (!done) begin
      #5 clk = ~clk;
    end
  end

  task automatic access(input logic c, input logic w, input logic [7:0] a, input logic [63:0] d);
    ce = c;
    we = w;
    addr = a;
    wdata = d;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string name, input logic [63:0] want);
    if (rdata === want) begin
      passed++;
      $display("pass  %s: %h", name, rdata);
    end else begin
      failed++;
      $display("FAIL  %s: read %h, expected %h", name, rdata, want);
    end
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    @(posedge clk);
    #1;

    // a lower value written over a higher one (a skip CDF of 0x4000 adapted to 0x3C00)
    access(1'b1, 1'b1, 8'h15, 64'h0000_0000_0000_4000);
    access(1'b1, 1'b1, 8'h15, 64'h0000_0000_0000_3C00);
    access(1'b1, 1'b0, 8'h15, '0);
    expect_word("lower over higher", 64'h0000_0000_0000_3C00);

    // every bit cleared over a full word
    access(1'b1, 1'b1, 8'hA7, '1);
    access(1'b1, 1'b1, 8'hA7, 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b0, 8'hA7, '0);
    expect_word("pattern over ones", 64'h0123_4567_89AB_CDEF);

    // a write cycle returns the old word
    access(1'b1, 1'b1, 8'hA7, 64'hFEDC_BA98_7654_3210);
    expect_word("old word on a write", 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b0, 8'hA7, '0);
    expect_word("new word after a write", 64'hFEDC_BA98_7654_3210);

    // the neighbour is untouched
    access(1'b1, 1'b0, 8'h15, '0);
    expect_word("other address kept", 64'h0000_0000_0000_3C00);

    // read data lasts one cycle: a cycle without ce gives X
    access(1'b0, 1'b0, 8'h15, '0);
`ifndef VERILATOR
    if (rdata === 'x) begin
      passed++;
      $display("pass  X after a cycle without ce: %h", rdata);
    end else begin
      failed++;
      $display("FAIL  X after a cycle without ce: read %h", rdata);
    end
`endif

    $display("%0d passed, %0d failed", passed, failed);
    done = 1'b1;
    if (failed != 0) begin
      $fatal(1);
    end
  end

endmodule
