module datapath_tb;

  localparam int MaxTiles = 16;
  localparam int MaxSymbols = 65536;
  localparam int MaxWords = 16384;

  logic         clk;
  logic         rst_n;
  logic         done;

  logic         tile_start;
  logic         load_valid;
  logic [127:0] load_data;
  logic         load_done;
  logic         iss_valid;
  logic [7:0]   iss_row;
  logic         iss_literal;
  logic [3:0]   iss_value;
  logic [4:0]   iss_nsyms;
  logic         iss_flush;
  logic         save_start;
  logic         save_credit;
  logic         save_valid;
  logic [127:0] save_data;
  logic         save_done;

  logic         cod_valid;
  logic         cod_flush;
  logic [15:0]  cod_fl;
  logic [15:0]  cod_fh;
  logic [3:0]   cod_value;
  logic [4:0]   cod_nsyms;
  logic [10:0]  cod_fl3;
  logic [10:0]  cod_fh3;

  logic         rc_room;
  logic         sym_done;
  logic         flush_done;
  logic         word_valid;
  logic [63:0]  word_data;
  logic [3:0]   word_nbytes;
  logic         word_last;
  logic         word_ready;

  logic         out_valid;
  logic [63:0]  out_data;
  logic [3:0]   out_nbytes;
  logic         out_last;
  logic         out_credit;
  logic         empty;

  hse_cdf u_cdf (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .save_valid  (save_valid),
    .save_data   (save_data),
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
    .rst_n       (rst_n),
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
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_nbytes (word_nbytes),
    .word_last   (word_last),
    .word_ready  (word_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_nbytes  (out_nbytes),
    .out_last    (out_last),
    .out_credit  (out_credit),
    .empty       (empty)
  );

  // cases
  logic [60:0]  tiles [MaxTiles];
  logic [127:0] load_beats [MaxTiles * 512];
  logic [127:0] save_beats [MaxTiles * 512];
  logic [18:0]  symbols [MaxSymbols];
  logic [68:0]  words [MaxWords];
  string        cases;
  int           tile_count;

  int           passed;
  int           failed;
  int           tile;
  int           word_base;
  int           word_index;
  int           save_index;
  int           coded;
  int           held_words;
  int           slow_output;
  int           full_cycles;
  int           sent_credits;
  logic         tile_words_done;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL  tile %0d: %s", tile, what);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    done = 1'b0;
    while (!done) begin
      #5 clk = ~clk;
    end
  end

  // output words: compared in order, credits given back as the words drain from a model of the top
  always @(posedge clk) begin
    out_credit <= 1'b0;
    if (!rst_n) begin
      word_index <= word_base;
      held_words <= 0;
      tile_words_done <= 1'b0;
    end else if (out_valid) begin
      check(word_index < word_base + int'(tiles[tile][39:20]), $sformatf("word %0d beyond the tile", word_index - word_base));
      check({out_last, out_nbytes, out_data} === words[word_index],
            $sformatf("word %0d: %b %0d %h, expected %h", word_index - word_base, out_last, out_nbytes, out_data,
                      words[word_index]));
      if (out_last) begin
        tile_words_done <= 1'b1;
      end
      word_index <= word_index + 1;
      held_words <= held_words + 1;
    end else if (held_words > 0 && ($urandom_range(999) >= slow_output)) begin
      out_credit <= 1'b1;
      held_words <= held_words - 1;
    end
  end

  // save beats, with at most 16 credits outstanding
  always @(posedge clk) begin
    save_credit <= 1'b0;
    if (!rst_n) begin
      sent_credits <= save_index;
    end else if ((sent_credits - save_index < 16) && ($urandom_range(3) != 0)) begin
      save_credit <= 1'b1;
      sent_credits <= sent_credits + 1;
    end
    if (save_valid) begin
      check(save_index < sent_credits, $sformatf("save beat %0d without a credit", save_index % 512));
      check(save_data === save_beats[save_index], $sformatf("save beat %0d: %h, expected %h",
            save_index % 512, save_data, save_beats[save_index]));
      save_index <= save_index + 1;
    end
    if (sym_done) begin
      coded <= coded + 1;
    end
    if (!word_ready) begin
      full_cycles <= full_cycles + 1;
    end
  end

  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic run_tile(input int first_symbol, input int gap_share, input int reset_at, output int issue_cycles,
                          output int symbol_count);
    int beat;
    int index;
    int started;
    bit issued;
    logic [18:0] entry;

    tile_start = 1'b1;
    cycle();
    tile_start = 1'b0;

    beat = 0;
    while (beat < 512) begin
      load_valid = ($urandom_range(3) != 0);
      load_data = load_beats[tile * 512 + beat];
      cycle();
      if (load_valid) begin
        beat++;
      end
    end
    load_valid = 1'b0;
    load_data = 'x;
    cycle();
    check(load_done === 1'b1, "load_done after 512 beats");

    index = first_symbol;
    symbol_count = int'(tiles[tile][59:40]);
    started = 0;
    issue_cycles = 0;
    while (index < first_symbol + symbol_count) begin
      // a core reset in mid-tile; the tile then starts again in the first cycle after it
      if (index == first_symbol + reset_at) begin
        rst_n = 1'b0;
        repeat (4) cycle();
        check(!rc_room && !cod_valid && !sym_done && !word_valid && !out_valid && !save_valid && !flush_done,
              "quiet in reset");
        rst_n = 1'b1;
        issue_cycles = -1;
        return;
      end
      entry = symbols[index];
      issued = rc_room && ($urandom_range(99) >= gap_share);
      if (issued) begin
        iss_valid = 1'b1;
        iss_flush = entry[18];
        iss_literal = entry[17];
        iss_value = entry[16:13];
        iss_nsyms = entry[12:8];
        iss_row = entry[7:0];
        index++;
        started = 1;
      end
      cycle();
      issue_cycles += started;
      iss_valid = 1'b0;
      iss_flush = 1'b0;
      iss_literal = 1'b0;
      iss_row = 'x;
      iss_value = 'x;
      iss_nsyms = 'x;
      // never two issues in consecutive cycles
      if (issued && index < first_symbol + symbol_count) begin
        cycle();
        issue_cycles += started;
      end
    end
  endtask

  initial begin
    int first_symbol;
    int issue_cycles;
    int symbol_count;
    int timeout;

    passed = 0;
    failed = 0;
    tile = 0;
    word_base = 0;
    word_index = 0;
    save_index = 0;
    coded = 0;
    held_words = 0;
    sent_credits = 0;
    full_cycles = 0;
    slow_output = 0;
    tile_words_done = 1'b0;
    rst_n = 1'b0;
    tile_start = 1'b0;
    load_valid = 1'b0;
    load_data = 'x;
    iss_valid = 1'b0;
    iss_flush = 1'b0;
    iss_literal = 1'b0;
    iss_row = 'x;
    iss_value = 'x;
    iss_nsyms = 'x;
    save_start = 1'b0;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/datapath";
    end
    for (int i = 0; i < MaxTiles; i++) begin
      tiles[i] = '0;
    end
    $readmemh({cases, "/tiles.hex"}, tiles);
    $readmemh({cases, "/load.hex"}, load_beats);
    $readmemh({cases, "/save.hex"}, save_beats);
    $readmemh({cases, "/symbols.hex"}, symbols);
    $readmemh({cases, "/words.hex"}, words);
    tile_count = 0;
    while (tile_count < MaxTiles && tiles[tile_count] != '0) begin
      tile_count++;
    end
    check(tile_count > 0, "cases read");

    repeat (4) cycle();
    rst_n = 1'b1;
    cycle();
    check(rc_room === 1'b1 && empty === 1'b1 && word_ready === 1'b1, "idle after reset");
    check(!$isunknown({load_done, save_valid, save_done, cod_valid, sym_done, flush_done, word_valid, word_last,
                       word_nbytes, out_valid}), "control outputs known after reset");

    first_symbol = 0;
    for (tile = 0; tile < tile_count; tile++) begin
      coded = 0;
      tile_words_done = 1'b0;
      slow_output = tiles[tile][60] ? 999 : 0;
      run_tile(first_symbol, (tile % 2 == 1 && tile != tile_count - 1) ? 30 : 0, (tile == 1) ? 700 : -1, issue_cycles,
               symbol_count);
      if (issue_cycles < 0) begin
        coded = 0;
        run_tile(first_symbol, 0, -1, issue_cycles, symbol_count);
      end

      timeout = 0;
      while (!flush_done && timeout < 200000) begin
        cycle();
        timeout++;
      end
      check(flush_done === 1'b1, "flush_done");
      slow_output = 0;
      save_start = 1'b1;
      cycle();
      save_start = 1'b0;
      timeout = 0;
      while (!(save_done && tile_words_done) && timeout < 200000) begin
        cycle();
        timeout++;
      end
      cycle();
      check(tile_words_done === 1'b1, "last word seen");
      check(save_index == (tile + 1) * 512, $sformatf("save beats %0d", save_index - tile * 512));
      check(word_index == word_base + int'(tiles[tile][39:20]), $sformatf("words %0d", word_index - word_base));
      check(coded == symbol_count - 1, $sformatf("sym_done %0d for %0d symbols", coded, symbol_count - 1));
      repeat (8) cycle();
      check(empty === 1'b1, "output buffer empty");
      $display("tile %0d: %0d symbols in %0d cycles (%0.3f a symbol), %0d words, longest 0xFF run %0d",
               tile, symbol_count - 1, issue_cycles, real'(issue_cycles) / real'(symbol_count),
               int'(tiles[tile][39:20]), int'(tiles[tile][19:0]));
      if (tile == tile_count - 1) begin
        check(issue_cycles <= 2 * symbol_count + 2, "one symbol every two cycles");
      end
      first_symbol += symbol_count;
      word_base = word_index;
    end

    check(full_cycles > 0, "output buffer filled at least once");
    $display("output buffer full for %0d cycles", full_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    done = 1'b1;
    if (failed != 0) begin
      $fatal(1);
    end
  end

endmodule
