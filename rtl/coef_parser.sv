module coef_parser #(
  parameter int RING_WORDS = 4980,
  parameter int RING_BITS = $clog2(RING_WORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_index,
  input  logic        job_part,
  input  logic [RING_BITS-1:0] job_record,
  input  logic [4:0]  job_slices,
  input  logic [1:0]  job_level,
  input  logic [20:0] job_qmatrix,
  input  logic [10:0] job_buffer,
  input  logic [6:0]  job_row_words,
  output logic        job_done,
  output logic [RING_BITS-1:0] job_next,
  output logic        mem_valid,
  output logic        mem_write,
  output logic [RING_BITS-1:0] mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_ready,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,
  output logic        code_valid,
  output logic [15:0] code_magnitude,
  output logic        code_big,
  output logic        code_negative,
  output logic [6:0]  code_quant,
  output logic [12:0] code_tag
);

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    CURSOR_LOW,
    CURSOR_HIGH,
    RECORD_WAIT,
    SEGMENT,
    RUN,
    WRITE_LOW,
    WRITE_HIGH,
    NEXT,
    DONE
  } state_t;

  state_t state;

  // job
  logic        index_mode;
  logic        part;
  logic [RING_BITS-1:0] record;
  logic [4:0]  slices_left;
  logic [1:0]  level;
  logic [20:0] qmatrix;
  logic [10:0] slice_base;
  logic [6:0]  row_words;
  logic [RING_BITS-1:0] payload_base;

  // record header and the part's band cursors
  logic [11:0] part_end;
  logic [6:0]  qindex;
  logic [6:0]  payload_words;
  logic [1:0]  depth;
  logic        outside;
  logic [11:0] cursor [10];
  logic [1:0]  returns_left;
  logic [3:0]  band;
  logic [1:0]  orient;

  // a decode counts its orientations in the band counter of the index pass
  assign orient = band[1:0];

  // cursor words: slots 0 to 4 in the low word, 5 to 9 in the high word
  logic need_low;
  logic need_high;

  assign need_low = index_mode || level != 2'd3;
  assign need_high = index_mode || level[1];

  // segment
  logic [5:0]  code_count;
  logic [10:0] write_addr;
  logic [6:0]  quant;

  // word queue, which is the decode window
  logic [63:0] queue [2];
  logic [1:0]  queue_count;
  logic [5:0]  head_index;
  logic [5:0]  fetch_index;
  logic [5:0]  offset;
  logic        long_code;

  // geometry of the job's level and of each band
  logic [1:0]  scale;
  logic [2:0]  slice_words;
  logic [3:0]  last_band;
  logic [1:0]  band_scale;
  logic [5:0]  code_last;

  assign scale = (level == 2'd0) ? depth : 2'(depth - level + 2'd1);
  assign slice_words = 3'd4 >> (scale - 2'd1);
  assign last_band = 4'(3 * depth);

  // a band row has 16, 8 or 4 codes, a whole band 64, 16 or 4
  always_comb begin
    if (band == 4'd0) begin
      band_scale = depth;
    end else begin
      band_scale = 2'(depth - 2'((band - 4'd1) / 4'd3));
    end
    code_last = index_mode ? 6'd63 >> (2 * (band_scale - 2'd1)) : 6'd15 >> (scale - 2'd1);
  end

  function automatic logic [RING_BITS-1:0] ring_add(input logic [RING_BITS-1:0] base, input logic [6:0] step);
    logic [RING_BITS:0] sum;
    sum = {1'b0, base} + (RING_BITS + 1)'(step);
    if (sum >= (RING_BITS + 1)'(RING_WORDS)) begin
      sum = sum - (RING_BITS + 1)'(RING_WORDS);
    end
    return sum[RING_BITS-1:0];
  endfunction

  logic [RING_BITS-1:0] cursor_low_addr;
  logic [RING_BITS-1:0] cursor_high_addr;

  assign cursor_low_addr = ring_add(record, {5'd0, part, 1'b1});
  assign cursor_high_addr = ring_add(record, {5'd0, part, 1'b0} + 7'd2);

  // the payload start and the next record share an adder; the cursor addresses keep their own,
  // which keeps the state out of the request path into the store
  logic [RING_BITS-1:0] record_sum;

  assign record_sum = ring_add(record, (state == NEXT) ? 7'd5 + payload_words : 7'd5);

  // the band being set up jumps to its cursor, except inside the index pass
  logic        jump;
  logic [11:0] jump_position;
  logic [3:0]  slot;

  assign slot = (level == 2'd0) ? 4'd0 : 4'(3 * level - 2) + 4'(orient);
  assign jump = (state == SEGMENT) && !(index_mode && band != 4'd0);
  assign jump_position = cursor[index_mode ? 4'd0 : slot];

  // reads in flight, oldest first, with what each return is for and where its word lies against the part end
  localparam logic [1:0] DROP = 2'd0;
  localparam logic [1:0] LIVE = 2'd1;
  localparam logic [1:0] AHEAD = 2'd2;
  localparam logic [1:0] RECORD_WORD = 2'd3;

  // the store returns every read three cycles after its grant, so three tags cover all reads in flight
  localparam int TAGS = 3;

  logic [1:0] tag_kind [TAGS];
  logic       tag_at_end [TAGS];
  logic       tag_past_end [TAGS];
  logic [1:0] tag_count;

  // first word of the next band of the slice, read while the current band runs
  logic [63:0] ahead;
  logic        ahead_count;
  logic        ahead_issued;

  // bounded read: bits at or past the part end read as ones
  logic [63:0] masked_word;

  assign masked_word = mem_rdata | ({64{tag_at_end[0] || tag_past_end[0]}} >> (tag_past_end[0] ? 6'd0 : part_end[5:0]));

  // code boundary: first one at an even position of the window, which holds every code below
  // 16 pairs whole; a longer code saturates, and its bits pass 32 a cycle until its end is found
  logic [95:0]  pair;
  logic [31:0]  window;
  logic         second_word;
  logic         decode;
  logic         found;
  logic [3:0]   pairs;
  logic [6:0]   length;
  logic [6:0]   offset_sum;
  logic         advance;
  logic [11:0]  position;

  // the pointer stays in the first word: a code that ends in the second moves the queue on with it;
  // without the second word a code decodes when its end and sign lie in the first, so the
  // second reads as zeros and a last bit of the first that would end a code is hidden
  assign pair = {queue[0][63:1], queue[0][0] & (second_word || !offset[0]), queue[1][63:32] & {32{second_word}}} << offset;
  assign window = pair[95:64];
  assign second_word = queue_count >= 2'd2;
  assign decode = (state == RUN) && (second_word || (queue_count == 2'd1 && found));

  // first one among the even bits, as a tree of pairs so that its depth grows with the log
  logic [15:0] terminal;
  logic [7:0]  found_2;
  logic [7:0]  first_2;
  logic [3:0]  found_4;
  logic [1:0]  first_4 [4];
  logic [1:0]  found_8;
  logic [2:0]  first_8 [2];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      terminal[n] = window[31 - 2 * n];
    end
    for (int n = 0; n < 8; n++) begin
      found_2[n] = terminal[2 * n] | terminal[2 * n + 1];
      first_2[n] = !terminal[2 * n];
    end
    for (int n = 0; n < 4; n++) begin
      found_4[n] = found_2[2 * n] | found_2[2 * n + 1];
      first_4[n] = found_2[2 * n] ? {1'b0, first_2[2 * n]} : {1'b1, first_2[2 * n + 1]};
    end
    for (int n = 0; n < 2; n++) begin
      found_8[n] = found_4[2 * n] | found_4[2 * n + 1];
      first_8[n] = found_4[2 * n] ? {1'b0, first_4[2 * n]} : {1'b1, first_4[2 * n + 1]};
    end
    found = found_8[0] | found_8[1];
    pairs = found_8[0] ? {1'b0, first_8[0]} : {1'b1, first_8[1]};
  end

  always_comb begin
    if (!found) begin
      length = 7'd32;
    end else if (pairs == 4'd0 && !long_code) begin
      length = 7'd1;
    end else begin
      length = {2'b0, pairs, 1'b0} + 7'd2;
    end
  end

  assign offset_sum = {1'b0, offset} + length;
  assign advance = decode && offset_sum[6];
  assign position = {head_index, offset};

  logic segment_done;
  logic last_segment;

  assign segment_done = decode && found && code_count == {code_last[5:1], 1'b0};
  assign last_segment = index_mode ? band + 4'd1 == last_band : (level == 2'd0 || orient == 2'd2);

  // the pointer holds a band's end one cycle after its last code, which keeps the adder off the loop,
  // and in the index pass that end is where the next band starts
  logic       end_pending;
  logic [3:0] end_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= segment_done && !abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_slot <= '0;
    end else begin
      end_slot <= index_mode ? band + 4'd1 : slot;
    end
  end

  logic record_return;
  logic accept;
  logic ahead_return;

  assign record_return = mem_rvalid && tag_kind[0] == RECORD_WORD;
  assign accept = mem_rvalid && tag_kind[0] == LIVE;
  assign ahead_return = mem_rvalid && tag_kind[0] == AHEAD;

  // words on their way to the queue
  logic [1:0] live;

  // the queue holds two words, counting those on their way
  logic [5:0]  fetch_word;
  logic        fetch_request;
  logic        fetch_grant;
  logic        ahead_request;
  logic        ahead_grant;
  logic [5:0]  ahead_word;
  logic        more_bands;
  logic [5:0]  grant_word;

  assign more_bands = !index_mode && level != 2'd0 && orient != 2'd2;
  assign ahead_word = cursor[(slot == 4'd9) ? 4'd9 : slot + 4'd1][11:6];
  assign fetch_word = jump ? jump_position[11:6] : fetch_index;
  assign fetch_request = (jump && !ahead_issued) || (state == RUN && 3'(queue_count) + 3'(live) < 3'd2);
  assign ahead_request = !fetch_request && state == RUN && more_bands && !ahead_issued;

  // the store takes the write data only with a granted write, and the end of a job's last band,
  // in slot 0, 3, 6 or 9, goes into the word directly while it has not reached its cursor
  logic high_word;

  assign high_word = state == WRITE_HIGH;

  always_comb begin
    mem_wdata = '0;
    for (int index = 0; index < 5; index++) begin
      mem_wdata[12 * index +: 12] = high_word ? cursor[index + 5] : cursor[index];
      if (index % 3 == 0 && end_pending && !high_word && end_slot == 4'(index)) begin
        mem_wdata[12 * index +: 12] = position;
      end
      if ((index + 5) % 3 == 0 && end_pending && high_word && end_slot == 4'(index + 5)) begin
        mem_wdata[12 * index +: 12] = position;
      end
    end
  end

  always_comb begin
    mem_valid = 1'b0;
    mem_write = 1'b0;
    mem_addr = ring_add(payload_base, {1'b0, grant_word});
    case (state)
      HEADER: begin
        mem_valid = 1'b1;
        mem_addr = record;
      end
      CURSOR_LOW: begin
        mem_valid = 1'b1;
        mem_addr = cursor_low_addr;
      end
      CURSOR_HIGH: begin
        mem_valid = 1'b1;
        mem_addr = cursor_high_addr;
      end
      WRITE_LOW: begin
        mem_valid = 1'b1;
        mem_write = 1'b1;
        mem_addr = cursor_low_addr;
      end
      WRITE_HIGH: begin
        mem_valid = 1'b1;
        mem_write = 1'b1;
        mem_addr = cursor_high_addr;
      end
      default: begin
        mem_valid = fetch_request || ahead_request;
      end
    endcase
  end

  assign grant_word = fetch_request ? fetch_word : ahead_word;
  assign fetch_grant = fetch_request && mem_ready;
  assign ahead_grant = ahead_request && mem_ready;

  logic record_grant;

  assign record_grant = mem_valid && mem_ready && (state == HEADER || state == CURSOR_LOW || state == CURSOR_HIGH);
  assign job_ready = state == IDLE;

  // sequencer
  logic [6:0] quant_next;

  always_comb begin
    logic [6:0] entry;
    case (orient)
      2'd0: entry = qmatrix[6:0];
      2'd1: entry = qmatrix[13:7];
      default: entry = qmatrix[20:14];
    endcase
    quant_next = (qindex > entry) ? qindex - entry : 7'd0;
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job_done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      job_done <= 1'b0;
    end else begin
      job_done <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (record_grant) begin
            state <= index_mode ? RECORD_WAIT : need_low ? CURSOR_LOW : CURSOR_HIGH;
          end
        end
        CURSOR_LOW: begin
          if (record_grant) begin
            state <= need_high ? CURSOR_HIGH : RECORD_WAIT;
          end
        end
        CURSOR_HIGH: begin
          if (record_grant) begin
            state <= RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          if (returns_left == 2'd0 || (record_return && returns_left == 2'd1)) begin
            state <= skip_now ? NEXT : SEGMENT;
          end
        end
        SEGMENT: begin
          state <= RUN;
        end
        RUN: begin
          if (segment_done) begin
            if (!last_segment) begin
              state <= SEGMENT;
            end else begin
              state <= need_low ? WRITE_LOW : WRITE_HIGH;
            end
          end
        end
        WRITE_LOW: begin
          if (mem_ready) begin
            state <= need_high ? WRITE_HIGH : NEXT;
          end
        end
        WRITE_HIGH: begin
          if (mem_ready) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          state <= (slices_left == 5'd1) ? DONE : HEADER;
        end
        default: begin
          job_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  logic [1:0] returns_total;

  assign returns_total = index_mode ? 2'd1 : 2'd1 + 2'(need_low) + 2'(need_high);

  // a slice beyond the window only serves levels 0 and 1 of chroma, so every other job passes over it
  logic skip;
  logic skip_now;
  logic outside_now;

  assign skip = index_mode ? !part : !(part && level <= 2'd1);
  assign outside_now = (record_return && returns_left == returns_total) ? mem_rdata[48] : outside;
  assign skip_now = outside_now && skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_mode <= 1'b0;
      part <= 1'b0;
      record <= '0;
      slices_left <= '0;
      level <= '0;
      qmatrix <= '0;
      slice_base <= '0;
      row_words <= '0;
      returns_left <= '0;
      payload_base <= '0;
      part_end <= '0;
      qindex <= '0;
      payload_words <= '0;
      depth <= '0;
      outside <= 1'b0;
      for (int index = 0; index < 10; index++) begin
        cursor[index] <= '0;
      end
      band <= '0;
      quant <= '0;
      write_addr <= '0;
      code_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          index_mode <= job_index;
          part <= job_part;
          record <= job_record;
          slices_left <= job_slices;
          level <= job_level;
          qmatrix <= job_qmatrix;
          slice_base <= job_buffer;
          row_words <= job_row_words;
          returns_left <= job_index ? 2'd1 : 2'd1 + 2'(job_level != 2'd3) + 2'(job_level[1]);
        end
        HEADER, CURSOR_LOW, CURSOR_HIGH, RECORD_WAIT: begin
          if (state == HEADER) begin
            payload_base <= record_sum;
          end
          if (record_return) begin
            returns_left <= returns_left - 2'd1;
            // slot 0 takes the part start for the index pass, and a decode's cursor word replaces it
            if (returns_left == returns_total) begin
              cursor[0] <= part ? mem_rdata[27:16] : 12'd0;
              part_end <= part ? mem_rdata[11:0] : mem_rdata[27:16];
              qindex <= mem_rdata[38:32];
              payload_words <= mem_rdata[45:39];
              depth <= mem_rdata[47:46];
              outside <= mem_rdata[48];
            end else if (need_low && returns_left == returns_total - 2'd1) begin
              for (int index = 0; index < 5; index++) begin
                cursor[index] <= mem_rdata[12 * index +: 12];
              end
            end else begin
              for (int index = 0; index < 5; index++) begin
                cursor[index + 5] <= mem_rdata[12 * index +: 12];
              end
            end
          end
          band <= 4'd0;
        end
        SEGMENT: begin
          quant <= quant_next;
          write_addr <= slice_base + ((orient == 2'd0) ? 11'd0 : (orient == 2'd1) ? {4'd0, row_words} : {3'd0, row_words, 1'b0});
          // counts from minus one, so that a code's number is in the counter while its value is staged
          code_count <= '1;
        end
        RUN: begin
          if (decode && found) begin
            code_count <= code_count + 6'd1;
          end
          if (segment_done) begin
            band <= band + 4'd1;
          end
        end
        NEXT: begin
          record <= record_sum;
          slices_left <= slices_left - 5'd1;
          slice_base <= slice_base + ((outside && skip) ? 11'd0 : {8'd0, slice_words});
          returns_left <= returns_total;
        end
        default: begin
        end
      endcase
      if (end_pending) begin
        cursor[end_slot] <= position;
      end
    end
  end

  assign job_next = record;

  logic [63:0] hold_in [2];
  logic [63:0] shift_in [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      hold_in[index] = (accept && queue_count == 2'(index)) ? masked_word : queue[index];
      shift_in[index] = (accept && queue_count == 2'(index + 1)) ? masked_word : (index < 1) ? queue[index + 1] : queue[1];
    end
  end

  // read tags, word queue and decode pointer
  logic band_end;

  assign band_end = segment_done && (!index_mode || last_segment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
      live <= '0;
      queue_count <= '0;
      ahead_count <= '0;
      ahead_issued <= '0;
      long_code <= 1'b0;
      for (int index = 0; index < TAGS; index++) begin
        tag_kind[index] <= DROP;
        tag_at_end[index] <= 1'b0;
        tag_past_end[index] <= 1'b0;
      end
    end else if (abort) begin
      tag_count <= '0;
      live <= '0;
      queue_count <= '0;
      ahead_count <= '0;
      ahead_issued <= '0;
      long_code <= 1'b0;
    end else begin
      logic [1:0] tags;
      logic [1:0] count;
      tags = tag_count;
      count = queue_count;

      if (mem_rvalid) begin
        for (int index = 0; index < TAGS - 1; index++) begin
          tag_kind[index] <= tag_kind[index + 1];
          tag_at_end[index] <= tag_at_end[index + 1];
          tag_past_end[index] <= tag_past_end[index + 1];
        end
        tags = tags - 2'd1;
      end

      // words still on their way when a band ends are dropped, unless the index pass runs on
      if (band_end) begin
        for (int index = 0; index < TAGS - 1; index++) begin
          if (tag_kind[mem_rvalid ? index + 1 : index] == LIVE) begin
            tag_kind[index] <= DROP;
          end
        end
        if (!mem_rvalid && tag_kind[TAGS - 1] == LIVE) begin
          tag_kind[TAGS - 1] <= DROP;
        end
      end

      if (decode) begin
        long_code <= !found;
      end
      if (advance) begin
        count = count - 2'd1;
      end
      if (accept) begin
        count = count + 2'd1;
      end

      if (ahead_grant) begin
        ahead_issued <= 1'b1;
      end
      if (ahead_return) begin
        ahead_count <= 1'b1;
      end

      // the next band starts on the word read ahead, which a read still out then joins
      if (jump) begin
        count = {1'b0, ahead_count | ahead_return};
        long_code <= 1'b0;
        ahead_count <= '0;
        ahead_issued <= '0;
        for (int index = 0; index < TAGS - 1; index++) begin
          if (tag_kind[mem_rvalid ? index + 1 : index] == AHEAD) begin
            tag_kind[index] <= LIVE;
          end
        end
        if (!mem_rvalid && tag_kind[TAGS - 1] == AHEAD) begin
          tag_kind[TAGS - 1] <= LIVE;
        end
      end

      // the new tag comes last, so that the changes above, which may read a stale entry in its
      // place, cannot turn a read ahead into a dropped one
      if (record_grant || fetch_grant || ahead_grant) begin
        tag_kind[tags] <= record_grant ? RECORD_WORD : !fetch_grant ? AHEAD : band_end ? DROP : LIVE;
        tag_at_end[tags] <= grant_word == part_end[11:6];
        tag_past_end[tags] <= grant_word > part_end[11:6];
        tags = tags + 2'd1;
      end
      tag_count <= tags;

      assert (mem_rvalid || tag_count != 2'(TAGS) || !(record_grant || fetch_grant || ahead_grant))
        else $error("read tags overflow");

      queue_count <= count;

      if (jump) begin
        live <= {1'b0, ahead_issued && !ahead_count && !ahead_return} + {1'b0, fetch_grant};
      end else if (band_end) begin
        live <= '0;
      end else begin
        live <= live + {1'b0, fetch_grant} - {1'b0, accept};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      head_index <= '0;
      offset <= '0;
      for (int index = 0; index < 2; index++) begin
        queue[index] <= '0;
      end
      ahead <= '0;
    end else begin
      if (fetch_grant) begin
        fetch_index <= fetch_word + 6'd1;
      end else if (jump) begin
        fetch_index <= jump_position[11:6] + 6'(ahead_issued);
      end
      if (ahead_return) begin
        ahead <= masked_word;
      end
      if (jump) begin
        head_index <= jump_position[11:6];
        offset <= jump_position[5:0];
        queue[0] <= ahead_count ? ahead : masked_word;
      end else begin
        if (decode) begin
          offset <= offset_sum[5:0];
        end
        if (advance) begin
          head_index <= head_index + 6'd1;
        end
        queue[0] <= advance ? shift_in[0] : hold_in[0];
        queue[1] <= advance ? shift_in[1] : hold_in[1];
      end
    end
  end

  // value of the code in the next stage, off the pointer loop
  logic        stage_valid;
  logic [15:1] stage_bits;
  logic        stage_sign;
  logic [3:0]  stage_pairs;
  logic        stage_big;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (abort) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= decode && found && !index_mode;
    end
  end

  logic [15:1] data_bits;

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      data_bits[15 - index] = window[30 - 2 * index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bits <= '0;
      stage_sign <= 1'b0;
      stage_pairs <= '0;
      stage_big <= 1'b0;
    end else begin
      stage_bits <= data_bits;
      stage_sign <= window[5'd30 - {pairs, 1'b0}];
      stage_pairs <= pairs;
      stage_big <= long_code;
    end
  end

  // the code leaves from the stage, while quant, write_addr and the counter still belong to its band row
  logic [15:0] value_plus_one;

  assign value_plus_one = {1'b1, stage_bits} >> (4'd15 - stage_pairs);

  assign code_valid = stage_valid;
  assign code_magnitude = stage_big ? 16'hffff : value_plus_one - 16'd1;
  assign code_big = stage_big;
  assign code_negative = (stage_big || stage_pairs != 4'd0) && stage_sign;
  assign code_quant = quant;
  assign code_tag = {write_addr + {9'd0, code_count[3:2]}, code_count[1:0]};

endmodule
