`timescale 1ns/1ps
module front_top_tb;

  parameter int SEED = 1;
  parameter int WORD_RATE = 90;
  parameter int READY_RATE = 80;
  // when nonzero, the stream closes at this word as an ingress reset would
  parameter int CLOSE_AT = 0;

  localparam int MAX_WORDS = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic        stream_open = 1'b1;

  logic        field_write;
  logic [4:0]  field_id;
  logic [23:0] field_value;
  logic        decision_valid;
  logic        decision_supported;
  logic        picture_start;
  logic        start_ready;
  logic        dealer_empty;

  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_picture;
  logic [5:0]  beat_x;
  logic [7:0]  beat_y;
  logic [6:0]  beat_qindex;
  logic [15:0] beat_ylen;
  logic [15:0] beat_len;
  logic        abort_request;
  logic        error_event;
  logic        discard;

  logic [3:0][10:0] cfg_width;
  logic [3:0][10:0] cfg_height;
  logic [3:0]       cfg_wavelet;
  logic [3:0][1:0]  cfg_depth;
  logic [3:0][69:0] cfg_qmatrix;
  logic        size_valid;
  logic [4:0]  size_width;
  logic [10:0] size_height;
  logic        size_aborted;
  logic        abort_current;
  logic        size_pop;

  logic [3:0]       slc_valid;
  logic [3:0]       slc_ready;
  logic [3:0][31:0] slc_data;
  logic [3:0]       slc_first;
  logic [3:0]       slc_last;
  logic [3:0]       slc_pic;
  logic [3:0][5:0]  slc_x;
  logic [3:0][7:0]  slc_y;
  logic [3:0][6:0]  slc_qindex;
  logic [3:0][15:0] slc_ylen;
  logic [3:0][15:0] slc_len;
  logic [3:0]       slc_abort;

  logic [32:0] words [MAX_WORDS];
  int word_count;
  int word_index = 0;
  int dump;
  int errors = 0;
  int cycles = 0;
  int idle_cycles = 0;
  logic [3:0] ready_history [2];

  always #4.854 clk = !clk;

  header_parser u_header_parser (.clk, .rst_n, .*);

  config_regs u_config_regs (.clk, .rst_n, .scan_en(1'b0), .abort_request, .*);

  slice_dealer u_slice_dealer (.clk, .rst_n, .discard, .picture_width(cfg_width[0]), .*);

  // word source with random gaps; after a close it resumes at the next sequence header
  int closed_cycles = 0;
  logic closed_once = 1'b0;
  logic holding = 1'b0;
  int discard_delay = 0;

  always_ff @(posedge clk) begin
    if (CLOSE_AT != 0 && !closed_once && word_index >= CLOSE_AT) begin
      closed_once <= 1'b1;
      stream_open <= 1'b0;
      closed_cycles <= 20;
      word_valid <= 1'b0;
    end else if (!stream_open) begin
      if (closed_cycles == 1) begin
        int next;
        next = word_index;
        while (next + 1 < word_count && !(words[next] == 33'h042424344 && words[next + 1][31:24] == 8'h00)) next++;
        word_index <= next;
        stream_open <= 1'b1;
        $fdisplay(dump, "RESUME %0d", next);
      end
      closed_cycles <= closed_cycles - 1;
    end else begin
      if (word_valid && word_ready) word_index <= word_index + 1;
      word_valid <= rst_n && (word_index < word_count) && ($urandom_range(1, 100) <= WORD_RATE);
    end
  end

  // composer stand-in: drops an aborted picture some time after the abort
  always_ff @(posedge clk) begin
    discard <= 1'b0;
    if (abort_request) holding <= 1'b1;
    if (abort_current || (size_valid && size_aborted && !size_pop)) discard_delay <= 200;
    if (discard_delay == 1) begin
      discard <= 1'b1;
      holding <= 1'b0;
    end
    if (discard_delay != 0) discard_delay <= discard_delay - 1;
    if (holding && slc_valid != 4'd0) begin
      $error("beat dealt while an aborted picture is held");
      errors++;
    end
    if (discard && slc_abort != 4'd0) begin
      $error("slc_abort before the discard");
      errors++;
    end
    if ((slc_abort != 4'd0) != $past(discard) && rst_n) begin
      $error("slc_abort %b one cycle after discard %b", slc_abort, $past(discard));
      errors++;
    end
  end
  assign word_data = words[word_index][31:0];
  assign word_last = words[word_index][32];

  // partitions: ready is registered on both sides, so a beat may only follow a ready two cycles back
  always_ff @(posedge clk) begin
    slc_ready <= {($urandom_range(1, 100) <= READY_RATE), ($urandom_range(1, 100) <= READY_RATE),
                  ($urandom_range(1, 100) <= READY_RATE), ($urandom_range(1, 100) <= READY_RATE)};
    ready_history[0] <= slc_ready;
    ready_history[1] <= ready_history[0];
    for (int s = 0; s < 4; s++) begin
      if (slc_valid[s]) begin
        if (!ready_history[1][s]) begin
          $error("beat to partition %0d without ready", s);
          errors++;
        end
        if (slc_pic[s] && slc_first[s]) begin
          $fdisplay(dump, "C %0d %0d %0d %0d %0d %018h", s, cfg_width[s], cfg_height[s], cfg_wavelet[s],
                    cfg_depth[s], cfg_qmatrix[s]);
        end
        $fdisplay(dump, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d %08h", s, slc_x[s], slc_y[s], slc_qindex[s],
                  slc_ylen[s], slc_len[s], slc_first[s], slc_last[s], slc_pic[s], slc_data[s]);
      end
    end
    if (error_event) $fdisplay(dump, "E");
    if (abort_request) $fdisplay(dump, "A");
  end

  // the composer takes picture sizes some time after they are queued
  always_ff @(posedge clk) begin
    size_pop <= size_valid && !size_pop && (size_aborted ? discard_delay == 1 : $urandom_range(1, 100) <= 5);
  end

  initial begin
    string stream_file;
    string dump_file;
    int seed;
    seed = SEED;
    void'($urandom(seed));
    if (!$value$plusargs("stream=%s", stream_file)) $fatal(1, "no +stream");
    if (!$value$plusargs("dump=%s", dump_file)) $fatal(1, "no +dump");
    for (int i = 0; i < MAX_WORDS; i++) words[i] = 'x;
    $readmemh(stream_file, words);
    word_count = 0;
    while (word_count < MAX_WORDS && !$isunknown(words[word_count])) word_count++;
    if (word_count == 0) $fatal(1, "empty stream %s", stream_file);
    dump = $fopen(dump_file, "w");
    stream_open = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    while ((word_index < word_count || !dealer_empty || idle_cycles < 2000) && cycles < 4000000) begin
      @(posedge clk);
      cycles++;
      if (word_index >= word_count && slc_valid == 4'd0) idle_cycles++;
      else idle_cycles = 0;
    end
    if (word_index < word_count) begin
      $error("stream stalled at word %0d of %0d", word_index, word_count);
      errors++;
    end
    $fdisplay(dump, "END %0d", errors);
    $fclose(dump);
    $display("front_top_tb: %0d words in %0d cycles, %0d errors", word_count, cycles, errors);
    $finish;
  end

endmodule
