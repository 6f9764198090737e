module hse_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_start,
  input  logic [5:0]  width_sb,
  input  logic        sb_advance,
  output logic        sb_ready,
  input  logic [3:0]  blk_row4,
  input  logic [3:0]  blk_col4,
  input  logic [2:0]  blk_w_log2,
  input  logic [2:0]  blk_h_log2,
  output logic [31:9] above_entry,
  output logic [31:9] left_entry,
  input  logic        update,
  input  logic [31:9] update_entry
);

  logic [31:9] above [16];
  logic [31:9] left [16];
  logic [31:9] transfer [16];

  logic        first;
  logic        top_row;
  logic [4:0]  column;
  logic [5:0]  width;
  logic [4:0]  write_column;
  logic [4:0]  read_column;
  logic        reads_needed;
  logic [4:0]  access;
  logic        capture;
  logic [2:0]  capture_word;

  logic        lb_ce;
  logic        lb_we;
  logic [7:0]  lb_addr;
  logic [63:0] lb_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] lb_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // neighbour lookup
  assign above_entry = above[blk_col4];
  assign left_entry = left[blk_row4];

  // entries covered by the block
  logic [4:0]  above_end;
  logic [4:0]  left_end;
  logic [15:0] above_mask;
  logic [15:0] left_mask;

  assign above_end = {1'b0, blk_col4} + (5'd1 << blk_w_log2);
  assign left_end = {1'b0, blk_row4} + (5'd1 << blk_h_log2);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      above_mask[i] = (5'(i) >= {1'b0, blk_col4}) && (5'(i) < above_end);
      left_mask[i] = (5'(i) >= {1'b0, blk_row4}) && (5'(i) < left_end);
    end
  end

  // superblock sequence
  logic       single_column;
  logic       last_column;
  logic [4:0] next_column;
  logic       next_top_row;
  logic       next_last_column;
  logic       writes_now;

  assign single_column = (width == 6'd1);
  assign last_column = ({1'b0, column} + 6'd1 == width);
  assign next_column = (first || last_column) ? 5'd0 : column + 5'd1;
  assign next_top_row = first || (top_row && !last_column);
  assign next_last_column = ({1'b0, next_column} + 6'd1 == width);
  assign writes_now = !first && !single_column;
  assign sb_ready = access[4];

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      first <= 1'b1;
      access <= 5'd16;
      capture <= 1'b0;
    end else begin
      capture <= !access[4] && access[3];
      if (sb_advance) begin
        first <= 1'b0;
        access <= writes_now ? 5'd1 : 5'd16;
      end else if (!access[4]) begin
        if (access == 5'd7 && !reads_needed)
          access <= 5'd16;
        else
          access <= access + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_word <= access[2:0];
    if (tile_start) begin
      top_row <= 1'b1;
      column <= 5'd0;
      width <= width_sb;
    end else if (sb_advance) begin
      top_row <= next_top_row;
      column <= next_column;
      write_column <= column;
      read_column <= next_last_column ? 5'd0 : next_column + 5'd1;
      reads_needed <= !single_column && (!next_top_row || next_last_column);
    end
  end

  // line buffer accesses
  // Word 0 of the finished superblock is written in the cycle of the change,
  // straight from the above array, so that a superblock needs 16 cycles.
  always_comb begin
    lb_ce = (sb_advance && writes_now) || !access[4];
    lb_we = sb_advance || !access[3];
    if (sb_advance) begin
      lb_addr = {column, 3'd0};
      lb_wdata = {above[1], 9'd0, above[0], 9'd0};
    end else begin
      lb_addr = {access[3] ? read_column : write_column, access[2:0]};
      lb_wdata = {transfer[{access[2:0], 1'b1}], 9'd0, transfer[{access[2:0], 1'b0}], 9'd0};
    end
  end

  hse_sram_256x64 u_line (
    .clk   (clk),
    .ce    (lb_ce),
    .we    (lb_we),
    .addr  (lb_addr),
    .wdata (lb_wdata),
    .rdata (lb_rdata)
  );

  // above, left and transfer arrays
  // The last prefetched word may arrive in the cycle of the change, and is
  // then taken straight from the memory output.
  logic        clear_above;
  logic        clear_left;
  logic        bypass_last;

  assign clear_above = next_top_row;
  assign clear_left = (next_column == 5'd0);
  assign bypass_last = capture && (capture_word == 3'd7);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (sb_advance && clear_above) begin
        above[i] <= '0;
      end else if (sb_advance && !single_column) begin
        if (bypass_last && i == 14)
          above[i] <= lb_rdata[31:9];
        else if (bypass_last && i == 15)
          above[i] <= lb_rdata[63:41];
        else
          above[i] <= transfer[i];
      end else if (update && above_mask[i]) begin
        above[i] <= update_entry;
      end

      if (sb_advance && clear_left)
        left[i] <= '0;
      else if (update && left_mask[i])
        left[i] <= update_entry;

      if (sb_advance)
        transfer[i] <= above[i];
      else if (capture && capture_word == 3'(i / 2))
        transfer[i] <= (i % 2 == 1) ? lb_rdata[63:41] : lb_rdata[31:9];
    end
  end

endmodule
