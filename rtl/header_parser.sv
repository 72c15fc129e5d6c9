module header_parser (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  input  logic        stream_open,

  output logic        field_write,
  output logic [4:0]  field_id,
  output logic [23:0] field_value,
  input  logic        decision_valid,
  input  logic        decision_supported,
  output logic        picture_start,
  input  logic        start_ready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_picture,
  output logic [5:0]  beat_x,
  output logic [7:0]  beat_y,
  output logic [6:0]  beat_qindex,
  output logic [15:0] beat_ylen,
  output logic [15:0] beat_len,

  output logic        abort_request,
  output logic        error_event
);

  localparam logic [31:0] PREFIX = 32'h42424344;

  localparam logic [7:0] CODE_SEQUENCE = 8'h00;
  localparam logic [7:0] CODE_END = 8'h10;
  localparam logic [7:0] CODE_LD_PICTURE = 8'hc8;

  // field numbers, shared with config_regs
  localparam logic [4:0] FIELD_BASE_FORMAT = 5'd0;
  localparam logic [4:0] FIELD_WIDTH = 5'd1;
  localparam logic [4:0] FIELD_HEIGHT = 5'd2;
  localparam logic [4:0] FIELD_CHROMA_FORMAT = 5'd3;
  localparam logic [4:0] FIELD_SIGNAL_RANGE = 5'd4;
  localparam logic [4:0] FIELD_LUMA_EXCURSION = 5'd5;
  localparam logic [4:0] FIELD_CHROMA_EXCURSION = 5'd6;
  localparam logic [4:0] FIELD_CODING_MODE = 5'd7;
  localparam logic [4:0] FIELD_WAVELET = 5'd8;
  localparam logic [4:0] FIELD_DEPTH = 5'd9;
  localparam logic [4:0] FIELD_WAVELET_HO = 5'd10;
  localparam logic [4:0] FIELD_DEPTH_HO = 5'd11;
  localparam logic [4:0] FIELD_SLICES_X = 5'd12;
  localparam logic [4:0] FIELD_SLICES_Y = 5'd13;
  localparam logic [4:0] FIELD_NUMERATOR = 5'd14;
  localparam logic [4:0] FIELD_DENOMINATOR = 5'd15;
  localparam logic [4:0] FIELD_CUSTOM_MATRIX = 5'd16;
  localparam logic [4:0] FIELD_MATRIX_ENTRY = 5'd17;
  localparam logic [4:0] FIELD_DECIDE = 5'd18;
  localparam logic [4:0] FIELD_NONE = 5'd31;

  // header steps
  localparam logic [5:0] STEP_MAJOR = 6'd0;
  localparam logic [5:0] STEP_MINOR = 6'd1;
  localparam logic [5:0] STEP_PROFILE = 6'd2;
  localparam logic [5:0] STEP_LEVEL = 6'd3;
  localparam logic [5:0] STEP_BASE = 6'd4;
  localparam logic [5:0] STEP_SIZE_FLAG = 6'd5;
  localparam logic [5:0] STEP_WIDTH = 6'd6;
  localparam logic [5:0] STEP_HEIGHT = 6'd7;
  localparam logic [5:0] STEP_CHROMA_FLAG = 6'd8;
  localparam logic [5:0] STEP_CHROMA = 6'd9;
  localparam logic [5:0] STEP_SCAN_FLAG = 6'd10;
  localparam logic [5:0] STEP_SCAN = 6'd11;
  localparam logic [5:0] STEP_RATE_FLAG = 6'd12;
  localparam logic [5:0] STEP_RATE_INDEX = 6'd13;
  localparam logic [5:0] STEP_RATE_NUMER = 6'd14;
  localparam logic [5:0] STEP_RATE_DENOM = 6'd15;
  localparam logic [5:0] STEP_ASPECT_FLAG = 6'd16;
  localparam logic [5:0] STEP_ASPECT_INDEX = 6'd17;
  localparam logic [5:0] STEP_ASPECT_NUMER = 6'd18;
  localparam logic [5:0] STEP_ASPECT_DENOM = 6'd19;
  localparam logic [5:0] STEP_CLEAN_FLAG = 6'd20;
  localparam logic [5:0] STEP_CLEAN_WIDTH = 6'd21;
  localparam logic [5:0] STEP_CLEAN_HEIGHT = 6'd22;
  localparam logic [5:0] STEP_CLEAN_LEFT = 6'd23;
  localparam logic [5:0] STEP_CLEAN_TOP = 6'd24;
  localparam logic [5:0] STEP_RANGE_FLAG = 6'd25;
  localparam logic [5:0] STEP_RANGE_INDEX = 6'd26;
  localparam logic [5:0] STEP_LUMA_OFFSET = 6'd27;
  localparam logic [5:0] STEP_LUMA_EXCURSION = 6'd28;
  localparam logic [5:0] STEP_CHROMA_OFFSET = 6'd29;
  localparam logic [5:0] STEP_CHROMA_EXCURSION = 6'd30;
  localparam logic [5:0] STEP_COLOR_FLAG = 6'd31;
  localparam logic [5:0] STEP_COLOR_INDEX = 6'd32;
  localparam logic [5:0] STEP_PRIMARIES_FLAG = 6'd33;
  localparam logic [5:0] STEP_PRIMARIES = 6'd34;
  localparam logic [5:0] STEP_MATRIX_FLAG = 6'd35;
  localparam logic [5:0] STEP_MATRIX = 6'd36;
  localparam logic [5:0] STEP_TRANSFER_FLAG = 6'd37;
  localparam logic [5:0] STEP_TRANSFER = 6'd38;
  localparam logic [5:0] STEP_CODING_MODE = 6'd39;
  localparam logic [5:0] STEP_WAVELET = 6'd41;
  localparam logic [5:0] STEP_DEPTH = 6'd42;
  localparam logic [5:0] STEP_ASYM_INDEX_FLAG = 6'd43;
  localparam logic [5:0] STEP_WAVELET_HO = 6'd44;
  localparam logic [5:0] STEP_ASYM_FLAG = 6'd45;
  localparam logic [5:0] STEP_DEPTH_HO = 6'd46;
  localparam logic [5:0] STEP_SLICES_X = 6'd47;
  localparam logic [5:0] STEP_SLICES_Y = 6'd48;
  localparam logic [5:0] STEP_NUMERATOR = 6'd49;
  localparam logic [5:0] STEP_DENOMINATOR = 6'd50;
  localparam logic [5:0] STEP_CUSTOM_FLAG = 6'd51;
  localparam logic [5:0] STEP_MATRIX_ENTRY = 6'd52;
  localparam logic [5:0] STEP_SEQUENCE_DONE = 6'd62;
  localparam logic [5:0] STEP_PICTURE_DONE = 6'd63;

  typedef enum logic [3:0] {
    SEARCH,
    CODE,
    NEXT_OFFSET,
    PREVIOUS_OFFSET,
    FIELDS,
    PICTURE_NUMBER,
    ALIGN,
    DECIDE,
    START,
    SLICE_BYTES,
    SLICE_QINDEX,
    SLICE_LENGTH,
    SLICE_SETUP,
    SLICE_PAYLOAD,
    UNIT_DONE
  } state_t;

  state_t      state;
  state_t      state_next;

  // prefetch
  logic [1:0][31:0] prefetch_data;
  logic [1:0]       prefetch_last;
  logic [1:0]       prefetch_count;
  logic             push;
  logic             pop;

  // bit buffer, left aligned, zero below count
  logic [95:0] bits;
  logic [6:0]  count;
  logic        unit_ended;
  logic        padded;
  logic [2:0]  byte_phase;
  logic [2:0]  align_bits;
  logic [5:0]  take;
  logic [23:0] unit_words;
  logic [23:0] words_in;
  logic [23:0] offset_words;
  logic [23:0] words_plus;
  logic        offset_four;
  logic        offset_end;
  logic        pad_request;
  logic [6:0]  need;
  logic        room;
  logic        insert_word;
  logic        insert_ones;
  logic [95:0] wide;
  logic [31:0] new_word;

  // header reading
  logic [5:0]  step;
  logic [5:0]  step_next;
  logic        read_uint;
  logic        field_done;
  logic [23:0] value;
  logic [24:0] golomb;
  logic        golomb_data;
  logic [4:0]  write_id;
  logic        write_now;
  logic [7:0]  parse_code;
  logic        sequence_valid;
  logic        extended;
  logic [1:0]  depth;
  logic        depth_large;
  logic        asymmetric;
  logic [3:0]  matrix_left;
  logic        decide_sent;
  logic        dealing;
  logic        error_now;
  logic        abandon;

  // slice state
  logic [5:0]  slices_x_last;
  logic [7:0]  slices_y_last;
  logic [23:0] numerator;
  logic [23:0] denominator;
  logic [5:0]  slice_x;
  logic [7:0]  slice_y;
  logic        first_slice;
  logic        first_beat;
  logic [23:0] remainder;
  logic [24:0] dividend;
  logic [33:0] divisor;
  logic [25:0] trial;
  logic        trial_fails;
  logic [9:0]  quotient;
  logic [3:0]  divide_step;
  logic        dividing;
  logic [9:0]  slice_bytes;
  logic [3:0]  length_bits;
  logic [3:0]  length_left;
  logic [15:0] length_field;
  logic [15:0] payload_bits;
  logic [15:0] setup_bits;
  logic [15:0] remaining;
  logic [5:0]  beat_bits;
  logic        beat_now;
  logic        slice_done;
  logic        last_slice;

  // prefetch of two words keeps one word a cycle with a registered ready
  assign word_ready = stream_open && (prefetch_count != 2'd2);
  assign push = word_valid && word_ready;
  assign pop = insert_word;
  assign new_word = insert_ones ? 32'hffffffff : prefetch_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= 2'd0;
    end else if (!stream_open) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      prefetch_data[0] <= prefetch_data[1];
      prefetch_last[0] <= prefetch_last[1];
    end
    if (push) begin
      if (prefetch_count == 2'd0 || (prefetch_count == 2'd1 && pop)) begin
        prefetch_data[0] <= word_data;
        prefetch_last[0] <= word_last;
      end else begin
        prefetch_data[1] <= word_data;
        prefetch_last[1] <= word_last;
      end
    end
  end

  // buffer refill
  // A word goes in whenever 64 bits or fewer are held, decided from registers
  // alone, so the refill never waits for this cycle's take. 96 bits then keep
  // at least 32 ahead of the payload.
  assign room = (count <= 7'd64);
  assign insert_word = (prefetch_count != 2'd0) && !unit_ended && room && !pad_request;
  assign insert_ones = room && pad_request;
  assign wide = (bits | ((insert_word || insert_ones) ? ({new_word, 64'd0} >> count) : 96'd0)) << take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= 96'd0;
      count <= 7'd0;
      unit_ended <= 1'b0;
      padded <= 1'b0;
      byte_phase <= 3'd0;
    end else if (!stream_open) begin
      bits <= 96'd0;
      count <= 7'd0;
      unit_ended <= 1'b0;
      padded <= 1'b0;
      byte_phase <= 3'd0;
    end else begin
      bits <= wide;
      count <= count - 7'(take) + ((insert_word || insert_ones) ? 7'd32 : 7'd0);
      if (insert_word) begin
        unit_ended <= prefetch_last[0] || offset_end;
      end else if (state == SEARCH && count == 7'd0) begin
        unit_ended <= 1'b0;
      end else if (offset_end) begin
        unit_ended <= 1'b1;
      end
      if (state == SEARCH) begin
        padded <= 1'b0;
      end else if (insert_ones) begin
        padded <= 1'b1;
      end
      byte_phase <= (state == SEARCH) ? 3'd0 : byte_phase + take[2:0];
    end
  end

  assign align_bits = 3'd0 - byte_phase;

  // exp-Golomb value
  assign value = golomb[24] ? 24'hffffff : golomb[23:0] - 24'd1;

  always_comb begin
    case (step)
      STEP_SIZE_FLAG, STEP_CHROMA_FLAG, STEP_SCAN_FLAG, STEP_RATE_FLAG, STEP_ASPECT_FLAG,
      STEP_CLEAN_FLAG, STEP_RANGE_FLAG, STEP_COLOR_FLAG, STEP_PRIMARIES_FLAG, STEP_MATRIX_FLAG,
      STEP_TRANSFER_FLAG, STEP_ASYM_INDEX_FLAG, STEP_ASYM_FLAG, STEP_CUSTOM_FLAG: read_uint = 1'b0;
      default: read_uint = 1'b1;
    endcase
  end

  // header step table
  always_comb begin
    step_next = step + 6'd1;
    write_id = FIELD_NONE;
    case (step)
      STEP_BASE: write_id = FIELD_BASE_FORMAT;
      STEP_SIZE_FLAG: if (!bits[95]) step_next = STEP_CHROMA_FLAG;
      STEP_WIDTH: write_id = FIELD_WIDTH;
      STEP_HEIGHT: write_id = FIELD_HEIGHT;
      STEP_CHROMA_FLAG: if (!bits[95]) step_next = STEP_SCAN_FLAG;
      STEP_CHROMA: write_id = FIELD_CHROMA_FORMAT;
      STEP_SCAN_FLAG: if (!bits[95]) step_next = STEP_RATE_FLAG;
      STEP_RATE_FLAG: if (!bits[95]) step_next = STEP_ASPECT_FLAG;
      STEP_RATE_INDEX: if (golomb != 25'd1) step_next = STEP_ASPECT_FLAG;
      STEP_ASPECT_FLAG: if (!bits[95]) step_next = STEP_CLEAN_FLAG;
      STEP_ASPECT_INDEX: if (golomb != 25'd1) step_next = STEP_CLEAN_FLAG;
      STEP_CLEAN_FLAG: if (!bits[95]) step_next = STEP_RANGE_FLAG;
      STEP_RANGE_FLAG: if (!bits[95]) step_next = STEP_COLOR_FLAG;
      STEP_RANGE_INDEX: begin
        write_id = FIELD_SIGNAL_RANGE;
        if (golomb != 25'd1) step_next = STEP_COLOR_FLAG;
      end
      STEP_LUMA_EXCURSION: write_id = FIELD_LUMA_EXCURSION;
      STEP_CHROMA_EXCURSION: write_id = FIELD_CHROMA_EXCURSION;
      STEP_COLOR_FLAG: if (!bits[95]) step_next = STEP_CODING_MODE;
      STEP_COLOR_INDEX: if (golomb != 25'd1) step_next = STEP_CODING_MODE;
      STEP_PRIMARIES_FLAG: if (!bits[95]) step_next = STEP_MATRIX_FLAG;
      STEP_MATRIX_FLAG: if (!bits[95]) step_next = STEP_TRANSFER_FLAG;
      STEP_TRANSFER_FLAG: if (!bits[95]) step_next = STEP_CODING_MODE;
      STEP_CODING_MODE: begin
        write_id = FIELD_CODING_MODE;
        step_next = STEP_SEQUENCE_DONE;
      end
      STEP_WAVELET: write_id = FIELD_WAVELET;
      STEP_DEPTH: begin
        write_id = FIELD_DEPTH;
        if (!extended) step_next = STEP_SLICES_X;
      end
      STEP_ASYM_INDEX_FLAG: if (!bits[95]) step_next = STEP_ASYM_FLAG;
      STEP_WAVELET_HO: write_id = FIELD_WAVELET_HO;
      STEP_ASYM_FLAG: if (!bits[95]) step_next = STEP_SLICES_X;
      STEP_DEPTH_HO: write_id = FIELD_DEPTH_HO;
      STEP_SLICES_X: write_id = FIELD_SLICES_X;
      STEP_SLICES_Y: write_id = FIELD_SLICES_Y;
      STEP_NUMERATOR: write_id = FIELD_NUMERATOR;
      STEP_DENOMINATOR: write_id = FIELD_DENOMINATOR;
      STEP_CUSTOM_FLAG: begin
        write_id = FIELD_CUSTOM_MATRIX;
        // a matrix this block cannot use is not read, the picture is refused anyway
        if (!bits[95] || asymmetric || depth_large) step_next = STEP_PICTURE_DONE;
      end
      STEP_MATRIX_ENTRY: begin
        write_id = FIELD_MATRIX_ENTRY;
        step_next = (matrix_left == 4'd1) ? STEP_PICTURE_DONE : STEP_MATRIX_ENTRY;
      end
      default: ;
    endcase
  end

  // one header bit a cycle
  assign field_done = (state == FIELDS) && (count != 7'd0) && (!read_uint || golomb_data == 1'b0 && bits[95]);

  // slice payload beat, its width kept in a register off the refill path
  assign last_slice = (slice_x == slices_x_last) && (slice_y == slices_y_last);
  assign beat_now = (state == SLICE_PAYLOAD) && beat_ready && (count >= 7'(beat_bits));
  assign slice_done = beat_now && (remaining == 16'(beat_bits));


  // a cut unit is filled with ones once a slice needs more bits than are left
  always_comb begin
    case (state)
      SLICE_QINDEX: need = 7'd7;
      SLICE_LENGTH: need = (length_left != 4'd0) ? 7'd1 : 7'd0;
      SLICE_PAYLOAD: need = 7'(beat_bits);
      default: need = 7'd0;
    endcase
  end

  assign pad_request = unit_ended && (count < need);

  always_comb begin
    state_next = state;
    take = 6'd0;
    abandon = 1'b0;
    case (state)
      SEARCH: begin
        if (count >= 7'd32) begin
          take = 6'd32;
          if (bits[95:64] == PREFIX) state_next = CODE;
        end
      end
      CODE: begin
        if (count >= 7'd8) begin
          take = 6'd8;
          state_next = NEXT_OFFSET;
        end else if (unit_ended) begin
          state_next = UNIT_DONE;
        end
      end
      NEXT_OFFSET: begin
        if (count >= 7'd32) begin
          take = 6'd32;
          state_next = PREVIOUS_OFFSET;
        end else if (unit_ended) begin
          state_next = UNIT_DONE;
        end
      end
      PREVIOUS_OFFSET: begin
        if (count >= 7'd32) begin
          take = 6'd32;
          if (parse_code == CODE_SEQUENCE) state_next = FIELDS;
          else if (parse_code == CODE_LD_PICTURE && sequence_valid) state_next = PICTURE_NUMBER;
          else state_next = UNIT_DONE;
        end else if (unit_ended) begin
          state_next = UNIT_DONE;
        end
      end
      FIELDS: begin
        if (count != 7'd0) begin
          take = 6'd1;
          if (field_done && step_next == STEP_SEQUENCE_DONE) state_next = UNIT_DONE;
          if (field_done && step_next == STEP_PICTURE_DONE) state_next = ALIGN;
        end else if (unit_ended) begin
          abandon = 1'b1;
          state_next = UNIT_DONE;
        end
      end
      PICTURE_NUMBER: begin
        if (count >= 7'd32) begin
          take = 6'd32;
          state_next = FIELDS;
        end else if (unit_ended) begin
          abandon = 1'b1;
          state_next = UNIT_DONE;
        end
      end
      ALIGN: begin
        if (count >= {4'd0, align_bits}) begin
          take = {3'd0, align_bits};
          state_next = DECIDE;
        end else if (unit_ended) begin
          take = 6'(count);
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        if (decision_valid) state_next = decision_supported ? START : UNIT_DONE;
      end
      START: begin
        if (start_ready) state_next = SLICE_BYTES;
      end
      SLICE_BYTES: begin
        if (dividing && divide_step == 4'd0) state_next = SLICE_QINDEX;
      end
      SLICE_QINDEX: begin
        if (count >= 7'd7) begin
          take = 6'd7;
          state_next = SLICE_LENGTH;
        end
      end
      SLICE_LENGTH: begin
        if (length_left == 4'd0) begin
          state_next = SLICE_SETUP;
        end else if (count != 7'd0) begin
          take = 6'd1;
        end
      end
      SLICE_SETUP: state_next = SLICE_PAYLOAD;
      SLICE_PAYLOAD: begin
        if (beat_now) begin
          take = beat_bits;
          if (slice_done) begin
            if (last_slice) state_next = UNIT_DONE;
            else state_next = SLICE_BYTES;
          end
        end
      end
      UNIT_DONE: begin
        if (count != 7'd0) begin
          take = (count >= 7'd32) ? 6'd32 : 6'(count);
        end else if (unit_ended) begin
          state_next = SEARCH;
        end
      end
      default: state_next = SEARCH;
    endcase
  end

  // control registers
  // every picture unit that is not decoded counts as dropped
  assign error_now = (state == PREVIOUS_OFFSET && count >= 7'd32 && parse_code[7] && parse_code[3]
                      && !(parse_code == CODE_LD_PICTURE && sequence_valid))
                  || (state == DECIDE && decision_valid && !decision_supported)
                  || (abandon && parse_code == CODE_LD_PICTURE)
                  || (slice_done && last_slice && padded);
  assign write_now = field_done && (write_id != FIELD_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      step <= STEP_MAJOR;
      golomb <= 25'd1;
      golomb_data <= 1'b0;
      sequence_valid <= 1'b0;
      decide_sent <= 1'b0;
      dealing <= 1'b0;
      field_write <= 1'b0;
      picture_start <= 1'b0;
      abort_request <= 1'b0;
      error_event <= 1'b0;
    end else if (!stream_open) begin
      state <= SEARCH;
      step <= STEP_MAJOR;
      golomb <= 25'd1;
      golomb_data <= 1'b0;
      sequence_valid <= 1'b0;
      decide_sent <= 1'b0;
      dealing <= 1'b0;
      field_write <= 1'b0;
      picture_start <= 1'b0;
      abort_request <= dealing;
      error_event <= 1'b0;
    end else begin
      state <= state_next;
      field_write <= write_now || (state == DECIDE && !decide_sent);
      picture_start <= (state == START) && start_ready;
      abort_request <= 1'b0;
      error_event <= error_now;

      if (state == PREVIOUS_OFFSET && count >= 7'd32) begin
        if (parse_code == CODE_SEQUENCE) begin
          step <= STEP_MAJOR;
          sequence_valid <= 1'b0;
        end else if (parse_code == CODE_END) begin
          sequence_valid <= 1'b0;
        end else begin
          step <= STEP_WAVELET;
        end
      end else if (field_done) begin
        step <= step_next;
      end

      if (field_done || abandon) begin
        golomb <= 25'd1;
        golomb_data <= 1'b0;
      end else if (state == FIELDS && count != 7'd0 && read_uint) begin
        golomb_data <= !golomb_data;
        if (golomb_data && !golomb[24]) begin
          golomb <= {golomb[23:0], bits[95]};
        end
      end

      if (field_done && step_next == STEP_SEQUENCE_DONE) sequence_valid <= 1'b1;

      if (state == DECIDE) decide_sent <= !decision_valid;
      else decide_sent <= 1'b0;

      if (state == START && start_ready) dealing <= 1'b1;
      else if (slice_done && last_slice) dealing <= 1'b0;
    end
  end

  // unit length in words, counted from the prefix word
  // the word that next_parse_offset ends in closes the unit like s_axis_tlast, so no word
  // past the offset enters the buffer; the buffer holds at most four words when the offset
  // is read, so only a unit of four can end then, and both compares run ahead of
  // insert_word, which selects one late
  always_comb begin
    if (parse_code == CODE_END || bits[95:64] < 32'd13) offset_words = 24'd4;
    else if (bits[95:64] > 32'h03ff_fffc) offset_words = 24'hffffff;
    else offset_words = bits[89:66] + 24'(bits[65:64] != 2'd0);
  end

  assign words_plus = words_in + 24'(words_in != 24'hffffff);
  assign offset_four = (state == NEXT_OFFSET) && (count >= 7'd32)
                       && (parse_code == CODE_END || bits[95:64] <= 32'd16);
  assign offset_end = (state != SEARCH)
                      && ((insert_word ? (words_plus >= unit_words) : (words_in >= unit_words))
                          || offset_four && ((insert_word ? words_plus : words_in) >= 24'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_in <= 24'd0;
      unit_words <= 24'hffffff;
    end else if (state == SEARCH) begin
      words_in <= 24'(count[6:5]) + 24'(insert_word);
      unit_words <= 24'hffffff;
    end else begin
      if (insert_word) words_in <= words_plus;
      if (state == NEXT_OFFSET && count >= 7'd32) unit_words <= offset_words;
    end
  end

  // header values kept here
  always_ff @(posedge clk) begin
    if (write_now) begin
      field_id <= write_id;
      field_value <= read_uint ? value : {23'd0, bits[95]};
    end else if (state == DECIDE && !decide_sent) begin
      field_id <= FIELD_DECIDE;
    end

    if (state == CODE && count >= 7'd8) begin
      parse_code <= bits[95:88];
    end

    if (field_done) begin
      case (step)
        STEP_MAJOR: extended <= (value >= 24'd3);
        STEP_WAVELET: asymmetric <= 1'b0;
        STEP_DEPTH: begin
          depth <= value[1:0];
          depth_large <= (value > 24'd3);
        end
        STEP_DEPTH_HO: asymmetric <= (value != 24'd0);
        STEP_SLICES_X: slices_x_last <= 6'(value - 24'd1);
        STEP_SLICES_Y: slices_y_last <= 8'(value - 24'd1);
        STEP_NUMERATOR: numerator <= value;
        STEP_DENOMINATOR: denominator <= value;
        STEP_CUSTOM_FLAG: matrix_left <= {1'b0, depth, 1'b0} + 4'(depth) + 4'd1;
        STEP_MATRIX_ENTRY: matrix_left <= matrix_left - 4'd1;
        default: ;
      endcase
    end
  end

  // slice bytes by restoring division, one quotient bit a cycle
  // a divisor bit above the dividend makes the step fail without the long subtraction
  assign trial = {1'b0, dividend} - {1'b0, divisor[24:0]};
  assign trial_fails = trial[25] || (divisor[33:25] != 9'd0);
  assign setup_bits = {3'd0, slice_bytes, 3'd0} - 16'd7 - 16'(length_bits);

  function automatic logic [3:0] length_of(input logic [9:0] bytes);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if ((bytes - 10'd1) >> i != 10'd0) length = 4'(i + 4);
    end
    return length;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_now && stream_open;
      if (state == SLICE_BYTES) dividing <= !(dividing && divide_step == 4'd0);
      else dividing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      slice_x <= 6'd0;
      slice_y <= 8'd0;
      remainder <= 24'd0;
      first_slice <= 1'b1;
    end

    if (state == SLICE_BYTES) begin
      if (!dividing) begin
        dividend <= {1'b0, remainder} + {1'b0, numerator};
        divisor <= {1'b0, denominator, 9'd0};
        quotient <= 10'd0;
        divide_step <= 4'd9;
      end else begin
        if (!trial_fails) begin
          dividend <= trial[24:0];
        end
        quotient <= {quotient[8:0], !trial_fails};
        divisor <= divisor >> 1;
        divide_step <= divide_step - 4'd1;
      end
    end

    if (state == SLICE_QINDEX && count >= 7'd7) begin
      beat_qindex <= bits[95:89];
      remainder <= dividend[23:0];
      slice_bytes <= quotient;
      length_bits <= length_of(quotient);
      length_left <= length_of(quotient);
      length_field <= 16'd0;
    end

    if (state == SLICE_LENGTH && length_left != 4'd0 && count != 7'd0) begin
      length_field <= {length_field[14:0], bits[95]};
      length_left <= length_left - 4'd1;
    end

    if (state == SLICE_SETUP) begin
      payload_bits <= setup_bits;
      remaining <= setup_bits;
      beat_bits <= (setup_bits >= 16'd32) ? 6'd32 : 6'(setup_bits);
      first_beat <= 1'b1;
    end

    if (beat_now) begin
      remaining <= remaining - 16'(beat_bits);
      beat_bits <= (remaining - 16'(beat_bits) >= 16'd32) ? 6'd32 : 6'(remaining - 16'(beat_bits));
      first_beat <= 1'b0;
      beat_data <= bits[95:64] | (32'hffffffff >> beat_bits);
      beat_first <= first_beat;
      beat_last <= slice_done;
      beat_picture <= first_slice;
      beat_x <= slice_x;
      beat_y <= slice_y;
      beat_len <= payload_bits;
      beat_ylen <= (length_field > payload_bits) ? payload_bits : length_field;
    end

    if (slice_done) begin
      first_slice <= 1'b0;
      if (slice_x == slices_x_last) begin
        slice_x <= 6'd0;
        slice_y <= slice_y + 8'd1;
      end else begin
        slice_x <= slice_x + 6'd1;
      end
    end
  end

endmodule
