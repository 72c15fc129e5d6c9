`timescale 1ns / 1ps

// One whole partition, its dc_in_ values sent ahead of its slices as late as a west partition
// may send them: a value in cycle n whenever dc_in_ready was high in cycle n - 2, which is
// what a registered dc_out_ready input and a registered dc_out_valid output allow. With
// +dcmode=same a value goes only in a cycle in which dc_in_ready is high. pix_ and dc_out_
// are checked against the reference model, and dc_predict's queue_bound assertion must hold.
module stripe_dc_tb;

  localparam int SLICE_DELAY = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #4.854 clk = ~clk;

  logic [1:0]  stripe;
  logic [10:0] width;
  logic [10:0] height;
  logic        wavelet;
  logic [1:0]  depth;
  logic [69:0] qmatrix;
  logic        slc_valid = 1'b0;
  logic        slc_ready;
  logic [95:0] beat = '0;
  logic        dc_in_valid;
  logic [15:0] dc_in_data;
  logic        dc_in_ready;
  logic        dc_out_valid;
  logic [15:0] dc_out_data;
  logic        pix_valid;
  logic [31:0] pix_data;
  logic [7:0]  scan_out;

  vdec_stripe u_dut (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .cfg_stripe   (stripe),
    .cfg_width    (width),
    .cfg_height   (height),
    .cfg_wavelet  (wavelet),
    .cfg_depth    (depth),
    .cfg_qmatrix  (qmatrix),
    .slc_valid    (slc_valid),
    .slc_ready    (slc_ready),
    .slc_data     (beat[31:0]),
    .slc_first    (beat[88]),
    .slc_last     (beat[87]),
    .slc_pic      (beat[86]),
    .slc_x        (beat[85:80]),
    .slc_y        (beat[79:72]),
    .slc_qindex   (beat[71:65]),
    .slc_ylen     (beat[63:48]),
    .slc_len      (beat[47:32]),
    .slc_abort    (1'b0),
    .dc_in_valid  (dc_in_valid),
    .dc_in_data   (dc_in_data),
    .dc_in_ready  (dc_in_ready),
    .dc_out_valid (dc_out_valid),
    .dc_out_data  (dc_out_data),
    .dc_out_ready (1'b1),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_ready    (1'b1),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  logic [95:0] beats [$];
  logic [15:0] edge_in [$];
  logic [15:0] edge_out [$];
  logic [31:0] expected [$];
  bit          late;
  longint      cycle = 0;
  int          failures = 0;

  initial begin
    string path;
    string mode;
    int file;
    int value;
    int fields [4];
    logic [95:0] wide;
    logic [69:0] matrix;
    int counts [4];
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("dcmode=%s", mode)) begin
      mode = "late";
    end
    late = mode != "same";
    file = $fopen({path, "/case.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/case.txt", path);
    end
    void'($fscanf(file, "%d %d %d %d %d %h %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                  value, matrix, counts[0], counts[1], counts[2], counts[3]));
    $fclose(file);
    stripe = 2'(fields[0]);
    width = 11'(fields[1]);
    height = 11'(fields[2]);
    wavelet = fields[3][0];
    depth = 2'(value);
    qmatrix = matrix;
    file = $fopen({path, "/beats.hex"}, "r");
    while ($fscanf(file, "%h", wide) == 1) beats.push_back(wide);
    $fclose(file);
    file = $fopen({path, "/edge_in.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) edge_in.push_back(16'(value));
    $fclose(file);
    file = $fopen({path, "/edge_out.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) edge_out.push_back(16'(value));
    $fclose(file);
    file = $fopen({path, "/expected.hex"}, "r");
    while ($fscanf(file, "%h", value) == 1) expected.push_back(32'(value));
    $fclose(file);
    if (beats.size() != counts[0] || edge_in.size() != counts[1] || edge_out.size() != counts[2]
        || expected.size() != counts[3]) begin
      $fatal(1, "the files of %s do not match case.txt", path);
    end
    $display("stripe %0d, %0d x %0d, wavelet %0d depth %0d: %0d beats, %0d edge values in, %0d out, %0d words, dc_ %s",
             stripe, width, height, wavelet, depth, beats.size(), edge_in.size(), edge_out.size(),
             expected.size(), late ? "late" : "same");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
  end

  // the west: a value one a cycle from reset, in cycle n if dc_in_ready was high in cycle n - 2,
  // or (dcmode=same) in a cycle in which dc_in_ready is high
  int   edge_sent = 0;
  int   sent_while_low = 0;
  logic dc_ready_seen = 1'b0;
  logic dc_late_valid = 1'b0;
  logic [15:0] dc_late_data = '0;

  always @(posedge clk) begin
    dc_ready_seen <= dc_in_ready;
    dc_late_valid <= 1'b0;
    if (late && rst_n && dc_ready_seen && edge_sent < edge_in.size()) begin
      dc_late_valid <= 1'b1;
      dc_late_data <= edge_in[edge_sent];
      edge_sent <= edge_sent + 1;
    end else if (!late && dc_in_valid) begin
      edge_sent <= edge_sent + 1;
    end
  end

  always_comb begin
    if (late) begin
      dc_in_valid = dc_late_valid;
      dc_in_data = dc_late_data;
    end else begin
      dc_in_valid = rst_n && dc_in_ready && edge_sent < edge_in.size();
      dc_in_data = edge_in[(edge_sent < edge_in.size()) ? edge_sent : 0];
    end
  end

  always @(posedge clk) begin
    if (dc_in_valid && !dc_in_ready) sent_while_low++;
  end

  // the dealer: slice beats from SLICE_DELAY cycles after reset, in cycle n if slc_ready was high in cycle n - 2
  int   beat_sent = 0;
  logic slc_ready_seen = 1'b0;

  always @(posedge clk) begin
    slc_ready_seen <= slc_ready;
    slc_valid <= 1'b0;
    if (rst_n && cycle >= SLICE_DELAY && slc_ready_seen && beat_sent < beats.size()) begin
      slc_valid <= 1'b1;
      beat <= beats[beat_sent];
      beat_sent++;
    end
  end

  // the east and the output FIFO: every dc_out_ value and pix_ word in order
  int edge_seen = 0;
  int received = 0;
  int queue_peak = 0;

  always @(posedge clk) begin
    if (int'(u_dut.u_dc.count) > queue_peak) queue_peak = int'(u_dut.u_dc.count);
    if (dc_out_valid) begin
      if (edge_seen >= edge_out.size() || dc_out_data !== edge_out[edge_seen]) begin
        if (failures < 20) begin
          $error("dc_out value %0d: got %0d, expected %0d", edge_seen, $signed(dc_out_data),
                 (edge_seen < edge_out.size()) ? $signed(edge_out[edge_seen]) : 0);
        end
        failures++;
      end
      edge_seen++;
    end
    if (pix_valid) begin
      if (received >= expected.size() || pix_data !== expected[received]) begin
        if (failures < 20) begin
          $error("word %0d: got %08h, expected %08h", received, pix_data,
                 (received < expected.size()) ? expected[received] : 32'hx);
        end
        failures++;
      end
      received++;
    end
  end

  initial begin
    wait (rst_n);
    while ((received < expected.size() || edge_seen < edge_out.size()) && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    $display("%0d of %0d edge values sent, %0d of them while dc_in_ready was low; queue peak %0d",
             edge_sent, edge_in.size(), sent_while_low, queue_peak);
    $display("%0d of %0d beats sent, %0d of %0d words and %0d of %0d dc_out values received by cycle %0d",
             beat_sent, beats.size(), received, expected.size(), edge_seen, edge_out.size(), cycle);
    if (edge_sent != edge_in.size() || beat_sent != beats.size() || received != expected.size()
        || edge_seen != edge_out.size()) begin
      $error("values missing or left over");
      failures++;
    end
    // the late sender must have sent after dc_in_ready fell, or the case tests nothing
    if (late && sent_while_low == 0) begin
      $error("no edge value was sent while dc_in_ready was low");
      failures++;
    end
    if (failures == 0) begin
      $display("UNIT PASS stripe_dc_tb");
    end else begin
      $fatal(1, "UNIT FAIL stripe_dc_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
