module line_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic [1:0]   parked,
  input  logic [11:0]  parked_blocks,
  input  logic [1:0]   parked_first,
  output logic [1:0]   release_buffer,
  input  logic [1:0]   slot_free,
  output logic         request,
  output logic         request_macro,
  output logic [9:0]   request_addr,
  input  logic [127:0] hist_q,
  input  logic [4:0]   pack_level,
  output logic         picture_start,
  output logic         quad_valid,
  output logic         quad_line,
  output logic [3:0]   quad_age,
  output logic [15:0]  quad_cb,
  output logic [15:0]  quad_y0,
  output logic [15:0]  quad_cr,
  output logic [15:0]  quad_y1
);

  localparam logic [1:0] CB = 2'd0;
  localparam logic [1:0] Y_LOW = 2'd1;
  localparam logic [1:0] CR = 2'd2;

  // buffers are read in the order they were filled
  logic       running;
  logic       buffer;
  logic       line;
  logic [5:0] block;
  logic [1:0] word;
  logic [5:0] blocks;
  logic       issuing;

  assign issuing = running && !(line && block == blocks);

  // a block starts when its quads and those in flight fit the packer's queue
  logic [5:0] reserved;
  logic       credit;
  logic       take;
  logic       block_end;

  logic [7:0] need;
  logic [7:0] room;
  logic [5:0] in_flight;
  logic [2:0] emitting;

  assign need = 8'({reserved, 2'b00}) + 8'd22;
  assign room = 8'd48 - 8'(pack_level) * 8'd3;
  assign credit = need <= room;
  // a block's words stay in their registers until its quads are out, so the next block starts
  // when none is in flight or the one in flight is handing out its quads
  logic block_free;

  assign block_free = in_flight == 6'd0 || (in_flight == 6'd1 && emitting != 3'd0);
  assign take = issuing && slot_free[buffer] && (word != 2'd0 || (credit && block_free));
  assign block_end = take && word == 2'd3;

  assign request = take;
  assign request_macro = buffer;

  logic [9:0] line_base;

  assign line_base = line ? 10'd240 : 10'd0;

  always_comb begin
    case (word)
      CB: request_addr = line_base + 10'd120 + 10'(block);
      Y_LOW: request_addr = line_base + {3'd0, block, 1'b0};
      CR: request_addr = line_base + 10'd180 + 10'(block);
      default: request_addr = line_base + {3'd0, block, 1'b1};
    endcase
  end

  // read data is in the capture flop three cycles after the request
  logic [3:1] back;
  logic [1:0] back_word [3:1];
  logic [3:1] back_macro;
  logic [3:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back <= '0;
    end else if (abort) begin
      back <= '0;
    end else begin
      back <= {back[2:1], take};
    end
  end

  always_ff @(posedge clk) begin
    back_word[1] <= word;
    back_word[2] <= back_word[1];
    back_word[3] <= back_word[2];
    back_macro <= {back_macro[2:1], buffer};
  end

  // a sample outside -512 to 511 leaves the packer clipped anyway, so the words are kept as
  // 10-bit samples, saturated as they come in
  function automatic logic [9:0] narrow(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'h1ff;
    end else if (value < -16'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  logic [63:0] returned;
  logic [39:0] samples;

  assign returned = back_macro[3] ? hist_q[127:64] : hist_q[63:0];
  assign samples = {narrow(returned[63:48]), narrow(returned[47:32]), narrow(returned[31:16]),
                    narrow(returned[15:0])};

  logic [39:0] blue;
  logic [39:0] low;
  logic [39:0] red;
  logic [39:0] high;
  logic [1:0]  emit_quad;
  logic        emit_line;
  logic        block_line [2];
  logic        block_line_next;

  always_ff @(posedge clk) begin
    if (back[3] && back_word[3] == CB) begin
      blue <= samples;
    end
    if (back[3] && back_word[3] == Y_LOW) begin
      low <= samples;
    end
    if (back[3] && back_word[3] == CR) begin
      red <= samples;
    end
    if (back[3] && back_word[3] == 2'd3) begin
      high <= samples;
      emit_line <= block_line[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emitting <= '0;
      emit_quad <= '0;
      age <= '0;
    end else if (abort) begin
      emitting <= '0;
      emit_quad <= '0;
      age <= '0;
    end else begin
      if (back[3] && back_word[3] == 2'd3) begin
        emitting <= 3'd4;
        emit_quad <= '0;
        age <= 4'd4;
      end else if (emitting != 3'd0) begin
        emitting <= emitting - 3'd1;
        emit_quad <= emit_quad + 2'd1;
        age <= age + 4'd1;
      end
    end
  end

  logic [19:0] luma_pair;

  assign luma_pair = emit_quad[1] ? high[20*emit_quad[0] +: 20] : low[20*emit_quad[0] +: 20];
  assign quad_valid = emitting != 3'd0;
  assign quad_line = emit_line && emit_quad == 2'd0;
  assign quad_age = age;
  assign quad_cb = 16'(signed'(blue[10*emit_quad +: 10]));
  assign quad_cr = 16'(signed'(red[10*emit_quad +: 10]));
  assign quad_y0 = 16'(signed'(luma_pair[9:0]));
  assign quad_y1 = 16'(signed'(luma_pair[19:10]));

  // the first block of a line carries the line flag to the packer
  assign block_line_next = block == 6'd0;

  always_ff @(posedge clk) begin
    if (take && word == 2'd0) begin
      block_line[1] <= block_line_next;
    end
    if (block_end) begin
      block_line[0] <= block_line[1];
    end
  end

  // sequence of buffers, lines and blocks
  logic       block_emitted;

  assign block_emitted = emitting == 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      buffer <= 1'b0;
      line <= 1'b0;
      block <= '0;
      word <= '0;
      blocks <= '0;
      reserved <= '0;
      in_flight <= '0;
      release_buffer <= '0;
      picture_start <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      buffer <= 1'b0;
      line <= 1'b0;
      block <= '0;
      word <= '0;
      reserved <= '0;
      in_flight <= '0;
      release_buffer <= '0;
      picture_start <= 1'b0;
    end else begin
      release_buffer <= '0;
      picture_start <= 1'b0;
      reserved <= reserved + ((take && word == 2'd0) ? 6'd4 : 6'd0) - {5'd0, quad_valid};
      in_flight <= in_flight + {5'd0, take && word == 2'd0} - {5'd0, block_emitted};
      if (!running) begin
        if (parked[buffer]) begin
          running <= 1'b1;
          line <= 1'b0;
          block <= '0;
          word <= '0;
          blocks <= parked_blocks[6*buffer +: 6];
          picture_start <= parked_first[buffer];
        end
      end else if (issuing) begin
        if (take) begin
          word <= word + 2'd1;
        end
        if (block_end) begin
          if (block == blocks - 6'd1 && !line) begin
            line <= 1'b1;
            block <= '0;
          end else begin
            block <= block + 6'd1;
          end
        end
      end else if (in_flight == 6'd0) begin
        running <= 1'b0;
        release_buffer[buffer] <= 1'b1;
        buffer <= !buffer;
      end
    end
  end

  // a parked line pair starts out within 512 cycles while the packer's queue has room for a block;
  // a step of the level that keeps its E ring in u_hist4 holds every cycle of that SRAM for up to 380
  logic [9:0] start_wait;
  logic       waiting;
  logic       crowded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      start_wait <= '0;
      crowded <= 1'b0;
    end else if (abort) begin
      waiting <= 1'b0;
    end else if (!running && parked[buffer]) begin
      waiting <= 1'b1;
      start_wait <= '0;
      crowded <= 1'b0;
    end else if (waiting) begin
      if (quad_valid) begin
        waiting <= 1'b0;
      end
      if (start_wait != 10'd1023) begin
        start_wait <= start_wait + 10'd1;
      end
      if (pack_level > 5'd8) begin
        crowded <= 1'b1;
      end
    end
  end

  line_start_bound: assert property (@(posedge clk) disable iff (!rst_n)
    waiting && quad_valid && !crowded |-> start_wait <= 10'd512);

endmodule
