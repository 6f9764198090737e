module kimberley_hse #(
  parameter int ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   mi_valid,
  output logic                   mi_ready,
  input  logic [5:0]             mi_tile,
  input  logic [255:0]           mi_data,

  output logic [3:0]             cdf_arid,
  output logic [39:0]            cdf_araddr,
  output logic [7:0]             cdf_arlen,
  output logic [2:0]             cdf_arsize,
  output logic [1:0]             cdf_arburst,
  output logic                   cdf_arvalid,
  input  logic                   cdf_arready,
  // one load and one save run at a time, so the response IDs are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             cdf_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]           cdf_rdata,
  input  logic [1:0]             cdf_rresp,
  input  logic                   cdf_rlast,
  input  logic                   cdf_rvalid,
  output logic                   cdf_rready,
  output logic [3:0]             cdf_awid,
  output logic [39:0]            cdf_awaddr,
  output logic [7:0]             cdf_awlen,
  output logic [2:0]             cdf_awsize,
  output logic [1:0]             cdf_awburst,
  output logic                   cdf_awvalid,
  input  logic                   cdf_awready,
  output logic [127:0]           cdf_wdata,
  output logic [15:0]            cdf_wstrb,
  output logic                   cdf_wlast,
  output logic                   cdf_wvalid,
  input  logic                   cdf_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             cdf_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             cdf_bresp,
  input  logic                   cdf_bvalid,
  output logic                   cdf_bready,

  output logic                   bs_tvalid,
  input  logic                   bs_tready,
  output logic [127:0]           bs_tdata,
  output logic [15:0]            bs_tkeep,
  output logic                   bs_tlast,
  output logic [5:0]             bs_tdest,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*ENGINES+5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*ENGINES+5:0]   scan_out
);

  // core reset stages
  logic reset_stage1;
  logic reset_stage2;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  // port valids and readies drop from the first edge that samples rst_n low
  assign port_rst_n = rst_n && reset_stage2;

  // ring and configuration
  logic                     config_valid;
  logic                     config_seg_enable;
  logic                     config_frame_intra;
  logic [ENGINES-1:0]       st_snap;
  logic [ENGINES-1:0]       st_clear;
  logic [ENGINES-1:0][2:0]  st_addr;
  logic [ENGINES-1:0][31:0] st_data;
  logic                     start_waited;
  logic                     record_dropped;
  logic [1:0]               error_count;
  logic                     status_active;

  hse_ring #(.ENGINES(ENGINES)) u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .rst_n              (reset_stage2),
    .config_valid       (config_valid),
    .config_seg_enable  (config_seg_enable),
    .config_frame_intra (config_frame_intra),
    .st_snap            (st_snap),
    .st_clear           (st_clear),
    .st_addr            (st_addr),
    .st_data            (st_data),
    .start_waited       (start_waited),
    .record_dropped     (record_dropped),
    .error_count        (error_count),
    .status_active      (status_active)
  );

  // distributor
  logic [ENGINES-1:0]        rec_valid;
  logic [ENGINES-1:0][157:0] rec_data;
  logic [ENGINES-1:0][3:0]   rec_age;
  logic [ENGINES-1:0]        rec_credit;
  logic [ENGINES-1:0]        cfg_seg_enable;
  logic [ENGINES-1:0]        cfg_frame_intra;
  logic                      tile_start;
  logic                      tile_end;
  logic [2:0]                tile_engine;
  logic [31:0]               tile_load_base;
  logic [31:0]               tile_save_base;
  logic [ENGINES-1:0]        save_done;
  logic [ENGINES-1:0]        tlast_taken;
  logic [ENGINES-1:0][5:0]   engine_tag;
  logic [ENGINES-1:0]        bound;

  hse_dist #(.ENGINES(ENGINES)) u_dist (
    .clk                (clk),
    .rst_n              (reset_stage2),
    .port_rst_n         (port_rst_n),
    .config_valid       (config_valid),
    .config_seg_enable  (config_seg_enable),
    .config_frame_intra (config_frame_intra),
    .mi_valid           (mi_valid),
    .mi_ready           (mi_ready),
    .mi_tile            (mi_tile),
    .mi_data            (mi_data),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_age            (rec_age),
    .rec_credit         (rec_credit),
    .cfg_seg_enable     (cfg_seg_enable),
    .cfg_frame_intra    (cfg_frame_intra),
    .tile_start         (tile_start),
    .tile_end           (tile_end),
    .tile_engine        (tile_engine),
    .tile_load_base     (tile_load_base),
    .tile_save_base     (tile_save_base),
    .save_done          (save_done),
    .tlast_taken        (tlast_taken),
    .engine_tag         (engine_tag),
    .engine_active      (bound),
    .start_waited       (start_waited),
    .record_dropped     (record_dropped),
    .scan_en            (scan_en)
  );

  // CDF port manager
  logic [ENGINES-1:0]        cdfl_valid;
  logic [ENGINES-1:0][127:0] cdfl_data;
  logic [ENGINES-1:0]        cdfs_req;
  logic [ENGINES-1:0]        cdfs_credit;
  logic [ENGINES-1:0]        cdfs_valid;
  logic [ENGINES-1:0][127:0] cdfs_data;
  logic [2:0]                read_id;
  logic [2:0]                write_id;

  hse_cdf_axi #(.ENGINES(ENGINES)) u_cdf_axi (
    .clk            (clk),
    .rst_n          (reset_stage2),
    .port_rst_n     (port_rst_n),
    .tile_start     (tile_start),
    .tile_end       (tile_end),
    .tile_engine    (tile_engine),
    .tile_load_base (tile_load_base),
    .tile_save_base (tile_save_base),
    .save_done      (save_done),
    .error_count    (error_count),
    .cdf_arid       (read_id),
    .cdf_araddr     (cdf_araddr),
    .cdf_arvalid    (cdf_arvalid),
    .cdf_arready    (cdf_arready),
    .cdf_rdata      (cdf_rdata),
    .cdf_rresp      (cdf_rresp),
    .cdf_rlast      (cdf_rlast),
    .cdf_rvalid     (cdf_rvalid),
    .cdf_rready     (cdf_rready),
    .cdf_awid       (write_id),
    .cdf_awaddr     (cdf_awaddr),
    .cdf_awvalid    (cdf_awvalid),
    .cdf_awready    (cdf_awready),
    .cdf_wdata      (cdf_wdata),
    .cdf_wlast      (cdf_wlast),
    .cdf_wvalid     (cdf_wvalid),
    .cdf_wready     (cdf_wready),
    .cdf_bresp      (cdf_bresp),
    .cdf_bvalid     (cdf_bvalid),
    .cdf_bready     (cdf_bready),
    .cdfl_valid     (cdfl_valid),
    .cdfl_data      (cdfl_data),
    .cdfs_req       (cdfs_req),
    .cdfs_credit    (cdfs_credit),
    .cdfs_valid     (cdfs_valid),
    .cdfs_data      (cdfs_data)
  );

  // engine numbers as IDs, and incrementing bursts of 16 beats of 16 bytes
  assign cdf_arid = {1'b0, read_id};
  assign cdf_awid = {1'b0, write_id};
  assign cdf_arlen = 8'd15;
  assign cdf_arsize = 3'd4;
  assign cdf_arburst = 2'b01;
  assign cdf_awlen = 8'd15;
  assign cdf_awsize = 3'd4;
  assign cdf_awburst = 2'b01;
  assign cdf_wstrb = 16'hFFFF;

  // merger
  logic [ENGINES-1:0]       out_valid;
  logic [ENGINES-1:0][63:0] out_data;
  logic [ENGINES-1:0][3:0]  out_nbytes;
  logic [ENGINES-1:0]       out_last;
  logic [ENGINES-1:0]       out_credit;
  logic [ENGINES-1:0]       words_owed;

  hse_merge #(.ENGINES(ENGINES)) u_merge (
    .clk           (clk),
    .rst_n         (reset_stage2),
    .port_rst_n    (port_rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_nbytes    (out_nbytes),
    .out_last      (out_last),
    .out_credit    (out_credit),
    .engine_tag    (engine_tag),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (bs_tready),
    .bs_tdata      (bs_tdata),
    .bs_tkeep      (bs_tkeep),
    .bs_tlast      (bs_tlast),
    .bs_tdest      (bs_tdest),
    .tlast_taken   (tlast_taken),
    .engine_active (words_owed)
  );

  // engines with their reset copies and clock gates
  logic [ENGINES-1:0] busy;

  for (genvar e = 0; e < ENGINES; e++) begin : engine_slot
    logic       edge_rst_n;
    logic       edge_busy;
    logic       edge_clock_enable;
    logic [1:0] gate_hold;
    logic       wake;
    logic       engine_clk;

    // the gate stays open from the first reset stage until the engine's own stage has released
    assign wake = !reset_stage1 || !reset_stage2 || !edge_rst_n || bound[e] || edge_busy
                  || words_owed[e] || status_active;

    always_ff @(posedge clk) begin
      edge_rst_n <= reset_stage2;
      edge_busy <= busy[e];
      gate_hold <= wake ? 2'd3 : gate_hold - 2'(gate_hold != 2'd0);
      edge_clock_enable <= wake || gate_hold != 2'd0;
    end

    hse_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (edge_clock_enable),
      .test_en (scan_en),
      .gclk    (engine_clk)
    );

    hse_engine u_engine (
      .clk             (engine_clk),
      .rst_n           (edge_rst_n),
      .rec_valid       (rec_valid[e]),
      .rec_data        (rec_data[e]),
      .rec_age         (rec_age[e]),
      .rec_credit      (rec_credit[e]),
      .cdfl_valid      (cdfl_valid[e]),
      .cdfl_data       (cdfl_data[e]),
      .cdfs_req        (cdfs_req[e]),
      .cdfs_credit     (cdfs_credit[e]),
      .cdfs_valid      (cdfs_valid[e]),
      .cdfs_data       (cdfs_data[e]),
      .out_valid       (out_valid[e]),
      .out_data        (out_data[e]),
      .out_nbytes      (out_nbytes[e]),
      .out_last        (out_last[e]),
      .out_credit      (out_credit[e]),
      .busy            (busy[e]),
      .cfg_seg_enable  (cfg_seg_enable[e]),
      .cfg_frame_intra (cfg_frame_intra[e]),
      .st_snap         (st_snap[e]),
      .st_clear        (st_clear[e]),
      .st_addr         (st_addr[e]),
      .st_data         (st_data[e]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[4*e +: 4]),
      .scan_out        (scan_out[4*e +: 4])
    );
  end

  // the top's own chains are stitched by the flow
  assign scan_out[4*ENGINES +: 6] = 6'd0;

endmodule
