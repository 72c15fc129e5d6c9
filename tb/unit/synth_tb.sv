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
  longint abort_cycle;
  int stall_percent;
  int received;
  int failures;
  int lines;
  longint cycle;
  longint line_start [$];

  initial begin
    string path;
    int file;
    int value;
    int pictures;
    int words;
    int depth;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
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
      void'($fscanf(file, "%d %d %d %d", width, height, count, depth));
      picture_words.push_back(count);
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

  // output FIFO at the top: lowers pix_ready at random
  always @(posedge clk) begin
    pix_ready <= rst_n && $urandom_range(99) >= stall_percent;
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
    if (line_start.size() > 4) begin
      longint span;
      span = line_start[line_start.size() - 1] - line_start[2];
      $display("FIGURE line_cycles %0d", span / (line_start.size() - 3));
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
