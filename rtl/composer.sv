module composer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            size_valid,
  input  logic [4:0]      size_width,
  input  logic [10:0]     size_height,
  input  logic            size_aborted,
  input  logic            abort_current,
  output logic            size_pop,

  output logic [3:0]      stripe_read,
  input  logic [3:0][31:0] stripe_word,
  output logic [3:0][8:0] stripe_line_words,
  input  logic [3:0]      stripe_line_present,
  output logic            discard,

  output logic            pixel_valid,
  output logic [41:0]     pixel_word,
  input  logic            pixel_ready,
  input  logic            pixel_open
);

  logic        gated_clk;

  // line control
  logic        picture_active;
  logic        issuing;
  logic [1:0]  stripe;
  logic [1:0]  stripe_last;
  logic [8:0]  words_left;
  logic [10:0] lines_left;
  logic [1:0]  settle;
  logic        first_line;
  logic        first_word;
  logic        dropping;
  logic        aborted;
  logic        pop_pending;
  logic [3:0]  lines_ready;
  logic        line_start;
  logic        issue;
  logic        stripe_end;

  // read pipeline, data returns three cycles after the request
  logic        tag_valid_0;
  logic        tag_valid_1;
  logic        tag_valid_2;
  logic [1:0]  tag_stripe_0;
  logic [1:0]  tag_stripe_1;
  logic [1:0]  tag_stripe_2;
  logic        tag_line_0;
  logic        tag_line_1;
  logic        tag_line_2;
  logic        tag_frame_0;
  logic        tag_frame_1;
  logic        tag_frame_2;

  // gearbox, three samples in and two pixels out
  logic [31:0] word;
  logic [59:0] combined;
  logic [29:0] gear_left;
  logic [1:0]  gear_count;
  logic [2:0]  gear_total;
  logic        line_pending;
  logic        frame_pending;

  function automatic logic [8:0] stripe_words(input logic [4:0] units, input int s);
    if (units >= 5'(5 * s + 5)) return 9'd320;
    else if (units > 5'(5 * s)) return {3'(units - 5'(5 * s)), 6'd0};
    else return 9'd0;
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lines_ready[s] = stripe_line_present[s] || (2'(s) > stripe_last);
    end
  end

  assign line_start = picture_active && !issuing && settle == 2'd0 && !aborted && (&lines_ready);
  assign issue = issuing && (pixel_ready || dropping);
  assign stripe_end = (words_left == 9'd1);

  always_comb begin
    stripe_read = 4'd0;
    stripe_read[stripe] = issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_active <= 1'b0;
      issuing <= 1'b0;
      settle <= 2'd0;
      dropping <= 1'b0;
      aborted <= 1'b0;
      pop_pending <= 1'b0;
      discard <= 1'b0;
      size_pop <= 1'b0;
      stripe_line_words <= '0;
      stripe_last <= 2'd0;
      stripe <= 2'd0;
      words_left <= 9'd0;
      lines_left <= 11'd0;
      first_line <= 1'b0;
      first_word <= 1'b0;
    end else begin
      discard <= 1'b0;
      size_pop <= 1'b0;
      if (settle != 2'd0) settle <= settle - 2'd1;
      if (!pixel_open) dropping <= 1'b1;
      if (picture_active && (abort_current || (pop_pending && size_valid && size_aborted))) aborted <= 1'b1;

      // an aborted picture is dropped once the line being sent is out
      if (picture_active && aborted && !issuing && settle == 2'd0) begin
        discard <= 1'b1;
        size_pop <= pop_pending;
        picture_active <= 1'b0;
        pop_pending <= 1'b0;
        aborted <= 1'b0;
        settle <= 2'd3;
      end else if (!picture_active && abort_current) begin
        // an abort that finds no picture still releases the dealer
        discard <= 1'b1;
        settle <= 2'd3;
      end else if (!picture_active && size_valid && settle == 2'd0 && !size_pop) begin
        picture_active <= 1'b1;
        pop_pending <= 1'b1;
        lines_left <= size_height;
        first_line <= 1'b1;
        settle <= 2'd2;
        for (int s = 0; s < 4; s++) begin
          stripe_line_words[s] <= stripe_words(size_width, s);
        end
        if (size_width > 5'd15) stripe_last <= 2'd3;
        else if (size_width > 5'd10) stripe_last <= 2'd2;
        else if (size_width > 5'd5) stripe_last <= 2'd1;
        else stripe_last <= 2'd0;
      end else if (line_start) begin
        // a closed video FIFO at the first line drops the whole picture
        if (first_line) dropping <= !pixel_open;
        issuing <= 1'b1;
        stripe <= 2'd0;
        words_left <= stripe_line_words[0];
        first_word <= 1'b1;
      end else if (issue) begin
        first_word <= 1'b0;
        if (stripe_end) begin
          if (stripe == stripe_last) begin
            issuing <= 1'b0;
            first_line <= 1'b0;
            settle <= 2'd2;
            lines_left <= lines_left - 11'd1;
            if (lines_left == 11'd1) picture_active <= 1'b0;
          end else begin
            stripe <= stripe + 2'd1;
            words_left <= stripe_line_words[stripe + 2'd1];
          end
        end else begin
          words_left <= words_left - 9'd1;
        end
      end

      // the size queue moves on when the picture's first word is read
      if (pop_pending && tag_valid_2 && tag_stripe_2 == 2'd0 && word[31]) begin
        pop_pending <= 1'b0;
        size_pop <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_0 <= 1'b0;
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
    end else begin
      tag_valid_0 <= issue;
      tag_valid_1 <= tag_valid_0;
      tag_valid_2 <= tag_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_stripe_0 <= stripe;
    tag_line_0 <= first_word;
    tag_frame_0 <= first_word && first_line;
    tag_stripe_1 <= tag_stripe_0;
    tag_line_1 <= tag_line_0;
    tag_frame_1 <= tag_frame_0;
    tag_stripe_2 <= tag_stripe_1;
    tag_line_2 <= tag_line_1;
    tag_frame_2 <= tag_frame_1;
  end

  // datapath on a gated clock
  clock_gate u_gate (
    .clk         (clk),
    .enable      (tag_valid_2 || pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign word = stripe_word[tag_stripe_2];
  assign combined = ({30'd0, word[29:0]} << (10 * gear_count)) | {30'd0, gear_left};
  assign gear_total = 3'(gear_count) + 3'd3;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      gear_count <= 2'd0;
      gear_left <= 30'd0;
      line_pending <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      pixel_valid <= 1'b0;
      if (tag_valid_2) begin
        if (gear_total >= 3'd4) begin
          pixel_valid <= !dropping;
          gear_count <= 2'(gear_total - 3'd4);
          gear_left <= {10'd0, combined[59:40]};
          line_pending <= 1'b0;
          frame_pending <= 1'b0;
        end else begin
          gear_count <= 2'(gear_total);
          gear_left <= combined[29:0];
          line_pending <= tag_line_2 || line_pending;
          frame_pending <= tag_frame_2 || frame_pending;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tag_valid_2) begin
      if (gear_total >= 3'd4) begin
        pixel_word <= {frame_pending || tag_frame_2, line_pending || tag_line_2, combined[39:0]};
      end
    end
  end

endmodule
