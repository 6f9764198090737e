module hse_cdf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tile_start,

  input  logic         load_valid,
  input  logic [127:0] load_data,
  output logic         load_done,

  input  logic         iss_valid,
  input  logic [7:0]   iss_row,
  input  logic         iss_literal,
  input  logic [3:0]   iss_value,
  input  logic [4:0]   iss_nsyms,
  input  logic         iss_flush,

  input  logic         save_start,
  input  logic         save_credit,
  output logic         save_valid,
  output logic [127:0] save_data,
  output logic         save_done,

  output logic         cod_valid,
  output logic         cod_flush,
  output logic [15:0]  cod_fl,
  output logic [15:0]  cod_fh,
  output logic [3:0]   cod_value,
  output logic [4:0]   cod_nsyms,
  output logic [10:0]  cod_fl3,
  output logic [10:0]  cod_fh3
);

  // a symbol has at most 14 values, so values 0 to 12 of a row adapt
  localparam int Values = 13;

  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr;
  logic [63:0]  bank_wdata [4];
  logic [63:0]  bank_rdata [4];
  logic [255:0] bank_row;

  logic         sym_read;
  logic         writeback;
  logic         load_write;
  logic         save_read;
  logic [7:0]   other_addr;
  logic [3:0]   other_ce;
  logic         other_we;

  logic [9:0]   load_count;
  logic         save_active;
  logic [9:0]   save_count;
  logic [9:0]   save_credits;
  logic         save_pending;
  logic         save_pending_upper;
  logic         save_pending_last;
  logic         save_last;

  logic         fwd_valid;
  logic         fwd_dirty;
  logic [7:0]   fwd_row;
  logic [255:0] fwd_data;

  logic         slot_valid;
  logic         slot_symbol;
  logic         slot_literal;
  logic         slot_flush;
  logic         slot_hit;
  logic [7:0]   slot_row;
  logic [3:0]   slot_value;
  logic [4:0]   slot_nsyms;
  logic         slot_wide;
  logic         slot_first;
  logic         slot_final;
  logic [Values-1:0] slot_active;
  logic [Values-1:0] slot_up;
  logic [Values-1:0] slot_low_select;
  logic [Values-1:0] slot_high_select;

  logic [255:0] source;
  logic [14:0]  prob [Values];
  logic [14:0]  adapted [Values];
  logic [5:0]   count;
  logic [5:0]   count_next;
  logic [1:0]   rate_step;
  logic [255:0] row_next;
  logic [14:0]  prob_low;
  logic [14:0]  prob_high;
  logic [15:0]  fl;
  logic [14:0]  fh;
  logic [14:0]  fh_held;

  // banks
  for (genvar j = 0; j < 4; j++) begin : g_bank
    hse_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[j]),
      .we    (bank_we[j]),
      .addr  (bank_addr),
      .wdata (bank_wdata[j]),
      .rdata (bank_rdata[j])
    );

    assign bank_wdata[j] = writeback ? fwd_data[64*j +: 64] : load_data[64*(j%2) +: 64];
    assign bank_row[64*j +: 64] = bank_rdata[j];
  end

  // port arbitration: symbol read, then write-back, load and save; loads and saves never meet coding
  assign sym_read = iss_valid && !iss_literal && !iss_flush;
  assign writeback = fwd_dirty;
  assign load_write = !writeback && load_valid;
  assign save_read = !writeback && !load_write && save_active && (save_credits != 10'd0);

  always_comb begin
    other_addr = save_count[8:1];
    other_ce = save_count[0] ? 4'b1100 : 4'b0011;
    if (writeback) begin
      other_addr = fwd_row;
      other_ce = 4'b1111;
    end else if (load_write) begin
      other_addr = load_count[8:1];
      other_ce = load_count[0] ? 4'b1100 : 4'b0011;
    end else if (!save_read) begin
      other_ce = 4'b0000;
    end
  end

  assign other_we = writeback || load_write;

  // the issue drives the address pins through one mux
  assign bank_addr = sym_read ? iss_row : other_addr;
  assign bank_ce = sym_read ? 4'b1111 : other_ce;
  assign bank_we = sym_read ? 4'b0000 : {4{other_we}};

  // load
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      load_count <= '0;
    end else if (load_write) begin
      load_count <= load_count + 10'd1;
    end
  end

  assign load_done = load_count[9];

  // save
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      save_active <= 1'b0;
      save_count <= '0;
    end else if (save_start) begin
      save_active <= 1'b1;
      save_count <= '0;
    end else if (save_read) begin
      save_active <= save_count != 10'd511;
      save_count <= save_count + 10'd1;
    end
  end

  // credits are kept across tiles, since each one stands for space in the port's buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_credits <= '0;
    end else if (save_credit && !save_read) begin
      save_credits <= save_credits + 10'd1;
    end else if (!save_credit && save_read) begin
      save_credits <= save_credits - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_pending <= 1'b0;
      save_pending_last <= 1'b0;
      save_valid <= 1'b0;
      save_last <= 1'b0;
      save_done <= 1'b0;
    end else begin
      save_pending <= save_read;
      save_pending_last <= save_read && (save_count == 10'd511);
      save_valid <= save_pending;
      save_last <= save_pending_last;
      save_done <= save_last;
    end
  end

  always_ff @(posedge clk) begin
    save_pending_upper <= save_count[0];
  end

  always_ff @(posedge clk) begin
    if (save_pending) begin
      save_data <= save_pending_upper ? bank_row[255:128] : bank_row[127:0];
    end
  end

  // slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_symbol <= 1'b0;
    end else begin
      slot_valid <= iss_valid;
      slot_symbol <= sym_read;
    end
  end

  always_ff @(posedge clk) begin
    slot_literal <= iss_literal;
    slot_flush <= iss_flush;
    slot_hit <= fwd_valid && (iss_row == fwd_row);
    slot_row <= iss_row;
    slot_value <= iss_value;
    slot_nsyms <= iss_literal ? 5'd2 : iss_nsyms;
    slot_wide <= iss_nsyms > 5'd3;
    slot_first <= iss_value == 4'd0;
    slot_final <= {1'b0, iss_value} == iss_nsyms - 5'd1;
    for (int i = 0; i < Values; i++) begin
      slot_active[i] <= 5'(i + 1) < iss_nsyms;
      slot_up[i] <= 4'(i) < iss_value;
      slot_low_select[i] <= iss_value == 4'(i + 1);
      slot_high_select[i] <= iss_value == 4'(i);
    end
  end

  // adaptation
  assign source = slot_hit ? fwd_data : bank_row;
  assign count = source[245:240];
  assign count_next = count[5] ? count : count + 6'd1;
  assign rate_step = {1'b0, count[5]} + {1'b0, count[5] || count[4]} + {1'b0, slot_wide};

  for (genvar i = 0; i < Values; i++) begin : g_adapt
    logic [14:0] shifted;
    logic [14:0] inverse_shifted;
    logic [14:0] addend;
    logic        exact;
    logic        carry_in;
    logic [14:0] sum;

    assign prob[i] = source[15*i +: 15];

    // c + ((32768 - c) >> rate) rises toward 32768; c - (c >> rate) falls toward 0
    assign shifted = prob[i] >> (4 + rate_step);
    assign inverse_shifted = ~prob[i] >> (4 + rate_step);
    assign exact = (prob[i] & ~(15'h7FFF << (4 + rate_step))) == 15'd0;
    assign addend = slot_up[i] ? inverse_shifted : ~shifted;
    assign carry_in = slot_up[i] ? exact : 1'b1;
    assign sum = prob[i] + addend + {14'd0, carry_in};
    assign adapted[i] = slot_active[i] ? sum : prob[i];
  end

  always_comb begin
    row_next = source;
    for (int i = 0; i < Values; i++) begin
      row_next[15*i +: 15] = adapted[i];
    end
    row_next[245:240] = count_next;
  end

  // forwarding register
  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      fwd_valid <= 1'b0;
      fwd_dirty <= 1'b0;
    end else if (slot_symbol) begin
      fwd_valid <= 1'b1;
      fwd_dirty <= 1'b1;
    end else if (writeback && !sym_read) begin
      fwd_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_symbol) begin
      fwd_row <= slot_row;
      fwd_data <= row_next;
    end
  end

  // fl and fh, read before the adaptation
  always_comb begin
    prob_low = '0;
    prob_high = '0;
    for (int i = 0; i < Values; i++) begin
      prob_low = prob_low | (prob[i] & {15{slot_low_select[i]}});
      prob_high = prob_high | (prob[i] & {15{slot_high_select[i]}});
    end
  end

  always_comb begin
    if (slot_literal) begin
      fl = slot_value[0] ? 16'd16384 : 16'd32768;
      fh = slot_value[0] ? 15'd0 : 15'd16384;
    end else begin
      fl = slot_first ? 16'd32768 : {1'b0, prob_low};
      fh = slot_final ? 15'd0 : prob_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cod_valid <= 1'b0;
    end else begin
      cod_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    cod_flush <= slot_flush;
    cod_fl <= fl;
    fh_held <= fh;
    cod_value <= slot_value;
    cod_nsyms <= slot_nsyms;
    cod_fl3 <= {2'b00, fl[14:6]} + {1'b0, fl[14:6], 1'b0};
    cod_fh3 <= {2'b00, fh[14:6]} + {1'b0, fh[14:6], 1'b0};
  end

  // fh never reaches 32768
  assign cod_fh = {1'b0, fh_held};

endmodule
