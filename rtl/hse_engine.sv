module hse_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [157:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   rec_age,
  output logic         rec_credit,

  input  logic         cdfl_valid,
  input  logic [127:0] cdfl_data,
  output logic         cdfs_req,
  input  logic         cdfs_credit,
  output logic         cdfs_valid,
  output logic [127:0] cdfs_data,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [3:0]   out_nbytes,
  output logic         out_last,
  input  logic         out_credit,

  output logic         busy,
  input  logic         cfg_seg_enable,
  input  logic         cfg_frame_intra,

  input  logic         st_snap,
  input  logic         st_clear,
  input  logic [2:0]   st_addr,
  output logic [31:0]  st_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // reset stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port registers
  logic         load_valid;
  logic [127:0] load_data;
  logic         save_credit;
  logic         word_credit;
  logic         seg_enable;
  logic         frame_intra;
  logic         snap;
  logic         clear;
  logic [2:0]   status_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
      save_credit <= 1'b0;
      word_credit <= 1'b0;
      snap <= 1'b0;
      clear <= 1'b0;
      status_addr <= 3'd0;
    end else begin
      load_valid <= cdfl_valid;
      save_credit <= cdfs_credit;
      word_credit <= out_credit;
      snap <= st_snap;
      clear <= st_clear;
      status_addr <= st_addr;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= cdfl_data;
    seg_enable <= cfg_seg_enable;
    frame_intra <= cfg_frame_intra;
  end

  // units
  logic         tile_start;
  logic [5:0]   width_sb;
  logic         load_done;
  logic         save_start;
  logic         save_done;
  logic         iss_valid;
  logic [7:0]   iss_row;
  logic         iss_literal;
  logic [3:0]   iss_value;
  logic [4:0]   iss_nsyms;
  logic         iss_flush;
  logic         rc_room;
  logic         sym_done;
  logic         flush_done;
  logic         sb_advance;
  logic         sb_ready;
  logic [3:0]   blk_row4;
  logic [3:0]   blk_col4;
  logic [2:0]   blk_w_log2;
  logic [2:0]   blk_h_log2;
  logic [31:9]  above_entry;
  logic [31:9]  left_entry;
  logic         update;
  logic [31:9]  update_entry;
  logic         active;
  logic         block_done;
  logic         tile_done;
  logic         stall_line;
  logic         stall_coder;
  logic         stall_empty;
  logic         load_wait;
  logic         latency_valid;
  logic [15:0]  latency;

  logic         cod_valid;
  logic         cod_flush;
  logic [15:0]  cod_fl;
  logic [15:0]  cod_fh;
  logic [3:0]   cod_value;
  logic [4:0]   cod_nsyms;
  logic [10:0]  cod_fl3;
  logic [10:0]  cod_fh3;

  logic         word_valid;
  logic [63:0]  word_data;
  logic [3:0]   word_nbytes;
  logic         word_last;
  logic         word_ready;
  logic         buffer_empty;

  hse_seq u_seq (
    .clk             (clk),
    .rst_n           (reset_n),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_age         (rec_age),
    .rec_credit      (rec_credit),
    .cfg_seg_enable  (seg_enable),
    .cfg_frame_intra (frame_intra),
    .tile_start      (tile_start),
    .width_sb        (width_sb),
    .load_done       (load_done),
    .save_start      (save_start),
    .save_done       (save_done),
    .iss_valid       (iss_valid),
    .iss_row         (iss_row),
    .iss_literal     (iss_literal),
    .iss_value       (iss_value),
    .iss_nsyms       (iss_nsyms),
    .iss_flush       (iss_flush),
    .rc_room         (rc_room),
    .sym_done        (sym_done),
    .flush_done      (flush_done),
    .sb_advance      (sb_advance),
    .sb_ready        (sb_ready),
    .blk_row4        (blk_row4),
    .blk_col4        (blk_col4),
    .blk_w_log2      (blk_w_log2),
    .blk_h_log2      (blk_h_log2),
    .above_entry     (above_entry),
    .left_entry      (left_entry),
    .update          (update),
    .update_entry    (update_entry),
    .active          (active),
    .block_done      (block_done),
    .tile_done       (tile_done),
    .stall_line      (stall_line),
    .stall_coder     (stall_coder),
    .stall_empty     (stall_empty),
    .load_wait       (load_wait),
    .latency_valid   (latency_valid),
    .latency         (latency)
  );

  hse_ctx u_ctx (
    .clk          (clk),
    .rst_n        (reset_n),
    .tile_start   (tile_start),
    .width_sb     (width_sb),
    .sb_advance   (sb_advance),
    .sb_ready     (sb_ready),
    .blk_row4     (blk_row4),
    .blk_col4     (blk_col4),
    .blk_w_log2   (blk_w_log2),
    .blk_h_log2   (blk_h_log2),
    .above_entry  (above_entry),
    .left_entry   (left_entry),
    .update       (update),
    .update_entry (update_entry)
  );

  hse_cdf u_cdf (
    .clk         (clk),
    .rst_n       (reset_n),
    .tile_start  (tile_start),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .load_done   (load_done),
    .iss_valid   (iss_valid),
    .iss_row     (iss_row),
    .iss_literal (iss_literal),
    .iss_value   (iss_value),
    .iss_nsyms   (iss_nsyms),
    .iss_flush   (iss_flush),
    .save_start  (save_start),
    .save_credit (save_credit),
    .save_valid  (cdfs_valid),
    .save_data   (cdfs_data),
    .save_done   (save_done),
    .cod_valid   (cod_valid),
    .cod_flush   (cod_flush),
    .cod_fl      (cod_fl),
    .cod_fh      (cod_fh),
    .cod_value   (cod_value),
    .cod_nsyms   (cod_nsyms),
    .cod_fl3     (cod_fl3),
    .cod_fh3     (cod_fh3)
  );

  hse_rc u_rc (
    .clk         (clk),
    .rst_n       (reset_n),
    .tile_start  (tile_start),
    .cod_valid   (cod_valid),
    .cod_flush   (cod_flush),
    .cod_fl      (cod_fl),
    .cod_fh      (cod_fh),
    .cod_value   (cod_value),
    .cod_nsyms   (cod_nsyms),
    .cod_fl3     (cod_fl3),
    .cod_fh3     (cod_fh3),
    .rc_room     (rc_room),
    .sym_done    (sym_done),
    .flush_done  (flush_done),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_nbytes (word_nbytes),
    .word_last   (word_last),
    .word_ready  (word_ready)
  );

  hse_obuf u_obuf (
    .clk         (clk),
    .rst_n       (reset_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_nbytes (word_nbytes),
    .word_last   (word_last),
    .word_ready  (word_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_nbytes  (out_nbytes),
    .out_last    (out_last),
    .out_credit  (word_credit),
    .empty       (buffer_empty)
  );

  // save request and busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cdfs_req <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (save_start)
        cdfs_req <= 1'b1;
      else if (save_done)
        cdfs_req <= 1'b0;
      busy <= active || !buffer_empty;
    end
  end

  // status counters
  logic [7:0]  events;
  logic [31:0] live [8];
  logic [31:0] snapshot [8];

  assign events = {tile_done, 1'b0, load_wait, stall_empty, stall_coder, stall_line, block_done, sym_done};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!reset_n || clear)
        live[i] <= 32'd0;
      else if (i == 6 && latency_valid && {16'd0, latency} > live[i])
        live[i] <= {16'd0, latency};
      else if (events[i])
        live[i] <= live[i] + 32'd1;

      if (!reset_n)
        snapshot[i] <= 32'd0;
      else if (snap)
        snapshot[i] <= live[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      st_data <= 32'd0;
    else
      st_data <= snapshot[status_addr];
  end

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
