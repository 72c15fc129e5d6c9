module coef_parser #(
  parameter int RING_WORDS = 2324
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic        job_index,
  input  logic        job_part,
  input  logic [11:0] job_record,
  input  logic [4:0]  job_slices,
  input  logic [1:0]  job_level,
  input  logic [20:0] job_qmatrix,
  input  logic [11:0] job_buffer,
  input  logic [6:0]  job_row_words,
  output logic        job_done,
  output logic [11:0] job_next,
  output logic        mem_valid,
  output logic        mem_write,
  output logic [11:0] mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_ready,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,
  output logic        code_valid,
  output logic [15:0] code_magnitude,
  output logic        code_big,
  output logic        code_negative,
  output logic [6:0]  code_quant,
  output logic [13:0] code_tag,
  input  logic        code_hold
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
  logic [11:0] record;
  logic [4:0]  slices_left;
  logic [1:0]  level;
  logic [20:0] qmatrix;
  logic [11:0] buffer;
  logic [6:0]  row_words;
  logic [11:0] slice_offset;

  // record header
  logic [11:0] part_start;
  logic [11:0] part_end;
  logic [6:0]  qindex;
  logic [6:0]  payload_words;
  logic [1:0]  depth;
  logic [11:0] cursor [10];
  logic [1:0]  returns_left;
  logic [1:0]  orient;
  logic [3:0]  band;

  // segment
  logic        run_active;
  logic [8:0]  codes_left;
  logic [4:0]  code_count;
  logic [11:0] write_addr;
  logic [6:0]  quant;

  // word queue: slot 0 and 1 form the decode window
  logic [63:0] queue [3];
  logic [2:0]  queue_count;
  logic [5:0]  head_index;
  logic [5:0]  fetch_index;
  logic [5:0]  return_index;
  logic [1:0]  in_flight;
  logic [1:0]  discard;
  logic [5:0]  offset;
  logic        long_code;

  // geometry of the job's level and of each band
  logic [1:0]  scale;
  logic [4:0]  row_codes;
  logic [2:0]  slice_words;
  logic [3:0]  last_band;
  logic [8:0]  band_codes;
  logic [1:0]  band_scale;

  assign scale = (level == 2'd0) ? depth : 2'(depth - level + 2'd1);
  assign row_codes = 5'd16 >> (scale - 2'd1);
  assign slice_words = 3'd4 >> (scale - 2'd1);
  assign last_band = 4'(3 * depth);

  always_comb begin
    if (band == 4'd0) begin
      band_scale = depth;
    end else begin
      band_scale = 2'(depth - 2'((band - 4'd1) / 4'd3));
    end
    band_codes = 9'd64 >> (2 * (band_scale - 2'd1));
  end

  // payload word address in the ring
  logic [12:0] fetch_sum;
  logic [11:0] fetch_addr;

  assign fetch_sum = {1'b0, record} + 13'd5 + {7'd0, fetch_index};
  assign fetch_addr = (fetch_sum >= 13'(RING_WORDS)) ? 12'(fetch_sum - 13'(RING_WORDS)) : fetch_sum[11:0];

  logic [12:0] next_sum;
  logic [11:0] next_record;

  assign next_sum = {1'b0, record} + 13'd5 + {6'd0, payload_words};
  assign next_record = (next_sum >= 13'(RING_WORDS)) ? 12'(next_sum - 13'(RING_WORDS)) : next_sum[11:0];

  logic [11:0] cursor_addr;

  assign cursor_addr = (record + 12'd1 + {10'd0, part, 1'b0} >= 12'(RING_WORDS))
                     ? record + 12'd1 + {10'd0, part, 1'b0} - 12'(RING_WORDS)
                     : record + 12'd1 + {10'd0, part, 1'b0};

  logic [11:0] cursor_high_addr;

  assign cursor_high_addr = (cursor_addr + 12'd1 >= 12'(RING_WORDS)) ? cursor_addr + 12'd1 - 12'(RING_WORDS) : cursor_addr + 12'd1;

  // bounded read: bits at or past the part end read as ones
  logic [63:0] masked_word;

  always_comb begin
    if (return_index < part_end[11:6]) begin
      masked_word = mem_rdata;
    end else if (return_index == part_end[11:6]) begin
      masked_word = mem_rdata | ({64{1'b1}} >> part_end[5:0]);
    end else begin
      masked_word = {64{1'b1}};
    end
  end

  // code boundary: first one at an even position of the window
  logic [127:0] pair;
  logic [63:0]  window;
  logic         window_ready;
  logic         decode;
  logic         found;
  logic [4:0]   pairs;
  logic [6:0]   length;
  logic [6:0]   offset_sum;
  logic         advance;

  assign pair = {queue[0], queue[1]} << offset;
  assign window = pair[127:64];
  assign window_ready = queue_count >= 3'd2;
  assign decode = (state == RUN) && run_active && window_ready && !code_hold;

  always_comb begin
    found = 1'b0;
    pairs = 5'd0;
    for (int n = 31; n >= 0; n--) begin
      if (window[63 - 2 * n]) begin
        found = 1'b1;
        pairs = 5'(n);
      end
    end
  end

  always_comb begin
    if (!found) begin
      length = 7'd64;
    end else if (pairs == 5'd0 && !long_code) begin
      length = 7'd1;
    end else begin
      length = {1'b0, pairs, 1'b0} + 7'd2;
    end
  end

  assign offset_sum = {1'b0, offset} + length;
  assign advance = decode && offset_sum[6];

  logic [11:0] position;

  assign position = {head_index, offset};

  // fetch requests; the sequencer owns the port outside RUN
  logic fetch_request;
  logic fetch_grant;

  assign fetch_request = (state == RUN) && run_active && (3'(queue_count) + 3'(in_flight) < 3'd3);

  always_comb begin
    mem_valid = 1'b0;
    mem_write = 1'b0;
    mem_addr = fetch_addr;
    mem_wdata = '0;
    case (state)
      HEADER: begin
        mem_valid = 1'b1;
        mem_addr = record;
      end
      CURSOR_LOW: begin
        mem_valid = 1'b1;
        mem_addr = cursor_addr;
      end
      CURSOR_HIGH: begin
        mem_valid = 1'b1;
        mem_addr = cursor_high_addr;
      end
      WRITE_LOW: begin
        mem_valid = in_flight == 2'd0;
        mem_write = 1'b1;
        mem_addr = cursor_addr;
        mem_wdata = {4'd0, cursor[4], cursor[3], cursor[2], cursor[1], cursor[0]};
      end
      WRITE_HIGH: begin
        mem_valid = 1'b1;
        mem_write = 1'b1;
        mem_addr = cursor_high_addr;
        mem_wdata = {4'd0, cursor[9], cursor[8], cursor[7], cursor[6], cursor[5]};
      end
      default: begin
        mem_valid = fetch_request;
      end
    endcase
  end

  assign fetch_grant = fetch_request && mem_ready;

  logic payload_return;
  logic accept;

  assign payload_return = mem_rvalid && (state == RUN || state == SEGMENT || state == WRITE_LOW);
  assign accept = payload_return && discard == 2'd0 && (state == RUN || state == SEGMENT);
  assign job_ready = state == IDLE;

  // sequencer
  logic [6:0] quant_next;

  always_comb begin
    logic [6:0] entry;
    entry = qmatrix[7 * orient +: 7];
    quant_next = (qindex > entry) ? qindex - entry : 7'd0;
  end

  logic segment_done;

  assign segment_done = decode && found && codes_left == 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      job_done <= 1'b0;
      run_active <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      job_done <= 1'b0;
      run_active <= 1'b0;
    end else begin
      job_done <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (mem_ready) begin
            state <= index_mode ? RECORD_WAIT : CURSOR_LOW;
          end
        end
        CURSOR_LOW: begin
          if (mem_ready) begin
            state <= CURSOR_HIGH;
          end
        end
        CURSOR_HIGH: begin
          if (mem_ready) begin
            state <= RECORD_WAIT;
          end
        end
          RECORD_WAIT: begin
          if (returns_left == 2'd0 || (mem_rvalid && returns_left == 2'd1)) begin
            state <= SEGMENT;
          end
        end
        SEGMENT: begin
          if (in_flight == 2'd0 || (index_mode && band != 4'd0)) begin
            state <= RUN;
            run_active <= 1'b1;
          end
        end
        RUN: begin
          if (segment_done) begin
            run_active <= 1'b0;
            if (index_mode) begin
              state <= (band + 4'd1 == last_band) ? WRITE_LOW : SEGMENT;
            end else begin
              state <= (level == 2'd0 || orient == 2'd2) ? WRITE_LOW : SEGMENT;
            end
          end
        end
        WRITE_LOW: begin
          if (mem_valid && mem_ready) begin
            state <= WRITE_HIGH;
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

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        index_mode <= job_index;
        part <= job_part;
        record <= job_record;
        slices_left <= job_slices;
        level <= job_level;
        qmatrix <= job_qmatrix;
        buffer <= job_buffer;
        row_words <= job_row_words;
        slice_offset <= '0;
        returns_left <= job_index ? 2'd1 : 2'd3;
      end
      HEADER, CURSOR_LOW, CURSOR_HIGH, RECORD_WAIT: begin
        if (mem_rvalid) begin
          returns_left <= returns_left - 2'd1;
          if (returns_left == (index_mode ? 2'd1 : 2'd3)) begin
            part_start <= part ? mem_rdata[27:16] : 12'd0;
            part_end <= part ? mem_rdata[11:0] : mem_rdata[27:16];
            qindex <= mem_rdata[38:32];
            payload_words <= mem_rdata[45:39];
            depth <= mem_rdata[47:46];
          end else if (returns_left == 2'd2) begin
            for (int slot = 0; slot < 5; slot++) begin
              cursor[slot] <= mem_rdata[12 * slot +: 12];
            end
          end else begin
            for (int slot = 0; slot < 5; slot++) begin
              cursor[slot + 5] <= mem_rdata[12 * slot +: 12];
            end
          end
        end
        orient <= 2'd0;
        band <= 4'd0;
      end
      SEGMENT: begin
        if (index_mode) begin
          codes_left <= band_codes;
          quant <= 7'd0;
          if (band == 4'd0) begin
            cursor[0] <= part_start;
          end else begin
            cursor[band] <= position;
          end
        end else begin
          codes_left <= {4'd0, row_codes};
          quant <= quant_next;
          write_addr <= buffer + slice_offset + ((orient == 2'd0) ? 12'd0 : (orient == 2'd1) ? {5'd0, row_words} : {4'd0, row_words, 1'b0});
        end
        code_count <= '0;
      end
      RUN: begin
        if (decode && found) begin
          codes_left <= codes_left - 9'd1;
          code_count <= code_count + 5'd1;
        end
        if (segment_done) begin
          if (index_mode) begin
            band <= band + 4'd1;
            if (band + 4'd1 == last_band) begin
              cursor[last_band] <= {head_index, offset} + {5'd0, length};
            end
          end else begin
            orient <= orient + 2'd1;
            cursor[(level == 2'd0) ? 4'd0 : 4'(3 * level - 2) + 4'(orient)] <= {head_index, offset} + {5'd0, length};
          end
        end
      end
      NEXT: begin
        record <= next_record;
        slices_left <= slices_left - 5'd1;
        slice_offset <= slice_offset + {9'd0, slice_words};
        returns_left <= index_mode ? 2'd1 : 2'd3;
      end
      default: begin
      end
    endcase
  end

  assign job_next = record;

  // the band being set up starts where the queue was left, except after a jump
  logic        jump;
  logic [11:0] jump_position;

  assign jump = (state == SEGMENT) && (in_flight == 2'd0) && !(index_mode && band != 4'd0);
  assign jump_position = index_mode ? part_start : cursor[(level == 2'd0) ? 4'd0 : 4'(3 * level - 2) + 4'(orient)];

  // word queue and decode pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      in_flight <= '0;
      discard <= '0;
      long_code <= 1'b0;
    end else if (abort) begin
      queue_count <= '0;
      in_flight <= '0;
      discard <= '0;
      long_code <= 1'b0;
    end else begin
      logic [2:0] count;
      logic [1:0] flight;
      count = queue_count;
      flight = in_flight;

      if (fetch_grant) begin
        flight = flight + 2'd1;
      end

      if (payload_return) begin
        flight = flight - 2'd1;
        if (discard != 2'd0) begin
          discard <= discard - 2'd1;
        end
      end

      if (decode) begin
        long_code <= !found;
      end

      if (advance) begin
        count = count - 3'd1;
      end

      if (accept) begin
        count = count + 3'd1;
      end

      if (jump) begin
        count = '0;
        long_code <= 1'b0;
      end

      if (state == RUN && segment_done && !index_mode) begin
        discard <= flight;
      end

      queue_count <= count;
      in_flight <= flight;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] slot;

    if (jump) begin
      head_index <= jump_position[11:6];
      fetch_index <= jump_position[11:6];
      return_index <= jump_position[11:6];
      offset <= jump_position[5:0];
    end else begin
      if (fetch_grant) begin
        fetch_index <= fetch_index + 6'd1;
      end
      if (decode) begin
        offset <= offset_sum[5:0];
      end
      if (advance) begin
        head_index <= head_index + 6'd1;
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (accept) begin
        slot = 2'(queue_count - (advance ? 3'd1 : 3'd0));
        queue[slot] <= masked_word;
        return_index <= return_index + 6'd1;
      end
    end
  end

  // value of the code in the next stage, off the pointer loop
  logic        stage_valid;
  logic [15:0] stage_bits;
  logic        stage_sign;
  logic [4:0]  stage_pairs;
  logic        stage_big;
  logic [6:0]  stage_quant;
  logic [13:0] stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      code_valid <= 1'b0;
    end else if (abort) begin
      stage_valid <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      stage_valid <= decode && found && !index_mode;
      code_valid <= stage_valid;
    end
  end

  logic [15:0] data_bits;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      data_bits[15 - bit_index] = window[62 - 2 * bit_index];
    end
  end

  always_ff @(posedge clk) begin
    stage_bits <= data_bits;
    stage_sign <= window[6'd62 - {pairs, 1'b0}];
    stage_pairs <= pairs;
    stage_big <= long_code || pairs >= 5'd16;
    stage_quant <= quant;
    stage_tag <= {write_addr + {9'd0, code_count[4:2]}, code_count[1:0]};
  end

  logic [16:0] value_plus_one;

  assign value_plus_one = {1'b1, stage_bits} >> (5'd16 - stage_pairs);

  always_ff @(posedge clk) begin
    code_magnitude <= stage_big ? 16'hffff : value_plus_one[15:0] - 16'd1;
    code_big <= stage_big;
    code_negative <= (stage_big || stage_pairs != 5'd0) && stage_sign;
    code_quant <= stage_quant;
    code_tag <= stage_tag;
  end

endmodule
