module synth_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [1:0]  stripe,
  input  logic        synth_pic_valid,
  input  logic [10:0] synth_width,
  input  logic [10:0] synth_height,
  input  logic        synth_wavelet,
  input  logic [1:0]  synth_depth,
  output logic        synth_pic_done,
  output logic        band_req_valid,
  input  logic        band_req_ready,
  output logic [1:0]  band_req_comp,
  output logic [1:0]  band_req_level,
  output logic [7:0]  band_req_row,
  input  logic        band_valid,
  output logic        band_ready,
  input  logic [47:0] band_data,
  input  logic        band_last,
  output logic [2:0]  phase,
  output logic [4:0]  engine_request,
  output logic [4:0]  engine_write,
  output logic [49:0] engine_addr,
  output logic [14:0] engine_select,
  output logic [63:0] residual_word,
  output logic        group_start,
  output logic [95:0] group_beats,
  output logic        ll_fresh,
  output logic        ll_half,
  output logic [2:0]  even_macro,
  output logic [2:0]  odd_macro,
  output logic [2:0]  ll_macro,
  output logic        nine,
  output logic        step_first,
  output logic        step_flush,
  output logic        step_clamp,
  output logic        step_emit,
  output logic        pass_start,
  output logic        flush_start,
  output logic [8:0]  pairs,
  output logic        dc_row_start,
  output logic [9:0]  dc_row,
  output logic [6:0]  dc_luma_words,
  output logic [6:0]  dc_chroma_words,
  output logic        picture_edge,
  output logic        east_used,
  output logic [8:0]  east_luma,
  output logic [8:0]  east_chroma,
  input  logic        dc_busy,
  output logic [1:0]  parked,
  output logic [11:0] parked_blocks,
  output logic [1:0]  parked_first,
  input  logic [1:0]  release_buffer,
  output logic        active
);

  // write data of an engine access
  localparam logic [2:0] DATA_EVEN = 3'd0;
  localparam logic [2:0] DATA_ODD = 3'd1;
  localparam logic [2:0] DATA_EVEN_LINE = 3'd2;
  localparam logic [2:0] DATA_ODD_LINE = 3'd3;
  localparam logic [2:0] DATA_RESIDUAL = 3'd4;

  localparam logic [9:0] DC_PREDICTED = 10'd272;
  localparam logic [9:0] DC_ROW = 10'd136;

  // the history map, by level counted from the finest
  function automatic logic [2:0] even_ring_macro(input logic [1:0] k);
    case (k)
      2'd0: return 3'd0;
      2'd1: return 3'd1;
      default: return 3'd4;
    endcase
  endfunction

  function automatic logic [2:0] odd_ring_macro(input logic [1:0] k);
    case (k)
      2'd0: return 3'd1;
      2'd1: return 3'd4;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [9:0] even_ring_base(input logic [1:0] k);
    case (k)
      2'd0: return 10'd0;
      2'd1: return 10'd544;
      default: return 10'd752;
    endcase
  endfunction

  function automatic logic [9:0] odd_ring_base(input logic [1:0] k);
    case (k)
      2'd0: return 10'd0;
      2'd1: return 10'd480;
      default: return 10'd816;
    endcase
  endfunction

  function automatic logic [9:0] ring_row(input logic [1:0] k);
    case (k)
      2'd0: return 10'd272;
      2'd1: return 10'd136;
      default: return 10'd72;
    endcase
  endfunction

  function automatic logic [9:0] ring_component(input logic [1:0] k, input logic [1:0] component);
    logic [9:0] luma;
    logic [9:0] chroma;
    case (k)
      2'd0: begin
        luma = 10'd136;
        chroma = 10'd68;
      end
      2'd1: begin
        luma = 10'd68;
        chroma = 10'd34;
      end
      default: begin
        luma = 10'd34;
        chroma = 10'd19;
      end
    endcase
    case (component)
      2'd0: return 10'd0;
      2'd1: return luma;
      default: return luma + chroma;
    endcase
  endfunction

  // LL rows of level k, two rows each; LL0 feeds the finest level, LL1 the one above it
  function automatic logic [9:0] ll_base(input logic [1:0] k);
    return (k == 2'd0) ? 10'd480 : 10'd752;
  endfunction

  function automatic logic [9:0] ll_row(input logic [1:0] k);
    return (k == 2'd0) ? 10'd136 : 10'd68;
  endfunction

  function automatic logic [9:0] ll_component(input logic [1:0] k, input logic [1:0] component);
    case (component)
      2'd0: return 10'd0;
      2'd1: return (k == 2'd0) ? 10'd68 : 10'd34;
      default: return (k == 2'd0) ? 10'd102 : 10'd51;
    endcase
  endfunction

  function automatic logic [9:0] dc_component(input logic [1:0] component);
    case (component)
      2'd0: return 10'd0;
      2'd1: return 10'd68;
      default: return 10'd102;
    endcase
  endfunction

  function automatic logic [9:0] parked_component(input logic [1:0] component);
    case (component)
      2'd0: return 10'd0;
      2'd1: return 10'd120;
      default: return 10'd180;
    endcase
  endfunction

  function automatic logic [1:0] ring_slot(input logic [1:0] slot, input logic [1:0] back);
    logic [2:0] value;
    value = {1'b0, slot} + 3'd3 - {1'b0, back};
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  // a residual word from the lanes taken so far and the last value, zero above it
  function automatic logic [63:0] residual_lanes(input logic [1:0] last, input logic [15:0] value,
                                                 input logic [47:0] low);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) == last) begin
        word[16*lane +: 16] = value;
      end else if (2'(lane) < last) begin
        word[16*lane +: 16] = low[16*lane +: 16];
      end else begin
        word[16*lane +: 16] = '0;
      end
    end
    return word;
  endfunction

  // rotation phase, free running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  logic rotation_end;

  assign rotation_end = phase[1:0] == 2'd3;

  // picture geometry
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PICK,
    LOAD,
    PASS,
    TAIL,
    FINISH
  } state_t;

  state_t state;

  logic [10:0] width;
  logic [10:0] height;
  logic [1:0]  depth;
  logic [4:0]  slices;
  logic [4:0]  chroma_slices;
  logic        west_extra;
  logic [7:0]  quads;
  logic [9:0]  heights [1:3];
  logic [9:0]  totals [1:3];
  logic [1:0]  lag;
  logic        wide;

  logic [5:0] slices_x;
  logic [6:0] window_first;
  logic [6:0] window_last;
  logic [6:0] chroma_first;
  logic [6:0] chroma_last;
  logic [6:0] east_first;
  logic [11:0] stripe_left;
  logic [11:0] stripe_pixels;

  always_comb begin
    slices_x = width[10:5];
    window_first = (stripe == 2'd0) ? 7'd0 : 7'(15 * stripe - 1);
    window_last = (7'(slices_x) - 7'd1 < 7'(15 * stripe + 15)) ? 7'(slices_x) - 7'd1 : 7'(15 * stripe + 15);
    chroma_first = (stripe == 2'd0 || !wide) ? window_first : window_first - 7'd1;
    chroma_last = (wide && 7'(slices_x) - 7'd1 > window_last) ? window_last + 7'd1 : window_last;
    east_first = 7'(15 * stripe + 14);
    stripe_left = {1'b0, width} - 12'(480 * stripe);
    stripe_pixels = (stripe_left > 12'd480) ? 12'd480 : stripe_left;
  end

  assign wide = depth == 2'd3 && nine;

  // steps of each level: its band rows and the lag
  always_comb begin
    for (int level_index = 1; level_index <= 3; level_index++) begin
      totals[level_index] = (depth >= 2'(level_index)) ? heights[level_index] + 10'(lag) : 10'd0;
    end
  end
  assign picture_edge = stripe == 2'd0;

  // band columns and LL words of a component and level
  function automatic logic [9:0] columns(input logic [4:0] window, input logic [1:0] shift, input logic luma);
    logic [9:0] full;
    full = luma ? {window, 5'd0} : {1'b0, window, 4'd0};
    return full >> shift;
  endfunction

  // the job order, walked once for the requests and once for the jobs; residual loads run two LL
  // rows ahead of level 1, except at depth 3, where an LL row is a slice row and the store holds four
  // slice rows, so a row is loaded just before the step that needs it
  localparam logic [1:0] JOB_NONE = 2'd0;
  localparam logic [1:0] JOB_LOAD = 2'd1;
  localparam logic [1:0] JOB_STEP = 2'd2;

  typedef struct packed {
    logic [9:0] loads;
    logic [9:0] done1;
    logic [9:0] done2;
    logic [9:0] done3;
  } walk_t;

  function automatic logic [1:0] produced_ok(input logic [9:0] done, input logic [9:0] above,
                                             input logic [9:0] above_total, input logic [9:0] height_here,
                                             input logic [9:0] total_here, input logic [1:0] lag_here);
    logic [10:0] made;
    made = (above > 10'(lag_here)) ? {above - 10'(lag_here), 1'b0} : 11'd0;
    if (done >= total_here) begin
      return 2'd0;
    end
    if (11'(done) < made || (above == above_total && done >= height_here)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [13:0] pick(input walk_t walk, input logic [1:0] depth_here,
                                       input logic [9:0] h1, input logic [9:0] h2, input logic [9:0] h3,
                                       input logic [9:0] t1, input logic [9:0] t2, input logic [9:0] t3,
                                       input logic [1:0] lag_here);
    logic [10:0] wanted;
    logic [10:0] early;
    early = (depth_here == 2'd3) ? 11'd0 : 11'd2;
    wanted = (11'(walk.done1) + early < 11'(h1)) ? 11'(walk.done1) + early : 11'(h1);
    if (11'(walk.loads) < wanted) begin
      return {JOB_LOAD, 2'd0, walk.loads};
    end
    if (depth_here == 2'd3 && produced_ok(walk.done3, walk.done2, t2, h3, t3, lag_here) != 2'd0) begin
      return {JOB_STEP, 2'd3, walk.done3};
    end
    if (depth_here >= 2'd2 && produced_ok(walk.done2, walk.done1, t1, h2, t2, lag_here) != 2'd0) begin
      return {JOB_STEP, 2'd2, walk.done2};
    end
    if (walk.done1 < h1 && walk.loads <= walk.done1) begin
      return {JOB_LOAD, 2'd0, walk.loads};
    end
    if (walk.done1 < t1) begin
      return {JOB_STEP, 2'd1, walk.done1};
    end
    return {JOB_NONE, 2'd0, 10'd0};
  endfunction

  function automatic walk_t advance(input walk_t walk, input logic [13:0] job);
    walk_t next;
    next = walk;
    if (job[13:12] == JOB_LOAD) begin
      next.loads = walk.loads + 10'd1;
    end else begin
      case (job[11:10])
        2'd1: next.done1 = walk.done1 + 10'd1;
        2'd2: next.done2 = walk.done2 + 10'd1;
        default: next.done3 = walk.done3 + 10'd1;
      endcase
    end
    return next;
  endfunction

  // burst length of a band row request
  function automatic logic [9:0] burst_length(input logic [1:0] level, input logic [1:0] component,
                                              input logic [4:0] luma_slices, input logic [4:0] wide_slices,
                                              input logic [1:0] depth_here);
    logic [4:0] window;
    window = (component != 2'd0 && level <= 2'd1) ? wide_slices : luma_slices;
    if (level == 2'd0) begin
      return columns(window, depth_here, component == 2'd0);
    end
    return columns(window, depth_here - level + 2'd1, component == 2'd0);
  endfunction

  walk_t       request_walk;
  logic [13:0] request_job;
  logic [1:0]  request_comp;
  logic        request_bursts;
  logic        requests_done;

  assign request_job = pick(request_walk, depth, heights[1], heights[2], heights[3],
                            totals[1], totals[2], totals[3], lag);
  assign request_bursts = request_job[13:12] == JOB_LOAD
                          || (request_job[13:12] == JOB_STEP && request_job[9:0] < heights[request_job[11:10]]);

  // bursts on their way, oldest first
  logic [1:0]  out_count;
  logic [1:0]  out_level [3];
  logic [9:0]  out_row [3];
  logic [9:0]  out_length [3];
  logic [9:0]  received;
  logic        beat_in;
  logic        burst_in;
  logic        request_take;
  logic [1:0]  new_level;
  logic        level_busy;
  logic [1:0]  out_slot;

  assign request_take = band_req_valid && band_req_ready;
  assign beat_in = band_valid && band_ready;
  assign burst_in = beat_in && band_last;
  assign new_level = request_job[13:12] == JOB_LOAD ? 2'd0 : request_job[11:10];
  assign out_slot = out_count - {1'b0, burst_in};

  always_comb begin
    level_busy = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < out_count && out_level[i] == new_level && out_row[i] != request_job[9:0]) begin
        level_busy = 1'b1;
      end
    end
  end

  burst_length_check: assert property (@(posedge clk) disable iff (!rst_n || abort)
    beat_in |-> out_count != 2'd0 && (band_last == (received == out_length[0] - 10'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_req_valid <= 1'b0;
      request_walk <= '0;
      request_comp <= '0;
      requests_done <= 1'b0;
      out_count <= '0;
      received <= '0;
    end else if (abort || state == IDLE || state == SETUP || state == FINISH) begin
      band_req_valid <= 1'b0;
      request_walk <= '0;
      request_comp <= '0;
      requests_done <= 1'b0;
      out_count <= '0;
      received <= '0;
    end else begin
      received <= burst_in ? 10'd0 : received + {9'd0, beat_in};
      out_count <= out_count + {1'b0, request_take} - {1'b0, burst_in};
      if (burst_in) begin
        out_level[0] <= out_level[1];
        out_level[1] <= out_level[2];
        out_row[0] <= out_row[1];
        out_row[1] <= out_row[2];
        out_length[0] <= out_length[1];
        out_length[1] <= out_length[2];
      end
      if (request_take) begin
        band_req_valid <= 1'b0;
        out_level[out_slot] <= band_req_level;
        out_row[out_slot] <= request_job[9:0];
        out_length[out_slot] <= burst_length(band_req_level, band_req_comp, slices, chroma_slices, depth);
        if (request_comp == 2'd2) begin
          request_comp <= '0;
          request_walk <= advance(request_walk, request_job);
        end else begin
          request_comp <= request_comp + 2'd1;
        end
      end else if (!band_req_valid && !requests_done) begin
        if (request_job[13:12] == JOB_NONE) begin
          requests_done <= 1'b1;
        end else if (!request_bursts) begin
          request_walk <= advance(request_walk, request_job);
        end else if (out_count != 2'd3 && !level_busy) begin
          band_req_valid <= 1'b1;
          band_req_comp <= request_comp;
          band_req_level <= new_level;
          band_req_row <= request_job[7:0];
        end
      end
    end
  end

  // beats wait in a ring of four
  logic [47:0] beat_ring [4];
  logic [47:0] beats [2];
  logic [1:0]  beat_head;
  logic [1:0]  beat_tail;
  logic [2:0]  beat_count;
  logic [1:0]  beat_pop;

  assign band_ready = beat_count < 3'd4 && !abort && state != IDLE;
  assign beats[0] = beat_ring[beat_head];
  assign beats[1] = beat_ring[beat_head + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_head <= '0;
      beat_tail <= '0;
    end else if (abort || state == IDLE) begin
      beat_count <= '0;
      beat_head <= '0;
      beat_tail <= '0;
    end else begin
      beat_count <= beat_count + {2'd0, beat_in} - {1'b0, beat_pop};
      beat_head <= beat_head + beat_pop;
      beat_tail <= beat_tail + {1'b0, beat_in};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in) begin
      beat_ring[beat_tail] <= band_data;
    end
  end

  beat_queue_bound: assert property (@(posedge clk) disable iff (!rst_n) beat_count <= 3'd4);

  // jobs
  walk_t       job_walk;
  logic [13:0] job;
  logic [1:0]  level;
  logic [9:0]  step;
  logic [1:0]  component;
  logic [1:0]  k;
  logic [1:0]  even_slot [1:3];
  logic [7:0]  group;
  logic [7:0]  groups;
  logic [2:0]  tail;
  logic        band_step;
  logic        done_sent;
  logic        done_wait;

  assign job = pick(job_walk, depth, heights[1], heights[2], heights[3], totals[1], totals[2], totals[3], lag);
  assign k = depth - level;

  // DC rows, predicted beside the passes
  logic [9:0] dc_started;
  logic [9:0] dc_finished;
  logic       dc_running;
  logic       dc_busy_seen;
  logic       dc_can_start;

  assign dc_can_start = state != IDLE && state != SETUP && state != FINISH && !dc_running
                        && dc_started < heights[1] && job_walk.loads > dc_started
                        && (dc_started < 10'd2 || job_walk.done1 >= dc_started - 10'd1) && phase == 3'd7;
  assign dc_row_start = dc_can_start && !abort;
  assign dc_row = dc_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_started <= '0;
      dc_finished <= '0;
      dc_running <= 1'b0;
      dc_busy_seen <= 1'b0;
    end else if (abort || state == SETUP) begin
      dc_started <= '0;
      dc_finished <= '0;
      dc_running <= 1'b0;
      dc_busy_seen <= 1'b0;
    end else begin
      if (dc_row_start) begin
        dc_started <= dc_started + 10'd1;
        dc_running <= 1'b1;
        dc_busy_seen <= 1'b0;
      end else if (dc_running && dc_busy) begin
        dc_busy_seen <= 1'b1;
      end else if (dc_running && dc_busy_seen && !dc_busy) begin
        dc_running <= 1'b0;
        dc_finished <= dc_finished + 10'd1;
      end
    end
  end

  // parked line buffers, filled in turn
  logic       park_select;
  logic       park_first;
  logic       park_due;
  logic       park_buffer;

  // residual loader
  logic [1:0]  load_component;
  logic [8:0]  load_column;
  logic [8:0]  load_count;
  logic [47:0] load_low;
  logic [1:0]  load_lane;
  logic        load_pending;
  logic [9:0]  load_addr;
  logic        load_pop;
  logic        load_word_end;
  logic [9:0]  load_row;

  assign load_count = (load_component == 2'd0) ? 9'(columns(slices, depth, 1'b1))
                                                : 9'(columns(wide ? chroma_slices : slices, depth, 1'b0));
  assign load_pop = state == LOAD && load_component != 2'd3 && beat_count != 3'd0
                    && !(load_pending && (load_lane == 2'd3 || load_column == load_count - 9'd1));
  assign load_word_end = load_lane == 2'd3 || load_column == load_count - 9'd1;

  // pass in hand
  logic [9:0] pass_columns;
  logic [4:0] pass_window;
  logic [7:0] out_first;
  logic [7:0] out_words;
  logic [2:0] out_macro;
  logic [9:0] out_base;
  logic [9:0] out_line;
  logic [9:0] ll_address;
  logic [9:0] even_base;
  logic [9:0] odd_base;
  logic [1:0] slot_now;

  assign pass_window = (component != 2'd0 && wide && level == 2'd1) ? chroma_slices : slices;
  assign pass_columns = columns(pass_window, k, component == 2'd0);
  assign slot_now = nine ? even_slot[level] : 2'd0;

  // group records, one a rotation, for the accesses that follow the reads
  logic [5:0] stage_valid;
  logic [5:0] stage_flush;
  logic [7:0] stage_group [6];
  logic       issue;
  logic       issue_flush;

  assign issue = state == PASS && rotation_end && group != groups && (!band_step || beat_count >= 3'd2);
  assign issue_flush = state == PASS && rotation_end && group == groups;
  assign beat_pop = issue && band_step ? 2'd2 : {1'b0, load_pop};

  assign group_start = phase[1:0] == 2'd0 && stage_valid[0] && !stage_flush[0];
  assign flush_start = phase[1:0] == 2'd0 && stage_valid[0] && stage_flush[0];
  assign ll_fresh = band_step && !stage_group[0][0];
  assign ll_half = stage_group[0][0];

  always_ff @(posedge clk) begin
    if (issue) begin
      group_beats <= {beats[1], beats[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_flush <= '0;
    end else if (abort) begin
      stage_valid <= '0;
      stage_flush <= '0;
    end else if (rotation_end) begin
      stage_valid <= {stage_valid[4:0], issue || issue_flush};
      stage_flush <= {stage_flush[4:0], issue_flush};
    end
  end

  always_ff @(posedge clk) begin
    if (rotation_end) begin
      for (int i = 5; i > 0; i--) begin
        stage_group[i] <= stage_group[i - 1];
      end
      stage_group[0] <= group;
    end
  end

  // history requests of the engine on their phases
  logic [4:0] request;
  logic [4:0] write;
  logic [9:0] address [5];
  logic [2:0] select [5];
  logic [7:0] out_index;
  logic       out_ok;

  assign out_index = stage_group[5] - 8'd1 - out_first;
  assign out_ok = stage_valid[5] && step_emit && stage_group[5] != 8'd0
                  && stage_group[5] - 8'd1 >= out_first && out_index < out_words;

  logic collision;
  logic [4:0] claims [5];

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      claims[m] = '0;
    end
    if (state == PASS || state == TAIL) begin
      if (phase[1:0] == 2'd0 && stage_valid[0] && !stage_flush[0] && step >= 10'd1) begin
        claims[0][even_macro] = 1'b1;
        claims[1][odd_macro] = 1'b1;
      end
      if (phase[1:0] == 2'd0 && stage_valid[0] && !stage_flush[0] && band_step && !stage_group[0][0]) begin
        claims[2][ll_macro] = 1'b1;
      end
      if (phase[1:0] == 2'd1 && out_ok) begin
        claims[3][out_macro] = 1'b1;
      end
      if (phase[1:0] == 2'd1 && stage_valid[0] && !stage_flush[0] && nine && step >= 10'd2) begin
        claims[0][even_macro] = 1'b1;
        claims[1][odd_macro] = 1'b1;
      end
      if (phase[1:0] == 2'd2 && out_ok) begin
        claims[3][out_macro] = 1'b1;
      end
      if (phase[1:0] == 2'd2 && stage_valid[1] && !stage_flush[1] && band_step) begin
        claims[1][odd_macro] = 1'b1;
      end
      if (phase[1:0] == 2'd2 && stage_valid[0] && !stage_flush[0] && nine && step >= 10'd3) begin
        claims[0][even_macro] = 1'b1;
      end
    end
    if (load_pending && phase[1:0] == 2'd0) begin
      claims[4][2] = 1'b1;
    end
    collision = 1'b0;
    for (int m = 0; m < 5; m++) begin
      if (32'(claims[0][m]) + 32'(claims[1][m]) + 32'(claims[2][m]) + 32'(claims[3][m]) + 32'(claims[4][m]) > 1) begin
        collision = 1'b1;
      end
    end
  end

  // one address per ring, from the slot and group of the phase
  logic [1:0] even_slot_now;
  logic       odd_second;
  logic [7:0] even_group;
  logic [7:0] odd_group;
  logic [9:0] even_address;
  logic [9:0] odd_address;
  logic [9:0] out_address;

  always_comb begin
    case (phase[1:0])
      2'd0: begin
        even_slot_now = nine ? ring_slot(slot_now, 2'd1) : 2'd0;
        odd_second = nine && !step[0];
      end
      2'd1: begin
        even_slot_now = ring_slot(slot_now, 2'd2);
        odd_second = step[0];
      end
      2'd2: begin
        even_slot_now = ring_slot(slot_now, 2'd3);
        odd_second = nine && step[0];
      end
      default: begin
        even_slot_now = slot_now;
        odd_second = 1'b0;
      end
    endcase
    even_group = (phase[1:0] == 2'd3) ? stage_group[2] : stage_group[0];
    odd_group = (phase[1:0] == 2'd2) ? stage_group[1] : stage_group[0];
    even_address = even_base + ring_row(k) * 10'(even_slot_now) + 10'(even_group);
    odd_address = odd_base + (odd_second ? ring_row(k) : 10'd0) + 10'(odd_group);
    out_address = out_base + (phase[1:0] == 2'd2 ? out_line : 10'd0) + 10'(out_index);
  end

  always_comb begin
    request = '0;
    write = '0;
    for (int m = 0; m < 5; m++) begin
      address[m] = '0;
      select[m] = DATA_EVEN;
    end
    if (state == PASS || state == TAIL) begin
      case (phase[1:0])
        2'd0: begin
          if (stage_valid[0] && !stage_flush[0] && step >= 10'd1) begin
            request[even_macro] = 1'b1;
            address[even_macro] = even_address;
            request[odd_macro] = 1'b1;
            address[odd_macro] = odd_address;
          end
          if (stage_valid[0] && !stage_flush[0] && band_step && !stage_group[0][0]) begin
            request[ll_macro] = 1'b1;
            address[ll_macro] = ll_address + 10'(stage_group[0][7:1]);
          end
        end
        2'd1: begin
          if (stage_valid[0] && !stage_flush[0] && nine && step >= 10'd2) begin
            request[even_macro] = 1'b1;
            address[even_macro] = even_address;
            request[odd_macro] = 1'b1;
            address[odd_macro] = odd_address;
          end
          if (out_ok) begin
            request[out_macro] = 1'b1;
            write[out_macro] = 1'b1;
            address[out_macro] = out_address;
            select[out_macro] = DATA_EVEN_LINE;
          end
        end
        2'd2: begin
          if (stage_valid[0] && !stage_flush[0] && nine && step >= 10'd3) begin
            request[even_macro] = 1'b1;
            address[even_macro] = even_address;
          end
          if (stage_valid[1] && !stage_flush[1] && band_step) begin
            request[odd_macro] = 1'b1;
            write[odd_macro] = 1'b1;
            address[odd_macro] = odd_address;
            select[odd_macro] = DATA_ODD;
          end
          if (out_ok) begin
            request[out_macro] = 1'b1;
            write[out_macro] = 1'b1;
            address[out_macro] = out_address;
            select[out_macro] = DATA_ODD_LINE;
          end
        end
        default: begin
          if (stage_valid[2] && !stage_flush[2]) begin
            request[even_macro] = 1'b1;
            write[even_macro] = 1'b1;
            address[even_macro] = even_address;
            select[even_macro] = DATA_EVEN;
          end
        end
      endcase
    end
    if (load_pending && phase[1:0] == 2'd0) begin
      request[2] = 1'b1;
      write[2] = 1'b1;
      address[2] = load_addr;
      select[2] = DATA_RESIDUAL;
    end
  end

  assign engine_request = request;
  assign engine_write = write;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      engine_addr[10*m +: 10] = address[m];
      engine_select[3*m +: 3] = select[m];
    end
  end

  // sequence of a picture
  logic [7:0] quads_now;

  assign quads_now = 8'(stripe_pixels[8:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      synth_pic_done <= 1'b0;
      done_sent <= 1'b0;
      done_wait <= 1'b0;
      job_walk <= '0;
      group <= '0;
      tail <= '0;
      parked <= '0;
      park_select <= 1'b0;
      park_due <= 1'b0;
      load_pending <= 1'b0;
      load_component <= '0;
      pass_start <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      synth_pic_done <= 1'b0;
      done_sent <= 1'b0;
      done_wait <= 1'b0;
      group <= '0;
      parked <= '0;
      park_select <= 1'b0;
      park_due <= 1'b0;
      load_pending <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      synth_pic_done <= 1'b0;
      pass_start <= 1'b0;
      parked <= parked & ~release_buffer;
      if (!synth_pic_valid) begin
        done_wait <= 1'b0;
      end

      // every band beat of the picture is in: the store may move to the next picture
      if (state != IDLE && state != SETUP && !done_sent && requests_done && out_count == 2'd0
          && beat_count == 3'd0) begin
        synth_pic_done <= 1'b1;
        done_sent <= 1'b1;
        done_wait <= 1'b1;
      end

      // a step's lines are parked once its last write is issued
      if (park_due && rotation_end) begin
        park_due <= 1'b0;
        parked[park_buffer] <= 1'b1;
      end

      // residual words go out on the loader's phase
      if (load_pending && phase[1:0] == 2'd0) begin
        load_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (synth_pic_valid && !done_wait) begin
            width <= synth_width;
            height <= synth_height;
            nine <= !synth_wavelet;
            depth <= synth_depth;
            state <= SETUP;
          end
        end

        SETUP: begin
          slices <= 5'(window_last - window_first + 7'd1);
          chroma_slices <= 5'(chroma_last - chroma_first + 7'd1);
          west_extra <= chroma_first != window_first;
          quads <= quads_now;
          lag <= nine ? 2'd2 : 2'd1;
          for (int level_index = 1; level_index <= 3; level_index++) begin
            heights[level_index] <= (depth >= 2'(level_index))
                                    ? 10'(height >> (depth - 2'(level_index) + 2'd1)) : 10'd0;
            even_slot[level_index] <= '0;
          end
          job_walk <= '0;
          done_sent <= 1'b0;
          park_first <= 1'b1;
          if (7'(15 * stripe) >= 7'(slices_x)) begin
            synth_pic_done <= 1'b1;
            done_sent <= 1'b1;
            done_wait <= 1'b1;
            state <= FINISH;
          end else begin
            state <= PICK;
          end
        end

        PICK: begin
          if (job[13:12] == JOB_NONE) begin
            state <= FINISH;
          end else if (job[13:12] == JOB_LOAD) begin
            load_component <= '0;
            load_column <= '0;
            load_lane <= '0;
            load_row <= job[9:0];
            state <= LOAD;
          end else if ((job[11:10] != 2'd1 || job[9:0] >= heights[1] || dc_finished > job[9:0])
                       && !(job[11:10] == depth && job[9:0] >= 10'(lag) && (parked[park_select] || park_due))) begin
            level <= job[11:10];
            step <= job[9:0];
            component <= '0;
            group <= '0;
            state <= PASS;
            pass_start <= 1'b1;
          end
        end

        LOAD: begin
          if (load_pop) begin
            case (load_lane)
              2'd0: load_low[15:0] <= beats[0][15:0];
              2'd1: load_low[31:16] <= beats[0][15:0];
              2'd2: load_low[47:32] <= beats[0][15:0];
              default: begin
              end
            endcase
            load_lane <= load_lane + 2'd1;
            if (load_word_end) begin
              load_pending <= 1'b1;
              residual_word <= residual_lanes(load_lane, beats[0][15:0], load_low);
              load_addr <= (load_row[0] ? DC_ROW : 10'd0) + dc_component(load_component)
                           + 10'(load_column[8:2]);
              load_lane <= '0;
            end
            if (load_column == load_count - 9'd1) begin
              load_column <= '0;
              load_component <= load_component + 2'd1;
            end else begin
              load_column <= load_column + 9'd1;
            end
          end
          if (load_component == 2'd3 && !load_pending) begin
            job_walk <= advance(job_walk, job);
            state <= PICK;
          end
        end

        PASS: begin
          if (issue) begin
            group <= group + 8'd1;
          end
          if (issue_flush) begin
            tail <= 3'd5;
            state <= TAIL;
          end
        end

        TAIL: begin
          if (rotation_end) begin
            if (tail != 3'd0) begin
              tail <= tail - 3'd1;
            end else if (component != 2'd2) begin
              component <= component + 2'd1;
              group <= '0;
              state <= PASS;
              pass_start <= 1'b1;
            end else begin
              if (level == depth && step >= 10'(lag)) begin
                park_due <= 1'b1;
                park_buffer <= park_select;
                parked_first[park_select] <= park_first;
                park_first <= 1'b0;
                park_select <= !park_select;
              end
              if (nine) begin
                even_slot[level] <= (even_slot[level] == 2'd2) ? 2'd0 : even_slot[level] + 2'd1;
              end
              job_walk <= advance(job_walk, job);
              state <= PICK;
            end
          end
        end

        FINISH: begin
          if (!dc_running) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TAIL && rotation_end && tail == 3'd0 && component == 2'd2 && level == depth
        && step >= 10'(lag)) begin
      // write each buffer's field with a constant select. Yosys writes a variable-base part-select
      // as a select that starts below bit 0, which Verilator reads wrongly, so the field was lost.
      if (park_select) begin
        parked_blocks[11:6] <= quads[7:2];
      end else begin
        parked_blocks[5:0] <= quads[7:2];
      end
    end
  end

  // pass parameters follow the job in hand
  always_comb begin
    band_step = step < heights[level];
    step_first = step == 10'd0;
    step_flush = !band_step;
    step_clamp = nine && step == 10'd2;
    step_emit = step >= 10'(lag);
    groups = 8'(pass_columns >> 2);
    pairs = 9'(pass_columns >> 1);
    even_macro = even_ring_macro(k);
    odd_macro = odd_ring_macro(k);
    even_base = even_ring_base(k) + ring_component(k, component);
    odd_base = odd_ring_base(k) + ring_component(k, component);
    if (level == 2'd1) begin
      ll_macro = 3'd2;
      ll_address = DC_PREDICTED + (step[0] ? DC_ROW : 10'd0) + dc_component(component);
    end else begin
      ll_macro = 3'd3;
      ll_address = ll_base(k) + (step[0] ? ll_row(k) : 10'd0) + ll_component(k, component);
    end
    if (k == 2'd0) begin
      out_macro = park_select ? 3'd4 : 3'd3;
      out_base = parked_component(component);
      out_line = 10'd240;
      out_first = (component == 2'd0) ? ((stripe == 2'd0) ? 8'd0 : 8'd8) : ((stripe == 2'd0) ? 8'd0 : 8'd4);
      out_words = (component == 2'd0) ? {1'b0, quads[7:1]} : {2'b00, quads[7:2]};
    end else begin
      out_macro = 3'd3;
      out_base = ll_base(k - 2'd1) + ll_component(k - 2'd1, component);
      out_line = ll_row(k - 2'd1);
      out_first = (component != 2'd0 && wide && level == 2'd1) ? {7'd0, west_extra} : 8'd0;
      out_words = (component != 2'd0 && wide && level == 2'd1) ? {3'd0, slices} : 8'(pass_columns >> 2);
    end
  end

  // DC rows and the edge columns for the east neighbour
  // they follow the picture's set-up by a cycle, long before its first DC row, and the
  // register keeps the geometry out of the DC unit's rotation logic
  always_ff @(posedge clk) begin
    dc_luma_words <= 7'(columns(slices, depth, 1'b1) >> 2);
    dc_chroma_words <= 7'((columns(wide ? chroma_slices : slices, depth, 1'b0) + 10'd3) >> 2);
    east_used <= stripe != 2'd3 && 12'(480 * (32'(stripe) + 1)) < {1'b0, width};
    east_luma <= 9'(columns(5'(east_first - window_first), depth, 1'b1)) - 9'd1;
    east_chroma <= 9'(columns(5'(east_first - (wide ? 7'd1 : 7'd0) - chroma_first), depth, 1'b0)) - 9'd1;
  end

  assign active = abort || state != IDLE || dc_running || stage_valid != 6'd0;

  // every history region holds what a pass puts in it
  logic [9:0] component_words;

  assign component_words = (component == 2'd0) ? ring_component(k, 2'd1)
                                               : ring_component(k, 2'd2) - ring_component(k, 2'd1);

  ring_region: assert property (@(posedge clk) disable iff (!rst_n)
    state == PASS |-> 10'(groups) <= component_words);

  ll_region: assert property (@(posedge clk) disable iff (!rst_n)
    state == PASS && level != 2'd1 |-> (10'(groups) + 10'd1) >> 1
                                        <= ll_component(k, 2'd1) >> (component != 2'd0));

  dc_region: assert property (@(posedge clk) disable iff (!rst_n)
    state == PASS && level == 2'd1 |-> (10'(groups) + 10'd1) >> 1 <= dc_component(2'd1) >> (component != 2'd0));

  out_region: assert property (@(posedge clk) disable iff (!rst_n)
    state == PASS && k != 2'd0 |-> 10'(out_words) <= ll_component(k - 2'd1, 2'd1) >> (component != 2'd0));

  parked_region: assert property (@(posedge clk) disable iff (!rst_n)
    state == PASS && k == 2'd0 |-> 10'(out_words) <= parked_component(2'd1) >> (component != 2'd0));

  parked_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    out_ok && k == 2'd0 |-> !parked[park_select]);

  load_region: assert property (@(posedge clk) disable iff (!rst_n)
    load_pending |-> load_addr < 10'd272);

  engine_collision: assert property (@(posedge clk) disable iff (!rst_n) !collision);

endmodule
