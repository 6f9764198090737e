module hse_obuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_nbytes,
  input  logic        word_last,
  output logic        word_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [3:0]  out_nbytes,
  output logic        out_last,
  input  logic        out_credit,
  output logic        empty
);

  logic        write;
  logic        read;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [2:0]  credits;
  logic [63:0] read_data;
  logic        read_pending;
  logic        read_pending_last;

  logic        end_valid;
  logic [7:0]  end_address;
  logic [3:0]  end_nbytes;

  // one tile end is held at a time; a second waits until the first has been read
  assign word_ready = (stored != 9'd256) && !(word_last && end_valid);
  assign write = word_valid && word_ready;

  // the write takes the port first
  assign read = !write && (stored != 9'd0) && (credits != 3'd0);

  hse_sram_256x64 u_memory (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (write ? write_pointer : read_pointer),
    .wdata (word_data),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write};
      read_pointer <= read_pointer + {7'd0, read};
      stored <= stored + {8'd0, write} - {8'd0, read};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (write && word_last) begin
      end_valid <= 1'b1;
    end else if (read && (read_pointer == end_address)) begin
      end_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write && word_last) begin
      end_address <= write_pointer;
      end_nbytes <= word_nbytes;
    end
  end

  // the engine starts with four credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + {2'd0, out_credit} - {2'd0, read};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_pending <= read;
      out_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_last <= end_valid && (read_pointer == end_address);
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      out_data <= read_data;
      out_nbytes <= read_pending_last ? end_nbytes : 4'd8;
      out_last <= read_pending_last;
    end
  end

  assign empty = (stored == 9'd0) && !read_pending && !out_valid;

endmodule
