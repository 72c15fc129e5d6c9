module dc_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [2:0]  phase,
  input  logic        row_start,
  input  logic [9:0]  row,
  input  logic [6:0]  luma_words,
  input  logic [6:0]  chroma_words,
  input  logic        picture_edge,
  input  logic        east_used,
  input  logic [8:0]  east_luma,
  input  logic [8:0]  east_chroma,
  input  logic        dc_in_valid,
  input  logic [15:0] dc_in_data,
  output logic        dc_in_ready,
  input  logic        dc_out_ready,
  output logic        dc_out_send,
  output logic [15:0] dc_out_value,
  input  logic [63:0] hist_q,
  output logic        busy,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [63:0] request_data
);

  localparam logic [9:0] RESIDUAL = 10'd0;
  localparam logic [9:0] PREDICTED = 10'd272;
  localparam logic [9:0] ROW_WORDS = 10'd136;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // the sum comes in with a bias of 3 * 32768 + 1 already added, which keeps it within 1 to
  // 2^18 - 2, so that the multiply by (2^18 - 1) / 3 and the shift give the floor exactly
  function automatic logic signed [15:0] third(input logic [17:0] biased);
    logic [35:0] product;
    product = 36'(biased) * 36'd87381;
    return {~product[33], product[32:18]};
  endfunction

  function automatic logic [9:0] component_base(input logic [1:0] component);
    case (component)
      2'd0: return 10'd0;
      2'd1: return 10'd68;
      default: return 10'd102;
    endcase
  endfunction

  // edge values from the west, up to 16; ready falls once 12 are queued, because four more
  // can still be pushed: ready leaves a register in the partition, the west registers it
  // again and registers its valid, and each value waits a cycle in the input register
  logic [15:0] queue_even [8];
  logic [15:0] queue_odd [8];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [4:0]  count;
  logic [1:0]  abort_hold;
  logic        push;
  logic [1:0]  pop_count;

  // a value that the west sent as the abort reached it arrives two cycles later and is dropped
  assign push = dc_in_valid && abort_hold == 2'b00;
  assign dc_in_ready = count <= 5'd11;

  // even and odd places in two banks, so that the two values at the head come one from each
  always_ff @(posedge clk) begin
    if (push && !tail[0]) begin
      queue_even[tail[3:1]] <= dc_in_data;
    end
    if (push && tail[0]) begin
      queue_odd[tail[3:1]] <= dc_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      abort_hold <= '0;
    end else if (abort) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      abort_hold <= 2'b11;
    end else begin
      abort_hold <= {abort_hold[0], 1'b0};
      tail <= tail + {3'd0, push};
      head <= head + {2'd0, pop_count};
      count <= count + {4'd0, push} - {3'd0, pop_count};
    end
  end

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 5'd16));

  // row in hand: rotation r reads word r of each chain, predicts word r - 1 and writes word r - 2
  logic       running;
  logic [7:0] position;
  logic [7:0] rotations;
  logic       row_odd;
  logic       top_row;
  logic       active;
  logic [7:0] chroma_total;

  assign chroma_total = {chroma_words, 1'b0};
  assign rotations = ((8'(luma_words) > chroma_total) ? 8'(luma_words) : chroma_total) + 8'd2;
  assign busy = running;

  // words of the two chains: A is luma, B is Cb and then Cr
  logic [7:0] compute_word;
  logic       luma_valid;
  logic       blue_valid;
  logic       red_valid;
  logic [6:0] chroma_index;
  logic [1:0] b_component;

  assign compute_word = position - 8'd1;
  assign luma_valid = position != 8'd0 && compute_word < 8'(luma_words);
  assign blue_valid = position != 8'd0 && compute_word < 8'(chroma_words);
  assign red_valid = position != 8'd0 && !blue_valid && compute_word < chroma_total;
  assign chroma_index = blue_valid ? compute_word[6:0] : compute_word[6:0] - chroma_words;
  assign b_component = blue_valid ? 2'd1 : 2'd2;

  // edge values needed and sent in this rotation
  logic need_pair;
  logic need_red;
  logic sends;
  logic edges_ok;

  assign need_pair = !picture_edge && position == 8'd1;
  assign need_red = !picture_edge && red_valid && chroma_index == 7'd0;
  assign sends = east_used && ((luma_valid && compute_word == 8'(east_luma[8:2]))
                               || (blue_valid && chroma_index == east_chroma[8:2])
                               || (red_valid && chroma_index == east_chroma[8:2]));
  assign edges_ok = (!need_pair || count >= 5'd2) && (!need_red || count >= 5'd1);

  logic start_rotation;

  assign start_rotation = running && phase == 3'd0 && position < rotations
                          && edges_ok && (!sends || dc_out_ready);
  assign pop_count = !start_rotation ? 2'd0 : (need_pair ? 2'd2 : (need_red ? 2'd1 : 2'd0));

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_odd <= row[0];
      top_row <= row == 10'd0;
    end
  end

  logic [15:0] edge_left [3];
  logic [15:0] edge_above [3];
  logic [15:0] queue_next;

  logic [15:0] queue_head;
  logic [15:0] even_out;
  logic [15:0] odd_out;

  assign even_out = queue_even[head[3:1] + {2'd0, head[0]}];
  assign odd_out = queue_odd[head[3:1]];
  assign queue_head = head[0] ? odd_out : even_out;
  assign queue_next = head[0] ? even_out : odd_out;

  always_ff @(posedge clk) begin
    if (start_rotation && need_pair) begin
      edge_left[1] <= queue_head;
      edge_left[0] <= queue_next;
    end
    if (start_rotation && need_red) begin
      edge_left[2] <= queue_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
      active <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      position <= '0;
      active <= 1'b0;
    end else begin
      if (row_start) begin
        running <= 1'b1;
        position <= '0;
      end
      if (phase == 3'd0) begin
        active <= start_rotation;
      end
      if (active && phase == 3'd7) begin
        position <= position + 8'd1;
      end
      if (running && phase == 3'd0 && position == rotations && !write_a && !write_b) begin
        running <= 1'b0;
      end
    end
  end

  // row words load as they arrive, and the last lane of the word before, which still waits
  // then, is kept aside. Chain B's row-above word comes after its last lane.
  logic [63:0] luma_residual;
  logic [63:0] luma_above;
  logic [63:0] chroma_residual;
  logic [63:0] chroma_above;
  logic [15:0] luma_residual_last;
  logic [15:0] luma_above_last;
  logic [15:0] chroma_residual_last;
  logic        chroma_above_late;

  always_ff @(posedge clk) begin
    if (active && phase == 3'd4) begin
      luma_residual <= hist_q;
    end
    if (active && phase == 3'd5) begin
      luma_above <= hist_q;
    end
    if (active && phase == 3'd6) begin
      chroma_residual <= hist_q;
    end
    if (phase == 3'd0 && chroma_above_late) begin
      chroma_above <= hist_q;
    end
    if (phase == 3'd4) begin
      luma_residual_last <= luma_residual[63:48];
    end
    if (phase == 3'd5) begin
      luma_above_last <= luma_above[63:48];
    end
    if (phase == 3'd6) begin
      chroma_residual_last <= chroma_residual[63:48];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_above_late <= 1'b0;
    end else if (abort) begin
      chroma_above_late <= 1'b0;
    end else if (phase == 3'd0) begin
      chroma_above_late <= 1'b0;
    end else if (phase == 3'd5 && active) begin
      chroma_above_late <= 1'b1;
    end
  end

  // prediction: stage 1 at odd phases for chain A and even phases for chain B, stage 2 a cycle later
  logic [1:0]  in_blue_component;
  logic [6:0]  luma_word_held;
  logic [6:0]  chroma_word_held;
  logic        luma_run;
  logic        chroma_run;

  always_ff @(posedge clk) begin
    if (start_rotation) begin
      luma_run <= luma_valid;
      chroma_run <= blue_valid || red_valid;
      luma_word_held <= compute_word[6:0];
      chroma_word_held <= chroma_index;
      in_blue_component <= b_component;
    end
  end

  // stage 1's operands are chosen a cycle ahead, so that only the left value comes from the loop
  logic [2:0]  phase_next;
  logic        opening;
  logic        choose_valid;
  logic        choose_chain;
  logic [1:0]  choose_lane;
  logic [1:0]  choose_component;
  logic [8:0]  choose_column;
  logic        choose_first;
  logic [63:0] choose_above;
  logic [63:0] choose_residual;
  logic [15:0] north;
  logic [15:0] corner;

  assign phase_next = phase + 3'd1;
  assign opening = phase == 3'd0;

  always_comb begin
    choose_valid = 1'b0;
    choose_chain = 1'b0;
    choose_lane = 2'd0;
    if (opening) begin
      choose_valid = start_rotation && luma_valid;
    end else if (phase_next[0]) begin
      choose_valid = active && luma_run;
      choose_lane = phase_next[2:1];
    end else if (phase_next != 3'd0) begin
      choose_valid = active && chroma_run;
      choose_chain = 1'b1;
      choose_lane = phase_next[2:1] - 2'd1;
    end else begin
      choose_valid = active && chroma_run;
      choose_chain = 1'b1;
      choose_lane = 2'd3;
    end
    choose_component = choose_chain ? in_blue_component : 2'd0;
    if (choose_chain) begin
      choose_above = chroma_above;
      choose_residual = {chroma_residual_last, chroma_residual[47:0]};
    end else begin
      choose_above = {luma_above_last, luma_above[47:0]};
      choose_residual = {luma_residual_last, luma_residual[47:0]};
    end
    if (opening) begin
      choose_column = {compute_word[6:0], 2'd0};
    end else if (choose_chain) begin
      choose_column = {chroma_word_held, choose_lane};
    end else begin
      choose_column = {luma_word_held, choose_lane};
    end
    choose_first = choose_column == 9'd0;
  end

  logic [15:0] left [2];
  logic [15:0] above_left [2];

  assign north = choose_above[16*choose_lane +: 16];
  assign corner = choose_first ? edge_above[choose_component] : above_left[choose_chain];

  logic        stage_valid;
  logic        stage_chain;
  logic [1:0]  stage_lane;
  logic [1:0]  stage_component;
  logic [8:0]  stage_column;
  logic        stage_first;
  logic [15:0] stage_north;
  logic [15:0] edge_source;
  logic [15:0] west_held;
  logic [15:0] stage_residual;
  logic [17:0] stage_partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= choose_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    stage_chain <= choose_chain;
    stage_lane <= choose_lane;
    stage_component <= choose_component;
    stage_column <= choose_column;
    stage_first <= choose_first;
    stage_north <= north;
    stage_residual <= choose_residual[16*choose_lane +: 16];
    stage_partial <= 18'(signed'(corner)) + 18'(signed'(north)) + 18'd98306;
    if (choose_valid) begin
      above_left[choose_chain] <= north;
    end
  end

  logic [15:0] west;

  // the luma edge value comes from the queue in the cycle of its first choice
  assign edge_source = opening ? queue_next : edge_left[choose_component];
  assign west = west_held;

  logic        predicted_valid;
  logic        predicted_chain;
  logic [1:0]  predicted_lane;
  logic [1:0]  predicted_component;
  logic [8:0]  predicted_column;
  logic [15:0] prediction;
  logic [15:0] predicted_residual;
  logic        predicted_plain;
  logic [15:0] plain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_valid <= 1'b0;
    end else begin
      predicted_valid <= stage_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    predicted_chain <= stage_chain;
    predicted_lane <= stage_lane;
    predicted_component <= stage_component;
    predicted_column <= stage_column;
    predicted_residual <= stage_residual;
    // the picture edge and the top row take a neighbour as it is, chosen beside the loop
    predicted_plain <= (stage_first && picture_edge) || top_row;
    plain <= (stage_first && picture_edge) ? (top_row ? 16'sd0 : stage_north) : west;
    prediction <= third(18'(signed'(west)) + stage_partial);
    if (choose_valid && choose_first && !picture_edge) begin
      edge_above[choose_component] <= edge_source;
    end
  end

  logic [15:0] value;

  assign value = saturate(18'(signed'(predicted_residual)) + 18'(signed'(predicted_plain ? plain : prediction)));

  // finished words wait for their write slot. Lane 2 of the next word comes in the cycle of the
  // write at the earliest, so only lanes 0 and 1 wait beside the word.
  logic [31:0] word_low [2];
  logic        write_a;
  logic        write_b;
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic [9:0]  addr_a;
  logic [9:0]  addr_b;
  logic [9:0]  predicted_row;

  assign predicted_row = PREDICTED + (row_odd ? ROW_WORDS : 10'd0);

  always_ff @(posedge clk) begin
    // a chain predicts in the cycles it chooses, so the left value of the chosen column is
    // whole by the end of the cycle and is registered for the loop, which has no choice of its own
    if (choose_valid && choose_first) begin
      left[choose_chain] <= edge_source;
    end else if (predicted_valid) begin
      left[predicted_chain] <= value;
    end
    if (choose_valid && choose_first) begin
      west_held <= edge_source;
    end else if (predicted_valid) begin
      west_held <= value;
    end else begin
      west_held <= left[choose_chain];
    end
    if (predicted_valid && !predicted_lane[1]) begin
      word_low[predicted_chain] <= {value, word_low[predicted_chain][31:16]};
    end
    if (predicted_valid && predicted_lane == 2'd2 && !predicted_chain) begin
      data_a[47:0] <= {value, word_low[0]};
    end
    if (predicted_valid && predicted_lane == 2'd2 && predicted_chain) begin
      data_b[47:0] <= {value, word_low[1]};
    end
    if (predicted_valid && predicted_lane == 2'd3 && !predicted_chain) begin
      data_a[63:48] <= value;
      addr_a <= predicted_row + component_base(2'd0) + 10'(predicted_column[8:2]);
    end
    if (predicted_valid && predicted_lane == 2'd3 && predicted_chain) begin
      data_b[63:48] <= value;
      addr_b <= predicted_row + component_base(predicted_component) + 10'(predicted_column[8:2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      dc_out_send <= 1'b0;
    end else if (abort) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      dc_out_send <= 1'b0;
    end else begin
      if (predicted_valid && predicted_lane == 2'd3 && !predicted_chain) begin
        write_a <= 1'b1;
      end else if (phase == 3'd6) begin
        write_a <= 1'b0;
      end
      if (predicted_valid && predicted_lane == 2'd3 && predicted_chain) begin
        write_b <= 1'b1;
      end else if (phase == 3'd7) begin
        write_b <= 1'b0;
      end
      dc_out_send <= predicted_valid && east_used
                     && predicted_column == (predicted_component == 2'd0 ? east_luma : east_chroma);
    end
  end

  always_ff @(posedge clk) begin
    dc_out_value <= value;
  end

  // history requests on the phases of the DC rotation
  logic [9:0] residual_row;
  logic [9:0] above_row;
  logic [6:0] read_chroma;
  logic       read_luma_ok;
  logic       read_chroma_ok;
  logic [1:0] read_component;

  assign residual_row = RESIDUAL + (row_odd ? ROW_WORDS : 10'd0);
  assign above_row = PREDICTED + (row_odd ? 10'd0 : ROW_WORDS);
  assign read_luma_ok = position < 8'(luma_words);
  assign read_chroma_ok = position < chroma_total;
  assign read_component = position < 8'(chroma_words) ? 2'd1 : 2'd2;
  assign read_chroma = position < 8'(chroma_words) ? position[6:0] : position[6:0] - chroma_words;

  always_comb begin
    request = 1'b0;
    request_write = 1'b0;
    request_addr = '0;
    request_data = data_a;
    case (phase)
      3'd1: begin
        request = active && read_luma_ok;
        request_addr = residual_row + 10'(position);
      end
      3'd2: begin
        request = active && read_luma_ok && !top_row;
        request_addr = above_row + 10'(position);
      end
      3'd3: begin
        request = active && read_chroma_ok;
        request_addr = residual_row + component_base(read_component) + 10'(read_chroma);
      end
      3'd5: begin
        request = active && read_chroma_ok && !top_row;
        request_addr = above_row + component_base(read_component) + 10'(read_chroma);
      end
      3'd6: begin
        request = write_a;
        request_write = 1'b1;
        request_addr = addr_a;
        request_data = data_a;
      end
      3'd7: begin
        request = write_b;
        request_write = 1'b1;
        request_addr = addr_b;
        request_data = data_b;
      end
      default: begin
      end
    endcase
  end

endmodule
