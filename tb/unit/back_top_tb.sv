`timescale 1ns/1ps
module back_top_tb;

  parameter int SEED = 1;
  parameter int PICTURES = 8;

  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic core_raw_n = 1'b0;
  logic vid_raw_n = 1'b0;
  logic core_rst_n;
  logic vid_rst_n;

  logic [3:0]       pix_valid;
  logic [3:0][31:0] pix_data;
  logic [3:0]       pix_ready;
  logic [3:0]       sram_write;
  logic [3:0][9:0]  sram_write_addr;
  logic [3:0][31:0] sram_wdata;
  logic [3:0]       sram_read;
  logic [3:0][9:0]  sram_read_addr;
  logic [3:0][31:0] sram_rdata;
  logic [3:0]       stripe_read;
  logic [3:0][31:0] stripe_word;
  logic [3:0][8:0]  stripe_line_words;
  logic [3:0]       stripe_line_present;
  logic             discard;

  logic        size_valid;
  logic [4:0]  size_width;
  logic [10:0] size_height;
  logic        size_pop;
  logic        size_aborted;
  logic        pixel_valid;
  logic [41:0] pixel_word;
  logic        pixel_ready;
  logic        pixel_open;
  logic [39:0] vid_data;
  logic        vid_valid;
  logic        vid_frame;
  logic        vid_line;
  logic        vid_error;
  logic        error_event = 1'b0;
  logic        abort_current = 1'b0;
  // picture 6 is aborted while it is being sent, picture 2 before it is started
  localparam int ABORTED = 6;
  localparam int MARKED = 2;
  // lines of the marked picture that the partitions send before its discard
  localparam int MARKED_LINES = 2;

  int errors = 0;
  int seed;

  // pictures: width in units of 96 pixels and height in lines
  int picture_units [PICTURES];
  int picture_lines [PICTURES];
  int queued = 0;
  int popped = 0;

  always #4.854 core_clk = !core_clk;
  initial begin
    #($urandom_range(0, 13000) * 1ps);
    forever #6.734 vid_clk = !vid_clk;
  end

  reset_sync u_core_reset (.clk(core_clk), .raw_rst_n(core_raw_n), .scan_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_vid_reset (.clk(vid_clk), .raw_rst_n(vid_raw_n), .scan_mode(1'b0), .rst_n(vid_rst_n));

  for (genvar s = 0; s < 4; s++) begin : g_stripe
    ofifo_ctrl u_ctrl (
      .clk (core_clk), .rst_n (core_rst_n),
      .pix_valid (pix_valid[s]), .pix_data (pix_data[s]), .pix_ready (pix_ready[s]),
      .sram_write (sram_write[s]), .sram_write_addr (sram_write_addr[s]), .sram_wdata (sram_wdata[s]),
      .sram_read (sram_read[s]), .sram_read_addr (sram_read_addr[s]), .sram_rdata (sram_rdata[s]),
      .read_request (stripe_read[s]), .read_word (stripe_word[s]),
      .line_words (stripe_line_words[s]), .line_present (stripe_line_present[s]),
      .discard (discard)
    );
    sram_dp_1024x32 u_sram (
      .clk (core_clk), .write (sram_write[s]), .write_addr (sram_write_addr[s]), .wdata (sram_wdata[s]),
      .read (sram_read[s]), .read_addr (sram_read_addr[s]), .rdata (sram_rdata[s])
    );
  end

  composer u_composer (
    .clk (core_clk), .rst_n (core_rst_n), .scan_en (1'b0),
    .size_valid, .size_width, .size_height, .size_aborted, .abort_current, .size_pop,
    .stripe_read, .stripe_word, .stripe_line_words, .stripe_line_present, .discard,
    .pixel_valid, .pixel_word, .pixel_ready, .pixel_open
  );

  video_out u_video_out (
    .core_clock (core_clk), .core_reset_n (core_rst_n), .vid_clock (vid_clk), .vid_reset_n (vid_rst_n),
    .pixel_valid, .pixel_word, .pixel_ready, .pixel_open,
    .error_event, .abort_event (1'b0),
    .vid_data, .vid_valid, .vid_frame, .vid_line, .vid_error
  );

  function automatic logic [9:0] sample(int picture, int line, int index);
    return 10'((picture * 7919 + line * 104729 + index * 31 + (index >> 3) * 17) ^ (line << 3));
  endfunction

  function automatic int stripe_pixels(int units, int s);
    int pixels;
    pixels = 96 * units - 480 * s;
    if (pixels > 480) pixels = 480;
    if (pixels < 0) pixels = 0;
    return pixels;
  endfunction

  // size queue, filled when a picture is announced
  assign size_valid = (queued > popped);
  assign size_width = 5'(picture_units[popped % PICTURES]);
  assign size_height = 11'(picture_lines[popped % PICTURES]);
  assign size_aborted = (popped == MARKED);
  always_ff @(posedge core_clk) if (size_pop) popped <= popped + 1;

  // partitions: each sends its stripe lines while its registered pix_ready is high
  for (genvar s = 0; s < 4; s++) begin : g_source
    logic ready_seen;
    logic [1:0] abort_seen;
    int picture = 0;
    int line = 0;
    int word = 0;
    // the dealer holds the slices of later pictures until the aborted one is discarded,
    // and a partition needs a slice row before its first word, far more than 200 cycles
    int discards = 0;
    int release_delay = 0;
    int released = 0;
    logic holding;
    assign holding = (picture == MARKED && line == MARKED_LINES) || (picture == MARKED + 1 && released < 1)
                     || (picture == ABORTED + 1 && released < 2);
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ready_seen <= 1'b0;
        abort_seen <= 2'd0;
        pix_valid[s] <= 1'b0;
      end else begin
        ready_seen <= pix_ready[s];
        abort_seen <= {abort_seen[0], discard};
        pix_valid[s] <= 1'b0;
        if (abort_seen[1]) begin
          discards <= discards + 1;
          release_delay <= 200;
        end
        if (release_delay == 1) released <= discards;
        if (release_delay != 0) release_delay <= release_delay - 1;
        // slc_abort reaches the partition two cycles after the discard
        if (abort_seen[1] && (picture == ABORTED || picture == MARKED)) begin
          picture <= picture + 1;
          line <= 0;
          word <= 0;
        end else if (holding) begin
          pix_valid[s] <= 1'b0;
        end else if (picture < queued && stripe_pixels(picture_units[picture], s) == 0) begin
          picture <= picture + 1;
        end else if (picture < queued && ready_seen && $urandom_range(1, 100) <= 85) begin
          pix_valid[s] <= 1'b1;
          pix_data[s] <= {word == 0 && line == 0, word == 0,
                          sample(picture, line, 960 * s + 3 * word + 2),
                          sample(picture, line, 960 * s + 3 * word + 1),
                          sample(picture, line, 960 * s + 3 * word)};
          if (word == stripe_pixels(picture_units[picture], s) * 2 / 3 - 1) begin
            word <= 0;
            if (line == picture_lines[picture] - 1) begin
              line <= 0;
              picture <= picture + 1;
            end else begin
              line <= line + 1;
            end
          end else begin
            word <= word + 1;
          end
        end
      end
    end
  end

  // video checker: every line one burst of the expected words
  int out_picture = 0;
  int out_line = 0;
  int out_word = 0;
  int lines_seen = 0;
  int pictures_seen = 0;
  logic in_burst = 1'b0;
  logic resynchronize = 1'b0;

  always_ff @(posedge vid_clk) begin
    logic [39:0] expected;
    if (vid_valid) begin
      if (vid_frame) begin
        if (resynchronize) begin
          while (out_picture < PICTURES && {sample(out_picture, 0, 3), sample(out_picture, 0, 2),
                 sample(out_picture, 0, 1), sample(out_picture, 0, 0)} != vid_data) out_picture++;
          resynchronize = 1'b0;
        end
        out_line = 0;
        out_word = 0;
        pictures_seen++;
      end
      if (vid_line) begin
        if (in_burst) begin
          $error("line %0d of picture %0d starts without a gap", out_line, out_picture);
          errors++;
        end
        if (!vid_frame && out_word != 0) begin
          $error("line of picture %0d cut at word %0d", out_picture, out_word);
          errors++;
        end
        out_word = 0;
        lines_seen++;
      end else if (!in_burst) begin
        $error("burst resumed without a line flag in picture %0d line %0d", out_picture, out_line);
        errors++;
      end
      expected = {sample(out_picture, out_line, 4 * out_word + 3), sample(out_picture, out_line, 4 * out_word + 2),
                  sample(out_picture, out_line, 4 * out_word + 1), sample(out_picture, out_line, 4 * out_word)};
      if (vid_data !== expected || vid_frame !== (out_line == 0 && out_word == 0)) begin
        $error("picture %0d line %0d word %0d: %h expected %h", out_picture, out_line, out_word, vid_data, expected);
        errors++;
      end
      out_word++;
      if (out_word == 48 * picture_units[out_picture]) begin
        out_word = 0;
        out_line++;
        if (out_line == picture_lines[out_picture]) begin
          out_line = 0;
          out_picture++;
        end
      end
    end else if (in_burst && out_word != 0) begin
      $error("gap inside line %0d of picture %0d at word %0d", out_line, out_picture, out_word);
      errors++;
    end
    in_burst = vid_valid;
  end

  always_ff @(posedge core_clk) if (discard) resynchronize = 1'b1;

  initial begin
    #5ms;
    $error("time limit at picture %0d line %0d", out_picture, out_line);
    $display("UNIT FAIL back_top_tb");
    $finish;
  end

  int error_pulses = 0;
  always_ff @(posedge vid_clk) if (vid_error) error_pulses++;

  initial begin
    int units [PICTURES] = '{20, 10, 15, 5, 1, 20, 13, 20};
    int lines [PICTURES] = '{24, 16, 32, 16, 24, 40, 16, 16};
    seed = SEED;
    void'($urandom(seed));
    picture_units = units;
    picture_lines = lines;
    #50ns;
    core_raw_n = 1'b1;
    #($urandom_range(0, 20000) * 1ps);
    vid_raw_n = 1'b1;
    #100ns;

    // announce the pictures one after another, ahead of their words
    for (int p = 0; p < 5; p++) begin
      @(posedge core_clk);
      queued <= queued + 1;
      repeat ($urandom_range(200, 2000)) @(posedge core_clk);
    end

    // a video reset in the middle of picture 5, and error pulses to cross
    @(posedge core_clk);
    queued <= queued + 1;
    wait (out_picture == 5 && out_line == 10);
    #($urandom_range(0, 13000) * 1ps);
    vid_raw_n = 1'b0;
    repeat (3) @(posedge core_clk) error_event <= 1'b1;
    @(posedge core_clk) error_event <= 1'b0;
    #($urandom_range(150, 600) * 1ns);
    vid_raw_n = 1'b1;
    resynchronize = 1'b1;
    @(posedge core_clk);
    queued <= queued + 1;
    wait (out_picture == ABORTED && out_line == 3);
    @(posedge core_clk) abort_current <= 1'b1;
    @(posedge core_clk) abort_current <= 1'b0;
    resynchronize = 1'b1;
    repeat ($urandom_range(200, 2000)) @(posedge core_clk);
    for (int p = ABORTED + 1; p < PICTURES; p++) begin
      @(posedge core_clk);
      queued <= queued + 1;
      repeat ($urandom_range(200, 2000)) @(posedge core_clk);
    end
    repeat (3) begin
      @(posedge core_clk) error_event <= 1'b1;
      @(posedge core_clk) error_event <= 1'b0;
      repeat (20) @(posedge core_clk);
    end

    fork
      wait (out_picture == PICTURES);
      #2ms;
    join_any
    if (out_picture != PICTURES) begin
      $error("output stopped at picture %0d line %0d", out_picture, out_line);
      errors++;
    end
    if (error_pulses != 3) begin
      $error("%0d error pulses, expected 3", error_pulses);
      errors++;
    end
    $display("back_top_tb: %0d pictures, %0d lines, %0d errors", pictures_seen, lines_seen, errors);
    if (errors == 0) $display("UNIT PASS back_top_tb");
    else $display("UNIT FAIL back_top_tb");
    $finish;
  end

endmodule
