module hse_ring #(
  parameter int ENGINES = 4
) (
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [15:0]              ring_out_data,

  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     config_valid,
  output logic                     config_seg_enable,
  output logic                     config_frame_intra,

  output logic [ENGINES-1:0]       st_snap,
  output logic [ENGINES-1:0]       st_clear,
  output logic [ENGINES-1:0][2:0]  st_addr,
  input  logic [ENGINES-1:0][31:0] st_data,

  input  logic                     start_waited,
  input  logic                     record_dropped,
  input  logic [1:0]               error_count,
  output logic                     status_active
);

  localparam logic [15:0] BLOCK_ID = 16'h4B48;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_STATE = 8'h03;
  localparam logic [7:0] ADDR_STATUS_SEL = 8'h04;
  localparam logic [7:0] ADDR_STATUS_LO = 8'h05;
  localparam logic [7:0] ADDR_STATUS_HI = 8'h06;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] TOP_UNIT = 3'd7;
  localparam logic [2:0] FETCH_CAPTURE = 3'd5;
  localparam logic [2:0] FETCH_ACK = 3'd6;

  // ring side
  logic        data_phase;
  logic        hit_write;
  logic        hit_read;
  logic [7:0]  hit_address;
  logic [1:0]  config_register;
  logic [2:0]  select_unit;
  logic [2:0]  select_word;
  logic [31:0] status_word;
  logic        command_pending;
  logic        command_req;
  logic [2:0]  command_bits;
  logic [1:0]  command_config;
  logic        status_pending;
  logic        status_req;
  logic        status_take;
  logic        command_ack_ring;
  logic        status_ack_ring;
  logic        config_valid_ring;
  logic [31:0] status_hold_ring;

  logic        header;
  logic        payload;
  logic [2:0]  header_op;
  logic        header_done;
  logic [3:0]  header_hops;
  logic        for_block;
  logic        write;
  logic        command_busy;
  logic        status_busy;
  logic [15:0] read_value;

  assign header = ring_in_valid && !data_phase;
  assign payload = ring_in_valid && data_phase;
  assign header_op = ring_in_data[15:13];
  assign header_done = ring_in_data[12];
  assign header_hops = ring_in_data[11:8];
  assign for_block = !header_done && header_hops == 4'd0
                     && (header_op == OP_WRITE || header_op == OP_READ);
  assign write = payload && hit_write;
  assign command_busy = command_pending || command_req || command_ack_ring;
  assign status_busy = status_pending || status_req || status_ack_ring;

  always_comb begin
    case (hit_address)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_CONFIG:     read_value = {14'd0, config_register};
      ADDR_STATE:      read_value = {13'd0, status_busy, command_busy, config_valid_ring};
      ADDR_STATUS_SEL: read_value = {9'd0, select_word, 1'b0, select_unit};
      ADDR_STATUS_LO:  read_value = status_word[15:0];
      ADDR_STATUS_HI:  read_value = status_word[31:16];
      default:         read_value = 16'd0;
    endcase
  end

  // word stage
  always_ff @(posedge ring_clk) begin
    if (header && for_block) begin
      ring_out_data <= {ring_in_data[15:13], 1'b1, ring_in_data[11:0]};
    end else if (header && header_hops != 4'd0) begin
      ring_out_data <= {ring_in_data[15:12], header_hops - 4'd1, ring_in_data[7:0]};
    end else if (payload && hit_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
    if (header) begin
      hit_address <= ring_in_data[7:0];
    end
    if (write && hit_address == ADDR_COMMAND && !command_busy) begin
      command_bits <= ring_in_data[2:0];
      command_config <= config_register;
    end
  end

  // registers and requests
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      data_phase <= 1'b0;
      hit_write <= 1'b0;
      hit_read <= 1'b0;
      config_register <= 2'd0;
      select_unit <= 3'd0;
      select_word <= 3'd0;
      status_word <= 32'd0;
      command_pending <= 1'b0;
      command_req <= 1'b0;
      status_pending <= 1'b0;
      status_req <= 1'b0;
      status_take <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        data_phase <= !data_phase;
      end
      if (header) begin
        hit_write <= for_block && header_op == OP_WRITE;
        hit_read <= for_block && header_op == OP_READ;
      end
      if (write && hit_address == ADDR_CONFIG) begin
        config_register <= ring_in_data[1:0];
      end

      if (write && hit_address == ADDR_COMMAND && !command_busy) begin
        command_pending <= ring_in_data[2:0] != 3'd0;
      end else begin
        command_pending <= 1'b0;
      end
      if (command_pending) begin
        command_req <= 1'b1;
      end else if (command_ack_ring) begin
        command_req <= 1'b0;
      end

      if (write && hit_address == ADDR_STATUS_SEL && !status_busy) begin
        select_unit <= ring_in_data[2:0];
        select_word <= ring_in_data[6:4];
        status_pending <= 1'b1;
      end else begin
        status_pending <= 1'b0;
      end
      // the word is taken one ring_clk cycle after the acknowledge is seen, so its synchronizer's first stage
      // sampled it a full ring period after the edge at which the acknowledge's first stage first saw the
      // acknowledge, which left the core one core period after the word (Constraints, Exceptions)
      if (status_pending) begin
        status_req <= 1'b1;
      end else if (status_req && status_ack_ring) begin
        status_req <= 1'b0;
      end
      status_take <= status_req && status_ack_ring;
      if (status_take) begin
        status_word <= status_hold_ring;
      end
    end
  end

  // crossings
  logic        command_req_core;
  logic [2:0]  command_bits_core;
  logic [1:0]  command_config_core;
  logic        status_req_core;
  logic [2:0]  select_unit_core;
  logic [2:0]  select_word_core;
  logic        command_ack;
  logic        status_ack;
  logic [31:0] status_hold;

  hse_sync #(.WIDTH(1)) u_command_req_sync (
    .clk (clk),
    .d   (command_req),
    .q   (command_req_core)
  );

  hse_sync #(.WIDTH(5)) u_command_data_sync (
    .clk (clk),
    .d   ({command_config, command_bits}),
    .q   ({command_config_core, command_bits_core})
  );

  hse_sync #(.WIDTH(1)) u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_core)
  );

  hse_sync #(.WIDTH(6)) u_status_select_sync (
    .clk (clk),
    .d   ({select_word, select_unit}),
    .q   ({select_word_core, select_unit_core})
  );

  hse_sync #(.WIDTH(1)) u_command_ack_sync (
    .clk (ring_clk),
    .d   (command_ack),
    .q   (command_ack_ring)
  );

  hse_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_ring)
  );

  hse_sync #(.WIDTH(1)) u_config_valid_sync (
    .clk (ring_clk),
    .d   (config_valid),
    .q   (config_valid_ring)
  );

  hse_sync #(.WIDTH(32)) u_status_hold_sync (
    .clk (ring_clk),
    .d   (status_hold),
    .q   (status_hold_ring)
  );

  // commands in the core
  logic       command_take;
  logic       command_armed;
  logic       command_go;
  logic       snap_request;
  logic       clear_request;
  logic [1:0] snap_delay;
  logic [1:0] clear_delay;

  // a request already high when the core leaves reset may be a power-up value of the ring's
  // flop, so it is acknowledged without acting until the request has been seen low once
  assign command_take = command_req_core && !command_ack && rst_n;
  assign command_go = command_take && command_armed;
  assign snap_request = command_go && command_bits_core[1];
  assign clear_request = command_go && command_bits_core[2];

  // the acknowledges have no reset, so a core reset in mid-handshake keeps both sides in step
  always_ff @(posedge clk) begin
    command_ack <= command_take || (command_ack && command_req_core);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_armed <= 1'b0;
    end else if (!command_req_core) begin
      command_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_seg_enable <= 1'b0;
      config_frame_intra <= 1'b0;
      snap_delay <= 2'd0;
      clear_delay <= 2'd0;
    end else begin
      if (command_go && command_bits_core[0]) begin
        config_valid <= 1'b1;
        config_seg_enable <= command_config_core[0];
        config_frame_intra <= command_config_core[1];
      end
      snap_delay <= {snap_delay[0], snap_request};
      clear_delay <= {clear_delay[0], clear_request};
    end
  end

  // top counters, with snapshot and clear aligned to the engines' input registers
  logic [3:0][31:0] live_count;
  logic [3:0][31:0] snap_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
      snap_count <= '0;
    end else begin
      if (snap_delay[1]) begin
        snap_count <= live_count;
      end
      if (clear_delay[1]) begin
        live_count <= '0;
      end else begin
        live_count[0] <= live_count[0] + 32'd1;
        live_count[1] <= live_count[1] + 32'(start_waited);
        live_count[2] <= live_count[2] + 32'(error_count);
        live_count[3] <= live_count[3] + 32'(record_dropped);
      end
    end
  end

  // status fetch
  logic        fetch_go;
  logic [2:0]  fetch_step;
  logic [2:0]  fetch_unit;
  logic [2:0]  fetch_word;
  logic [31:0] fetch_value;

  logic [ENGINES-1:0][31:0] engine_word;

  assign fetch_go = status_req_core && !status_ack && fetch_step == 3'd0 && rst_n;

  always_comb begin
    fetch_value = 32'd0;
    if (fetch_unit == TOP_UNIT && !fetch_word[2]) begin
      fetch_value = snap_count[fetch_word[1:0]];
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (fetch_unit == 3'(e)) begin
        fetch_value = engine_word[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_step <= 3'd0;
    end else if (fetch_go) begin
      fetch_step <= 3'd1;
    end else if (fetch_step == FETCH_ACK) begin
      fetch_step <= 3'd0;
    end else if (fetch_step != 3'd0) begin
      fetch_step <= fetch_step + 3'd1;
    end
    if (fetch_go) begin
      fetch_unit <= select_unit_core;
      fetch_word <= select_word_core;
    end
    if (fetch_step == FETCH_CAPTURE) begin
      status_hold <= fetch_value;
    end
    status_ack <= fetch_step == FETCH_ACK || (status_ack && status_req_core);
  end

  // engine edge registers
  for (genvar e = 0; e < ENGINES; e++) begin : engine_edge
    logic        edge_st_snap;
    logic        edge_st_clear;
    logic [2:0]  edge_st_addr;
    logic [31:0] edge_st_data;

    // the address and the word load only through the engine's own fetch, so they share one clock gate in place
    // of load multiplexers (runs, Overflow and engine clock balance). FETCH_CAPTURE falls exactly when the word
    // has passed the engine's two registers and this one, with no cycle to spare
    always_ff @(posedge clk) begin
      if (fetch_step != 3'd0 && fetch_unit == 3'(e)) begin
        edge_st_addr <= fetch_word;
        edge_st_data <= st_data[e];
      end
      if (!rst_n) begin
        edge_st_snap <= 1'b0;
        edge_st_clear <= 1'b0;
      end else begin
        edge_st_snap <= snap_request;
        edge_st_clear <= clear_request;
      end
    end

    assign st_snap[e] = edge_st_snap;
    assign st_clear[e] = edge_st_clear;
    assign st_addr[e] = edge_st_addr;
    assign engine_word[e] = edge_st_data;
  end

  assign status_active = command_go || fetch_go || fetch_step != 3'd0;

endmodule
