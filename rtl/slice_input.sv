module slice_input #(
  parameter int RING_WORDS = 2324
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [1:0]  cfg_stripe,
  input  logic [10:0] cfg_width,
  input  logic [1:0]  cfg_depth,
  input  logic        slc_valid,
  output logic        slc_ready,
  input  logic [31:0] slc_data,
  input  logic        slc_first,
  input  logic        slc_last,
  input  logic        slc_pic,
  input  logic [5:0]  slc_x,
  input  logic [7:0]  slc_y,
  input  logic [6:0]  slc_qindex,
  input  logic [15:0] slc_ylen,
  input  logic [15:0] slc_len,
  input  logic [11:0] ring_tail,
  input  logic        row_space,
  input  logic        load_set_free,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [11:0] write_addr,
  output logic [63:0] write_data,
  output logic        pic_start,
  output logic        row_push,
  output logic [11:0] row_start,
  output logic [7:0]  row_y,
  output logic [4:0]  row_slices,
  output logic        row_pic,
  output logic        row_complete,
  output logic [11:0] row_end,
  output logic [11:0] ring_used,
  output logic [15:0] allocated
);

  // a slice takes at most 5 record words and 40 payload words
  localparam int RESERVE = 48;
  localparam int MAX_PAYLOAD = 40;

  function automatic logic [11:0] ring_add(input logic [11:0] base, input logic [6:0] step);
    logic [12:0] sum;
    sum = {1'b0, base} + {6'd0, step};
    if (sum >= 13'(RING_WORDS)) begin
      sum = sum - 13'(RING_WORDS);
    end
    return sum[11:0];
  endfunction

  // window of the stripe being loaded
  logic [5:0] first_column;
  logic [5:0] last_column;
  logic [4:0] slices;
  logic [1:0] depth;

  assign first_column = (cfg_stripe == 2'd0) ? 6'd0 : 6'(15 * cfg_stripe - 1);

  logic [5:0] window_end;
  logic [5:0] picture_end;

  assign window_end = 6'(15 * cfg_stripe + 15);
  assign picture_end = 6'(cfg_width[10:5] - 6'd1);

  // slice being written
  logic        in_slice;
  logic        half;
  logic [31:0] upper;
  logic [11:0] head;
  logic [11:0] record;
  logic [11:0] payload;
  logic [6:0]  words;
  logic [6:0]  qindex;
  logic [11:0] ylen;
  logic [11:0] len;
  logic        row_last;
  logic        row_pending;

  logic [12:0] used_diff;

  assign used_diff = {1'b0, head} - {1'b0, ring_tail};
  assign ring_used = used_diff[12] ? 12'(used_diff + 13'(RING_WORDS)) : used_diff[11:0];

  logic room;

  assign room = 13'(ring_used) + 13'(RESERVE) <= 13'(RING_WORDS);

  // a payload word that lost the store to a lane, and the header that follows the last word
  logic        held;
  logic [11:0] held_addr;
  logic [63:0] held_data;
  logic        header_pending;

  always_comb begin
    slc_ready = !abort && !held && !header_pending;
    if (!in_slice) begin
      slc_ready = slc_ready && room && row_space && (load_set_free || !slc_pic);
    end
  end

  logic beat;

  assign beat = slc_valid && slc_ready;

  // words of this beat
  logic        push_payload;
  logic [63:0] payload_word;
  logic [63:0] header_word;
  logic [1:0]  depth_of_slice;
  logic [11:0] beat_record;
  logic [11:0] beat_payload;
  logic [6:0]  beat_words;
  logic [6:0]  beat_qindex;
  logic [11:0] beat_ylen;
  logic [11:0] beat_len;
  logic [1:0]  beat_depth;

  always_comb begin
    beat_record = record;
    beat_payload = payload;
    beat_words = words;
    beat_qindex = qindex;
    beat_ylen = ylen;
    beat_len = len;
    beat_depth = depth;
    if (slc_first) begin
      beat_record = head;
      beat_payload = ring_add(head, 7'd5);
      beat_words = '0;
      beat_qindex = slc_qindex;
      beat_ylen = (slc_ylen > 16'd4095) ? 12'd4095 : slc_ylen[11:0];
      beat_len = (slc_len > 16'd4095) ? 12'd4095 : slc_len[11:0];
      if (slc_pic) begin
        beat_depth = cfg_depth;
      end
    end
  end

  always_comb begin
    logic [31:0] high;
    logic [31:0] low;
    high = (half && !slc_first) ? upper : slc_data;
    low = (half && !slc_first) ? slc_data : 32'hffff_ffff;
    payload_word = {high, low};
    push_payload = beat && ((half && !slc_first) || slc_last) && beat_words < 7'(MAX_PAYLOAD);
  end

  assign header_word = {16'd0, depth_of_slice, words, qindex, 4'd0, ylen, 4'd0, len};

  // store port
  always_comb begin
    write_valid = held || push_payload || header_pending;
    if (held) begin
      write_addr = held_addr;
      write_data = held_data;
    end else if (push_payload) begin
      write_addr = ring_add(beat_payload, beat_words);
      write_data = payload_word;
    end else begin
      write_addr = record;
      write_data = header_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      header_pending <= 1'b0;
      in_slice <= 1'b0;
      half <= 1'b0;
      head <= '0;
      row_pending <= 1'b0;
      row_complete <= 1'b0;
      row_push <= 1'b0;
      pic_start <= 1'b0;
      allocated <= '0;
    end else if (abort) begin
      held <= 1'b0;
      header_pending <= 1'b0;
      in_slice <= 1'b0;
      half <= 1'b0;
      head <= '0;
      row_pending <= 1'b0;
      row_complete <= 1'b0;
      row_push <= 1'b0;
      pic_start <= 1'b0;
      allocated <= '0;
    end else begin
      logic [11:0] next_head;
      next_head = head;

      if (beat && slc_first) begin
        next_head = ring_add(head, 7'd5);
      end
      if (push_payload) begin
        next_head = ring_add(next_head, 7'd1);
      end
      head <= next_head;
      allocated <= allocated + ((beat && slc_first) ? 16'd5 : 16'd0) + (push_payload ? 16'd1 : 16'd0);

      if (held) begin
        held <= !write_ready;
      end else if (push_payload) begin
        held <= !write_ready;
      end
      if (beat && slc_last) begin
        header_pending <= 1'b1;
      end else if (header_pending && !held && write_ready) begin
        header_pending <= 1'b0;
      end

      if (beat) begin
        in_slice <= !slc_last;
        half <= slc_first ? !slc_last : !half;
      end

      row_push <= beat && slc_first && (slc_x == first_column || slc_pic);
      pic_start <= beat && slc_first && slc_pic;

      if (beat && slc_last && row_last) begin
        row_pending <= 1'b1;
        row_end <= next_head;
      end

      row_complete <= 1'b0;
      if (row_pending && !held && !header_pending && !(beat && slc_last)) begin
        row_pending <= 1'b0;
        row_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!held && push_payload) begin
      held_addr <= ring_add(beat_payload, beat_words);
      held_data <= payload_word;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && slc_first) begin
      record <= beat_record;
      payload <= beat_payload;
      qindex <= beat_qindex;
      ylen <= beat_ylen;
      len <= beat_len;
      row_last <= slc_x == ((slc_pic ? window_end_now : last_column));
      row_start <= head;
      row_y <= slc_y;
      row_pic <= slc_pic;
      row_slices <= slc_pic ? slices_now : slices;
    end
    if (beat && slc_first) begin
      depth_of_slice <= beat_depth;
    end
    if (beat && slc_first && slc_pic) begin
      last_column <= window_end_now;
      slices <= slices_now;
      depth <= cfg_depth;
    end
    if (beat) begin
      if (!half || slc_first) begin
        upper <= slc_data;
      end
      if (push_payload) begin
        words <= beat_words + 7'd1;
      end else if (slc_first) begin
        words <= '0;
      end
    end
  end

  logic [5:0] window_end_now;
  logic [4:0] slices_now;

  assign window_end_now = (window_end < picture_end) ? window_end : picture_end;
  assign slices_now = 5'(window_end_now - first_column + 6'd1);

endmodule
