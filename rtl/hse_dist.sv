module hse_dist #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  input  logic                      config_valid,
  input  logic                      config_seg_enable,
  input  logic                      config_frame_intra,

  input  logic                      mi_valid,
  output logic                      mi_ready,
  input  logic [5:0]                mi_tile,
  input  logic [255:0]              mi_data,

  output logic [ENGINES-1:0]        rec_valid,
  output logic [ENGINES-1:0][157:0] rec_data,
  output logic [ENGINES-1:0][3:0]   rec_age,
  input  logic [ENGINES-1:0]        rec_credit,
  output logic [ENGINES-1:0]        cfg_seg_enable,
  output logic [ENGINES-1:0]        cfg_frame_intra,

  output logic                      tile_start,
  output logic                      tile_end,
  output logic [2:0]                tile_engine,
  output logic [31:0]               tile_load_base,
  output logic [31:0]               tile_save_base,
  input  logic [ENGINES-1:0]        save_done,
  input  logic [ENGINES-1:0]        tlast_taken,

  output logic [ENGINES-1:0][5:0]   engine_tag,
  output logic [ENGINES-1:0]        engine_active,
  output logic                      start_waited,
  output logic                      record_dropped,

  input  logic                      scan_en
);

  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ILLEGAL = 2'd3;

  function automatic logic [3:0] age_step(logic [3:0] age);
    return age == 4'd15 ? age : age + 4'd1;
  endfunction

  // ingress and skid entries
  logic         head_valid;
  logic [5:0]   head_tile;
  logic [157:0] head_data;
  logic [3:0]   head_age;
  logic         head_counted;
  logic         skid_valid;
  logic [5:0]   skid_tile;
  logic [157:0] skid_data;
  logic [3:0]   skid_age;

  // engine state
  logic [ENGINES-1:0]      engine_open;
  logic [ENGINES-1:0]      engine_closing;
  logic [ENGINES-1:0]      closing_saved;
  logic [ENGINES-1:0]      closing_sent;
  logic [ENGINES-1:0][2:0] credit;
  logic [ENGINES-1:0]      credit_return;
  logic [ENGINES-1:0]      binding;
  logic [ENGINES-1:0][5:0] tag;

  // distribution register
  logic               dist_valid;
  logic [ENGINES-1:0] dist_select;
  logic [2:0]         dist_index;
  logic               dist_start;
  logic               dist_end;
  logic [157:0]       dist_data;
  logic [3:0]         dist_age;

  // tile lookup
  logic [1:0]         kind;
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] first_free;
  logic [ENGINES-1:0] tag_owner;
  logic [ENGINES-1:0] tag_open;
  logic [ENGINES-1:0] has_credit;
  logic [ENGINES-1:0] target;
  logic [2:0]         target_index;
  logic               start_blocked;
  logic               dispatch;
  logic               drop;
  logic               head_load;
  logic               skid_next;
  logic               take;

  always_comb begin
    kind = head_data[1:0];
    for (int e = 0; e < ENGINES; e++) begin
      engine_free[e] = !engine_open[e] && !engine_closing[e];
      // an engine owns its tag from binding until its tile's last stream beat has been taken; the save's
      // write responses keep the engine from being free, but not its tag (Interface, Records and tiles)
      tag_owner[e] = (engine_open[e] || (engine_closing[e] && !closing_sent[e])) && tag[e] == head_tile;
      tag_open[e] = engine_open[e] && tag[e] == head_tile;
      has_credit[e] = credit[e] != 3'd0;
    end
    first_free = engine_free & (~engine_free + 1'b1);
    target = kind == KIND_START ? first_free : tag_open;
    target_index = 3'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (target[e]) begin
        target_index = 3'(e);
      end
    end
    start_blocked = head_valid && kind == KIND_START && (|tag_owner || !(|engine_free));
    dispatch = head_valid && kind != KIND_ILLEGAL && !start_blocked && |(target & has_credit);
    drop = head_valid && (kind == KIND_ILLEGAL || (kind != KIND_START && !(|tag_open)));
  end

  assign take = mi_valid && mi_ready;
  assign head_load = !head_valid || dispatch || drop;
  assign skid_next = !head_load && (skid_valid || take);

  // ingress
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tile <= skid_valid ? skid_tile : mi_tile;
      head_data <= skid_valid ? skid_data : mi_data[157:0];
      head_age <= skid_valid ? age_step(skid_age) : 4'd0;
    end else begin
      head_age <= age_step(head_age);
    end
    if (!skid_valid) begin
      skid_tile <= mi_tile;
      skid_data <= mi_data[157:0];
    end
    skid_age <= skid_valid ? age_step(skid_age) : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_counted <= 1'b0;
      start_waited <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      head_valid <= head_load ? skid_valid || take : 1'b1;
      skid_valid <= skid_next;
      head_counted <= !head_load && (head_counted || start_blocked);
      start_waited <= start_blocked && !head_counted;
      record_dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mi_ready <= 1'b0;
    end else begin
      mi_ready <= config_valid && !skid_next;
    end
  end

  // engine binding and credits
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      binding[e] = dispatch && target[e] && kind == KIND_START;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (binding[e]) begin
        tag[e] <= head_tile;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n) begin
        engine_open[e] <= 1'b0;
        engine_closing[e] <= 1'b0;
        closing_saved[e] <= 1'b0;
        closing_sent[e] <= 1'b0;
        credit[e] <= 3'd4;
      end else begin
        credit[e] <= credit[e] - 3'(dispatch && target[e]) + 3'(credit_return[e]);
        if (dispatch && target[e] && kind == KIND_START) begin
          engine_open[e] <= 1'b1;
        end
        if (dispatch && target[e] && kind == KIND_END) begin
          engine_open[e] <= 1'b0;
          engine_closing[e] <= 1'b1;
        end
        if (engine_closing[e]) begin
          if ((closing_saved[e] || save_done[e]) && (closing_sent[e] || tlast_taken[e])) begin
            engine_closing[e] <= 1'b0;
            closing_saved[e] <= 1'b0;
            closing_sent[e] <= 1'b0;
          end else begin
            closing_saved[e] <= closing_saved[e] || save_done[e];
            closing_sent[e] <= closing_sent[e] || tlast_taken[e];
          end
        end
      end
    end
  end

  // distribution register
  always_ff @(posedge clk) begin
    dist_select <= target;
    dist_index <= target_index;
    dist_data <= head_data;
    dist_age <= head_age;
    if (!rst_n) begin
      dist_valid <= 1'b0;
      dist_start <= 1'b0;
      dist_end <= 1'b0;
    end else begin
      dist_valid <= dispatch;
      dist_start <= dispatch && kind == KIND_START;
      dist_end <= dispatch && kind == KIND_END;
    end
  end

  // engine edge registers
  for (genvar e = 0; e < ENGINES; e++) begin : engine_edge
    logic         edge_rec_valid;
    logic [157:0] edge_rec_data;
    logic [3:0]   edge_rec_age;
    logic         edge_rec_credit;
    logic         edge_cfg_seg_enable;
    logic         edge_cfg_frame_intra;

    // the engine reads its configuration only while bound, so it is taken at binding on a clock gate of its own
    // in the strip, in place of load multiplexers outside it (runs, Overflow and engine clock balance)
    logic cfg_clk;

    hse_clock_gate u_cfg_gate (
      .clk     (clk),
      .en      (binding[e]),
      .test_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      edge_cfg_seg_enable <= config_seg_enable;
      edge_cfg_frame_intra <= config_frame_intra;
    end

    always_ff @(posedge clk) begin
      if (dist_valid && dist_select[e]) begin
        edge_rec_data <= dist_data;
        edge_rec_age <= dist_age;
      end
      if (!rst_n) begin
        edge_rec_valid <= 1'b0;
        edge_rec_credit <= 1'b0;
      end else begin
        edge_rec_valid <= dist_valid && dist_select[e];
        edge_rec_credit <= rec_credit[e];
      end
    end

    assign rec_valid[e] = edge_rec_valid;
    assign rec_data[e] = edge_rec_data;
    assign rec_age[e] = edge_rec_age;
    assign cfg_seg_enable[e] = edge_cfg_seg_enable;
    assign cfg_frame_intra[e] = edge_cfg_frame_intra;
    assign credit_return[e] = edge_rec_credit;
  end

  assign tile_start = dist_start;
  assign tile_end = dist_end;
  assign tile_engine = dist_index;
  assign tile_load_base = dist_data[47:16];
  assign tile_save_base = dist_data[87:56];

  assign engine_tag = tag;
  assign engine_active = ~engine_free;

endmodule
