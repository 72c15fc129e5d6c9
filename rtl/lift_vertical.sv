module lift_vertical (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] band_data,
  input  logic        beat_load,
  input  logic        group_go,
  input  logic [1:0]  pass_mode,
  input  logic        dc_half,
  input  logic        dc_fresh,
  input  logic        dc_load,
  input  logic [1:0]  dc_lane,
  input  logic        dc_top_row,
  input  logic        dc_first_column,
  input  logic        dc_picture_edge,
  input  logic [15:0] dc_edge_left,
  input  logic [15:0] dc_edge_above_left,
  input  logic        above_capture,
  input  logic        above_advance,
  input  logic [63:0] hist_q,
  input  logic        wdata_load,
  input  logic [1:0]  wdata_sel,
  output logic [63:0] hist_wdata,
  output logic [63:0] stream_word,
  output logic [15:0] dc_value
);

  localparam logic [1:0] MODE_FIRST = 2'd1;
  localparam logic [1:0] MODE_FLUSH = 2'd2;

  localparam logic [1:0] SEL_ODD = 2'd0;
  localparam logic [1:0] SEL_EVEN = 2'd1;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // beats of the next group, oldest first
  logic [47:0] beat_next [2];
  logic [47:0] beat_cur [2];

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_next[1] <= band_data;
      beat_next[0] <= beat_next[1];
    end
    if (group_go) begin
      beat_cur[0] <= beat_next[0];
      beat_cur[1] <= beat_next[1];
    end
  end

  // group timing from the first read request
  logic [6:1] go;
  logic [1:0] mode;
  logic       half;
  logic       fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go <= '0;
    end else begin
      go <= {go[5:1], group_go};
    end
  end

  always_ff @(posedge clk) begin
    if (group_go) begin
      mode <= pass_mode;
      half <= dc_half;
      fresh <= dc_fresh;
    end
  end

  // history words of the group
  logic signed [15:0] odd_old [4];
  logic signed [15:0] even_old [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (go[3]) begin
        odd_old[i] <= hist_q[16*i +: 16];
      end
      if (go[4]) begin
        even_old[i] <= hist_q[16*i +: 16];
      end
    end
  end

  // one adder a cycle: odd sum, then lifted even and the odd partial, then the finished odd
  logic signed [15:0] odd_in [4];
  logic signed [17:0] odd_sum [4];
  logic signed [15:0] even_in [4];
  logic signed [15:0] even_new [4];
  logic signed [17:0] odd_partial [4];
  logic signed [15:0] odd_out [4];

  // the DC word serves two groups, so the second takes it from a copy
  logic [63:0] dc_held;
  logic [63:0] dc_word_now;

  assign dc_word_now = fresh ? hist_q : dc_held;

  always_ff @(posedge clk) begin
    if (go[5] && fresh) begin
      dc_held <= hist_q;
    end
  end

  always_comb begin
    odd_in[0] = beat_cur[0][31:16];
    odd_in[1] = beat_cur[0][47:32];
    odd_in[2] = beat_cur[1][31:16];
    odd_in[3] = beat_cur[1][47:32];
    even_in[0] = half ? dc_word_now[47:32] : dc_word_now[15:0];
    even_in[1] = beat_cur[0][15:0];
    even_in[2] = half ? dc_word_now[63:48] : dc_word_now[31:16];
    even_in[3] = beat_cur[1][15:0];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (go[4]) begin
        odd_sum[i] <= 18'((mode == MODE_FIRST) ? odd_in[i] : odd_old[i]) + 18'(odd_in[i]) + 18'sd2;
      end
      if (go[5]) begin
        even_new[i] <= (mode == MODE_FLUSH) ? even_old[i] : saturate(18'(even_in[i]) - (odd_sum[i] >>> 2));
        odd_partial[i] <= 18'(odd_old[i]) + 18'(odd_old[i]) + 18'(even_old[i]) + 18'sd1;
      end
      if (go[6]) begin
        odd_out[i] <= saturate((odd_partial[i] + 18'(even_new[i])) >>> 1);
      end
    end
  end

  assign stream_word = {odd_out[3], odd_out[2], odd_out[1], odd_out[0]};

  // a bias of 3 * 65536 makes the sum positive, so one multiply and shift give the floor
  function automatic logic signed [15:0] third(input logic signed [17:0] sum);
    logic [18:0] biased;
    logic [36:0] product;
    biased = 19'(sum) + 19'd196608;
    product = 37'(biased) * 37'd174763;
    return product[34:19];
  endfunction

  // DC prediction: the sum and its third in the cycle a residual arrives, the sum with the residual
  // in the next, so a row takes two cycles a value because each value is the left neighbour of the next
  logic [63:0]        above;
  logic [63:0]        above_next;
  logic signed [15:0] left;
  logic signed [15:0] above_left;
  logic signed [15:0] prediction;
  logic signed [15:0] residual;
  logic [1:0]         lane_b;
  logic               dc_b;

  always_ff @(posedge clk) begin
    if (above_capture) begin
      above_next <= hist_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_load) begin
      logic [63:0]        word;
      logic signed [15:0] above_value;
      logic signed [15:0] left_value;
      logic signed [15:0] corner;
      word = above_advance ? above_next : above;
      above_value = word[16*dc_lane +: 16];
      left_value = dc_first_column ? dc_edge_left : left;
      corner = dc_first_column ? dc_edge_above_left : above_left;
      if (above_advance) begin
        above <= above_next;
      end
      if (dc_first_column && dc_picture_edge) begin
        prediction <= dc_top_row ? 16'sd0 : above_value;
      end else if (dc_top_row) begin
        prediction <= left_value;
      end else begin
        prediction <= third(18'(left_value) + 18'(corner) + 18'(above_value) + 18'sd1);
      end
      above_left <= above_value;
      residual <= band_data[15:0];
      lane_b <= dc_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_b <= 1'b0;
    end else begin
      dc_b <= dc_load;
    end
  end

  logic signed [15:0] dc_lifted;

  assign dc_lifted = saturate(18'(residual) + 18'(prediction));
  assign dc_value = left;

  // write data, one history word at a time
  logic [15:0] dc_word [3];

  always_ff @(posedge clk) begin
    if (dc_b) begin
      left <= dc_lifted;
    end
    if (dc_b && lane_b != 2'd3) begin
      dc_word[lane_b] <= dc_lifted;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_b && lane_b == 2'd3) begin
      hist_wdata <= {dc_lifted, dc_word[2], dc_word[1], dc_word[0]};
    end else if (wdata_load) begin
      case (wdata_sel)
        SEL_ODD: hist_wdata <= {odd_in[3], odd_in[2], odd_in[1], odd_in[0]};
        SEL_EVEN: hist_wdata <= {even_new[3], even_new[2], even_new[1], even_new[0]};
        default: hist_wdata <= {odd_out[3], odd_out[2], odd_out[1], odd_out[0]};
      endcase
    end
  end

endmodule
