module hse_rc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_start,

  input  logic        cod_valid,
  input  logic        cod_flush,
  // the multiply takes fl and fh shifted right by 6
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cod_fl,
  input  logic [15:0] cod_fh,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  cod_value,
  input  logic [4:0]  cod_nsyms,
  input  logic [10:0] cod_fl3,
  input  logic [10:0] cod_fh3,

  output logic        rc_room,
  output logic        sym_done,
  output logic        flush_done,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [3:0]  word_nbytes,
  output logic        word_last,
  input  logic        word_ready
);

  localparam int QueueDepth = 8;

  function automatic logic [10:0] pick(input logic [1:0] digit, input logic [8:0] single, input logic [10:0] triple);
    case (digit)
      2'd0: pick = 11'd0;
      2'd1: pick = {2'b00, single};
      2'd2: pick = {1'b0, single, 1'b0};
      default: pick = triple;
    endcase
  endfunction

  function automatic logic [16:0] majority(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  // the product and term, halved, as a sum and a carry vector; the carry's three low bits are always 0
  function automatic logic [28:0] product(input logic [7:0] digits, input logic [8:0] single, input logic [10:0] triple,
                                          input logic [16:0] term);
    logic [16:0] partial0;
    logic [16:0] partial1;
    logic [16:0] partial2;
    logic [16:0] partial3;
    logic [16:0] sum1;
    logic [16:0] carry1;
    logic [16:0] sum2;
    logic [16:0] carry2;
    partial0 = {6'd0, pick(digits[1:0], single, triple)};
    partial1 = {4'd0, pick(digits[3:2], single, triple), 2'd0};
    partial2 = {2'd0, pick(digits[5:4], single, triple), 4'd0};
    partial3 = {pick(digits[7:6], single, triple), 6'd0};
    sum1 = partial0 ^ partial1 ^ partial2;
    carry1 = majority(partial0, partial1, partial2) << 1;
    sum2 = partial3 ^ term ^ sum1;
    carry2 = majority(partial3, term, sum1) << 1;
    product = {13'(majority(carry1, sum2, carry2) >> 3), carry1[16:1] ^ sum2[16:1] ^ carry2[16:1]};
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [15:0] value);
    leading_zeros = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(15 - i);
      end
    end
  endfunction

  // position is cnt + 16: low holds the next byte and its carry from this bit up
  logic [23:0] low;
  logic [15:0] range;
  logic [3:0]  position;

  logic        use_low;
  logic [4:0]  low_term;
  logic [4:0]  high_term;
  logic [15:0] low_product_sum;
  logic [12:0] low_product_carry;
  logic [15:0] high_product_sum;
  logic [12:0] high_product_carry;

  logic [23:0] low_flushed;

  logic        multiply_valid;
  logic        multiply_flush;
  logic [23:0] low_base;
  logic [15:0] u_sum;
  logic [12:0] u_carry;
  logic [15:0] v_sum;
  logic [12:0] v_carry;
  logic [15:0] range_coded;
  logic [23:0] low_out;
  logic [3:0]  depth;
  logic [4:0]  total;
  logic [1:0]  count;
  logic [4:0]  position_next;
  logic [23:0] keep_mask;
  logic [16:0] aligned;

  logic [1:0]  emit_count;
  logic [8:0]  emit_first;
  logic [7:0]  emit_second;
  logic        emit_last;

  logic [9:0]  queue [QueueDepth];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_fill;
  logic        head_valid;
  logic        head_last;
  logic        head_carry;
  logic [7:0]  head_byte;
  logic        take;
  logic [4:0]  claim;

  logic [7:0]  held;
  logic        held_valid;
  logic [31:0] run;
  logic        draining;
  logic        drain_ones;
  logic        ending;
  logic        closing;

  logic        run_small;
  logic [127:0] window;
  logic [4:0]  fill;
  logic [63:0] last_mask;
  logic        final_move;
  logic        full_move;
  logic [3:0]  chunk_count;
  logic [7:0]  chunk_byte;
  logic [4:0]  base;

  // multiply cycle, radix 4 on rng >> 8, with the minimum-probability terms
  assign use_low = !cod_fl[15];
  assign low_term = cod_nsyms - {1'b0, cod_value};
  assign high_term = cod_nsyms - {1'b0, cod_value} - 5'd1;
  assign {low_product_carry, low_product_sum} = product(range[15:8], cod_fl[14:6], cod_fl3, {9'd0, low_term, 3'd0});
  assign {high_product_carry, high_product_sum} = product(range[15:8], cod_fh[14:6], cod_fh3, {9'd0, high_term, 3'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= cod_valid;
    end
  end

  assign low_flushed = ((low + 24'h003FFF) & 24'hFFC000) | 24'h004000;

  // u and v are kept halved; the carry vector is even, so halving each vector is exact
  // with fl = 32768 the coder takes rng itself for u, so low is unchanged; a flush takes u = 0
  always_ff @(posedge clk) begin
    multiply_flush <= cod_flush;
    low_base <= cod_flush ? low_flushed : low + {8'd0, range};
    v_sum <= high_product_sum;
    v_carry <= high_product_carry;
    if (cod_flush) begin
      u_sum <= '0;
      u_carry <= '0;
    end else if (use_low) begin
      u_sum <= low_product_sum;
      u_carry <= low_product_carry;
    end else begin
      u_sum <= range;
      u_carry <= '0;
    end
  end

  // range cycle
  assign range_coded = u_sum + {u_carry, 3'd0} - v_sum - {v_carry, 3'd0};
  assign low_out = low_base - {8'd0, u_sum} - {8'd0, u_carry, 3'd0};

  assign depth = leading_zeros(range_coded);
  assign total = {1'b0, position} + {1'b0, depth};

  always_comb begin
    if (multiply_flush) begin
      count = (position == 4'd15) ? 2'd2 : 2'd1;
    end else if (total >= 5'd24) begin
      count = 2'd2;
    end else if (total >= 5'd16) begin
      count = 2'd1;
    end else begin
      count = 2'd0;
    end
  end

  assign position_next = total - {count, 3'd0};
  assign keep_mask = (count == 2'd0) ? 24'hFFFFFF : ~(24'hFFFFFF << (position_next + 5'd8));
  assign aligned = 17'({low_out, 8'd0} >> position);

  always_ff @(posedge clk) begin
    if (tile_start) begin
      low <= '0;
      range <= 16'h8000;
      position <= 4'd7;
    end else if (multiply_valid && !multiply_flush) begin
      low <= (low_out << depth) & keep_mask;
      range <= range_coded << depth;
      position <= position_next[3:0];
    end
  end

  assign sym_done = multiply_valid && !multiply_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_count <= '0;
    end else begin
      emit_count <= multiply_valid ? count : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    emit_first <= aligned[16:8];
    emit_second <= aligned[7:0];
    emit_last <= multiply_flush;
  end

  // emitted values wait for carry resolution
  assign head_valid = queue_fill != 4'd0;
  assign {head_last, head_carry, head_byte} = queue[queue_head];

  always_ff @(posedge clk) begin
    if (emit_count != 2'd0) begin
      queue[queue_tail] <= {emit_last && (emit_count == 2'd1), emit_first};
    end
    if (emit_count == 2'd2) begin
      queue[queue_tail + 3'd1] <= {emit_last, 1'b0, emit_second};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      queue_head <= queue_head + {2'd0, take};
      queue_tail <= queue_tail + {1'b0, emit_count};
      queue_fill <= queue_fill + {2'd0, emit_count} - {3'd0, take};
    end
  end

  // room for two values from every symbol in flight, one not yet seen here, and the next
  assign claim = {1'b0, queue_fill} + {3'd0, emit_count} + {2'd0, multiply_valid, 1'b0} + {2'd0, cod_valid, 1'b0} + 5'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_room <= 1'b0;
    end else begin
      rc_room <= claim <= 5'(QueueDepth);
    end
  end

  // the lower half of the packing window is the word offered to the output buffer
  assign word_last = closing && !draining && (fill <= 5'd8);
  assign word_valid = (fill > 5'd8) || (word_last && (fill != 5'd0));
  assign word_nbytes = word_last ? fill[3:0] : 4'd8;
  assign word_data = window[63:0] & last_mask;
  assign final_move = word_valid && word_ready && word_last;
  assign full_move = word_valid && word_ready && !word_last;
  assign run_small = (run[31:4] == 28'd0) && (run[3:0] <= 4'd8);

  // carry resolution
  always_comb begin
    chunk_count = 4'd0;
    chunk_byte = held;
    take = 1'b0;
    if (draining) begin
      if (fill <= 5'd8) begin
        chunk_count = run_small ? run[3:0] : 4'd8;
      end
      chunk_byte = drain_ones ? 8'hFF : 8'h00;
    end else if (ending) begin
      chunk_count = (held_valid && (fill != 5'd16)) ? 4'd1 : 4'd0;
    end else if (!closing && head_valid && (fill != 5'd16)) begin
      take = 1'b1;
      if (head_carry || (head_byte != 8'hFF)) begin
        chunk_count = {3'd0, held_valid};
        chunk_byte = held + {7'd0, head_carry};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      held_valid <= 1'b0;
      run <= '0;
      draining <= 1'b0;
      ending <= 1'b0;
      closing <= 1'b0;
    end else if (draining) begin
      if (fill <= 5'd8) begin
        run <= run_small ? 32'd0 : {run[31:3] - 29'd1, run[2:0]};
        draining <= !run_small;
      end
    end else if (ending) begin
      if (!held_valid || (fill != 5'd16)) begin
        ending <= 1'b0;
        closing <= 1'b1;
        held_valid <= 1'b0;
        draining <= run != 32'd0;
        drain_ones <= 1'b1;
      end
    end else if (closing) begin
      closing <= !final_move;
    end else if (take) begin
      ending <= head_last;
      if (head_carry || (head_byte != 8'hFF)) begin
        held <= head_byte;
        held_valid <= 1'b1;
        draining <= run != 32'd0;
        drain_ones <= !head_carry;
      end else begin
        run <= run + 32'd1;
      end
    end
  end

  // a full word leaves the window only once a byte follows it, so the tile's last word is never empty
  assign base = fill - (full_move ? 5'd8 : 5'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if ((5'(i) >= base) && (5'(i) < base + {1'b0, chunk_count})) begin
        window[8*i +: 8] <= chunk_byte;
      end else if (full_move && (i < 8)) begin
        window[8*i +: 8] <= window[8*i + 64 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      fill <= '0;
    end else if (final_move) begin
      fill <= '0;
    end else begin
      fill <= base + {1'b0, chunk_count};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      last_mask[8*i +: 8] = {8{5'(i) < fill}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= final_move;
    end
  end

endmodule
