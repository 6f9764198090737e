module hse_merge #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,

  input  logic [ENGINES-1:0]       out_valid,
  input  logic [ENGINES-1:0][63:0] out_data,
  input  logic [ENGINES-1:0][3:0]  out_nbytes,
  input  logic [ENGINES-1:0]       out_last,
  output logic [ENGINES-1:0]       out_credit,
  input  logic [ENGINES-1:0][5:0]  engine_tag,

  output logic                     bs_tvalid,
  input  logic                     bs_tready,
  output logic [127:0]             bs_tdata,
  output logic [15:0]              bs_tkeep,
  output logic                     bs_tlast,
  output logic [5:0]               bs_tdest,

  output logic [ENGINES-1:0]       tlast_taken,
  output logic [ENGINES-1:0]       engine_active
);

  typedef struct packed {
    logic         single;
    logic         last;
    logic [3:0]   nbytes;
    logic [127:0] data;
  } slot_t;

  typedef struct packed {
    logic [2:0]   engine;
    logic [5:0]   dest;
    logic         last;
    logic [15:0]  keep;
    logic [127:0] data;
  } beat_t;

  function automatic logic [7:0] byte_keep(logic [3:0] nbytes);
    logic [7:0] keep;
    for (int b = 0; b < 8; b++) begin
      keep[b] = 4'(b) < nbytes;
    end
    return keep;
  endfunction

  function automatic logic [127:0] keep_bytes(logic [127:0] data, logic [15:0] keep);
    logic [127:0] kept;
    for (int b = 0; b < 16; b++) begin
      kept[8*b +: 8] = keep[b] ? data[8*b +: 8] : 8'h00;
    end
    return kept;
  endfunction

  // words from the edge registers
  logic [ENGINES-1:0]       word_valid;
  logic [ENGINES-1:0][63:0] word_data;
  logic [ENGINES-1:0][3:0]  word_nbytes;
  logic [ENGINES-1:0]       word_last;
  logic [ENGINES-1:0]       credit_sent;

  // a tile's last word closes its beat slot, so a beat never holds words of two tiles
  slot_t [ENGINES-1:0][1:0] slots;
  logic [ENGINES-1:0][1:0]  slot_full;
  logic [ENGINES-1:0]       write_slot;
  logic [ENGINES-1:0]       write_high;
  logic [ENGINES-1:0]       read_slot;
  logic [ENGINES-1:0][2:0]  owed;
  logic [ENGINES-1:0]       beat_ready;
  logic [ENGINES-1:0]       head_single;
  beat_t [ENGINES-1:0]      offer;
  logic [ENGINES-1:0]       pop;

  // arbiter and output stage
  logic [2:0] last_grant;
  logic [2:0] grant;
  logic       grant_valid;
  logic       accept;
  beat_t      chosen;
  beat_t      out_beat;
  beat_t      skid_beat;
  logic       skid_valid;
  logic       out_free;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      slot_t head;
      head = slots[e][read_slot[e]];
      beat_ready[e] = slot_full[e][read_slot[e]];
      head_single[e] = head.single;
      offer[e].engine = 3'(e);
      offer[e].dest = engine_tag[e];
      offer[e].last = head.last;
      if (head.single) begin
        offer[e].keep = {8'h00, byte_keep(head.nbytes)};
      end else begin
        offer[e].keep = {byte_keep(head.nbytes), 8'hFF};
      end
      offer[e].data = head.data;
    end
  end

  // round robin from the engine after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant = 3'd0;
    for (int i = ENGINES; i >= 1; i--) begin
      logic [3:0] candidate;
      candidate = 4'(last_grant) + 4'(i);
      if (candidate >= 4'(ENGINES)) begin
        candidate = candidate - 4'(ENGINES);
      end
      for (int j = 0; j < ENGINES; j++) begin
        if (candidate == 4'(j) && beat_ready[j]) begin
          grant_valid = 1'b1;
          grant = 3'(j);
        end
      end
    end
  end

  always_comb begin
    chosen = offer[0];
    for (int e = 1; e < ENGINES; e++) begin
      if (grant == 3'(e)) begin
        chosen = offer[e];
      end
    end
    chosen.data = keep_bytes(chosen.data, chosen.keep);
  end

  assign accept = grant_valid && !skid_valid;
  assign out_free = !bs_tvalid || bs_tready;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      pop[e] = accept && grant == 3'(e);
    end
  end

  // engine edge registers
  for (genvar e = 0; e < ENGINES; e++) begin : engine_edge
    logic        edge_out_valid;
    logic [63:0] edge_out_data;
    logic [3:0]  edge_out_nbytes;
    logic        edge_out_last;
    logic        edge_out_credit;

    // a word is read only with its valid, so the word registers load every cycle without a load multiplexer
    // outside the strip (runs, Overflow and engine clock balance)
    always_ff @(posedge clk) begin
      edge_out_data <= out_data[e];
      edge_out_nbytes <= out_nbytes[e];
      edge_out_last <= out_last[e];
      if (!rst_n) begin
        edge_out_valid <= 1'b0;
        edge_out_credit <= 1'b0;
      end else begin
        edge_out_valid <= out_valid[e];
        edge_out_credit <= owed[e] != 3'd0;
      end
    end

    assign word_valid[e] = edge_out_valid;
    assign word_data[e] = edge_out_data;
    assign word_nbytes[e] = edge_out_nbytes;
    assign word_last[e] = edge_out_last;
    assign out_credit[e] = edge_out_credit;
    assign credit_sent[e] = edge_out_credit;
  end

  // beat slots and credit return
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (word_valid[e]) begin
        if (write_high[e]) begin
          slots[e][write_slot[e]].data[127:64] <= word_data[e];
        end else begin
          slots[e][write_slot[e]].data[63:0] <= word_data[e];
          slots[e][write_slot[e]].single <= word_last[e];
        end
        slots[e][write_slot[e]].last <= word_last[e];
        slots[e][write_slot[e]].nbytes <= word_nbytes[e];
      end
      if (!rst_n) begin
        slot_full[e] <= 2'b00;
        write_slot[e] <= 1'b0;
        write_high[e] <= 1'b0;
        read_slot[e] <= 1'b0;
        owed[e] <= 3'd0;
      end else begin
        if (word_valid[e]) begin
          if (write_high[e] || word_last[e]) begin
            slot_full[e][write_slot[e]] <= 1'b1;
            write_slot[e] <= !write_slot[e];
            write_high[e] <= 1'b0;
          end else begin
            write_high[e] <= 1'b1;
          end
        end
        if (pop[e]) begin
          slot_full[e][read_slot[e]] <= 1'b0;
          read_slot[e] <= !read_slot[e];
        end
        owed[e] <= owed[e] - 3'(owed[e] != 3'd0) + (!pop[e] ? 3'd0 : head_single[e] ? 3'd1 : 3'd2);
      end
    end
  end

  // output stage with skid register
  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || accept)) begin
      out_beat <= skid_valid ? skid_beat : chosen;
    end
    if (!skid_valid) begin
      skid_beat <= chosen;
    end
    if (!rst_n) begin
      out_beat.engine <= 3'd0;
      out_beat.dest <= 6'd0;
      out_beat.last <= 1'b0;
      out_beat.keep <= 16'd0;
      last_grant <= 3'(ENGINES - 1);
      skid_valid <= 1'b0;
      tlast_taken <= '0;
    end else begin
      if (accept) begin
        last_grant <= grant;
      end
      skid_valid <= out_free ? 1'b0 : skid_valid || accept;
      for (int e = 0; e < ENGINES; e++) begin
        tlast_taken[e] <= bs_tvalid && bs_tready && out_beat.last && out_beat.engine == 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      bs_tvalid <= 1'b0;
    end else if (out_free) begin
      bs_tvalid <= skid_valid || accept;
    end
  end

  assign bs_tdata = out_beat.data;
  assign bs_tkeep = out_beat.keep;
  assign bs_tlast = out_beat.last;
  assign bs_tdest = out_beat.dest;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_active[e] = credit_sent[e] || owed[e] != 3'd0;
    end
  end

endmodule
