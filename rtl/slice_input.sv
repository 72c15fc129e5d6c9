module slice_input #(
  parameter int RING_WORDS = 4980,
  parameter int RING_BITS = $clog2(RING_WORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [1:0]  cfg_stripe,
  input  logic [10:0] cfg_width,
  input  logic        cfg_wavelet,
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
  input  logic [RING_BITS-1:0] ring_tail,
  input  logic        row_space,
  input  logic        load_set_free,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [RING_BITS-1:0] write_addr,
  output logic [63:0] write_data,
  output logic        pic_start,
  output logic        row_push,
  output logic [RING_BITS-1:0] row_start,
  output logic [7:0]  row_y,
  output logic [4:0]  row_slices,
  output logic        row_complete,
  output logic [RING_BITS-1:0] row_end,
  output logic        header_done,
  output logic [RING_BITS-1:0] ring_head
);


  // beats are taken whenever they come, because the partition's boundary registers keep up to
  // four beats on their way after slc_ready falls, so slc_ready asks for five free entries
  localparam int BEATS = 6;

  logic [79:0] beat_entry [BEATS];
  logic [2:0]  beat_count;
  logic [2:0]  beat_read;
  logic [2:0]  beat_write;
  logic        in_valid;
  logic        beat;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  logic        in_pic;
  logic [5:0]  in_x;
  logic [7:0]  in_y;
  logic [6:0]  in_qindex;
  logic [11:0] in_ylen;
  logic [11:0] in_len;

  assign slc_ready = !abort && beat_count <= 3'(BEATS - 5);
  assign in_valid = beat_count != 3'd0;
  assign {in_data, in_first, in_last, in_pic, in_x, in_y, in_qindex, in_ylen, in_len} = beat_entry[(beat_read < 3'(BEATS)) ? beat_read : 3'd0];

  function automatic logic [2:0] beat_next(input logic [2:0] index);
    return (index == 3'(BEATS - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < BEATS; index++) begin
        beat_entry[index] <= '0;
      end
    end else begin
      if (slc_valid) begin
        beat_entry[beat_write] <= {slc_data, slc_first, slc_last, slc_pic, slc_x, slc_y, slc_qindex,
                                   (slc_ylen > 16'd4095) ? 12'd4095 : slc_ylen[11:0],
                                   (slc_len > 16'd4095) ? 12'd4095 : slc_len[11:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_read <= '0;
      beat_write <= '0;
    end else if (abort) begin
      beat_count <= '0;
      beat_read <= '0;
      beat_write <= '0;
    end else begin
      if (slc_valid) begin
        beat_write <= beat_next(beat_write);
      end
      if (beat) begin
        beat_read <= beat_next(beat_read);
      end
      beat_count <= beat_count + (slc_valid ? 3'd1 : 3'd0) - (beat ? 3'd1 : 3'd0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || abort) slc_valid |-> beat_count < 3'(BEATS) || beat)
    else $error("slice beat arrived with the input queue full");
  // a slice takes at most 5 record words and 40 payload words
  localparam int RESERVE = 48;
  localparam int MAX_PAYLOAD = 40;

  function automatic logic [RING_BITS-1:0] ring_add(input logic [RING_BITS-1:0] base, input logic [6:0] step);
    logic [RING_BITS:0] sum;
    sum = {1'b0, base} + (RING_BITS + 1)'(step);
    if (sum >= (RING_BITS + 1)'(RING_WORDS)) begin
      sum = sum - (RING_BITS + 1)'(RING_WORDS);
    end
    return sum[RING_BITS-1:0];
  endfunction

  // window of the stripe being loaded, one slice wider on each inner side at 9/7 depth 3
  logic [5:0] first_column;
  logic [5:0] window_last;
  logic [5:0] store_first;
  logic [5:0] store_last;
  logic [4:0] slices;
  logic [1:0] depth;

  assign first_column = (cfg_stripe == 2'd0) ? 6'd0 : 6'(15 * cfg_stripe - 1);

  logic [5:0] window_end;
  logic [5:0] picture_end;

  assign window_end = 6'(15 * cfg_stripe + 15);
  assign picture_end = 6'(cfg_width[10:5] - 6'd1);

  logic [5:0] window_end_now;
  logic       wide_now;
  logic [5:0] store_first_now;
  logic [5:0] store_last_now;
  logic [4:0] slices_now;

  assign window_end_now = (window_end < picture_end) ? window_end : picture_end;
  assign wide_now = cfg_depth == 2'd3 && !cfg_wavelet;
  assign store_first_now = (wide_now && first_column != 6'd0) ? first_column - 6'd1 : first_column;
  assign store_last_now = (wide_now && window_end_now < picture_end) ? window_end_now + 6'd1 : window_end_now;
  assign slices_now = 5'(store_last_now - store_first_now + 6'd1);

  // a slice outside the stored columns is taken and dropped
  logic [5:0] first_kept;
  logic [5:0] last_kept;
  logic [5:0] last_inside;
  logic       keep;
  logic       outside;

  assign first_kept = in_pic ? store_first_now : store_first;
  assign last_kept = in_pic ? store_last_now : store_last;
  assign last_inside = in_pic ? window_end_now : window_last;
  assign keep = in_x >= first_kept && in_x <= last_kept;
  assign outside = in_x < first_column || in_x > last_inside;

  // slice being written
  logic        in_slice;
  logic        half;
  logic [31:0] upper;
  logic [RING_BITS-1:0] head;
  logic [RING_BITS-1:0] record;
  logic [6:0]  words;
  logic [6:0]  qindex;
  logic [11:0] ylen;
  logic [11:0] len;
  logic        row_last;
  logic        row_pending;
  logic        slice_outside;

  logic [RING_BITS:0]   used_diff;
  logic [RING_BITS-1:0] ring_used;

  assign used_diff = {1'b0, head} - {1'b0, ring_tail};
  assign ring_used = used_diff[RING_BITS] ? RING_BITS'(used_diff + (RING_BITS + 1)'(RING_WORDS)) : used_diff[RING_BITS-1:0];

  // room is a cycle old, so it allows for the six words that one beat can take
  logic room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (RING_BITS + 1)'(ring_used) + (RING_BITS + 1)'(RESERVE + 6) <= (RING_BITS + 1)'(RING_WORDS);
    end
  end

  // a word waits in a register for the store, and the header follows the last word
  logic        held;
  logic [RING_BITS-1:0] held_addr;
  logic [63:0] held_data;
  logic        header_pending;

  logic take;

  always_comb begin
    take = !header_pending && (!held || write_ready);
    if (!in_slice) begin
      take = take && (!keep || (room && row_space)) && (load_set_free || !in_pic);
    end
  end

  assign beat = in_valid && take;

  // words of this beat
  logic        push_payload;
  logic        word_ends;
  logic [63:0] payload_word;
  logic [63:0] header_word;
  logic [1:0]  depth_of_slice;
  logic [RING_BITS-1:0] beat_record;
  logic [6:0]  beat_words;
  logic [6:0]  beat_qindex;
  logic [11:0] beat_ylen;
  logic [11:0] beat_len;
  logic [1:0]  beat_depth;

  always_comb begin
    beat_record = record;
    beat_words = words;
    beat_qindex = qindex;
    beat_ylen = ylen;
    beat_len = len;
    beat_depth = depth;
    if (in_first) begin
      beat_record = head;
      beat_words = '0;
      beat_qindex = in_qindex;
      beat_ylen = in_ylen;
      beat_len = in_len;
      if (in_pic) begin
        beat_depth = cfg_depth;
      end
    end
  end

  always_comb begin
    logic [31:0] high;
    logic [31:0] low;
    high = (half && !in_first) ? upper : in_data;
    low = (half && !in_first) ? in_data : 32'hffff_ffff;
    payload_word = {high, low};
    word_ends = ((half && !in_first) || in_last) && beat_words < 7'(MAX_PAYLOAD);
    push_payload = beat && word_ends && keep;
  end

  // the next payload word goes to head, which a slice's first beat moves past the record words
  logic [RING_BITS-1:0] word_addr;
  logic [RING_BITS-1:0] beat_head;

  assign word_addr = in_first ? ring_add(head, 7'd5) : head;
  assign beat_head = ring_add(head, (in_first ? 7'd5 : 7'd0) + (word_ends ? 7'd1 : 7'd0));
  assign header_word = {15'd0, slice_outside, depth_of_slice, words, qindex, 4'd0, ylen, 4'd0, len};


  assign header_done = header_pending && !held && write_ready;
  assign ring_head = head;

  // store port
  always_comb begin
    write_valid = held || header_pending;
    if (held) begin
      write_addr = held_addr;
      write_data = held_data;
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
      row_end <= '0;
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
    end else begin
      if (beat && keep) begin
        head <= beat_head;
      end

      if (push_payload) begin
        held <= 1'b1;
      end else if (write_ready) begin
        held <= 1'b0;
      end
      if (beat && in_last && keep) begin
        header_pending <= 1'b1;
      end else if (header_done) begin
        header_pending <= 1'b0;
      end

      if (beat) begin
        in_slice <= !in_last;
        half <= in_first ? !in_last : !half;
      end

      row_push <= beat && in_first && keep && (in_x == first_kept || in_pic);
      pic_start <= beat && in_first && in_pic;

      // a row is complete when the header of its last slice is written, and a slice of one beat
      // names its column in the same beat that ends it
      if (beat && in_last && keep) begin
        row_pending <= in_first ? in_x == last_kept : row_last;
        row_end <= beat_head;
      end

      row_complete <= header_done && row_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_addr <= '0;
      held_data <= '0;
    end else begin
      if (push_payload) begin
        held_addr <= word_addr;
        held_data <= payload_word;
      end
    end
  end

  // the ring never holds more than it has room for
  assert property (@(posedge clk) disable iff (!rst_n || abort)
                   beat && keep |-> 16'(ring_used) + (in_first ? 16'd5 : 16'd0) + (word_ends ? 16'd1 : 16'd0) < 16'(RING_WORDS))
    else $error("compressed store overflow");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      qindex <= '0;
      ylen <= '0;
      len <= '0;
      row_last <= 1'b0;
      row_start <= '0;
      row_y <= '0;
      row_slices <= '0;
      depth_of_slice <= '0;
      slice_outside <= 1'b0;
      window_last <= '0;
      store_first <= '0;
      store_last <= '0;
      slices <= '0;
      depth <= '0;
      upper <= '0;
      words <= '0;
    end else begin
      if (beat && in_first) begin
        record <= beat_record;
        qindex <= beat_qindex;
        ylen <= beat_ylen;
        len <= beat_len;
        row_last <= in_x == last_kept;
        slice_outside <= outside;
        row_start <= head;
        row_y <= in_y;
        row_slices <= in_pic ? slices_now : slices;
      end
      if (beat && in_first) begin
        depth_of_slice <= beat_depth;
      end
      if (beat && in_first && in_pic) begin
        window_last <= window_end_now;
        store_first <= store_first_now;
        store_last <= store_last_now;
        slices <= slices_now;
        depth <= cfg_depth;
      end
      if (beat) begin
        if (!half || in_first) begin
          upper <= in_data;
        end
        if (push_payload) begin
          words <= beat_words + 7'd1;
        end else if (in_first) begin
          words <= '0;
        end
      end
    end
  end

endmodule
