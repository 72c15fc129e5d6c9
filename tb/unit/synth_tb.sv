`timescale 1ns / 1ps

module synth_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  stripe;
  logic        pix_valid;
  logic [31:0] pix_data;
  logic        pix_ready = 1'b0;
  logic        abort = 1'b0;
  logic [7:0]  scan_out;
  logic        dc_in_valid = 1'b0;
  logic [15:0] dc_in_data = '0;
  logic        dc_in_ready;
  logic        dc_out_valid;
  logic [15:0] dc_out_data;
  logic        dc_out_ready = 1'b1;

  always #4.854 clk = ~clk;

  vdec_stripe u_dut (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .cfg_stripe  (stripe),
    .cfg_width   (11'd0),
    .cfg_height  (11'd0),
    .cfg_wavelet (1'b1),
    .cfg_depth   (2'd1),
    .cfg_qmatrix (70'd0),
    .slc_valid   (1'b0),
    .slc_ready   (),
    .slc_data    (32'd0),
    .slc_first   (1'b0),
    .slc_last    (1'b0),
    .slc_pic     (1'b0),
    .slc_x       (6'd0),
    .slc_y       (8'd0),
    .slc_qindex  (7'd0),
    .slc_ylen    (16'd0),
    .slc_len     (16'd0),
    .slc_abort   (abort),
    .dc_in_valid (dc_in_valid),
    .dc_in_data  (dc_in_data),
    .dc_in_ready (dc_in_ready),
    .dc_out_valid (dc_out_valid),
    .dc_out_data (dc_out_data),
    .dc_out_ready (dc_out_ready),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  logic [31:0] expected [$];
  int picture_words [$];
  logic [15:0] edge_in [$];
  logic [15:0] edge_out [$];
  int edge_in_first [$];
  int edge_out_first [$];
  int edge_sent;
  int edge_seen;
  longint abort_cycle;
  int stall_percent;
  int received;
  int failures;
  int lines;
  longint cycle;
  longint line_start [$];
  int picture_window [$];
  int dc_stall_percent;

  function automatic int window_slices(int width);
    int slices_x;
    int first;
    int last;
    slices_x = width / 32;
    first = (stripe == 0) ? 0 : 15 * stripe - 1;
    last = (15 * stripe + 15 < slices_x - 1) ? 15 * stripe + 15 : slices_x - 1;
    return last - first + 1;
  endfunction

  initial begin
    string path;
    int file;
    int value;
    int pictures;
    int words;
    int depth;
    int in_total;
    int out_total;
    int wavelet;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("dcstall=%d", dc_stall_percent)) begin
      dc_stall_percent = 0;
    end
    file = $fopen({path, "/case.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/case.txt", path);
    end
    void'($fscanf(file, "%d %d %d", value, pictures, words));
    stripe = 2'(value);
    for (int p = 0; p < pictures; p++) begin
      int width;
      int height;
      int count;
      int count_in;
      int count_out;
      void'($fscanf(file, "%d %d %d %d %d %d %d", width, height, count, depth, wavelet, count_in, count_out));
      picture_words.push_back(count);
      picture_window.push_back(64 * window_slices(width));
      edge_in_first.push_back(in_total);
      edge_out_first.push_back(out_total);
      in_total += count_in;
      out_total += count_out;
    end
    $fclose(file);
    file = $fopen({path, "/edge_in.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) begin
      edge_in.push_back(16'(value));
    end
    $fclose(file);
    file = $fopen({path, "/edge_out.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) begin
      edge_out.push_back(16'(value));
    end
    $fclose(file);
    if (!$value$plusargs("abort=%d", abort_cycle)) begin
      abort_cycle = -1;
    end
    file = $fopen({path, "/expected.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) begin
      expected.push_back(32'(value));
    end
    $fclose(file);
    if (expected.size() != words) begin
      $fatal(1, "expected.hex holds %0d words, case.txt says %0d", expected.size(), words);
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // the west neighbour: edge values while dc_in_ready is high, none of the dropped picture after an abort
  always @(posedge clk) begin
    dc_in_valid <= 1'b0;
    if (abort_cycle >= 0 && cycle == abort_cycle && edge_in_first.size() > 1) begin
      edge_sent = edge_in_first[1];
    end else if (abort_cycle >= 0 && cycle > abort_cycle && cycle < abort_cycle + 8) begin
      // like the west partition, which aborts at the same time and predicts its next row later
    end else if (rst_n && dc_in_ready && edge_sent < edge_in.size() && $urandom_range(99) >= stall_percent) begin
      dc_in_valid <= 1'b1;
      dc_in_data <= edge_in[edge_sent];
      edge_sent++;
    end
  end

  // the east neighbour: every edge value in order
  always @(posedge clk) begin
    if (abort_cycle >= 0 && cycle == abort_cycle + 3 && edge_out_first.size() > 1) begin
      edge_seen = edge_out_first[1];
    end
    if (dc_out_valid) begin
      if (edge_seen >= edge_out.size() || dc_out_data !== edge_out[edge_seen]) begin
        if (failures < 20) begin
          $error("edge value %0d: got %04h, expected %04h", edge_seen, dc_out_data,
                 (edge_seen < edge_out.size()) ? edge_out[edge_seen] : 16'hxxxx);
        end
        failures++;
      end
      edge_seen++;
    end
  end

  // output FIFO at the top and the east neighbour: each lowers its ready at random
  always @(posedge clk) begin
    pix_ready <= rst_n && $urandom_range(99) >= stall_percent;
    dc_out_ready <= $urandom_range(99) >= dc_stall_percent;
  end

  // an abort drops the rest of the first picture, and the second follows in full
  bit switched = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    abort <= cycle == abort_cycle;
    if (abort_cycle >= 0 && !switched && cycle >= abort_cycle + 3) begin
      switched = 1;
      if (received > picture_words[0]) begin
        $error("abort came after the first picture");
        failures++;
      end
      received = picture_words[0];
    end
    if (pix_valid) begin
      if (received >= expected.size()) begin
        $error("word %0d %08h beyond the expected %0d", received, pix_data, expected.size());
        failures++;
      end else if (pix_data !== expected[received]) begin
        if (failures < 20) begin
          $error("word %0d: got %08h, expected %08h", received, pix_data, expected[received]);
        end
        failures++;
      end
      if (pix_data[30]) begin
        line_start.push_back(cycle);
      end
      received++;
    end
  end

  initial begin
    longint limit;
    cycle = 0;
    received = 0;
    failures = 0;
    edge_sent = 0;
    edge_seen = 0;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 2000000;
    end
    wait (rst_n);
    while (received < expected.size() && cycle < limit) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    if (received != expected.size()) begin
      $error("received %0d of %0d words", received, expected.size());
      failures++;
    end
    if (edge_seen != edge_out.size()) begin
      $error("saw %0d of %0d edge values", edge_seen, edge_out.size());
      failures++;
    end
    if (line_start.size() > 8) begin
      longint span;
      real cycles;
      span = line_start[line_start.size() - 1] - line_start[4];
      cycles = real'(span) / real'(line_start.size() - 5);
      $display("FIGURE line_cycles %0.1f samples_a_cycle %0.3f", cycles,
               real'(picture_window[picture_window.size() - 1]) / cycles);
    end
    $display("words %0d of %0d", received, expected.size());
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d mismatches", failures);
    end
    $finish;
  end

endmodule
