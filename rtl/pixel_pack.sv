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

  // offset and clip, straight from the reader's registers
  logic       held_valid;
  logic       held_line;
  logic [9:0] held [4];
  logic [5:0] held_stamp;
  logic [5:0] now;

  assign held_valid = quad_valid && !abort;
  assign held_line = quad_line;
  assign held_stamp = now - 6'(quad_age);
  assign held[0] = offset_clip(quad_cb);
  assign held[1] = offset_clip(quad_y0);
  assign held[2] = offset_clip(quad_cr);
  assign held[3] = offset_clip(quad_y1);

  // three quads make four words, so each queue place always takes the same word of a group
  // and has one source, and the write pointer's low bits give the phase
  logic [1:0]  phase;
  logic        picture_pending;
  logic [9:0]  left [2];
  logic        write_one;
  logic        write_two;
  logic [31:0] word_zero;
  logic [29:0] word_one;
  logic [29:0] word_two;
  logic [29:0] word_three;
  logic        flag_line;
  logic        flag_picture;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;

  assign phase = write_pointer[1:0];
  assign flag_line = held_line;
  assign flag_picture = held_line & picture_pending;
  assign write_one = held_valid;
  assign write_two = held_valid && phase == 2'd2;
  assign word_zero = {flag_picture, flag_line, held[2], held[1], held[0]};
  assign word_one = {held[1], held[0], left[0]};
  assign word_two = {held[0], left[1], left[0]};
  assign word_three = {held[3], held[2], held[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_pending <= 1'b0;
    end else if (abort) begin
      picture_pending <= 1'b0;
    end else begin
      if (picture_start) begin
        picture_pending <= 1'b1;
      end else if (held_valid && held_line) begin
        picture_pending <= 1'b0;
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

  // word queue, two writes and one read a cycle, flag bits on the first word of a group only
  logic [29:0] queue [DEPTH];
  logic [1:0]  flags [DEPTH / 4];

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
    for (int group = 0; group < DEPTH / 4; group++) begin
      if (write_one && write_pointer == 4'(4 * group)) begin
        queue[4 * group] <= word_zero[29:0];
        flags[group] <= word_zero[31:30];
      end
      if (write_one && write_pointer == 4'(4 * group + 1)) begin
        queue[4 * group + 1] <= word_one;
      end
      if (write_one && write_pointer == 4'(4 * group + 2)) begin
        queue[4 * group + 2] <= word_two;
      end
      if (write_two && write_pointer[3:2] == 2'(group)) begin
        queue[4 * group + 3] <= word_three;
      end
    end
  end

  assign word_valid = level != 5'd0;
  assign word_data = {(read_pointer[1:0] == 2'd0) ? flags[read_pointer[3:2]] : 2'b00, queue[read_pointer]};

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
      stamp[write_pointer + 4'd1] <= held_stamp;
    end
  end

  // pix_data follows the pop by one cycle, so a pop within 29 cycles of the read keeps it within 30
  latency_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (word_take && ready_run >= 6'd32) |-> (6'(now - stamp[read_pointer]) <= 6'd29));

  depth_bound: assert property (@(posedge clk) disable iff (!rst_n)
    level + {4'd0, write_one} + {4'd0, write_two} <= 5'(DEPTH));

endmodule
