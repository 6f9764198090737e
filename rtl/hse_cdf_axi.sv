module hse_cdf_axi #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  input  logic                      tile_start,
  input  logic                      tile_end,
  input  logic [2:0]                tile_engine,
  input  logic [31:0]               tile_load_base,
  input  logic [31:0]               tile_save_base,
  output logic [ENGINES-1:0]        save_done,
  output logic [1:0]                error_count,

  output logic [2:0]                cdf_arid,
  output logic [39:0]               cdf_araddr,
  output logic                      cdf_arvalid,
  input  logic                      cdf_arready,
  input  logic [127:0]              cdf_rdata,
  input  logic [1:0]                cdf_rresp,
  input  logic                      cdf_rlast,
  input  logic                      cdf_rvalid,
  output logic                      cdf_rready,

  output logic [2:0]                cdf_awid,
  output logic [39:0]               cdf_awaddr,
  output logic                      cdf_awvalid,
  input  logic                      cdf_awready,
  output logic [127:0]              cdf_wdata,
  output logic                      cdf_wlast,
  output logic                      cdf_wvalid,
  input  logic                      cdf_wready,
  input  logic [1:0]                cdf_bresp,
  input  logic                      cdf_bvalid,
  output logic                      cdf_bready,

  output logic [ENGINES-1:0]        cdfl_valid,
  output logic [ENGINES-1:0][127:0] cdfl_data,
  input  logic [ENGINES-1:0]        cdfs_req,
  output logic [ENGINES-1:0]        cdfs_credit,
  input  logic [ENGINES-1:0]        cdfs_valid,
  input  logic [ENGINES-1:0][127:0] cdfs_data
);

  localparam int BURSTS = 32;
  localparam int BEATS = 512;
  localparam int OUTSTANDING = 4;
  localparam int FIFO_DEPTH = 16;

  // sets overlap when their bases (in 256-byte units) differ by less than 32
  function automatic logic overlap(logic [31:0] first, logic [31:0] second);
    logic [32:0] difference;
    difference = {1'b0, first} - {1'b0, second};
    return difference[32:5] == '0 || (difference[32:5] == '1 && difference[4:0] != 5'd0);
  endfunction

  // per-engine sets
  logic [ENGINES-1:0][31:0] load_base;
  logic [ENGINES-1:0][31:0] save_base;
  logic [31:0]              tile_save_set;

  // compare and overlap registers
  logic                     compare_start;
  logic                     compare_end;
  logic [2:0]               compare_engine;
  logic [31:0]              compare_set;
  logic [ENGINES-1:0]       compare_overlap;
  logic                     apply_start;
  logic                     apply_end;
  logic [2:0]               apply_engine;
  logic [ENGINES-1:0]       apply_overlap;

  // pending operations and their waits
  logic [ENGINES-1:0]              load_pending;
  logic [ENGINES-1:0]              save_pending;
  logic [ENGINES-1:0][ENGINES-1:0] load_wait;
  logic [ENGINES-1:0][ENGINES-1:0] save_wait;
  logic [ENGINES-1:0]              load_finish;
  logic [ENGINES-1:0]              save_finish;

  // tile order queues
  logic [ENGINES-1:0][2:0] load_order;
  logic [ENGINES-1:0][2:0] save_order;
  logic [2:0]              load_count;
  logic [2:0]              save_count;
  logic [2:0]              load_head;
  logic [2:0]              save_head;
  logic                    load_head_waits;
  logic                    save_head_waits;
  logic                    save_head_ready;

  // load
  logic         load_active;
  logic [2:0]   load_engine;
  logic [31:0]  load_set;
  logic         load_start;
  logic         load_last;
  logic [5:0]   ar_count;
  logic [5:0]   r_bursts;
  logic         ar_issue;
  logic [31:0]  ar_base;
  logic         r_valid;
  logic [127:0] r_data;
  logic         r_last;
  logic         r_error;

  // save
  logic         save_active;
  logic [2:0]   save_engine;
  logic [31:0]  save_set;
  logic         save_start;
  logic         save_last;
  logic [5:0]   aw_count;
  logic [5:0]   aw_accepted;
  logic [5:0]   b_count;
  logic [9:0]   credits_given;
  logic [4:0]   slots;
  logic         give_credit;
  logic         aw_issue;
  logic [31:0]  aw_base;
  logic         b_valid;
  logic         b_error;

  // write data queue and output stage
  logic [FIFO_DEPTH-1:0][127:0] fifo_data;
  logic [3:0]                   fifo_write;
  logic [3:0]                   fifo_read;
  logic [4:0]                   fifo_count;
  logic                         push;
  logic [127:0]                 push_data;
  logic [9:0]                   w_count;
  logic                         w_pop;
  logic                         w_free;
  logic                         w_skid_valid;
  logic [127:0]                 w_skid_data;
  logic                         w_skid_last;

  // engine save signals, from the edge registers
  logic [ENGINES-1:0]        save_request;
  logic [ENGINES-1:0]        save_beat;
  logic [ENGINES-1:0][127:0] save_beat_data;

  assign load_head = load_order[0];
  assign save_head = save_order[0];
  assign load_start = !load_active && load_count != 3'd0 && !load_head_waits;
  assign save_start = !save_active && save_count != 3'd0 && !save_head_waits && save_head_ready;
  assign load_last = load_active && r_valid && r_last && r_bursts == 6'(BURSTS - 1);
  assign save_last = save_active && b_valid && b_count == 6'(BURSTS - 1);

  always_comb begin
    load_head_waits = 1'b0;
    save_head_waits = 1'b0;
    save_head_ready = 1'b0;
    tile_save_set = 32'd0;
    load_set = 32'd0;
    save_set = 32'd0;
    push = 1'b0;
    push_data = 128'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (load_head == 3'(e)) begin
        load_head_waits = load_wait[e] != '0;
      end
      if (save_head == 3'(e)) begin
        save_head_waits = save_wait[e] != '0;
        save_head_ready = save_request[e];
      end
      if (tile_engine == 3'(e)) begin
        tile_save_set = save_base[e];
      end
      if (load_engine == 3'(e)) begin
        load_set = load_base[e];
      end
      if (save_engine == 3'(e)) begin
        save_set = save_base[e];
        push = save_active && save_beat[e];
        push_data = save_beat_data[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      load_finish[e] = load_last && load_engine == 3'(e);
      save_finish[e] = save_last && save_engine == 3'(e);
      if (compare_start) begin
        compare_overlap[e] = overlap(compare_set, save_base[e]);
      end else begin
        compare_overlap[e] = overlap(compare_set, load_base[e]);
      end
    end
  end

  // every record takes two cycles from its set to its wait, so the records keep their order
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (tile_start && tile_engine == 3'(e)) begin
        load_base[e] <= tile_load_base;
        save_base[e] <= tile_save_base;
      end
    end
    compare_engine <= tile_engine;
    compare_set <= tile_start ? tile_load_base : tile_save_set;
    apply_engine <= compare_engine;
    apply_overlap <= compare_overlap;
    if (!rst_n) begin
      compare_start <= 1'b0;
      compare_end <= 1'b0;
      apply_start <= 1'b0;
      apply_end <= 1'b0;
    end else begin
      compare_start <= tile_start;
      compare_end <= tile_end;
      apply_start <= compare_start;
      apply_end <= compare_end;
    end
  end

  // a wait names only operations dispatched earlier, so no two operations wait for each other
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (apply_start && apply_engine == 3'(e)) begin
        load_wait[e] <= apply_overlap & save_pending & ~save_finish;
      end else begin
        load_wait[e] <= load_wait[e] & ~save_finish;
      end
      if (apply_end && apply_engine == 3'(e)) begin
        save_wait[e] <= apply_overlap & load_pending & ~load_finish;
      end else begin
        save_wait[e] <= save_wait[e] & ~load_finish;
      end
      if (!rst_n) begin
        load_pending[e] <= 1'b0;
        save_pending[e] <= 1'b0;
      end else begin
        if (apply_start && apply_engine == 3'(e)) begin
          load_pending[e] <= 1'b1;
        end else if (load_finish[e]) begin
          load_pending[e] <= 1'b0;
        end
        if (apply_end && apply_engine == 3'(e)) begin
          save_pending[e] <= 1'b1;
        end else if (save_finish[e]) begin
          save_pending[e] <= 1'b0;
        end
      end
    end
  end

  // tile order queues
  always_ff @(posedge clk) begin
    logic [ENGINES-1:0][2:0] load_next;
    logic [ENGINES-1:0][2:0] save_next;
    load_next = load_start ? load_order >> 3 : load_order;
    save_next = save_start ? save_order >> 3 : save_order;
    for (int i = 0; i < ENGINES; i++) begin
      if (apply_start && load_count - 3'(load_start) == 3'(i)) begin
        load_next[i] = apply_engine;
      end
      if (apply_end && save_count - 3'(save_start) == 3'(i)) begin
        save_next[i] = apply_engine;
      end
    end
    load_order <= load_next;
    save_order <= save_next;
    if (!rst_n) begin
      load_count <= 3'd0;
      save_count <= 3'd0;
    end else begin
      load_count <= load_count + 3'(apply_start) - 3'(load_start);
      save_count <= save_count + 3'(apply_end) - 3'(save_start);
    end
  end

  // one read address every other cycle, so arready steers only arvalid
  assign ar_issue = load_active && !cdf_arvalid && ar_count != 6'(BURSTS)
                    && ar_count - r_bursts < 6'(OUTSTANDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
    end else if (load_start) begin
      load_active <= 1'b1;
    end else if (load_last) begin
      load_active <= 1'b0;
    end
    if (load_start) begin
      load_engine <= load_head;
      ar_count <= 6'd0;
      r_bursts <= 6'd0;
    end else begin
      ar_count <= ar_count + 6'(ar_issue);
      r_bursts <= r_bursts + 6'(load_active && r_valid && r_last);
    end
    if (ar_issue) begin
      ar_base <= ar_count == 6'd0 ? load_set : ar_base + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cdf_arvalid <= 1'b0;
      cdf_arid <= 3'd0;
      cdf_rready <= 1'b0;
    end else begin
      cdf_arvalid <= cdf_arvalid ? !cdf_arready : ar_issue;
      if (ar_issue) begin
        cdf_arid <= load_engine;
      end
      cdf_rready <= load_active;
    end
  end

  assign cdf_araddr = {ar_base, 8'h00};

  // read data
  always_ff @(posedge clk) begin
    r_data <= cdf_rdata;
    r_last <= cdf_rlast;
    r_error <= cdf_rresp != 2'b00;
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= cdf_rvalid && cdf_rready;
    end
  end

  // save credits, write addresses and the data queue
  assign give_credit = save_active && credits_given != 10'(BEATS) && slots != 5'd0;
  assign aw_issue = save_active && !cdf_awvalid && aw_count != 6'(BURSTS)
                    && aw_count - b_count < 6'(OUTSTANDING);
  assign aw_accepted = aw_count - 6'(cdf_awvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_active <= 1'b0;
    end else if (save_start) begin
      save_active <= 1'b1;
    end else if (save_last) begin
      save_active <= 1'b0;
    end
    if (save_start) begin
      save_engine <= save_head;
      aw_count <= 6'd0;
      b_count <= 6'd0;
      credits_given <= 10'd0;
      w_count <= 10'd0;
    end else begin
      aw_count <= aw_count + 6'(aw_issue);
      b_count <= b_count + 6'(b_valid);
      credits_given <= credits_given + 10'(give_credit);
      w_count <= w_count + 10'(w_pop);
    end
    if (aw_issue) begin
      aw_base <= aw_count == 6'd0 ? save_set : aw_base + 32'd1;
    end
    if (push) begin
      fifo_data[fifo_write] <= push_data;
    end
    if (!rst_n) begin
      slots <= 5'(FIFO_DEPTH);
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      slots <= slots - 5'(give_credit) + 5'(w_pop);
      fifo_write <= fifo_write + 4'(push);
      fifo_read <= fifo_read + 4'(w_pop);
      fifo_count <= fifo_count + 5'(push) - 5'(w_pop);
    end
  end

  // a data beat waits for the address of its burst, and wready steers only the output and skid registers
  assign w_pop = fifo_count != 5'd0 && w_count[9:4] < aw_accepted && !w_skid_valid;
  assign w_free = !cdf_wvalid || cdf_wready;

  always_ff @(posedge clk) begin
    if (w_free && (w_skid_valid || w_pop)) begin
      cdf_wdata <= w_skid_valid ? w_skid_data : fifo_data[fifo_read];
    end
    if (!w_skid_valid) begin
      w_skid_data <= fifo_data[fifo_read];
      w_skid_last <= w_count[3:0] == 4'hF;
    end
    if (!rst_n) begin
      w_skid_valid <= 1'b0;
    end else begin
      w_skid_valid <= w_free ? 1'b0 : w_skid_valid || w_pop;
    end
    if (!port_rst_n) begin
      cdf_awvalid <= 1'b0;
      cdf_awid <= 3'd0;
      cdf_wvalid <= 1'b0;
      cdf_wlast <= 1'b0;
      cdf_bready <= 1'b0;
    end else begin
      cdf_awvalid <= cdf_awvalid ? !cdf_awready : aw_issue;
      if (aw_issue) begin
        cdf_awid <= save_engine;
      end
      if (w_free) begin
        cdf_wvalid <= w_skid_valid || w_pop;
      end
      if (w_free && (w_skid_valid || w_pop)) begin
        cdf_wlast <= w_skid_valid ? w_skid_last : w_count[3:0] == 4'hF;
      end
      cdf_bready <= save_active;
    end
  end

  assign cdf_awaddr = {aw_base, 8'h00};

  always_ff @(posedge clk) begin
    b_error <= cdf_bresp != 2'b00;
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= cdf_bvalid && cdf_bready;
    end
  end

  // engine edge registers
  for (genvar e = 0; e < ENGINES; e++) begin : engine_edge
    logic         edge_cdfl_valid;
    logic [127:0] edge_cdfl_data;
    logic         edge_cdfs_req;
    logic         edge_cdfs_credit;
    logic         edge_cdfs_valid;
    logic [127:0] edge_cdfs_data;

    always_ff @(posedge clk) begin
      if (load_active && r_valid && load_engine == 3'(e)) begin
        edge_cdfl_data <= r_data;
      end
      // a save beat is pushed only with its valid, so it loads every cycle without a load multiplexer
      // outside the strip (runs, Overflow and engine clock balance)
      edge_cdfs_data <= cdfs_data[e];
      if (!rst_n) begin
        edge_cdfl_valid <= 1'b0;
        edge_cdfs_req <= 1'b0;
        edge_cdfs_credit <= 1'b0;
        edge_cdfs_valid <= 1'b0;
      end else begin
        edge_cdfl_valid <= load_active && r_valid && load_engine == 3'(e);
        edge_cdfs_req <= cdfs_req[e];
        edge_cdfs_credit <= give_credit && save_engine == 3'(e);
        edge_cdfs_valid <= cdfs_valid[e];
      end
    end

    assign cdfl_valid[e] = edge_cdfl_valid;
    assign cdfl_data[e] = edge_cdfl_data;
    assign cdfs_credit[e] = edge_cdfs_credit;
    assign save_request[e] = edge_cdfs_req;
    assign save_beat[e] = edge_cdfs_valid;
    assign save_beat_data[e] = edge_cdfs_data;
  end

  // completions and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_done <= '0;
    end else begin
      save_done <= save_finish;
    end
  end

  assign error_count = 2'(r_valid && r_error) + 2'(b_valid && b_error);

endmodule
