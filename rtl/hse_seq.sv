module hse_seq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  input  logic [157:0] rec_data,
  input  logic [3:0]   rec_age,
  output logic         rec_credit,

  input  logic         cfg_seg_enable,
  input  logic         cfg_frame_intra,

  output logic         tile_start,
  output logic [5:0]   width_sb,
  input  logic         load_done,
  output logic         save_start,
  input  logic         save_done,

  output logic         iss_valid,
  output logic [7:0]   iss_row,
  output logic         iss_literal,
  output logic [3:0]   iss_value,
  output logic [4:0]   iss_nsyms,
  output logic         iss_flush,
  input  logic         rc_room,
  input  logic         sym_done,
  input  logic         flush_done,

  output logic         sb_advance,
  input  logic         sb_ready,
  output logic [3:0]   blk_row4,
  output logic [3:0]   blk_col4,
  output logic [2:0]   blk_w_log2,
  output logic [2:0]   blk_h_log2,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:9]  above_entry,
  input  logic [31:9]  left_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         update,
  output logic [31:9]  update_entry,

  output logic         active,
  output logic         block_done,
  output logic         tile_done,
  output logic         stall_line,
  output logic         stall_coder,
  output logic         stall_empty,
  output logic         load_wait,
  output logic         latency_valid,
  output logic [15:0]  latency
);

  localparam int PART3 = 0;
  localparam int PART0 = 3;
  localparam int SEG = 4;
  localparam int SKIP = 5;
  localparam int IS_INTER = 6;
  localparam int Y_MODE_INTRA = 7;
  localparam int Y_MODE_INTER = 8;
  localparam int UV_MODE = 9;
  localparam int PAL_FLAG = 10;
  localparam int PAL_SIZE = 11;
  localparam int PAL_COLOR = 12;
  localparam int REF = 13;
  localparam int INTER_MODE = 14;
  localparam int MV_JOINT = 15;
  localparam int MV_SIGN = 16;
  localparam int MV_CLASS = 17;
  localparam int MV_INTEGER = 18;
  localparam int MV_FRACTION = 19;
  localparam int MV_HP = 20;
  localparam int MV_COLUMN = 5;
  localparam int TX_DEPTH = 26;
  localparam int STEPS = 27;

  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    CODING,
    FLUSHING,
    SAVING
  } tile_state_t;

  // ages stop at 32768 cycles
  function automatic logic [15:0] age_increment(input logic [15:0] value);
    return value[15] ? value : value + 16'd1;
  endfunction

  // luma mode context
  function automatic logic [2:0] mode_context(input logic [3:0] mode);
    case (mode)
      4'd1: return 3'd1;
      4'd2: return 3'd2;
      4'd3: return 3'd3;
      4'd4: return 3'd4;
      4'd5: return 3'd4;
      4'd6: return 3'd4;
      4'd7: return 3'd4;
      4'd8: return 3'd3;
      4'd10: return 3'd1;
      4'd11: return 3'd2;
      default: return 3'd0;
    endcase
  endfunction

  // sign, class, integer part, fraction and hp bit of one vector component
  function automatic logic [17:0] mv_decode(input logic [15:0] v);
    logic [15:0] z;
    logic [3:0]  class_value;
    logic [15:0] base;
    logic [12:0] offset;
    z = v[15] ? ~v : v - 16'd1;
    class_value = 4'd0;
    if (z >= 16'd8192)
      class_value = 4'd10;
    else
      for (int b = 4; b < 13; b++)
        if (z[b])
          class_value = 4'(b - 3);
    base = (class_value == 4'd0) ? 16'd0 : (16'd1 << (class_value + 4'd3));
    offset = 13'(z - base);
    return {v[15], class_value, offset[12:3], offset[2:1], offset[0]};
  endfunction

  tile_state_t state;

  // record register
  logic         held_valid;
  logic [157:0] held;
  logic [15:0]  held_age;
  logic         push;
  logic         pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= rec_valid || (held_valid && !push);
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      held <= rec_data;
      held_age <= {12'd0, rec_age} + 16'd3;
    end else begin
      held_age <= age_increment(held_age);
    end
  end

  // record queue, entry 0 is the head
  // The record register and the three entries hold the four records that the
  // credits allow, so a record waits in the register only while all three are full.
  logic [157:0] queue [3];
  logic [15:0]  queue_age [3];
  logic [1:0]   count;
  logic [1:0]   remaining;

  assign remaining = count - {1'b0, pop};
  assign push = held_valid && (remaining != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= remaining + {1'b0, push};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && remaining == 2'(i)) begin
        queue[i] <= held;
        queue_age[i] <= age_increment(held_age);
      end else if (pop && i < 2) begin
        queue[i] <= queue[(i + 1) % 3];
        queue_age[i] <= age_increment(queue_age[(i + 1) % 3]);
      end else begin
        queue_age[i] <= age_increment(queue_age[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_credit <= 1'b0;
    else
      rec_credit <= pop;
  end

  // head record fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [157:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_valid;
  logic [1:0]   kind;
  logic [2:0]   w_log2;
  logic [2:0]   h_log2;
  logic [3:0]   part_mask;
  logic [2:0]   seg_id;
  logic         skip;
  logic         is_inter;
  logic [3:0]   y_mode;
  logic [3:0]   uv_mode;
  logic         pal;
  logic [2:0]   pal_size;
  logic [63:0]  pal_color;
  logic [2:0]   ref_frame;
  logic [1:0]   inter_mode;
  logic [15:0]  mv_row;
  logic [15:0]  mv_col;
  logic [2:0]   tx_depth;

  assign head = queue[0];
  assign head_valid = (count != 2'd0);
  assign kind = head[1:0];
  assign blk_row4 = head[6:3];
  assign blk_col4 = head[10:7];
  assign w_log2 = head[13:11];
  assign h_log2 = head[16:14];
  assign part_mask = head[20:17];
  assign seg_id = head[39:37];
  assign skip = head[40];
  assign is_inter = head[41];
  assign y_mode = head[45:42];
  assign uv_mode = head[49:46];
  assign pal = head[50];
  assign pal_size = head[53:51];
  assign pal_color = head[117:54];
  assign ref_frame = head[120:118];
  assign inter_mode = head[122:121];
  assign mv_row = head[138:123];
  assign mv_col = head[154:139];
  assign tx_depth = head[157:155];
  assign blk_w_log2 = w_log2;
  assign blk_h_log2 = h_log2;
  assign width_sb = head[93:88];

  logic       head_block;
  logic       head_end;
  logic [2:0] max_tx;
  logic       palette_allowed;
  logic       mv_coded;

  assign head_block = head_valid && (kind == 2'd0);
  assign head_end = head_valid && (kind == 2'd2);
  assign max_tx = (w_log2 < h_log2) ? w_log2 : h_log2;
  assign palette_allowed = !is_inter && (y_mode == 4'd0) && (w_log2 != 3'd0) && (h_log2 != 3'd0);
  assign mv_coded = is_inter && (inter_mode == 2'd3);

  // symbols the head record codes, one bit a step of the walk
  logic [STEPS-1:0] applies;

  always_comb begin
    applies = '0;
    applies[PART3 +: 4] = {part_mask[0], part_mask[1], part_mask[2], part_mask[3]};
    applies[SEG] = cfg_seg_enable;
    applies[SKIP] = 1'b1;
    applies[IS_INTER] = !cfg_frame_intra;
    applies[Y_MODE_INTRA] = cfg_frame_intra;
    applies[Y_MODE_INTER] = !cfg_frame_intra && !is_inter;
    applies[UV_MODE] = !is_inter;
    applies[PAL_FLAG] = palette_allowed;
    applies[PAL_SIZE] = palette_allowed && pal;
    applies[PAL_COLOR] = palette_allowed && pal;
    applies[REF] = is_inter;
    applies[INTER_MODE] = is_inter;
    applies[MV_JOINT] = mv_coded;
    applies[MV_SIGN +: 5] = {5{mv_coded && (mv_row != 16'd0)}};
    applies[MV_SIGN + MV_COLUMN +: 5] = {5{mv_coded && (mv_col != 16'd0)}};
    applies[TX_DEPTH] = !is_inter && (max_tx != 3'd0);
  end

  function automatic logic [STEPS-1:0] next_step(input logic [STEPS-1:0] applying, input logic [STEPS-1:0] current);
    logic [STEPS-1:0] later;
    logic [STEPS-1:0] candidates;
    logic [STEPS-1:0] earlier;
    later[0] = 1'b0;
    for (int i = 1; i < STEPS; i++)
      later[i] = later[i - 1] || current[i - 1];
    candidates = applying & later;
    earlier[0] = 1'b0;
    for (int i = 1; i < STEPS; i++)
      earlier[i] = earlier[i - 1] || candidates[i - 1];
    return candidates & ~earlier;
  endfunction

  // record decode, registered in the head's first cycle for the later symbols
  logic [17:0]      mv_now [2];
  logic [STEPS-1:0] applies_q;
  logic [2:0]       color_count;
  logic [17:0]      mv_field [2];
  logic [3:0]       integer_last [2];

  assign mv_now[0] = mv_decode(mv_row);
  assign mv_now[1] = mv_decode(mv_col);

  always_ff @(posedge clk) begin
    applies_q <= applies;
    color_count <= pal_size + 3'd1;
    for (int c = 0; c < 2; c++) begin
      mv_field[c] <= mv_now[c];
      integer_last[c] <= (mv_now[c][16:13] == 4'd0) ? 4'd0 : mv_now[c][16:13] - 4'd1;
    end
  end

  // first symbol, from the neighbour arrays in the issue cycle
  logic             above_valid;
  logic             left_valid;
  logic [1:0]       level_bits [4];
  logic [1:0]       segment_context;
  logic [15:0]      part;
  logic [7:0]       first_row;
  logic [3:0]       first_value;
  logic [4:0]       first_nsyms;
  logic [STEPS-1:0] first_step;

  assign above_valid = above_entry[31];
  assign left_valid = left_entry[31];
  assign part = head[36:21];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_bits[k][0] = above_valid && (above_entry[30:28] <= 3'(k));
      level_bits[k][1] = left_valid && (left_entry[27:25] <= 3'(k));
    end
    if (!(above_valid && left_valid))
      segment_context = 2'd0;
    else if (above_entry[15:13] == left_entry[15:13])
      segment_context = 2'd2;
    else
      segment_context = 2'd1;
  end

  always_comb begin
    first_step = '0;
    if (part_mask[3]) begin
      first_step[PART3] = 1'b1;
      first_row = {6'd3, level_bits[3]};
      first_value = part[15:12];
      first_nsyms = 5'd10;
    end else if (part_mask[2]) begin
      first_step[PART3 + 1] = 1'b1;
      first_row = {6'd2, level_bits[2]};
      first_value = part[11:8];
      first_nsyms = 5'd10;
    end else if (part_mask[1]) begin
      first_step[PART3 + 2] = 1'b1;
      first_row = {6'd1, level_bits[1]};
      first_value = part[7:4];
      first_nsyms = 5'd10;
    end else if (part_mask[0]) begin
      first_step[PART0] = 1'b1;
      first_row = {6'd0, level_bits[0]};
      first_value = part[3:0];
      first_nsyms = 5'd4;
    end else if (cfg_seg_enable) begin
      first_step[SEG] = 1'b1;
      first_row = {6'd4, segment_context};
      first_value = {1'b0, seg_id};
      first_nsyms = 5'd8;
    end else begin
      first_step[SKIP] = 1'b1;
      first_row = 8'd19 + {7'd0, above_entry[24]} + {7'd0, left_entry[24]};
      first_value = {3'd0, skip};
      first_nsyms = 5'd2;
    end
  end

  // the block's own neighbour entry
  logic [2:0] tx_log2;

  assign tx_log2 = is_inter ? max_tx : (max_tx == 3'd0) ? 3'd0 : max_tx - tx_depth;
  assign update_entry = {1'b1, w_log2, h_log2, skip, is_inter, is_inter ? ref_frame : 3'd0,
                         is_inter ? 4'd0 : y_mode, seg_id, pal, tx_log2};

  // issue
  logic walking;
  logic prepared;
  logic entered;
  logic issued_last;
  logic first_ready;
  logic next_ready;
  logic flush_ready;
  logic wanted;
  logic issue;
  logic first_issue;

  logic [7:0] next_row;
  logic [3:0] next_value;
  logic [4:0] next_nsyms;
  logic       next_literal;

  assign first_ready = (state == CODING) && head_block && entered && !walking && !issued_last;
  assign next_ready = (state == CODING) && walking && prepared && !issued_last;
  assign flush_ready = (state == CODING) && head_end && !issued_last;
  assign wanted = first_ready || next_ready || flush_ready;
  assign issue = wanted && rc_room;
  assign first_issue = first_ready && rc_room;

  assign iss_valid = issue;
  assign iss_flush = flush_ready && rc_room;
  assign iss_row = walking ? next_row : first_row;
  assign iss_literal = walking && next_literal;
  assign iss_value = walking ? next_value : first_value;
  assign iss_nsyms = walking ? next_nsyms : first_nsyms;
  assign update = first_issue;

  // neighbour contexts of the later symbols, taken with the first
  logic [1:0] context_level [4];
  logic [1:0] context_segment;
  logic [1:0] context_skip;
  logic [1:0] context_inter;
  logic [4:0] context_mode;
  logic [1:0] context_palette;
  logic [1:0] context_ref;
  logic [1:0] context_inter_mode;
  logic [3:0] context_tx;

  always_ff @(posedge clk) begin
    if (first_issue) begin
      logic above_inter;
      logic left_inter;
      logic above_tx;
      logic left_tx;
      above_inter = above_entry[23];
      left_inter = left_entry[23];
      above_tx = above_valid && (above_entry[11:9] < max_tx);
      left_tx = left_valid && (left_entry[11:9] < max_tx);
      context_level <= level_bits;
      context_segment <= segment_context;
      context_skip <= {1'b0, above_entry[24]} + {1'b0, left_entry[24]};
      context_inter <= {1'b0, above_inter} + {1'b0, left_inter};
      context_mode <= 5'd5 * {2'd0, mode_context(above_entry[19:16])} + {2'd0, mode_context(left_entry[19:16])};
      context_palette <= {1'b0, above_entry[12]} + {1'b0, left_entry[12]};
      if (above_inter && left_inter && above_entry[22:20] == left_entry[22:20])
        context_ref <= 2'd2;
      else
        context_ref <= {1'b0, above_inter || left_inter};
      context_inter_mode <= {1'b0, above_inter && above_entry[22:20] == ref_frame}
                          + {1'b0, left_inter && left_entry[22:20] == ref_frame};
      context_tx <= 4'd3 * ({1'b0, max_tx} - 4'd1) + {3'd0, above_tx} + {3'd0, left_tx};
    end
  end

  // syntax walk, one-hot over the steps
  // The step after the current one is searched a cycle ahead, and the symbol
  // that repeats (palette bits, vector integer bits) is formed a cycle ahead,
  // so the cycle after an issue only selects.
  logic [STEPS-1:0] step;
  logic [STEPS-1:0] following;
  logic [5:0]       repeat_count;
  logic [7:0]       repeat_row;
  logic             repeat_value;
  logic             last_repeat;
  logic             walk_end;
  logic             preparing;

  always_comb begin
    last_repeat = 1'b1;
    if (step[PAL_COLOR] && repeat_count != {color_count, 3'd7})
      last_repeat = 1'b0;
    if (step[MV_INTEGER] && repeat_count[3:0] != integer_last[0])
      last_repeat = 1'b0;
    if (step[MV_INTEGER + MV_COLUMN] && repeat_count[3:0] != integer_last[1])
      last_repeat = 1'b0;
  end

  assign preparing = walking && !prepared;
  assign walk_end = preparing && last_repeat && (following == '0);

  always_ff @(posedge clk) begin
    logic [5:0]  upcoming;
    logic [15:0] integer_bits;
    logic        column;
    upcoming = repeat_count + 6'd1;
    column = step[MV_INTEGER + MV_COLUMN];
    integer_bits = {6'd0, mv_field[column][12:3]};
    if (first_issue)
      following <= next_step(applies, first_step);
    else
      following <= next_step(applies_q, step);
    repeat_row <= (column ? 8'd106 : 8'd88) + {4'd0, repeat_count[3:0]};
    if (step[PAL_COLOR])
      repeat_value <= pal_color[{upcoming[5:3], ~upcoming[2:0]}];
    else
      repeat_value <= integer_bits[upcoming[3:0]];
  end

  // candidate symbol of every step
  logic [7:0] candidate_row [STEPS];
  logic [3:0] candidate_value [STEPS];
  logic [4:0] candidate_nsyms [STEPS];

  always_comb begin
    logic [3:0] size_sum;
    size_sum = {1'b0, w_log2} + {1'b0, h_log2};
    for (int i = 0; i < STEPS; i++) begin
      candidate_row[i] = 8'd0;
      candidate_value[i] = 4'd0;
      candidate_nsyms[i] = 5'd2;
    end
    for (int k = 0; k < 4; k++) begin
      candidate_row[PART0 - k] = {6'(k), context_level[k]};
      candidate_value[PART0 - k] = part[4 * k +: 4];
      candidate_nsyms[PART0 - k] = (k == 0) ? 5'd4 : 5'd10;
    end
    candidate_row[SEG] = {6'd4, context_segment};
    candidate_value[SEG] = {1'b0, seg_id};
    candidate_nsyms[SEG] = 5'd8;
    candidate_row[SKIP] = 8'd19 + {6'd0, context_skip};
    candidate_value[SKIP] = {3'd0, skip};
    candidate_row[IS_INTER] = 8'd22 + {6'd0, context_inter};
    candidate_value[IS_INTER] = {3'd0, is_inter};
    candidate_row[Y_MODE_INTRA] = 8'd25 + {3'd0, context_mode};
    candidate_value[Y_MODE_INTRA] = y_mode;
    candidate_nsyms[Y_MODE_INTRA] = 5'd13;
    candidate_row[Y_MODE_INTER] = 8'd50 + ((size_sum[3:1] > 3'd3) ? 8'd3 : {5'd0, size_sum[3:1]});
    candidate_value[Y_MODE_INTER] = y_mode;
    candidate_nsyms[Y_MODE_INTER] = 5'd13;
    candidate_row[UV_MODE] = 8'd54 + {4'd0, y_mode};
    candidate_value[UV_MODE] = uv_mode;
    candidate_nsyms[UV_MODE] = 5'd14;
    candidate_row[PAL_FLAG] = 8'd67 + {6'd0, context_palette};
    candidate_value[PAL_FLAG] = {3'd0, pal};
    candidate_row[PAL_SIZE] = 8'd70 + ((size_sum > 4'd8) ? 8'd6 : {4'd0, size_sum} - 8'd2);
    candidate_value[PAL_SIZE] = {1'b0, pal_size};
    candidate_nsyms[PAL_SIZE] = 5'd7;
    candidate_value[PAL_COLOR] = {3'd0, pal_color[7]};
    candidate_row[REF] = 8'd77 + {6'd0, context_ref};
    candidate_value[REF] = {1'b0, ref_frame};
    candidate_nsyms[REF] = 5'd7;
    candidate_row[INTER_MODE] = 8'd80 + {6'd0, context_inter_mode};
    candidate_value[INTER_MODE] = {2'd0, inter_mode};
    candidate_nsyms[INTER_MODE] = 5'd4;
    candidate_row[MV_JOINT] = 8'd83;
    candidate_value[MV_JOINT] = {2'd0, mv_row != 16'd0, mv_col != 16'd0};
    candidate_nsyms[MV_JOINT] = 5'd4;
    for (int c = 0; c < 2; c++) begin
      logic [7:0] base;
      logic       class_zero;
      logic       low_integer;
      base = (c == 0) ? 8'd84 : 8'd102;
      class_zero = (mv_field[c][16:13] == 4'd0);
      low_integer = mv_field[c][3];
      candidate_row[MV_SIGN + MV_COLUMN * c] = base;
      candidate_value[MV_SIGN + MV_COLUMN * c] = {3'd0, mv_field[c][17]};
      candidate_row[MV_CLASS + MV_COLUMN * c] = base + 8'd1;
      candidate_value[MV_CLASS + MV_COLUMN * c] = mv_field[c][16:13];
      candidate_nsyms[MV_CLASS + MV_COLUMN * c] = 5'd11;
      candidate_row[MV_INTEGER + MV_COLUMN * c] = base + (class_zero ? 8'd2 : 8'd3);
      candidate_value[MV_INTEGER + MV_COLUMN * c] = {3'd0, low_integer};
      candidate_row[MV_FRACTION + MV_COLUMN * c] = base + (class_zero ? 8'd13 + {7'd0, low_integer} : 8'd15);
      candidate_value[MV_FRACTION + MV_COLUMN * c] = {2'd0, mv_field[c][2:1]};
      candidate_nsyms[MV_FRACTION + MV_COLUMN * c] = 5'd4;
      candidate_row[MV_HP + MV_COLUMN * c] = base + (class_zero ? 8'd16 : 8'd17);
      candidate_value[MV_HP + MV_COLUMN * c] = {3'd0, mv_field[c][0]};
    end
    candidate_row[TX_DEPTH] = 8'd120 + {4'd0, context_tx};
    candidate_value[TX_DEPTH] = {1'b0, tx_depth};
    candidate_nsyms[TX_DEPTH] = (max_tx == 3'd1) ? 5'd2 : 5'd3;
  end

  logic [7:0] chosen_row;
  logic [3:0] chosen_value;
  logic [4:0] chosen_nsyms;

  always_comb begin
    chosen_row = 8'd0;
    chosen_value = 4'd0;
    chosen_nsyms = 5'd0;
    for (int i = 0; i < STEPS; i++) begin
      chosen_row = chosen_row | ({8{following[i]}} & candidate_row[i]);
      chosen_value = chosen_value | ({4{following[i]}} & candidate_value[i]);
      chosen_nsyms = chosen_nsyms | ({5{following[i]}} & candidate_nsyms[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      prepared <= 1'b0;
      issued_last <= 1'b0;
    end else begin
      issued_last <= issue;
      if (first_issue) begin
        walking <= 1'b1;
        prepared <= 1'b0;
      end else if (walk_end) begin
        walking <= 1'b0;
      end else if (preparing) begin
        prepared <= 1'b1;
      end else if (issue) begin
        prepared <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      step <= first_step;
      repeat_count <= 6'd0;
    end else if (preparing && !last_repeat) begin
      repeat_count <= repeat_count + 6'd1;
      next_row <= repeat_row;
      next_value <= {3'd0, repeat_value};
      next_nsyms <= 5'd2;
      next_literal <= step[PAL_COLOR];
    end else if (preparing) begin
      step <= following;
      repeat_count <= 6'd0;
      next_row <= chosen_row;
      next_value <= chosen_value;
      next_nsyms <= chosen_nsyms;
      next_literal <= following[PAL_COLOR];
    end
  end

  // tile state
  logic starting;
  logic dropping;

  assign starting = head_valid && (kind == 2'd1) && (state == IDLE);
  assign dropping = head_valid && ((kind == 2'd3) || ((state == IDLE) && (kind != 2'd1)));
  assign pop = starting || dropping || walk_end || iss_flush;
  assign tile_start = starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      save_start <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      save_start <= 1'b0;
      tile_done <= 1'b0;
      case (state)
        IDLE:
          if (starting)
            state <= LOADING;
        LOADING:
          if (load_done)
            state <= CODING;
        CODING:
          if (iss_flush)
            state <= FLUSHING;
        FLUSHING:
          if (flush_done) begin
            state <= SAVING;
            save_start <= 1'b1;
          end
        SAVING:
          if (save_done) begin
            state <= IDLE;
            tile_done <= 1'b1;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // superblock change, done as the block that opens it reaches the head
  logic         head_change;
  logic [2:0]   candidate;
  logic         candidate_valid;
  logic         candidate_opens;
  logic         tile_open;

  always_comb begin
    if (pop && count[1]) begin
      candidate = queue[1][2:0];
      candidate_valid = 1'b1;
    end else begin
      candidate = held[2:0];
      candidate_valid = held_valid;
    end
  end

  assign head_change = (pop || !head_valid) && candidate_valid;
  assign candidate_opens = (candidate[1:0] == 2'd0) && candidate[2];
  assign tile_open = (state == LOADING) || (state == CODING);
  assign sb_advance = sb_ready && tile_open && (head_change ? candidate_opens : (!pop && head_block && !entered));

  always_ff @(posedge clk) begin
    if (!rst_n)
      entered <= 1'b0;
    else if (head_change)
      entered <= !candidate_opens || sb_advance;
    else if (sb_advance)
      entered <= 1'b1;
  end

  // first-symbol latency, matched to the coder's done pulses by issue order
  logic [3:0]  issued_number;
  logic [3:0]  done_number;
  logic [1:0]  track_count;
  logic [1:0]  track_kept;
  logic [3:0]  track_number [2];
  logic [15:0] track_age [2];
  logic        track_done;
  logic        track_push;

  assign track_done = sym_done && (track_count != 2'd0) && (track_number[0] == done_number);
  assign track_kept = track_count - {1'b0, track_done};
  assign track_push = first_issue && !track_kept[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_number <= 4'd0;
      done_number <= 4'd0;
      track_count <= 2'd0;
      latency_valid <= 1'b0;
    end else begin
      if (issue && !iss_flush)
        issued_number <= issued_number + 4'd1;
      if (sym_done)
        done_number <= done_number + 4'd1;
      track_count <= track_kept + {1'b0, track_push};
      latency_valid <= track_done;
    end
  end

  always_ff @(posedge clk) begin
    latency <= track_age[0];
    track_age[1] <= age_increment(track_age[1]);
    if (track_done) begin
      track_number[0] <= track_number[1];
      track_age[0] <= age_increment(track_age[1]);
    end else begin
      track_age[0] <= age_increment(track_age[0]);
    end
    if (track_push) begin
      track_number[track_kept[0]] <= issued_number;
      track_age[track_kept[0]] <= age_increment(queue_age[0]);
    end
  end

  // status events
  assign active = (state != IDLE) || head_valid || held_valid;
  assign block_done = walk_end;
  assign stall_line = (state == CODING) && head_block && !entered;
  assign stall_coder = wanted && !rc_room;
  assign stall_empty = (state == CODING) && !head_valid;
  assign load_wait = (state == LOADING);

endmodule
