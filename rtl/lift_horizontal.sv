module lift_horizontal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        frame_go,
  input  logic        frame_first,
  input  logic        frame_flush,
  input  logic        frame_reads,
  input  logic        stream_load_low,
  input  logic        stream_load_high,
  input  logic        stream_load_blue,
  input  logic        stream_load_red,
  input  logic [63:0] stream_word,
  input  logic [63:0] hist_q,
  output logic        quad_valid,
  output logic [15:0] quad_cb,
  output logic [15:0] quad_y0,
  output logic [15:0] quad_cr,
  output logic [15:0] quad_y1
);

  localparam int Y = 0;
  localparam int CB = 1;
  localparam int CR = 2;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] halve(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = 17'(value) + 17'sd1;
    return rounded[16:1];
  endfunction

  // halving a saturated (s >> 1) equals (s + 2) >> 2 clamped to half the range
  function automatic logic signed [15:0] quarter(input logic signed [17:0] sum);
    logic signed [17:0] shifted;
    shifted = (sum + 18'sd2) >>> 2;
    if (shifted > 18'sd16384) begin
      return 16'sd16384;
    end else if (shifted < -18'sd16384) begin
      return -16'sd16384;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // frame timing from the first read request
  logic [11:1] frame;
  logic        read_first;
  logic        read_flush;
  logic        read_words;
  logic        feed_first;
  logic        feed_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (abort) begin
      frame <= '0;
    end else begin
      frame <= {frame[10:1], frame_go};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_flush <= 1'b0;
      read_words <= 1'b0;
      feed_first <= 1'b0;
      feed_flush <= 1'b0;
    end else begin
      if (frame_go) begin
        read_first <= frame_first;
        read_flush <= frame_flush;
        read_words <= frame_reads;
      end
      if (frame[5]) begin
        feed_first <= read_first;
        feed_flush <= read_flush;
      end
    end
  end

  // words of the frame: Y pixels 0-3, Cb 0-3, Y pixels 4-7, Cr 0-3
  logic [63:0] luma_low;
  logic [63:0] luma_high;
  logic [63:0] blue;
  logic [63:0] red;

  // a streamed line takes its luma words from the vertical stage
  always_ff @(posedge clk) begin
    if (frame[3] && read_words) begin
      luma_low <= hist_q;
    end else if (stream_load_low) begin
      luma_low <= stream_word;
    end
    if ((frame[4] && read_words) || stream_load_blue) begin
      blue <= hist_q;
    end
    if (frame[6] && read_words) begin
      luma_high <= hist_q;
    end else if (stream_load_high) begin
      luma_high <= stream_word;
    end
    if ((frame[7] && read_words) || stream_load_red) begin
      red <= hist_q;
    end
  end

  // feeds: luma at frame offsets 2 to 5, chroma at 2 and 4
  logic        luma_feed;
  logic        chroma_feed;
  logic        feed_start;
  logic        feed_end;
  logic        feed_bubble;
  logic [31:0] luma_pair;
  logic [31:0] blue_pair;
  logic [31:0] red_pair;

  always_comb begin
    luma_feed = 1'b0;
    chroma_feed = 1'b0;
    feed_start = 1'b0;
    feed_end = 1'b0;
    feed_bubble = 1'b0;
    luma_pair = luma_low[31:0];
    blue_pair = blue[31:0];
    red_pair = red[31:0];
    if (frame[8]) begin
      luma_feed = 1'b1;
      chroma_feed = 1'b1;
      feed_start = feed_first;
      feed_end = feed_flush;
    end
    if (frame[9]) begin
      luma_feed = 1'b1;
      feed_bubble = feed_flush;
      luma_pair = luma_low[63:32];
    end
    if (frame[10] && !feed_flush) begin
      luma_feed = 1'b1;
      chroma_feed = 1'b1;
      luma_pair = luma_high[31:0];
      blue_pair = blue[63:32];
      red_pair = red[63:32];
    end
    if (frame[11] && !feed_flush) begin
      luma_feed = 1'b1;
      luma_pair = luma_high[63:32];
    end
  end

  // the odd sum of the even step is formed as the pair is fed
  logic               feed_q [3];
  logic signed [15:0] even_q [3];
  logic signed [15:0] odd_q [3];
  logic signed [17:0] sum_q [3];
  logic signed [15:0] odd_fed [3];
  logic               start_q;
  logic               end_q;
  logic               bubble_q;
  logic               feed [3];
  logic [31:0]        pair [3];

  assign feed[Y] = luma_feed;
  assign feed[CB] = chroma_feed;
  assign feed[CR] = chroma_feed;
  assign pair[Y] = luma_pair;
  assign pair[CB] = blue_pair;
  assign pair[CR] = red_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        feed_q[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        feed_q[c] <= feed[c] & ~abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_q <= feed_start;
    end_q <= feed_end;
    bubble_q <= feed_bubble;
    for (int c = 0; c < 3; c++) begin
      logic signed [15:0] odd_in;
      odd_in = pair[c][31:16];
      if (feed[c] && !feed_bubble && !feed_end) begin
        even_q[c] <= pair[c][15:0];
        odd_q[c] <= odd_in;
        sum_q[c] <= 18'(feed_start ? odd_in : odd_fed[c]) + 18'(odd_in) + 18'sd2;
        odd_fed[c] <= odd_in;
      end
    end
  end

  // lanes: lifted even sample and the odd partial, then both samples halved
  logic signed [15:0] odd_last [3];
  logic signed [15:0] even_last [3];
  logic signed [15:0] stage_low [3];
  logic signed [15:0] stage_even [3];
  logic signed [17:0] stage_partial [3];
  logic signed [15:0] out_low [3];
  logic signed [15:0] out_high [3];
  logic               stage_feed [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (feed_q[c] && !bubble_q) begin
        logic signed [15:0] even_lift;
        even_lift = end_q ? even_last[c] : saturate(18'(even_q[c]) - (sum_q[c] >>> 2));
        stage_low[c] <= even_last[c];
        stage_even[c] <= even_lift;
        stage_partial[c] <= 18'(odd_last[c]) + 18'(odd_last[c]) + 18'(even_last[c]) + 18'sd1;
        if (!end_q) begin
          odd_last[c] <= odd_q[c];
          even_last[c] <= even_lift;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        stage_feed[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        stage_feed[c] <= feed_q[c] & ~abort;
      end
    end
  end

  // luma runs one pair behind its lane so that each quad meets its chroma sample
  logic signed [15:0] luma_emit_low;
  logic signed [15:0] luma_emit_high;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (stage_feed[c]) begin
        out_low[c] <= halve(stage_low[c]);
        out_high[c] <= quarter(stage_partial[c] + 18'(stage_even[c]));
      end
    end
    if (stage_feed[Y]) begin
      luma_emit_low <= out_low[Y];
      luma_emit_high <= out_high[Y];
    end
  end

  // quads leave three cycles after their luma feed
  logic [2:0] emit;
  logic [2:0] emit_valid;
  logic [2:0] emit_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit <= '0;
      emit_valid <= '0;
      emit_second <= '0;
    end else if (abort) begin
      emit <= '0;
      emit_valid <= '0;
      emit_second <= '0;
    end else begin
      emit <= {emit[1:0], luma_feed};
      emit_valid <= {emit_valid[1:0], (frame[8] | frame[9]) ? !feed_first : !feed_flush};
      emit_second <= {emit_second[1:0], frame[9] | frame[11]};
    end
  end

  assign quad_valid = emit[2] & emit_valid[2];
  assign quad_y0 = luma_emit_low;
  assign quad_y1 = luma_emit_high;
  assign quad_cb = emit_second[2] ? out_high[CB] : out_low[CB];
  assign quad_cr = emit_second[2] ? out_high[CR] : out_low[CR];

endmodule
