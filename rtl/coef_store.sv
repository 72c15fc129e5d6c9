module coef_store #(
  parameter int PARSERS = 3,
  parameter int MACROS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         test_enable,
  input  logic [1:0]   cfg_stripe,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic         cfg_wavelet,
  input  logic [1:0]   cfg_depth,
  input  logic [69:0]  cfg_qmatrix,
  input  logic         slc_valid,
  output logic         slc_ready,
  input  logic [31:0]  slc_data,
  input  logic         slc_first,
  input  logic         slc_last,
  input  logic         slc_pic,
  input  logic [5:0]   slc_x,
  input  logic [7:0]   slc_y,
  input  logic [6:0]   slc_qindex,
  input  logic [15:0]  slc_ylen,
  input  logic [15:0]  slc_len,
  output logic [MACROS-1:0]      sram_enable,
  output logic [MACROS-1:0]      sram_write,
  output logic [10*MACROS-1:0]   sram_addr,
  output logic [64*MACROS-1:0]   sram_wdata,
  input  logic [64*MACROS-1:0]   sram_rdata,
  output logic         synth_pic_valid,
  output logic [10:0]  synth_width,
  output logic [10:0]  synth_height,
  output logic         synth_wavelet,
  output logic [1:0]   synth_depth,
  input  logic         synth_pic_done,
  input  logic         band_req_valid,
  output logic         band_req_ready,
  input  logic [1:0]   band_req_comp,
  input  logic [1:0]   band_req_level,
  input  logic [7:0]   band_req_row,
  output logic         band_valid,
  input  logic         band_ready,
  output logic [47:0]  band_data,
  output logic         band_last
);

  // the ring fills every SRAM but the last two, and the low words of those two, which hold the band rows above
  localparam int EVEN_SRAM = MACROS - 2;
  localparam int RING_SPLIT = 1024 * EVEN_SRAM + 472;
  localparam int RING_WORDS = RING_SPLIT + 412;
  localparam int RING_BITS = $clog2(RING_WORDS);
  localparam int ROWS = 8;
  localparam int LANES = 2;
  localparam int PORTS = LANES + 2 + PARSERS;
  localparam int READ_LATENCY = 3;

  // band row regions as {odd SRAM, word}, where level 0 takes the region one scale coarser
  localparam logic [10:0] FINEST_EVEN = {1'b0, 10'd616};
  localparam logic [10:0] FINEST_ODD = {1'b1, 10'd616};
  localparam logic [10:0] SCALE_2 = {1'b1, 10'd412};
  localparam logic [10:0] SCALE_3 = {1'b0, 10'd508};
  localparam logic [10:0] SCALE_4 = {1'b0, 10'd472};

  function automatic logic [10:0] region_base(input logic [2:0] region);
    case (region)
      3'd1: return FINEST_EVEN;
      3'd2: return SCALE_2;
      3'd3: return SCALE_3;
      3'd5: return FINEST_ODD;
      default: return SCALE_4;
    endcase
  endfunction

  function automatic logic [10:0] region_words(input logic [2:0] region);
    case (region)
      3'd2: return 11'd204;
      3'd3: return 11'd108;
      3'd4: return 11'd36;
      default: return 11'd408;
    endcase
  endfunction

  // the set that arrives with a picture's first beat, and the load-side and synthesis-side sets
  logic        held_valid;
  logic [10:0] held_width;
  logic [10:0] held_height;
  logic        held_wavelet;
  logic [1:0]  held_depth;
  logic [69:0] held_qmatrix;

  logic        load_valid;
  logic        load_tag;
  logic [10:0] load_width;
  logic [10:0] load_height;
  logic        load_wavelet;
  logic [1:0]  load_depth;
  logic [69:0] load_qmatrix;

  logic        synth_valid;
  logic        synth_tag;
  logic [69:0] synth_qmatrix;
  logic        flushing;

  logic        pic_start;

  // row descriptors
  logic [RING_BITS-1:0] row_start_addr [ROWS];
  logic [7:0]  row_y [ROWS];
  logic [4:0]  row_slices [ROWS];
  logic [4:0]  fill_written;
  logic        row_tag [ROWS];
  logic        row_complete [ROWS];
  logic [1:0]  row_indexed [ROWS];

  logic [2:0]  row_head;
  logic [2:0]  row_tail;
  logic [2:0]  row_fill;
  logic [3:0]  row_count;
  logic [RING_BITS-1:0] ring_tail;
  logic [RING_BITS-1:0] last_end;
  logic [RING_BITS-1:0] head_end;

  function automatic logic row_live(input logic [2:0] slot, input logic [2:0] head, input logic [3:0] count);
    logic [2:0] distance;
    distance = slot - head;
    return {1'b0, distance} < count;
  endfunction

  // rows lie back to back, so a row ends where the next one starts
  assign head_end = row_live(row_head + 3'd1, row_head, row_count) ? row_start_addr[row_head + 3'd1] : last_end;

  logic        input_row_push;
  logic [RING_BITS-1:0] input_row_start;
  logic [7:0]  input_row_y;
  logic [4:0]  input_row_slices;
  logic        input_row_complete;
  logic [RING_BITS-1:0] input_row_end;
  logic        input_header_done;
  logic [RING_BITS-1:0] ring_head;

  // cfg_ may change once a picture's first beat is in, so the set is held from that beat until it
  // leaves the queue, and slc_ready stays low meanwhile so that no later picture's beat overtakes it
  logic input_slc_ready;

  assign slc_ready = input_slc_ready && !held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (abort) begin
      held_valid <= 1'b0;
    end else if (slc_valid && slc_first && slc_pic) begin
      held_valid <= 1'b1;
    end else if (pic_start) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_width <= '0;
      held_height <= '0;
      held_wavelet <= 1'b0;
      held_depth <= '0;
      held_qmatrix <= '0;
    end else if (slc_valid && slc_first && slc_pic) begin
      held_width <= cfg_width;
      held_height <= cfg_height;
      held_wavelet <= cfg_wavelet;
      held_depth <= cfg_depth;
      held_qmatrix <= cfg_qmatrix;
    end
  end

  // slice input
  logic        input_grant;
  logic        write_valid;
  logic [RING_BITS-1:0] write_addr;
  logic [63:0] write_data;

  slice_input #(
    .RING_WORDS (RING_WORDS)
  ) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort),
    .cfg_stripe    (cfg_stripe),
    .cfg_width     (held_width),
    .cfg_wavelet   (held_wavelet),
    .cfg_depth     (held_depth),
    .slc_valid     (slc_valid),
    .slc_ready     (input_slc_ready),
    .slc_data      (slc_data),
    .slc_first     (slc_first),
    .slc_last      (slc_last),
    .slc_pic       (slc_pic),
    .slc_x         (slc_x),
    .slc_y         (slc_y),
    .slc_qindex    (slc_qindex),
    .slc_ylen      (slc_ylen),
    .slc_len       (slc_len),
    .ring_tail     (ring_tail),
    .row_space     (row_count < 4'(ROWS)),
    .load_set_free (!load_valid),
    .write_valid   (write_valid),
    .write_ready   (input_grant),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .pic_start     (pic_start),
    .row_push      (input_row_push),
    .row_start     (input_row_start),
    .row_y         (input_row_y),
    .row_slices    (input_row_slices),
    .row_complete  (input_row_complete),
    .row_end       (input_row_end),
    .header_done   (input_header_done),
    .ring_head     (ring_head)
  );

  // synthesis-side geometry, with the chroma of levels 0 and 1 one slice wider on each inner side at 9/7 depth 3
  logic [5:0] window_first;
  logic [5:0] window_last;
  logic [4:0] window_slices;
  logic [4:0] wide_slices;
  logic [5:0] synth_columns_end;

  assign window_first = (cfg_stripe == 2'd0) ? 6'd0 : 6'(15 * cfg_stripe - 1);
  assign synth_columns_end = 6'(synth_width[10:5] - 6'd1);
  assign window_last = (6'(15 * cfg_stripe + 15) < synth_columns_end) ? 6'(15 * cfg_stripe + 15) : synth_columns_end;

  // the window only changes with the picture, so keep it off the request paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slices <= '0;
      wide_slices <= '0;
    end else begin
      window_slices <= 5'(window_last - window_first + 6'd1);
      wide_slices <= 5'(window_last - window_first + 6'd1) + 5'(window_first != 6'd0) + 5'(window_last != synth_columns_end);
    end
  end

  logic [1:0]  level_scale [4];
  logic [9:0]  level_rows [4];
  logic        level_active [4];
  logic [20:0] level_qmatrix [4];
  logic [6:0]  part_row_words [4][2];

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      level_active[level] = synth_valid && (2'(level) <= synth_depth);
      level_scale[level] = (level == 0) ? synth_depth : 2'(synth_depth - 2'(level) + 2'd1);
      level_rows[level] = 10'(synth_height >> level_scale[level]);
      part_row_words[level][0] = 7'(({2'd0, window_slices} << 2) >> (level_scale[level] - 2'd1));
      part_row_words[level][1] = (synth_depth == 2'd3 && !synth_wavelet && level <= 1) ? 7'(wide_slices)
                                                                                       : part_row_words[level][0];
      level_qmatrix[level] = (level == 0) ? {14'd0, synth_qmatrix[6:0]} : synth_qmatrix[7 * (3 * (level - 1) + 1) +: 21];
    end
  end

  // buffers 0 to 3 belong to levels 0 to 3, and buffer 4 takes the odd rows of the finest level
  localparam int BUFFERS = 5;

  logic [1:0]  buffer_level [BUFFERS];
  logic [2:0]  buffer_region [BUFFERS];
  logic [10:0] buffer_base [BUFFERS][2];
  logic [11:0] buffer_end [BUFFERS];

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_level[buffer] = (buffer == 4) ? synth_depth : 2'(buffer);
      if (buffer == 4) begin
        buffer_region[buffer] = 3'd5;
      end else if (buffer == 0) begin
        buffer_region[buffer] = 3'(synth_depth) + 3'd1;
      end else begin
        buffer_region[buffer] = 3'(level_scale[buffer]);
      end
      buffer_base[buffer][0] = region_base(buffer_region[buffer]);
      buffer_base[buffer][1] = region_base(buffer_region[buffer])
                             + ((buffer == 0) ? 11'(part_row_words[0][0]) : 11'(3 * part_row_words[buffer_level[buffer]][0]));
      buffer_end[buffer] = {1'b0, region_base(buffer_region[buffer])} + {1'b0, region_words(buffer_region[buffer])};
    end
  end

  // buffer of a level that holds a band row, by the row's parity at the finest level
  function automatic logic [2:0] row_buffer(input logic [1:0] level, input logic odd, input logic [1:0] depth);
    return (level == depth && odd) ? 3'd4 : 3'(level);
  endfunction

  typedef enum logic [1:0] {
    EMPTY,
    BUSY,
    READY
  } buffer_t;

  // each part of a buffer is refilled as soon as its own components have been sent
  buffer_t     buffer_state [BUFFERS][2];
  logic [9:0]  next_row [4][2];
  logic [1:0]  served [BUFFERS];
  logic [2:0]  buffer_slot [BUFFERS][2];
  logic [1:0]  decode_pending [BUFFERS];
  logic [3:0]  settle [PARSERS];
  logic [2:0]  settle_buffer [PARSERS];
  logic        settle_part [PARSERS];

  // row held by each buffer: the latest launch of its level, or the one before at the finest level
  logic [9:0]  buffer_row [BUFFERS][2];

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int part = 0; part < 2; part++) begin
        logic [9:0] latest;
        latest = next_row[buffer_level[buffer]][part] - 10'd1;
        if (buffer_level[buffer] == synth_depth && latest[0] != (buffer == 4)) begin
          buffer_row[buffer][part] = latest - 10'd1;
        end else begin
          buffer_row[buffer][part] = latest;
        end
      end
    end
  end

  // index walkers, one per slice part
  logic [2:0]  index_row [2];
  logic [4:0]  index_slice [2];
  logic [RING_BITS-1:0] index_record [2];
  logic        index_running [2];
  logic        index_ready [2];

  // decodes of one part run one at a time, because levels share cursor words
  logic        part_decoding [2];

  // a slice is indexed as soon as its header is written, and only the newest row can be incomplete
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      index_ready[part] = !index_running[part]
                       && row_live(index_row[part], row_head, row_count)
                       && index_slice[part] < (row_complete[index_row[part]] ? row_slices[index_row[part]] : fill_written)
                       && !row_indexed[index_row[part]][part];
    end
  end

  // launch search: one level and part a cycle
  logic [1:0] launch_level;
  logic       launch_part;
  logic [7:0] launch_y;
  logic       launch_found;
  logic [2:0] launch_slot;
  logic [2:0] launch_buffer;
  logic       launch_waiting;

  always_comb begin
    launch_y = 8'(next_row[launch_level][launch_part] >> (2'd3 - level_scale[launch_level]));
    launch_buffer = row_buffer(launch_level, next_row[launch_level][launch_part][0], synth_depth);
    launch_waiting = decode_pending[3'(launch_level)][launch_part]
                  || (launch_level == synth_depth && decode_pending[4][launch_part]);
    launch_found = 1'b0;
    launch_slot = '0;
    for (int slot = 0; slot < ROWS; slot++) begin
      if (row_live(3'(slot), row_head, row_count) && row_tag[slot] == synth_tag && row_y[slot] == launch_y
          && row_complete[slot] && row_indexed[slot][launch_part]) begin
        launch_found = 1'b1;
        launch_slot = 3'(slot);
      end
    end
  end

  logic launch;

  assign launch = level_active[launch_level] && buffer_state[launch_buffer][launch_part] == EMPTY && !launch_waiting
               && !flushing && next_row[launch_level][launch_part] < level_rows[launch_level] && launch_found;

  // band request
  logic       request_active;
  logic [1:0] request_comp;
  logic [1:0] request_level;
  logic [7:0] request_row;
  logic       stream_active;
  logic       stream_done;
  logic       request_stale;
  logic       request_skipped;

  logic       request_part;
  logic [2:0] request_buffer;
  logic [2:0] other_buffer;

  assign band_req_ready = !request_active;
  assign request_part = request_comp != 2'd0;
  assign request_buffer = row_buffer(request_level, request_row[0], synth_depth);
  assign other_buffer = row_buffer(request_level, !request_row[0], synth_depth);

  // a ready row other than the one asked for was skipped, and so was an older row in the other finest buffer
  assign request_stale = request_active && !stream_active && buffer_state[request_buffer][request_part] == READY
                      && buffer_row[request_buffer][request_part][7:0] != request_row;
  assign request_skipped = request_active && !stream_active && request_level == synth_depth
                        && buffer_state[other_buffer][request_part] == READY
                        && buffer_row[other_buffer][request_part][7:0] == request_row - 8'd1;

  // parsers
  logic                 parser_job_ready [PARSERS];
  logic                 parser_job_valid [PARSERS];
  logic                 parser_job_done [PARSERS];
  logic [RING_BITS-1:0] parser_job_next [PARSERS];
  logic                 parser_active [PARSERS];
  logic                 parser_index [PARSERS];
  logic                 parser_part [PARSERS];
  logic [2:0]           parser_buffer [PARSERS];
  logic                 lane_busy [LANES];

  logic        job_index;
  logic        job_part;
  logic [2:0]  job_buffer_index;
  logic [1:0]  job_level;
  logic        job_found;
  logic [RING_BITS-1:0] job_record;
  logic [4:0]  job_slices;
  logic [20:0] job_qmatrix;
  logic [10:0] job_buffer;
  logic [6:0]  job_row_words;
  logic        job_parser_found;
  int          job_parser;

  always_comb begin
    job_found = 1'b0;
    job_index = 1'b0;
    job_part = 1'b0;
    job_buffer_index = '0;
    for (int part = 1; part >= 0; part--) begin
      if (index_ready[part]) begin
        job_found = 1'b1;
        job_index = 1'b1;
        job_part = 1'(part);
      end
    end
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      for (int part = 1; part >= 0; part--) begin
        if (decode_pending[buffer][part] && !part_decoding[part]) begin
          job_found = 1'b1;
          job_index = 1'b0;
          job_part = 1'(part);
          job_buffer_index = 3'(buffer);
        end
      end
    end
    job_level = buffer_level[job_buffer_index];

    if (job_index) begin
      job_record = (index_slice[job_part] == 5'd0) ? row_start_addr[index_row[job_part]] : index_record[job_part];
      job_slices = 5'd1;
    end else begin
      job_record = row_start_addr[buffer_slot[job_buffer_index][job_part]];
      job_slices = row_slices[buffer_slot[job_buffer_index][job_part]];
    end
    job_qmatrix = level_qmatrix[job_level];
    job_buffer = buffer_base[job_buffer_index][job_part];
    job_row_words = part_row_words[job_level][job_part];

    job_parser_found = 1'b0;
    job_parser = 0;
    for (int index = PARSERS - 1; index >= 0; index--) begin
      if (parser_job_ready[index] && !parser_job_done[index]) begin
        job_parser_found = 1'b1;
        job_parser = index;
      end
    end
  end

  logic dispatch;

  assign dispatch = job_found && job_parser_found && !abort;

  always_comb begin
    for (int index = 0; index < PARSERS; index++) begin
      parser_job_valid[index] = dispatch && job_parser == index;
    end
  end

  // the band row of a decode stays inside its region
  assert property (@(posedge clk) disable iff (!rst_n || abort)
                   dispatch && !job_index
                   |-> {1'b0, job_buffer} + ((job_level == 2'd0) ? 12'd1 : 12'd3) * 12'(job_row_words) <= buffer_end[job_buffer_index])
    else $error("band row of buffer %0d overflows its region", job_buffer_index);

  // one clock gate for every parser
  logic parser_clk;
  logic parser_enable;

  always_comb begin
    parser_enable = abort | dispatch;
    for (int index = 0; index < PARSERS; index++) begin
      parser_enable = parser_enable | parser_active[index];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      parser_enable = parser_enable | lane_busy[lane];
    end
  end

  clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (parser_enable),
    .test_enable (test_enable),
    .gated_clk   (parser_clk)
  );

  // store ports in priority order: decoded writes, slice input, band reader, parsers
  logic        port_valid [PORTS];
  logic        port_write [PORTS];
  logic [RING_BITS-1:0] port_addr [PORTS];
  logic [63:0] port_wdata [PORTS];
  logic        port_grant [PORTS];
  logic        port_rvalid [PORTS];
  logic [63:0] port_rdata [PORTS];

  localparam int INPUT_PORT = LANES;
  localparam int READER_PORT = LANES + 1;

  assign input_grant = port_grant[INPUT_PORT];
  assign port_valid[INPUT_PORT] = write_valid;
  assign port_write[INPUT_PORT] = 1'b1;
  assign port_addr[INPUT_PORT] = write_addr;
  assign port_wdata[INPUT_PORT] = write_data;

  // parsers, and one dequantizer lane for each part, since the decodes of a part run one at a time
  logic        code_valid [PARSERS];
  logic [15:0] code_magnitude [PARSERS];
  logic        code_big [PARSERS];
  logic        code_negative [PARSERS];
  logic [6:0]  code_quant [PARSERS];
  logic [12:0] code_tag [PARSERS];

  for (genvar index = 0; index < PARSERS; index++) begin : g_parser
    coef_parser #(
      .RING_WORDS (RING_WORDS)
    ) u_parser (
      .clk            (parser_clk),
      .rst_n          (rst_n),
      .abort          (abort),
      .job_valid      (parser_job_valid[index]),
      .job_ready      (parser_job_ready[index]),
      .job_index      (job_index),
      .job_part       (job_part),
      .job_record     (job_record),
      .job_slices     (job_slices),
      .job_level      (job_level),
      .job_qmatrix    (job_qmatrix),
      .job_buffer     (job_buffer),
      .job_row_words  (job_row_words),
      .job_done       (parser_job_done[index]),
      .job_next       (parser_job_next[index]),
      .mem_valid      (port_valid[READER_PORT + 1 + index]),
      .mem_write      (port_write[READER_PORT + 1 + index]),
      .mem_addr       (port_addr[READER_PORT + 1 + index]),
      .mem_wdata      (port_wdata[READER_PORT + 1 + index]),
      .mem_ready      (port_grant[READER_PORT + 1 + index]),
      .mem_rvalid     (port_rvalid[READER_PORT + 1 + index]),
      .mem_rdata      (port_rdata[READER_PORT + 1 + index]),
      .code_valid     (code_valid[index]),
      .code_magnitude (code_magnitude[index]),
      .code_big       (code_big[index]),
      .code_negative  (code_negative[index]),
      .code_quant     (code_quant[index]),
      .code_tag       (code_tag[index])
    );

    assign parser_active[index] = !parser_job_ready[index] || parser_job_done[index] || code_valid[index];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        in_valid;
    logic [15:0] in_magnitude;
    logic        in_big;
    logic        in_negative;
    logic [6:0]  in_quant;
    logic [12:0] in_tag;
    logic        out_valid;
    logic [15:0] out_value;
    logic [12:0] out_tag;
    logic        dequant_busy;

    // the parser that decodes this part feeds the lane, and only a decode job sends codes
    always_comb begin
      in_valid = 1'b0;
      in_magnitude = '0;
      in_big = 1'b0;
      in_negative = 1'b0;
      in_quant = '0;
      in_tag = '0;
      for (int index = 0; index < PARSERS; index++) begin
        if (code_valid[index] && parser_part[index] == 1'(lane)) begin
          in_valid = 1'b1;
          in_magnitude = in_magnitude | code_magnitude[index];
          in_big = in_big | code_big[index];
          in_negative = in_negative | code_negative[index];
          in_quant = in_quant | code_quant[index];
          in_tag = in_tag | code_tag[index];
        end
      end
    end

    dequant #(
      .TAG_BITS (13)
    ) u_dequant (
      .clk          (parser_clk),
      .rst_n        (rst_n),
      .clear        (abort),
      .in_valid     (in_valid),
      .in_magnitude (in_magnitude),
      .in_big       (in_big),
      .in_negative  (in_negative),
      .in_quant     (in_quant),
      .in_tag       (in_tag),
      .out_valid    (out_valid),
      .out_value    (out_value),
      .out_tag      (out_tag),
      .busy         (dequant_busy)
    );

    // four values of a segment share one word, lane 0 in the low bits
    logic [47:0] gather;
    logic        pending;
    logic [10:0] pending_addr;
    logic [63:0] pending_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gather <= '0;
        pending_addr <= '0;
        pending_data <= '0;
      end else begin
        if (out_valid) begin
          case (out_tag[1:0])
            2'd0: gather[15:0] <= out_value;
            2'd1: gather[31:16] <= out_value;
            2'd2: gather[47:32] <= out_value;
            default: begin
              pending_addr <= out_tag[12:2];
              pending_data <= {out_value, gather};
            end
          endcase
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (abort) begin
        pending <= 1'b0;
      end else if (out_valid && out_tag[1:0] == 2'd3) begin
        pending <= 1'b1;
      end else if (port_grant[lane]) begin
        pending <= 1'b0;
      end
    end

    assign port_valid[lane] = pending;
    assign port_write[lane] = 1'b1;
    assign port_addr[lane] = RING_BITS'(pending_addr);
    assign port_wdata[lane] = pending_data;

    assign lane_busy[lane] = dequant_busy || pending;

    // a word completes at most every fourth cycle, and a lane waits at most one cycle for the lane above it
    assert property (@(posedge clk) disable iff (!rst_n || abort)
                     out_valid && out_tag[1:0] == 2'd3 |-> !pending || port_grant[lane])
      else $error("decoded word of lane %0d overwritten while waiting", lane);
  end

  // one code a cycle reaches each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      int feeding;
      feeding = 0;
      for (int index = 0; index < PARSERS; index++) begin
        feeding += int'(code_valid[index] && parser_part[index] == 1'(lane));
      end
      assert (!rst_n || feeding <= 1) else $error("two parsers feed lane %0d", lane);
    end
  end

  // decoded words and the band reader address {odd SRAM, word}, ring ports a ring word
  logic [2:0] port_sram [PORTS];
  logic [9:0] port_word [PORTS];
  logic       sram_taken [MACROS];
  logic       ring_write_taken;
  logic       parser_read_taken;

  // the SRAMs that hold ring words only share one write data register, so they take one write a
  // cycle, and the parsers share one read data bus, so one parser read is granted a cycle
  always_comb begin
    ring_write_taken = 1'b0;
    parser_read_taken = 1'b0;
    for (int sram = 0; sram < MACROS; sram++) begin
      sram_taken[sram] = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port < LANES || port == READER_PORT) begin
        port_sram[port] = 3'(EVEN_SRAM) + 3'(port_addr[port][10]);
        port_word[port] = port_addr[port][9:0];
      end else if (port_addr[port] >= RING_BITS'(RING_SPLIT)) begin
        port_sram[port] = 3'(EVEN_SRAM + 1);
        port_word[port] = 10'(port_addr[port] - RING_BITS'(RING_SPLIT));
      end else begin
        port_sram[port] = 3'(port_addr[port] >> 10);
        port_word[port] = port_addr[port][9:0];
      end
      port_grant[port] = 1'b0;
      if (port_valid[port] && !abort && !sram_taken[port_sram[port]]
          && !(port_write[port] && port_sram[port] < 3'(EVEN_SRAM) && ring_write_taken)
          && !(port > READER_PORT && !port_write[port] && parser_read_taken)) begin
        port_grant[port] = 1'b1;
        sram_taken[port_sram[port]] = 1'b1;
        if (port_write[port] && port_sram[port] < 3'(EVEN_SRAM)) begin
          ring_write_taken = 1'b1;
        end
        if (port > READER_PORT && !port_write[port]) begin
          parser_read_taken = 1'b1;
        end
      end
    end
  end

  // registered SRAM inputs, and the read tags that follow them, which name the band reader (0) or a parser
  localparam int READERS = PARSERS + 1;
  localparam int READER_BITS = $clog2(READERS);

  logic                   read_tag_valid [READ_LATENCY][MACROS];
  logic [READER_BITS-1:0] read_tag_port [READ_LATENCY][MACROS];
  logic [64*MACROS-1:0]   rdata;
  logic [63:0]            ring_wdata;
  logic [63:0]            region_wdata [2];

  function automatic logic [READER_BITS-1:0] reader_of(input int port);
    return (port == READER_PORT) ? '0 : READER_BITS'(port - READER_PORT);
  endfunction

  for (genvar sram = 0; sram < MACROS; sram++) begin : g_wdata
    if (sram < EVEN_SRAM) begin : g_ring
      assign sram_wdata[64 * sram +: 64] = ring_wdata;
    end else begin : g_region
      assign sram_wdata[64 * sram +: 64] = region_wdata[sram - EVEN_SRAM];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        for (int sram = 0; sram < MACROS; sram++) begin
          read_tag_valid[stage][sram] <= 1'b0;
        end
      end
    end else begin
      for (int sram = 0; sram < MACROS; sram++) begin
        sram_enable[sram] <= 1'b0;
        sram_write[sram] <= 1'b0;
        read_tag_valid[0][sram] <= 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          if (port_grant[port] && port_sram[port] == 3'(sram)) begin
            sram_enable[sram] <= 1'b1;
            sram_write[sram] <= port_write[port];
            read_tag_valid[0][sram] <= !port_write[port];
          end
        end
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
          read_tag_valid[stage][sram] <= read_tag_valid[stage - 1][sram] && !abort;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
      ring_wdata <= '0;
      region_wdata[0] <= '0;
      region_wdata[1] <= '0;
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        for (int sram = 0; sram < MACROS; sram++) begin
          read_tag_port[stage][sram] <= '0;
        end
      end
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_grant[port] && port_write[port] && port_sram[port] < 3'(EVEN_SRAM)) begin
          ring_wdata <= port_wdata[port];
        end
      end
      for (int sram = 0; sram < MACROS; sram++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (port_grant[port] && port_sram[port] == 3'(sram)) begin
            sram_addr[10 * sram +: 10] <= port_word[port];
            if (sram >= EVEN_SRAM) begin
              region_wdata[sram - EVEN_SRAM] <= port_wdata[port];
            end
            if (!port_write[port]) begin
              read_tag_port[0][sram] <= reader_of(port);
            end
          end
        end
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
          read_tag_port[stage][sram] <= read_tag_port[stage - 1][sram];
        end
      end
    end
  end

  // read data goes straight into flops at the macro outputs
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

  // a parser read returns on the shared bus, a band reader read from the last two SRAMs
  logic [63:0] parser_rdata;
  logic [63:0] reader_rdata;

  always_comb begin
    parser_rdata = '0;
    reader_rdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      port_rvalid[port] = 1'b0;
    end
    for (int sram = 0; sram < MACROS; sram++) begin
      if (read_tag_valid[READ_LATENCY - 1][sram]) begin
        if (read_tag_port[READ_LATENCY - 1][sram] != '0) begin
          parser_rdata = parser_rdata | rdata[64 * sram +: 64];
        end else if (sram >= EVEN_SRAM) begin
          reader_rdata = reader_rdata | rdata[64 * sram +: 64];
        end
      end
    end
    for (int port = READER_PORT; port < PORTS; port++) begin
      for (int sram = 0; sram < MACROS; sram++) begin
        if (read_tag_valid[READ_LATENCY - 1][sram] && read_tag_port[READ_LATENCY - 1][sram] == reader_of(port)
            && (port != READER_PORT || sram >= EVEN_SRAM)) begin
          port_rvalid[port] = 1'b1;
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      port_rdata[port] = (port == READER_PORT) ? reader_rdata : parser_rdata;
    end
  end

  // band reader: two group buffers (HL, LH, HH), one emitted while the other is read
  logic [9:0]  fetch_group;
  logic [9:0]  emit_group;
  logic [6:0]  stream_groups;
  logic [1:0]  group_words;
  logic [1:0]  words_issued;
  logic [1:0]  words_back;
  logic [63:0] group [2][3];
  logic [1:0]  group_claimed;
  logic [1:0]  group_full;
  logic        fill_select;
  logic        return_select;
  logic        emit_select;
  logic        group_valid;
  logic [1:0]  beat;
  logic [1:0]  beats;
  logic [10:0] reader_addr;
  logic        reader_request;
  logic        reader_part;

  assign reader_part = request_comp != 2'd0;
  assign group_words = (request_level == 2'd0) ? 2'd1 : 2'd3;
  assign beats = reader_part ? 2'd1 : 2'd3;
  assign stream_groups = part_row_words[request_level][reader_part];

  always_comb begin
    reader_addr = buffer_base[request_buffer][reader_part] + 11'(fetch_group);
    if (words_issued == 2'd1) begin
      reader_addr = reader_addr + {4'd0, stream_groups};
    end else if (words_issued == 2'd2) begin
      reader_addr = reader_addr + {3'd0, stream_groups, 1'b0};
    end
  end

  // a group is read into a buffer only once that buffer has been emitted
  assign reader_request = stream_active && fetch_group < 10'(stream_groups)
                       && (words_issued != 2'd0 || !group_claimed[fill_select]);
  assign port_valid[READER_PORT] = reader_request;
  assign port_write[READER_PORT] = 1'b0;
  assign port_addr[READER_PORT] = RING_BITS'(reader_addr);
  assign port_wdata[READER_PORT] = '0;

  logic       beat_taken;
  logic       group_end;
  logic       issue_end;
  logic       return_end;
  logic [1:0] lane;

  assign beat_taken = band_valid && band_ready;
  assign group_end = beat_taken && beat == beats;
  assign issue_end = port_grant[READER_PORT] && words_issued == group_words - 2'd1;
  assign return_end = port_rvalid[READER_PORT] && words_back == group_words - 2'd1;
  assign lane = reader_part ? {beat[0], request_comp == 2'd2} : beat;

  // the head buffer's state is kept in a flop of its own, because band_valid feeds the synthesis handshake
  assign band_valid = group_valid;
  assign band_last = beat == beats && emit_group == 10'(stream_groups) - 10'd1;

  always_comb begin
    if (request_level == 2'd0) begin
      band_data = {32'd0, group[emit_select][0][16 * lane +: 16]};
    end else begin
      band_data = {group[emit_select][2][16 * lane +: 16], group[emit_select][1][16 * lane +: 16],
                   group[emit_select][0][16 * lane +: 16]};
    end
  end

  assign stream_done = beat_taken && band_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
    end else if (abort) begin
      stream_active <= 1'b0;
    end else begin
      if (request_active && !stream_active && !request_stale && buffer_state[request_buffer][request_part] == READY
          && buffer_row[request_buffer][request_part][7:0] == request_row) begin
        stream_active <= 1'b1;
      end
      if (stream_done) begin
        stream_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_group <= '0;
      emit_group <= '0;
      words_issued <= '0;
      words_back <= '0;
      beat <= '0;
      group_claimed <= '0;
      group_full <= '0;
      group_valid <= 1'b0;
      fill_select <= 1'b0;
      return_select <= 1'b0;
      emit_select <= 1'b0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int index = 0; index < 3; index++) begin
          group[buffer][index] <= '0;
        end
      end
    end else begin
      if (abort || !stream_active) begin
        fetch_group <= '0;
        emit_group <= '0;
        words_issued <= '0;
        words_back <= '0;
        beat <= '0;
        group_claimed <= '0;
        group_full <= '0;
        group_valid <= 1'b0;
        fill_select <= 1'b0;
        return_select <= 1'b0;
        emit_select <= 1'b0;
      end else begin
        logic [1:0] full_next;
        logic       emit_next;

        full_next = group_full;
        emit_next = emit_select;
        if (port_grant[READER_PORT]) begin
          group_claimed[fill_select] <= 1'b1;
          words_issued <= words_issued + 2'd1;
        end
        if (issue_end) begin
          words_issued <= '0;
          fetch_group <= fetch_group + 10'd1;
          fill_select <= !fill_select;
        end
        if (port_rvalid[READER_PORT]) begin
          group[return_select][words_back] <= port_rdata[READER_PORT];
          words_back <= words_back + 2'd1;
        end
        if (return_end) begin
          words_back <= '0;
          full_next[return_select] = 1'b1;
          return_select <= !return_select;
        end
        if (beat_taken) begin
          beat <= beat + 2'd1;
        end
        if (group_end) begin
          beat <= '0;
          emit_group <= emit_group + 10'd1;
          group_claimed[emit_select] <= 1'b0;
          full_next[emit_select] = 1'b0;
          emit_next = !emit_select;
        end
        group_full <= full_next;
        emit_select <= emit_next;
        group_valid <= full_next[emit_next];
      end
    end
  end

  // control: sets, rows, levels, index walkers
  logic decoding;

  always_comb begin
    decoding = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      decoding = decoding | (buffer_state[buffer][0] == BUSY) | (buffer_state[buffer][1] == BUSY);
    end
  end

  // a row is released once every level has decoded past it
  logic head_release;
  logic head_done;
  logic head_indexing;

  logic [9:0]  done_rows [4][2];
  logic [11:0] rows_needed [4];

  always_comb begin
    head_done = synth_valid && row_tag[row_head] == synth_tag;
    for (int level = 0; level < 4; level++) begin
      rows_needed[level] = 12'(({4'd0, row_y[row_head]} + 12'd1) << (2'd3 - level_scale[level]));
      for (int part = 0; part < 2; part++) begin
        done_rows[level][part] = next_row[level][part] - ((buffer_state[level][part] == BUSY) ? 10'd1 : 10'd0)
                               - ((2'(level) == synth_depth && buffer_state[4][part] == BUSY) ? 10'd1 : 10'd0);
        if (level_active[level] && {2'd0, done_rows[level][part]} < rows_needed[level]) begin
          head_done = 1'b0;
        end
      end
    end
    head_indexing = (index_running[0] && index_row[0] == row_head) || (index_running[1] && index_row[1] == row_head);
    head_release = row_count != 4'd0 && row_complete[row_head] && !head_indexing
                && (head_done || (flushing && row_tag[row_head] == synth_tag));
  end

  // the tail moves to the next row's start, never past the head
  logic [RING_BITS-1:0] tail_step;
  logic [RING_BITS-1:0] ring_used;

  assign tail_step = (head_end >= ring_tail) ? head_end - ring_tail : head_end + RING_BITS'(RING_WORDS) - ring_tail;
  assign ring_used = (ring_head >= ring_tail) ? ring_head - ring_tail : ring_head + RING_BITS'(RING_WORDS) - ring_tail;

  assert property (@(posedge clk) disable iff (!rst_n || abort)
                   head_release |-> tail_step <= ring_used)
    else $error("ring tail would pass the head");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_tag <= 1'b0;
      synth_valid <= 1'b0;
      synth_tag <= 1'b0;
      flushing <= 1'b0;
      row_head <= '0;
      row_tail <= '0;
      row_fill <= '0;
      row_count <= '0;
      ring_tail <= '0;
      launch_level <= '0;
      launch_part <= 1'b0;
      request_active <= 1'b0;
      for (int level = 0; level < 4; level++) begin
        next_row[level][0] <= '0;
        next_row[level][1] <= '0;
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int part = 0; part < 2; part++) begin
          buffer_state[buffer][part] <= EMPTY;
          buffer_slot[buffer][part] <= '0;
        end
        decode_pending[buffer] <= '0;
        served[buffer] <= '0;
      end
      for (int index = 0; index < PARSERS; index++) begin
        settle[index] <= '0;
        settle_buffer[index] <= '0;
        settle_part[index] <= 1'b0;
      end
      for (int part = 0; part < 2; part++) begin
        index_row[part] <= '0;
        index_slice[part] <= '0;
        index_running[part] <= 1'b0;
        part_decoding[part] <= 1'b0;
      end
      for (int slot = 0; slot < ROWS; slot++) begin
        row_complete[slot] <= 1'b0;
        row_indexed[slot] <= '0;
        row_start_addr[slot] <= '0;
        row_y[slot] <= '0;
        row_slices[slot] <= '0;
        row_tag[slot] <= 1'b0;
      end
      index_record[0] <= '0;
      index_record[1] <= '0;
      last_end <= '0;
      fill_written <= '0;
    end else if (abort) begin
      load_valid <= 1'b0;
      synth_valid <= 1'b0;
      flushing <= 1'b0;
      row_head <= '0;
      row_tail <= '0;
      row_fill <= '0;
      row_count <= '0;
      ring_tail <= '0;
      request_active <= 1'b0;
      for (int level = 0; level < 4; level++) begin
        next_row[level][0] <= '0;
        next_row[level][1] <= '0;
      end
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        for (int part = 0; part < 2; part++) begin
          buffer_state[buffer][part] <= EMPTY;
        end
        decode_pending[buffer] <= '0;
        served[buffer] <= '0;
      end
      for (int index = 0; index < PARSERS; index++) begin
        settle[index] <= '0;
      end
      for (int part = 0; part < 2; part++) begin
        index_row[part] <= '0;
        index_slice[part] <= '0;
        index_running[part] <= 1'b0;
        part_decoding[part] <= 1'b0;
      end
      for (int slot = 0; slot < ROWS; slot++) begin
        row_complete[slot] <= 1'b0;
        row_indexed[slot] <= '0;
      end
    end else begin
      logic [3:0] count;
      count = row_count;

      // configuration sets
      if (pic_start) begin
        load_valid <= 1'b1;
      end
      if (!synth_valid && !flushing && load_valid && !pic_start) begin
        synth_valid <= 1'b1;
        synth_tag <= load_tag;
        load_valid <= 1'b0;
        for (int level = 0; level < 4; level++) begin
          next_row[level][0] <= '0;
          next_row[level][1] <= '0;
        end
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
          served[buffer] <= '0;
        end
      end
      if (pic_start) begin
        load_tag <= !load_tag;
      end
      if (synth_pic_done && synth_valid) begin
        synth_valid <= 1'b0;
        flushing <= 1'b1;
        for (int buffer = 0; buffer < BUFFERS; buffer++) begin
          for (int part = 0; part < 2; part++) begin
            if (buffer_state[buffer][part] == READY) begin
              buffer_state[buffer][part] <= EMPTY;
            end
          end
        end
      end
      if (flushing && !head_release && !decoding) begin
        flushing <= 1'b0;
      end

      // descriptors
      if (input_row_push) begin
        row_start_addr[row_tail] <= input_row_start;
        row_y[row_tail] <= input_row_y;
        row_slices[row_tail] <= input_row_slices;
        row_tag[row_tail] <= pic_start ? !load_tag : load_tag;
        row_complete[row_tail] <= 1'b0;
        row_indexed[row_tail] <= '0;
        row_tail <= row_tail + 3'd1;
        count = count + 4'd1;
      end
      if (input_row_push) begin
        fill_written <= '0;
      end else if (input_header_done) begin
        fill_written <= fill_written + 5'd1;
      end
      if (input_row_complete) begin
        row_complete[row_fill] <= 1'b1;
        last_end <= input_row_end;
        row_fill <= row_fill + 3'd1;
      end
      if (head_release) begin
        ring_tail <= head_end;
        row_complete[row_head] <= 1'b0;
        row_head <= row_head + 3'd1;
        count = count - 4'd1;
      end
      row_count <= count;

      // launches
      {launch_level, launch_part} <= {launch_level, launch_part} + 3'd1;
      if (launch && !(synth_pic_done && synth_valid)) begin
        buffer_state[launch_buffer][launch_part] <= BUSY;
        next_row[launch_level][launch_part] <= next_row[launch_level][launch_part] + 10'd1;
        buffer_slot[launch_buffer][launch_part] <= launch_slot;
        decode_pending[launch_buffer][launch_part] <= 1'b1;
      end

      // dispatch and completion
      if (dispatch) begin
        if (job_index) begin
          index_running[job_part] <= 1'b1;
        end else begin
          decode_pending[job_buffer_index][job_part] <= 1'b0;
          part_decoding[job_part] <= 1'b1;
        end
      end
      for (int index = 0; index < PARSERS; index++) begin
        if (parser_job_done[index]) begin
          if (parser_index[index]) begin
            index_running[parser_part[index]] <= 1'b0;
            index_record[parser_part[index]] <= parser_job_next[index];
            if (index_slice[parser_part[index]] + 5'd1 == row_slices[index_row[parser_part[index]]]) begin
              index_slice[parser_part[index]] <= '0;
              row_indexed[index_row[parser_part[index]]][parser_part[index]] <= 1'b1;
              index_row[parser_part[index]] <= index_row[parser_part[index]] + 3'd1;
            end else begin
              index_slice[parser_part[index]] <= index_slice[parser_part[index]] + 5'd1;
            end
          end else begin
            part_decoding[parser_part[index]] <= 1'b0;
          end
        end
      end

      // the last words of a job leave the dequantizer and the lane within 15 cycles of its end,
      // and a decode job takes longer than that, so a parser settles one job at a time
      for (int index = 0; index < PARSERS; index++) begin
        if (parser_job_done[index] && !parser_index[index]) begin
          settle[index] <= 4'd15;
          settle_buffer[index] <= parser_buffer[index];
          settle_part[index] <= parser_part[index];
        end else if (settle[index] != 4'd0) begin
          settle[index] <= settle[index] - 4'd1;
        end
        if (settle[index] == 4'd1) begin
          buffer_state[settle_buffer[index]][settle_part[index]] <= (flushing || !synth_valid) ? EMPTY : READY;
          if (settle_part[index]) begin
            served[settle_buffer[index]] <= '0;
          end
        end
      end

      // requests
      if (band_req_valid && !request_active) begin
        request_active <= 1'b1;
      end
      if (request_stale) begin
        buffer_state[request_buffer][request_part] <= EMPTY;
      end
      if (request_skipped) begin
        buffer_state[other_buffer][request_part] <= EMPTY;
      end
      if (stream_done) begin
        request_active <= 1'b0;
        if (!request_part) begin
          buffer_state[request_buffer][0] <= EMPTY;
        end else begin
          served[request_buffer][request_comp[1]] <= 1'b1;
          if ((served[request_buffer] | (2'd1 << request_comp[1])) == 2'b11) begin
            buffer_state[request_buffer][1] <= EMPTY;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_comp <= '0;
      request_level <= '0;
      request_row <= '0;
      load_width <= '0;
      load_height <= '0;
      load_wavelet <= 1'b0;
      load_depth <= '0;
      load_qmatrix <= '0;
      synth_width <= '0;
      synth_height <= '0;
      synth_wavelet <= 1'b0;
      synth_depth <= '0;
      synth_qmatrix <= '0;
      for (int index = 0; index < PARSERS; index++) begin
        parser_index[index] <= 1'b0;
        parser_part[index] <= 1'b0;
        parser_buffer[index] <= '0;
      end
    end else begin
      if (band_req_valid && !request_active) begin
        request_comp <= band_req_comp;
        request_level <= band_req_level;
        request_row <= band_req_row;
      end
      if (pic_start) begin
        load_width <= held_width;
        load_height <= held_height;
        load_wavelet <= held_wavelet;
        load_depth <= held_depth;
        load_qmatrix <= held_qmatrix;
      end
      if (!synth_valid && !flushing && load_valid && !pic_start) begin
        synth_width <= load_width;
        synth_height <= load_height;
        synth_wavelet <= load_wavelet;
        synth_depth <= load_depth;
        synth_qmatrix <= load_qmatrix;
      end
      for (int index = 0; index < PARSERS; index++) begin
        if (parser_job_valid[index]) begin
          parser_index[index] <= job_index;
          parser_part[index] <= job_part;
          parser_buffer[index] <= job_buffer_index;
        end
      end
    end
  end

  assign synth_pic_valid = synth_valid;

  for (genvar index = 0; index < PARSERS; index++) begin : g_settle
    assert property (@(posedge clk) disable iff (!rst_n || abort)
                     parser_job_done[index] && !parser_index[index] |-> settle[index] == 4'd0)
      else $error("parser %0d ended a decode before its last one settled", index);
  end

endmodule
