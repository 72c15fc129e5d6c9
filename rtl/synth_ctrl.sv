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
  input  logic        band_last,
  output logic        hist_enable,
  output logic        hist_write,
  output logic [9:0]  hist_addr,
  output logic        vertical_active,
  output logic        horizontal_active,
  output logic        group_go,
  output logic [1:0]  pass_mode,
  output logic        dc_half,
  output logic        dc_fresh,
  output logic        beat_load,
  output logic        dc_load,
  output logic [1:0]  dc_lane,
  output logic        dc_top_row,
  output logic        dc_first_column,
  output logic        dc_picture_edge,
  output logic [15:0] dc_edge_left,
  output logic [15:0] dc_edge_above_left,
  output logic        above_capture,
  output logic        above_advance,
  input  logic        dc_in_valid,
  input  logic [15:0] dc_in_data,
  output logic        dc_in_ready,
  input  logic        dc_out_ready,
  output logic        dc_out_send,
  output logic        wdata_load,
  output logic [1:0]  wdata_sel,
  output logic        frame_go,
  output logic        frame_first,
  output logic        frame_flush,
  output logic        frame_reads,
  output logic        stream_load_low,
  output logic        stream_load_high,
  output logic        stream_load_blue,
  output logic        stream_load_red,
  output logic        picture_start,
  input  logic        quad_valid,
  input  logic [4:0]  pack_level,
  output logic [4:0]  crop_first,
  output logic [7:0]  crop_count,
  output logic [8:0]  row_quads
);

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_FIRST = 2'd1;
  localparam logic [1:0] MODE_FLUSH = 2'd2;

  localparam logic [1:0] SEL_ODD = 2'd0;
  localparam logic [1:0] SEL_EVEN = 2'd1;
  localparam logic [1:0] SEL_OUT = 2'd2;

  localparam logic [1:0] Y = 2'd0;

  // history map in words: raw odd, lifted even and finished odd rows per component, then the DC rows
  localparam logic [9:0] ODD_ROW [3] = '{10'd0, 10'd272, 10'd476};
  localparam logic [9:0] EVEN_ROW [3] = '{10'd136, 10'd340, 10'd544};
  localparam logic [9:0] OUT_ROW [3] = '{10'd0, 10'd408, 10'd612};
  localparam logic [9:0] DC_ROW [3] = '{10'd680, 10'd748, 10'd782};

  // a step starts with the even line of the step before, then one pass per component, luma last
  // because its pass feeds the output directly
  function automatic logic [1:0] component_at(input logic [2:0] position);
    case (position)
      3'd0: return 2'd1;
      3'd1: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    NEXT,
    FRONT,
    PASS,
    FINISH
  } state_t;

  state_t state;

  // picture geometry
  logic [10:0] width;
  logic [10:0] height;
  logic [4:0]  slices;
  logic [9:0]  rows;

  logic [5:0]  slices_x;
  logic [5:0]  stripe_first;
  logic [6:0]  stripe_end;
  logic [6:0]  window_last;
  logic [10:0] stripe_left;
  logic [10:0] stripe_pixels;

  always_comb begin
    slices_x = width[10:5];
    stripe_first = (stripe == 2'd0) ? 6'd0 : 6'(15 * stripe - 1);
    stripe_end = 7'(15 * stripe + 15);
    window_last = (7'(slices_x) - 7'd1 < stripe_end) ? 7'(slices_x) - 7'd1 : stripe_end;
    stripe_left = width - 11'(480 * stripe);
    stripe_pixels = (stripe_left > 11'd480) ? 11'd480 : stripe_left;
  end

  assign row_quads = {slices, 4'b0000};

  // band requests walk the same tasks, at most three bursts ahead
  logic [9:0] request_step;
  logic [2:0] request_position;
  logic       request_done;
  logic [2:0] bursts_ahead;
  logic       burst_end;
  logic       request_take;

  assign burst_end = band_valid && band_ready && band_last;
  assign request_take = band_req_valid && band_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_req_valid <= 1'b0;
      band_req_comp <= '0;
      band_req_level <= '0;
      band_req_row <= '0;
      request_step <= '0;
      request_position <= '0;
      request_done <= 1'b0;
      bursts_ahead <= '0;
    end else if (abort || state inside {IDLE, SETUP, FINISH}) begin
      band_req_valid <= 1'b0;
      request_step <= '0;
      request_position <= '0;
      request_done <= 1'b0;
      bursts_ahead <= '0;
    end else begin
      bursts_ahead <= bursts_ahead + {2'd0, request_take} - {2'd0, burst_end};
      if (request_take) begin
        band_req_valid <= 1'b0;
      end
      if (!band_req_valid && !request_done && bursts_ahead < 3'd3) begin
        if (request_step == rows) begin
          request_done <= 1'b1;
        end else begin
          band_req_valid <= 1'b1;
          band_req_comp <= component_at(request_position < 3'd3 ? request_position : request_position - 3'd3);
          band_req_level <= (request_position < 3'd3) ? 2'd0 : 2'd1;
          band_req_row <= request_step[7:0];
          if (request_position == 3'd5) begin
            request_position <= '0;
            request_step <= request_step + 10'd1;
          end else begin
            request_position <= request_position + 3'd1;
          end
        end
      end
    end
  end

  // the task in hand
  logic [9:0] step;
  logic [2:0] position;
  logic [1:0] comp;
  logic [8:0] beat_count;
  logic [7:0] group_count;

  assign comp = component_at(position - 3'd1);
  assign beat_count = {slices, 4'b0000} >> (comp != Y);
  assign group_count = beat_count[8:1];

  // DC rows: the prediction takes a value every other cycle, reading the row above one word ahead
  // and writing each finished word back in its place, while the even line goes out
  logic       dc_active;
  logic       front_dc;
  logic [1:0] front_comp;
  logic [1:0] dc_comp;
  logic [8:0] dc_count;
  logic [8:0] dc_beat;
  logic       dc_pending;
  logic [9:0] dc_address;
  logic       dc_take;
  logic       dc_write;
  logic       dc_busy;
  logic       busy_lane3;
  logic       above_read;
  logic       above_pending;
  logic [9:0] above_address;
  logic [2:0] above_pipe;
  logic       above_ready;
  logic       edge_column;
  logic       edge_used;
  logic [1:0] edge_pipe;
  logic [8:0] edge_index;

  assign dc_comp = front_comp;
  assign dc_count = {slices, 4'b0000} >> (dc_comp != Y);
  assign dc_active = state == FRONT && front_dc;
  assign dc_top_row = step == 10'd0;
  assign dc_first_column = dc_beat == 9'd0;
  assign dc_picture_edge = stripe == 2'd0;
  assign edge_index = ((stripe == 2'd0) ? 9'd224 : 9'd240) >> (dc_comp != Y);
  assign edge_column = dc_beat == edge_index - 9'd1;
  assign edge_used = stripe != 2'd3 && 12'(480 * (32'(stripe) + 1)) < {1'b0, width};

  // edge values from the west, up to 16, with four places kept for the values in flight
  logic [15:0] edge_queue [16];
  logic [3:0]  edge_head;
  logic [3:0]  edge_tail;
  logic [4:0]  edge_count;
  logic [15:0] edge_above [3];
  logic        edge_pop;
  logic        edge_push;
  logic [1:0]  abort_hold;
  logic [15:0] edge_front;
  logic        edge_front_ready;

  // the queue's head is read a cycle early so that the prediction starts from a flop
  assign dc_edge_left = edge_front;
  assign dc_edge_above_left = edge_above[dc_comp];
  assign dc_in_ready = edge_count <= 5'd12;

  assign dc_take = dc_active && band_valid && !dc_busy
                   && !(dc_beat[1:0] == 2'd3 && dc_pending)
                   && (dc_beat[1:0] != 2'd0 || dc_top_row || above_ready)
                   && (!dc_first_column || dc_picture_edge || edge_front_ready)
                   && (!edge_column || !edge_used || dc_out_ready);
  assign dc_load = dc_take;
  assign dc_lane = dc_beat[1:0];
  assign above_advance = dc_take && dc_beat[1:0] == 2'd0;
  assign above_capture = above_pipe[2];
  assign edge_pop = dc_take && dc_first_column && !dc_picture_edge;

  // a value that the west sent as the abort reached it arrives two cycles later and is dropped
  assign edge_push = dc_in_valid && abort_hold == 2'b00;

  always_ff @(posedge clk) begin
    if (edge_push) begin
      edge_queue[edge_tail] <= dc_in_data;
    end
    edge_front <= edge_queue[edge_head];
    if (edge_pop) begin
      edge_above[dc_comp] <= dc_edge_left;
    end
  end
  assign dc_out_send = edge_pipe[1];

  // passes: a rotation of six history slots per group of two beats
  logic       pass_active;
  logic [2:0] slot;
  logic [7:0] group;
  logic [8:0] beat;
  logic [1:0] next_beats;
  logic       started;
  logic       write_due;
  logic       write_odd;
  logic [7:0] read_group;
  logic [7:0] write_group;
  logic       flush_frame_done;
  logic       pass_flush;
  logic       pass_first;
  logic       streaming;
  logic       pass_take;
  logic       group_ready;
  logic       credit_group;

  assign pass_active = state == PASS;
  assign pass_flush = step == rows;
  assign pass_first = step == 10'd0;
  assign streaming = comp == Y && !pass_first;
  assign pass_mode = pass_flush ? MODE_FLUSH : (pass_first ? MODE_FIRST : MODE_NORMAL);

  // output credit: quads reserved by frames in flight must fit the packer queue
  logic [4:0] reserved;
  logic [4:0] frame_quads;
  logic       credit_ok;
  logic [6:0] credit_need;
  logic [6:0] credit_room;

  assign credit_room = 7'd48 - 7'({pack_level, 1'b0}) - 7'(pack_level);
  assign credit_need = 7'({reserved + frame_quads, 2'b00}) + 7'd6;
  assign credit_ok = credit_need <= credit_room;

  assign group_ready = pass_flush || next_beats == 2'd2;
  assign credit_group = !streaming || group[0] || credit_ok;
  assign group_go = pass_active && slot == 3'd0 && group != group_count && group_ready && credit_group;
  assign pass_take = pass_active && !pass_flush && band_valid && beat != beat_count && next_beats != 2'd2;
  assign beat_load = pass_take;
  assign dc_half = group[0];
  assign dc_fresh = !group[0];

  // even line out: frames of eight window pixels, reads at offsets 0, 1, 3 and 4
  logic       out_active;
  logic       out_running;
  logic [6:0] out_frame;
  logic [2:0] out_slot;
  logic       out_reading;
  logic       out_go;
  logic [6:0] frames;
  logic [9:0] horizontal_tail;

  assign frames = {slices, 2'b00};
  assign out_active = state == FRONT && out_running;
  assign out_go = out_active && out_slot == 3'd0 && credit_ok;

  logic stream_flush_go;
  logic stream_frame_go;

  assign stream_frame_go = group_go && streaming && group[0];
  assign stream_flush_go = pass_active && streaming && slot == 3'd0 && group == group_count
                           && !started && !flush_frame_done && credit_ok;

  always_comb begin
    if (out_active) begin
      frame_quads = (out_frame == 7'd0 || out_frame == frames) ? 5'd2 : 5'd4;
    end else if (group == group_count) begin
      frame_quads = 5'd2;
    end else begin
      frame_quads = (group == 8'd0) ? 5'd2 : 5'd4;
    end
  end

  assign frame_go = out_go || stream_frame_go || stream_flush_go;

  logic [4:0] reserve_step;

  always_comb begin
    reserve_step = reserved - {4'd0, quad_valid};
    if (out_go || stream_flush_go || (group_go && streaming && !group[0])) begin
      reserve_step = reserve_step + frame_quads;
    end
  end
  assign frame_first = out_active ? out_frame == 7'd0 : group == 8'd1;
  assign frame_flush = out_active ? out_frame == frames : stream_flush_go;
  assign frame_reads = out_active;

  // history port requests
  logic       out_read_now;
  logic       port_read;
  logic       port_write;
  logic [9:0] port_address;

  always_comb begin
    port_read = 1'b0;
    port_write = 1'b0;
    port_address = ODD_ROW[comp] + 10'(group);
    wdata_load = 1'b0;
    wdata_sel = SEL_ODD;

    if (pass_active) begin
      case (slot)
        3'd0: begin
          port_read = group_go;
        end
        3'd1: begin
          port_read = started;
          port_address = EVEN_ROW[comp] + 10'(read_group);
        end
        3'd2: begin
          if (started && !read_group[0] && !pass_flush) begin
            port_read = 1'b1;
            port_address = DC_ROW[comp] + 10'(read_group[7:1]);
          end else if (started && read_group[0] && streaming) begin
            port_read = 1'b1;
            port_address = OUT_ROW[2] + 10'(read_group[7:1]);
          end
        end
        3'd3: begin
          port_write = started && !pass_flush;
          port_address = ODD_ROW[comp] + 10'(read_group);
          wdata_load = port_write;
          wdata_sel = SEL_ODD;
        end
        3'd4: begin
          port_write = write_due && !pass_flush;
          port_address = EVEN_ROW[comp] + 10'(write_group);
          wdata_load = port_write;
          wdata_sel = SEL_EVEN;
        end
        default: begin
          if (streaming) begin
            port_read = started && !read_group[0];
            port_address = OUT_ROW[1] + 10'(read_group[7:1]);
          end else begin
            port_write = write_due && !pass_first;
            port_address = OUT_ROW[comp] + 10'(write_group);
            wdata_load = port_write;
            wdata_sel = SEL_OUT;
          end
        end
      endcase
    end else begin
      if (out_go && out_frame != frames) begin
        port_read = 1'b1;
        port_address = EVEN_ROW[0] + {2'b00, out_frame, 1'b0};
      end else if (out_reading) begin
        case (out_slot)
          3'd1: begin
            port_read = 1'b1;
            port_address = EVEN_ROW[1] + {3'b000, out_frame};
          end
          3'd3: begin
            port_read = 1'b1;
            port_address = EVEN_ROW[0] + {2'b00, out_frame, 1'b1};
          end
          3'd4: begin
            port_read = 1'b1;
            port_address = EVEN_ROW[2] + {3'b000, out_frame};
          end
          default: begin
          end
        endcase
      end
      if (!port_read && dc_pending) begin
        port_write = 1'b1;
        port_address = dc_address;
      end else if (!port_read && above_pending) begin
        port_read = 1'b1;
        port_address = above_address;
      end
    end
  end

  assign out_read_now = (out_go && out_frame != frames) || (out_reading && out_slot inside {3'd1, 3'd3, 3'd4});
  assign dc_write = !pass_active && !out_read_now && dc_pending;
  assign above_read = !pass_active && !out_read_now && !dc_pending && above_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable <= 1'b0;
      hist_write <= 1'b0;
      hist_addr <= '0;
    end else begin
      hist_enable <= port_read | port_write;
      hist_write <= port_write;
      if (port_read || port_write) begin
        hist_addr <= port_address;
      end
    end
  end

  // words of the streamed odd line: luma from the vertical stage, chroma from the history
  assign stream_load_low = pass_active && streaming && slot == 3'd1 && write_due && !write_odd;
  assign stream_load_high = pass_active && streaming && slot == 3'd1 && write_due && write_odd;
  assign stream_load_blue = pass_active && streaming && slot == 3'd2 && write_due && !write_odd;
  assign stream_load_red = pass_active && streaming && slot == 3'd5 && started && read_group[0];

  band_ready_comb: assert property (@(posedge clk) disable iff (!rst_n) !(dc_take && pass_take));
  assign band_ready = dc_take || pass_take;

  // sequence of a picture
  logic last_row_in;

  assign last_row_in = pass_take && comp == Y && beat == beat_count - 9'd1 && step == rows - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      position <= '0;
      width <= '0;
      height <= '0;
      slices <= '0;
      rows <= '0;
      crop_first <= '0;
      crop_count <= '0;
      picture_start <= 1'b0;
      synth_pic_done <= 1'b0;
      dc_beat <= '0;
      dc_pending <= 1'b0;
      dc_address <= '0;
      slot <= '0;
      group <= '0;
      beat <= '0;
      next_beats <= '0;
      started <= 1'b0;
      write_due <= 1'b0;
      write_odd <= 1'b0;
      read_group <= '0;
      write_group <= '0;
      flush_frame_done <= 1'b0;
      out_frame <= '0;
      out_slot <= '0;
      out_reading <= 1'b0;
      out_running <= 1'b0;
      front_dc <= 1'b0;
      front_comp <= '0;
      reserved <= '0;
      horizontal_tail <= '0;
      dc_busy <= 1'b0;
      busy_lane3 <= 1'b0;
      above_pending <= 1'b0;
      above_address <= '0;
      above_pipe <= '0;
      above_ready <= 1'b0;
      edge_pipe <= '0;
      edge_head <= '0;
      edge_tail <= '0;
      edge_count <= '0;
      abort_hold <= '0;
      edge_front_ready <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      picture_start <= 1'b0;
      synth_pic_done <= 1'b0;
      dc_pending <= 1'b0;
      next_beats <= '0;
      started <= 1'b0;
      write_due <= 1'b0;
      out_slot <= '0;
      out_reading <= 1'b0;
      out_running <= 1'b0;
      front_dc <= 1'b0;
      reserved <= '0;
      horizontal_tail <= '0;
      dc_busy <= 1'b0;
      busy_lane3 <= 1'b0;
      above_pending <= 1'b0;
      above_pipe <= '0;
      above_ready <= 1'b0;
      edge_pipe <= '0;
      edge_head <= '0;
      edge_tail <= '0;
      edge_count <= '0;
      abort_hold <= 2'b11;
      edge_front_ready <= 1'b0;
    end else begin
      picture_start <= 1'b0;
      synth_pic_done <= last_row_in;

      // a streamed frame reserves its quads with its even group
      reserved <= reserve_step;

      if (frame_go) begin
        horizontal_tail <= 10'd24;
      end else if (horizontal_tail != 10'd0) begin
        horizontal_tail <= horizontal_tail - 10'd1;
      end

      // DC rows: each value takes two cycles, a finished word is written in the first free slot
      dc_busy <= dc_take;
      busy_lane3 <= dc_take && dc_beat[1:0] == 2'd3;
      edge_pipe <= {edge_pipe[0], dc_take && edge_column && edge_used};
      above_pipe <= {above_pipe[1:0], above_read};
      if (above_read) begin
        above_pending <= 1'b0;
      end
      if (above_pipe[2]) begin
        above_ready <= 1'b1;
      end
      if (busy_lane3) begin
        dc_pending <= 1'b1;
      end
      if (dc_take) begin
        if (dc_beat[1:0] == 2'd3) begin
          dc_address <= DC_ROW[dc_comp] + 10'(dc_beat[8:2]);
        end
        if (above_advance) begin
          above_ready <= 1'b0;
          if (!dc_top_row && dc_beat + 9'd4 < dc_count) begin
            above_pending <= 1'b1;
            above_address <= DC_ROW[dc_comp] + 10'(dc_beat[8:2]) + 10'd1;
          end
        end
        if (state == FRONT && dc_beat == dc_count - 9'd1) begin
          logic [1:0] next_comp;
          next_comp = (front_comp == 2'd2) ? 2'd0 : front_comp + 2'd1;
          dc_beat <= '0;
          front_comp <= next_comp;
          front_dc <= front_comp != 2'd0;
          if (front_comp != 2'd0 && !dc_top_row) begin
            above_pending <= 1'b1;
            above_address <= DC_ROW[next_comp];
          end
        end else begin
          dc_beat <= dc_beat + 9'd1;
        end
      end
      if (dc_write) begin
        dc_pending <= 1'b0;
      end

      // edge values: the west partition's values queue up, one is taken per DC row
      if (edge_push) begin
        edge_tail <= edge_tail + 4'd1;
      end
      if (edge_pop) begin
        edge_head <= edge_head + 4'd1;
      end
      edge_count <= edge_count + {4'd0, edge_push} - {4'd0, edge_pop};
      abort_hold <= {abort_hold[0], 1'b0};
      edge_front_ready <= edge_count != 5'd0 && !edge_pop;

      // even line of the step before
      if (out_active) begin
        if (out_go || out_slot != 3'd0) begin
          out_slot <= (out_slot == 3'd5) ? 3'd0 : out_slot + 3'd1;
        end
        if (out_go) begin
          out_reading <= out_frame != frames;
        end
        if (out_slot == 3'd5) begin
          out_reading <= 1'b0;
          if (out_frame == frames) begin
            out_running <= 1'b0;
          end else begin
            out_frame <= out_frame + 7'd1;
          end
        end
      end

      case (state)
        IDLE: begin
          if (synth_pic_valid) begin
            width <= synth_width;
            height <= synth_height;
            state <= SETUP;
          end
        end

        SETUP: begin
          slices <= 5'(window_last - 7'(stripe_first) + 7'd1);
          rows <= height[10:1];
          crop_first <= (stripe == 2'd0) ? 5'd0 : 5'd16;
          crop_count <= stripe_pixels[8:1];
          step <= '0;
          position <= '0;
          if (7'(15 * stripe) < 7'(slices_x)) begin
            picture_start <= 1'b1;
            state <= NEXT;
          end else begin
            synth_pic_done <= 1'b1;
            state <= FINISH;
          end
        end

        // a step: the front, then the passes of Cb, Cr and Y
        NEXT: begin
          if (step > rows) begin
            state <= FINISH;
          end else if (position == 3'd4) begin
            position <= '0;
            step <= step + 10'd1;
          end else if (position == 3'd0) begin
            state <= FRONT;
            out_running <= step != 10'd0;
            out_frame <= '0;
            out_slot <= '0;
            front_dc <= step < rows;
            front_comp <= 2'd1;
            dc_beat <= '0;
            above_pending <= step < rows && step != 10'd0;
            above_address <= DC_ROW[1];
            above_ready <= 1'b0;
          end else begin
            state <= PASS;
            slot <= '0;
            group <= '0;
            beat <= '0;
            next_beats <= '0;
            started <= 1'b0;
            write_due <= 1'b0;
            flush_frame_done <= 1'b0;
          end
        end

        FRONT: begin
          if (!out_running && !front_dc && !dc_pending && !dc_busy && !busy_lane3 && !above_pending
              && above_pipe == 3'd0 && edge_pipe == 2'd0) begin
            position <= position + 3'd1;
            state <= NEXT;
          end
        end

        PASS: begin
          if (pass_take) begin
            beat <= beat + 9'd1;
          end
          next_beats <= (group_go ? 2'd0 : next_beats) + {1'b0, pass_take};
          slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
          if (group_go) begin
            started <= 1'b1;
            read_group <= group;
            group <= group + 8'd1;
          end
          if (stream_flush_go) begin
            flush_frame_done <= 1'b1;
          end
          if (slot == 3'd5) begin
            write_due <= started;
            write_odd <= read_group[0];
            write_group <= read_group;
            started <= 1'b0;
            if (!started && group == group_count && (!streaming || flush_frame_done)) begin
              position <= position + 3'd1;
              state <= NEXT;
            end
          end
        end

        FINISH: begin
          if (horizontal_tail == 10'd0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign vertical_active = abort || !(state inside {IDLE, FINISH});
  assign horizontal_active = abort || !(state inside {IDLE}) || horizontal_tail != 10'd0;

  // the history holds LeGall 5/3 at depth 1 only, and the top drops anything else
  supported_transform: assert property (@(posedge clk) disable iff (!rst_n)
    (state == IDLE && synth_pic_valid) |-> (synth_wavelet == 1'b1 && synth_depth == 2'd1));

  burst_length: assert property (@(posedge clk) disable iff (!rst_n)
    band_ready && band_valid |-> band_last == (dc_take ? dc_beat == dc_count - 9'd1
                                                        : beat == beat_count - 9'd1));

endmodule
