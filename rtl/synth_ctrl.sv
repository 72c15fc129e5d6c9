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
  output logic        beat_load,
  output logic        dc_load,
  output logic [1:0]  dc_lane,
  output logic        wdata_load,
  output logic [1:0]  wdata_sel,
  output logic        frame_go,
  output logic        frame_first,
  output logic        frame_flush,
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

  localparam logic [1:0] LEVEL_DC = 2'd0;
  localparam logic [1:0] LEVEL_FINE = 2'd1;

  // history map: raw odd row, lifted even row, finished odd row per component, then DC rows
  localparam logic [9:0] ODD_BASE [3] = '{10'd0, 10'd408, 10'd612};
  localparam logic [9:0] EVEN_BASE [3] = '{10'd136, 10'd476, 10'd680};
  localparam logic [9:0] OUT_BASE [3] = '{10'd272, 10'd544, 10'd748};
  localparam logic [9:0] DC_BASE [3] = '{10'd816, 10'd884, 10'd918};

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    FRONT,
    PASSES,
    FINISH
  } state_t;

  state_t state;

  // picture geometry, latched at the start of a picture
  logic [10:0] width;
  logic [10:0] height;
  logic [4:0]  slices;
  logic [9:0]  rows;
  logic [9:0]  step;

  logic [5:0] slices_x;
  logic [5:0] stripe_first;
  logic [6:0] stripe_end;
  logic [6:0] window_last;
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

  // group and word counts of one component row
  logic [7:0] groups [3];
  logic [6:0] frames;
  logic [8:0] beats [3];

  always_comb begin
    groups[0] = {slices, 3'b000};
    groups[1] = {1'b0, slices, 2'b00};
    groups[2] = {1'b0, slices, 2'b00};
    beats[0] = {slices, 4'b0000};
    beats[1] = {1'b0, slices, 3'b000};
    beats[2] = {1'b0, slices, 3'b000};
    frames = {slices, 2'b00};
  end

  assign row_quads = {slices, 4'b0000};

  // band requests, up to one step ahead of the passes
  logic [9:0] request_step;
  logic [2:0] request_item;
  logic       request_more;

  assign request_more = state inside {FRONT, PASSES} && request_step < rows && request_step <= step + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_req_valid <= 1'b0;
      band_req_comp <= '0;
      band_req_level <= '0;
      band_req_row <= '0;
      request_step <= '0;
      request_item <= '0;
    end else if (abort || state == IDLE) begin
      band_req_valid <= 1'b0;
      request_step <= '0;
      request_item <= '0;
    end else if (!band_req_valid || band_req_ready) begin
      band_req_valid <= request_more;
      if (request_more) begin
        band_req_comp <= (request_item < 3'd3) ? request_item[1:0] : 2'(request_item - 3'd3);
        band_req_level <= (request_item < 3'd3) ? LEVEL_DC : LEVEL_FINE;
        band_req_row <= request_step[7:0];
        if (request_item == 3'd5) begin
          request_item <= '0;
          request_step <= request_step + 10'd1;
        end else begin
          request_item <= request_item + 3'd1;
        end
      end
    end
  end

  // DC rows: one history word per four beats, written in a free slot
  logic       dc_active;
  logic [1:0] dc_comp;
  logic [8:0] dc_beat;
  logic       dc_pending;
  logic [9:0] dc_address;
  logic       dc_take;
  logic       dc_write;

  assign dc_take = dc_active && band_valid && !(dc_beat[1:0] == 2'd3 && dc_pending);
  assign dc_load = dc_take;
  assign dc_lane = dc_beat[1:0];

  // output rows: frames of eight window pixels, reads at offsets 0, 1, 3 and 4
  logic       out_active;
  logic       out_odd;
  logic       out_even;
  logic [6:0] out_frame;
  logic [2:0] out_slot;
  logic       out_reading;
  logic [4:0] reserved;
  logic [4:0] frame_quads;
  logic [6:0] credit_need;
  logic [6:0] credit_room;
  logic       out_go;
  logic [9:0] out_address;
  logic       out_read;
  logic [9:0] horizontal_tail;

  // quads of the frame, its words and the two samples left over in the packer must fit the queue
  assign frame_quads = (out_frame == 7'd0 || out_frame == frames) ? 5'd2 : 5'd4;
  assign credit_need = 7'({reserved + frame_quads, 2'b00}) + 7'd6;
  assign credit_room = 7'd60 - 7'({pack_level, 1'b0}) - 7'(pack_level);
  assign out_go = out_active && out_slot == 3'd0 && credit_need <= credit_room;

  always_comb begin
    logic [9:0] luma_base;
    logic [9:0] blue_base;
    logic [9:0] red_base;
    luma_base = out_odd ? OUT_BASE[0] : EVEN_BASE[0];
    blue_base = out_odd ? OUT_BASE[1] : EVEN_BASE[1];
    red_base = out_odd ? OUT_BASE[2] : EVEN_BASE[2];
    out_read = 1'b0;
    out_address = luma_base + {2'b00, out_frame, 1'b0};
    if (out_go) begin
      out_read = out_frame != frames;
    end else if (out_reading) begin
      case (out_slot)
        3'd1: begin
          out_read = 1'b1;
          out_address = blue_base + {3'b000, out_frame};
        end
        3'd3: begin
          out_read = 1'b1;
          out_address = luma_base + {2'b00, out_frame, 1'b1};
        end
        3'd4: begin
          out_read = 1'b1;
          out_address = red_base + {3'b000, out_frame};
        end
        default: begin
        end
      endcase
    end
  end

  assign dc_write = dc_pending && !out_read;

  // band passes: reads of odd, even and DC words, the new odd word, then the even and finished odd words of the group before
  logic       pass_active;
  logic [1:0] pass_comp;
  logic [2:0] pass_slot;
  logic [7:0] pass_group;
  logic [8:0] pass_beat;
  logic [1:0] next_beats;
  logic [8:0] beat_limit;
  logic [7:0] group_limit;
  logic       group_started;
  logic       write_due;
  logic [7:0] read_group;
  logic [7:0] write_group;
  logic       pass_take;
  logic       pass_flush;
  logic       pass_first;
  logic       group_ready;
  logic       pass_read;
  logic       pass_write;
  logic [9:0] pass_address;

  assign pass_flush = step == rows;
  assign pass_first = step == 10'd0;
  assign pass_mode = pass_flush ? MODE_FLUSH : (pass_first ? MODE_FIRST : MODE_NORMAL);
  assign group_ready = pass_flush || next_beats == 2'd2;
  assign group_go = pass_active && pass_slot == 3'd0 && pass_group != group_limit && group_ready;
  assign pass_take = pass_active && !pass_flush && band_valid && pass_beat != beat_limit && next_beats != 2'd2;
  assign beat_load = pass_take;
  assign dc_half = pass_group[0];

  always_comb begin
    pass_read = 1'b0;
    pass_write = 1'b0;
    pass_address = ODD_BASE[pass_comp] + 10'(pass_group);
    wdata_load = 1'b0;
    wdata_sel = SEL_ODD;
    if (group_go) begin
      pass_read = 1'b1;
    end
    if (pass_active) begin
      case (pass_slot)
        3'd1: begin
          pass_read = group_started;
          pass_address = EVEN_BASE[pass_comp] + 10'(read_group);
        end
        3'd2: begin
          pass_read = group_started && !pass_flush;
          pass_address = DC_BASE[pass_comp] + 10'(read_group[7:1]);
        end
        3'd3: begin
          pass_write = group_started && !pass_flush;
          pass_address = ODD_BASE[pass_comp] + 10'(read_group);
          wdata_load = pass_write;
          wdata_sel = SEL_ODD;
        end
        3'd4: begin
          pass_write = write_due && !pass_flush;
          pass_address = EVEN_BASE[pass_comp] + 10'(write_group);
          wdata_load = pass_write;
          wdata_sel = SEL_EVEN;
        end
        3'd5: begin
          pass_write = write_due && !pass_first;
          pass_address = OUT_BASE[pass_comp] + 10'(write_group);
          wdata_load = pass_write;
          wdata_sel = SEL_OUT;
        end
        default: begin
        end
      endcase
    end
  end

  assign band_ready = dc_take || pass_take;

  // limits of the component in pass, one cycle late, which is safe because a pass starts at zero
  always_ff @(posedge clk) begin
    beat_limit <= beats[pass_comp];
    group_limit <= groups[pass_comp];
  end

  // history port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable <= 1'b0;
      hist_write <= 1'b0;
      hist_addr <= '0;
    end else begin
      hist_enable <= pass_read | pass_write | out_read | dc_write;
      hist_write <= pass_write | dc_write;
      if (pass_read || pass_write) begin
        hist_addr <= pass_address;
      end else if (out_read) begin
        hist_addr <= out_address;
      end else if (dc_write) begin
        hist_addr <= dc_address;
      end
    end
  end

  // sequence of a picture
  logic front_done;
  logic last_row_in;

  assign front_done = !out_active && !dc_active && !dc_pending;
  assign last_row_in = pass_take && pass_comp == 2'd2 && pass_beat == beats[2] - 9'd1 && step == rows - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      width <= '0;
      height <= '0;
      slices <= '0;
      rows <= '0;
      crop_first <= '0;
      crop_count <= '0;
      picture_start <= 1'b0;
      synth_pic_done <= 1'b0;
      out_active <= 1'b0;
      out_odd <= 1'b0;
      out_even <= 1'b0;
      out_frame <= '0;
      out_slot <= '0;
      out_reading <= 1'b0;
      reserved <= '0;
      dc_active <= 1'b0;
      dc_comp <= '0;
      dc_beat <= '0;
      dc_pending <= 1'b0;
      dc_address <= '0;
      pass_active <= 1'b0;
      pass_comp <= '0;
      pass_slot <= '0;
      pass_group <= '0;
      pass_beat <= '0;
      next_beats <= '0;
      group_started <= 1'b0;
      write_due <= 1'b0;
      read_group <= '0;
      write_group <= '0;
      horizontal_tail <= '0;
    end else if (abort) begin
      state <= IDLE;
      picture_start <= 1'b0;
      synth_pic_done <= 1'b0;
      out_active <= 1'b0;
      out_slot <= '0;
      out_reading <= 1'b0;
      reserved <= '0;
      dc_active <= 1'b0;
      dc_pending <= 1'b0;
      pass_active <= 1'b0;
      next_beats <= '0;
      horizontal_tail <= '0;
    end else begin
      picture_start <= 1'b0;
      synth_pic_done <= last_row_in;

      // credits for the words that issued frames will make
      reserved <= reserved + (out_go ? frame_quads : 5'd0) - {4'd0, quad_valid};

      if (frame_go) begin
        horizontal_tail <= 10'd20;
      end else if (horizontal_tail != 10'd0) begin
        horizontal_tail <= horizontal_tail - 10'd1;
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
          if (7'(15 * stripe) < 7'(slices_x)) begin
            picture_start <= 1'b1;
            state <= FRONT;
            dc_active <= 1'b1;
            dc_comp <= '0;
            dc_beat <= '0;
          end else begin
            synth_pic_done <= 1'b1;
            state <= FINISH;
          end
        end

        FRONT: begin
          if (front_done && !out_go) begin
            if (step == rows + 10'd1) begin
              state <= FINISH;
            end else begin
              state <= PASSES;
              pass_active <= 1'b1;
              pass_comp <= '0;
              pass_slot <= '0;
              pass_group <= '0;
              pass_beat <= '0;
              next_beats <= '0;
              group_started <= 1'b0;
              write_due <= 1'b0;
            end
          end
        end

        PASSES: begin
          if (!pass_active) begin
            step <= step + 10'd1;
            state <= FRONT;
            out_active <= 1'b1;
            out_odd <= step != 10'd0;
            out_even <= step != rows;
            out_frame <= '0;
            out_slot <= '0;
            dc_active <= step + 10'd1 < rows;
            dc_comp <= '0;
            dc_beat <= '0;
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

      // DC rows of the coming step
      if (dc_take) begin
        if (dc_beat[1:0] == 2'd3) begin
          dc_pending <= 1'b1;
          dc_address <= DC_BASE[dc_comp] + 10'(dc_beat[8:2]);
        end
        if (dc_beat == beats[dc_comp] - 9'd1) begin
          dc_beat <= '0;
          if (dc_comp == 2'd2) begin
            dc_active <= 1'b0;
          end else begin
            dc_comp <= dc_comp + 2'd1;
          end
        end else begin
          dc_beat <= dc_beat + 9'd1;
        end
      end
      if (dc_write) begin
        dc_pending <= 1'b0;
      end

      // output rows of the step before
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
            out_frame <= '0;
            if (out_odd && out_even) begin
              out_odd <= 1'b0;
            end else begin
              out_active <= 1'b0;
            end
          end else begin
            out_frame <= out_frame + 7'd1;
          end
        end
      end

      // band passes
      if (pass_active) begin
        if (pass_take) begin
          pass_beat <= pass_beat + 9'd1;
        end
        next_beats <= (group_go ? 2'd0 : next_beats) + {1'b0, pass_take};
        pass_slot <= (pass_slot == 3'd5) ? 3'd0 : pass_slot + 3'd1;
        if (group_go) begin
          group_started <= 1'b1;
          read_group <= pass_group;
          pass_group <= pass_group + 8'd1;
        end
        if (pass_slot == 3'd5) begin
          write_due <= group_started;
          write_group <= read_group;
          group_started <= 1'b0;
          if (!group_started && pass_group == group_limit) begin
            pass_group <= '0;
            pass_beat <= '0;
            next_beats <= '0;
            if (pass_comp == 2'd2) begin
              pass_active <= 1'b0;
            end else begin
              pass_comp <= pass_comp + 2'd1;
            end
          end
        end
      end
    end
  end

  assign frame_go = out_go;
  assign frame_first = out_frame == 7'd0;
  assign frame_flush = out_frame == frames;

  assign vertical_active = abort || dc_active || dc_pending || pass_active;
  assign horizontal_active = abort || out_active || horizontal_tail != 10'd0;

  // the memory map holds LeGall 5/3 at depth 1 only, and the top drops anything else
  supported_transform: assert property (@(posedge clk) disable iff (!rst_n)
    (state == IDLE && synth_pic_valid) |-> (synth_wavelet == 1'b1 && synth_depth == 2'd1));

  burst_length: assert property (@(posedge clk) disable iff (!rst_n)
    band_ready && band_valid |-> band_last == (dc_take ? dc_beat == beats[dc_comp] - 9'd1
                                                        : pass_beat == beats[pass_comp] - 9'd1));

endmodule
