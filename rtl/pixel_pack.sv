module pixel_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        picture_start,
  input  logic        quad_valid,
  input  logic        quad_line,
  input  logic [3:0]  quad_age,
  input  logic [15:0] quad_cb,
  input  logic [15:0] quad_y0,
  input  logic [15:0] quad_cr,
  input  logic [15:0] quad_y1,
  input  logic        word_take,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [4:0]  level
);

  localparam int DEPTH = 16;

  function automatic logic [9:0] offset_clip(input logic signed [15:0] value);
    logic signed [16:0] shifted;
    shifted = 17'(value) + 17'sd512;
    if (shifted < 0) begin
      return 10'd0;
    end else if (shifted > 17'sd1023) begin
      return 10'd1023;
    end else begin
      return shifted[9:0];
    end
  endfunction

  // offset and clip
  logic       held_valid;
  logic       held_line;
  logic [9:0] held [4];
  logic [5:0] held_stamp;
  logic [5:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= quad_valid & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      held_line <= quad_line;
      held_stamp <= now - 6'(quad_age);
      held[0] <= offset_clip(quad_cb);
      held[1] <= offset_clip(quad_y0);
      held[2] <= offset_clip(quad_cr);
      held[3] <= offset_clip(quad_y1);
    end
  end

  // three quads make four words
  logic [1:0] phase;
  logic       picture_pending;
  logic [9:0] left [2];
  logic       write_one;
  logic       write_two;
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic       flag_line;
  logic       flag_picture;

  assign flag_line = held_line;
  assign flag_picture = held_line & picture_pending;

  always_comb begin
    write_one = held_valid;
    write_two = held_valid && phase == 2'd2;
    case (phase)
      2'd0: word_first = {flag_picture, flag_line, held[2], held[1], held[0]};
      2'd1: word_first = {2'b00, held[1], held[0], left[0]};
      default: word_first = {2'b00, held[0], left[1], left[0]};
    endcase
    word_second = {2'b00, held[3], held[2], held[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      picture_pending <= 1'b0;
    end else if (abort) begin
      phase <= '0;
      picture_pending <= 1'b0;
    end else begin
      if (picture_start) begin
        picture_pending <= 1'b1;
      end else if (held_valid && held_line) begin
        picture_pending <= 1'b0;
      end
      if (held_valid) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      case (phase)
        2'd0: begin
          left[0] <= held[3];
        end
        2'd1: begin
          left[0] <= held[2];
          left[1] <= held[3];
        end
        default: begin
        end
      endcase
    end
  end

  // word queue, two writes and one read a cycle
  logic [31:0] queue [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  write_next;
  logic [3:0]  read_pointer;

  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else if (abort) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write_one} + {3'd0, write_two};
      read_pointer <= read_pointer + {3'd0, word_take};
      level <= level + {4'd0, write_one} + {4'd0, write_two} - {4'd0, word_take};
    end
  end

  always_ff @(posedge clk) begin
    if (write_one) begin
      queue[write_pointer] <= word_first;
    end
    if (write_two) begin
      queue[write_next] <= word_second;
    end
  end

  assign word_valid = level != 5'd0;
  assign word_data = queue[read_pointer];

  // each word carries the cycle of the history read of its newest quad
  logic [5:0] stamp [DEPTH];
  logic [5:0] ready_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      ready_run <= '0;
    end else begin
      now <= now + 6'd1;
      if (!word_take && word_valid) begin
        ready_run <= '0;
      end else if (ready_run != 6'd63) begin
        ready_run <= ready_run + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_one) begin
      stamp[write_pointer] <= held_stamp;
    end
    if (write_two) begin
      stamp[write_next] <= held_stamp;
    end
  end

  // pix_data follows the pop by one cycle, so a pop within 29 cycles of the read keeps it within 30
  latency_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (word_take && ready_run >= 6'd32) |-> (6'(now - stamp[read_pointer]) <= 6'd29));

  depth_bound: assert property (@(posedge clk) disable iff (!rst_n)
    level + {4'd0, write_one} + {4'd0, write_two} <= 5'(DEPTH));

endmodule
