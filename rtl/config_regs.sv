module config_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             field_write,
  input  logic [4:0]       field_id,
  input  logic [23:0]      field_value,
  output logic             decision_valid,
  output logic             decision_supported,
  input  logic             picture_start,
  input  logic             dealer_empty,
  output logic             start_ready,
  input  logic             abort_request,

  output logic [3:0][10:0] cfg_width,
  output logic [3:0][10:0] cfg_height,
  output logic [3:0]       cfg_wavelet,
  output logic [3:0][1:0]  cfg_depth,
  output logic [3:0][69:0] cfg_qmatrix,

  output logic             size_valid,
  output logic [4:0]       size_width,
  output logic [10:0]      size_height,
  output logic             size_aborted,
  output logic             abort_current,
  input  logic             size_pop
);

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

  localparam logic [69:0] DEFAULT_MATRIX_97 = {7'd2, 7'd5, 7'd5, 7'd1, 7'd4, 7'd4, 7'd0, 7'd3, 7'd3, 7'd5};
  localparam logic [69:0] DEFAULT_MATRIX_53 = {7'd3, 7'd5, 7'd5, 7'd2, 7'd4, 7'd4, 7'd0, 7'd2, 7'd2, 7'd4};

  localparam int QUEUE_DEPTH = 4;

  logic        gated_clk;
  logic        load;

  // sequence
  logic [12:0] width;
  logic [12:0] height;
  logic [1:0]  chroma_format;
  logic [4:0]  luma_bits;
  logic [4:0]  chroma_bits;
  logic        frames;
  logic        base_known;

  // picture
  logic [1:0]  wavelet;
  logic [2:0]  depth;
  logic [1:0]  wavelet_ho;
  logic        depth_ho_zero;
  logic [7:0]  slices_x;
  logic [8:0]  slices_y;
  logic [23:0] numerator;
  logic [23:0] denominator;
  logic [69:0] qmatrix;
  logic [3:0]  matrix_index;

  // decision pipeline
  logic        decide_1;
  logic        decide_2;
  logic        width_ok;
  logic        height_ok;
  logic        format_ok;
  logic        transform_ok;
  logic        slices_ok;
  logic        bytes_low_ok;
  logic [32:0] bytes_limit;

  // size queue
  logic [QUEUE_DEPTH-1:0][4:0]  queue_width;
  logic [QUEUE_DEPTH-1:0][10:0] queue_height;
  logic [QUEUE_DEPTH-1:0]       queue_aborted;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic        pop;

  function automatic logic [12:0] saturate_13(input logic [23:0] value);
    return (value > 24'd8191) ? 13'd8191 : value[12:0];
  endfunction

  function automatic logic [4:0] bit_length(input logic [23:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) length = 5'(i + 1);
    end
    return length;
  endfunction

  // base video formats: width, height, color difference format, signal range
  function automatic logic [30:0] base_format(input logic [4:0] index);
    case (index)
      5'd0:  return {13'd640, 13'd480, 2'd2, 3'd1};
      5'd1:  return {13'd176, 13'd120, 2'd2, 3'd1};
      5'd2:  return {13'd176, 13'd144, 2'd2, 3'd1};
      5'd3:  return {13'd352, 13'd240, 2'd2, 3'd1};
      5'd4:  return {13'd352, 13'd288, 2'd2, 3'd1};
      5'd5:  return {13'd704, 13'd480, 2'd2, 3'd1};
      5'd6:  return {13'd704, 13'd576, 2'd2, 3'd1};
      5'd7:  return {13'd720, 13'd480, 2'd1, 3'd3};
      5'd8:  return {13'd720, 13'd576, 2'd1, 3'd3};
      5'd9:  return {13'd1280, 13'd720, 2'd1, 3'd3};
      5'd10: return {13'd1280, 13'd720, 2'd1, 3'd3};
      5'd11: return {13'd1920, 13'd1080, 2'd1, 3'd3};
      5'd12: return {13'd1920, 13'd1080, 2'd1, 3'd3};
      5'd13: return {13'd1920, 13'd1080, 2'd1, 3'd3};
      5'd14: return {13'd1920, 13'd1080, 2'd1, 3'd3};
      5'd15: return {13'd2048, 13'd1080, 2'd0, 3'd4};
      5'd16: return {13'd4096, 13'd2160, 2'd0, 3'd4};
      5'd17: return {13'd3840, 13'd2160, 2'd1, 3'd3};
      5'd18: return {13'd3840, 13'd2160, 2'd1, 3'd3};
      5'd19: return {13'd7680, 13'd4320, 2'd1, 3'd3};
      5'd20: return {13'd7680, 13'd4320, 2'd1, 3'd3};
      5'd21: return {13'd1920, 13'd1080, 2'd1, 3'd3};
      5'd22: return {13'd720, 13'd486, 2'd1, 3'd3};
      default: return {13'd0, 13'd0, 2'd3, 3'd0};
    endcase
  endfunction

  // sample depth of a preset signal range
  function automatic logic [4:0] range_bits(input logic [3:0] index);
    case (index)
      4'd1, 4'd2: return 5'd8;
      4'd3, 4'd5: return 5'd10;
      4'd4, 4'd6: return 5'd12;
      4'd7, 4'd8: return 5'd16;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [69:0] saturate_entry(input logic [69:0] matrix, input logic [3:0] index,
                                                 input logic [23:0] value);
    logic [69:0] result;
    result = matrix;
    for (int i = 0; i < 10; i++) begin
      if (index == 4'(i)) result[7*i +: 7] = (value > 24'd127) ? 7'd127 : value[6:0];
    end
    return result;
  endfunction

  // configuration registers run on a gated clock
  assign load = field_write || picture_start;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (field_write) begin
      case (field_id)
        FIELD_BASE_FORMAT: begin
          base_known <= (field_value < 24'd23);
          {width, height, chroma_format} <= base_format(5'(field_value))[30:3];
          luma_bits <= range_bits({1'b0, base_format(5'(field_value))[2:0]});
          chroma_bits <= range_bits({1'b0, base_format(5'(field_value))[2:0]});
        end
        FIELD_WIDTH: width <= saturate_13(field_value);
        FIELD_HEIGHT: height <= saturate_13(field_value);
        FIELD_CHROMA_FORMAT: chroma_format <= (field_value > 24'd2) ? 2'd3 : field_value[1:0];
        FIELD_SIGNAL_RANGE: begin
          luma_bits <= range_bits((field_value > 24'd8) ? 4'd0 : field_value[3:0]);
          chroma_bits <= range_bits((field_value > 24'd8) ? 4'd0 : field_value[3:0]);
        end
        FIELD_LUMA_EXCURSION: luma_bits <= bit_length(field_value);
        FIELD_CHROMA_EXCURSION: chroma_bits <= bit_length(field_value);
        FIELD_CODING_MODE: frames <= (field_value == 24'd0);
        FIELD_WAVELET: begin
          wavelet <= (field_value > 24'd1) ? 2'd3 : field_value[1:0];
          wavelet_ho <= (field_value > 24'd1) ? 2'd3 : field_value[1:0];
          depth_ho_zero <= 1'b1;
        end
        FIELD_DEPTH: depth <= (field_value > 24'd3) ? 3'd7 : field_value[2:0];
        FIELD_WAVELET_HO: wavelet_ho <= (field_value > 24'd1) ? 2'd3 : field_value[1:0];
        FIELD_DEPTH_HO: depth_ho_zero <= (field_value == 24'd0);
        FIELD_SLICES_X: slices_x <= (field_value > 24'd255) ? 8'd255 : field_value[7:0];
        FIELD_SLICES_Y: slices_y <= (field_value > 24'd511) ? 9'd511 : field_value[8:0];
        FIELD_NUMERATOR: numerator <= field_value;
        FIELD_DENOMINATOR: denominator <= field_value;
        FIELD_CUSTOM_MATRIX: begin
          qmatrix <= wavelet[0] ? DEFAULT_MATRIX_53 : DEFAULT_MATRIX_97;
          matrix_index <= 4'd0;
        end
        FIELD_MATRIX_ENTRY: begin
          qmatrix <= saturate_entry(qmatrix, matrix_index, field_value);
          matrix_index <= matrix_index + 4'd1;
        end
        default: ;
      endcase
    end

    // active set, one copy at each partition
    if (picture_start) begin
      for (int s = 0; s < 4; s++) begin
        cfg_width[s] <= width[10:0];
        cfg_height[s] <= height[10:0];
        cfg_wavelet[s] <= wavelet[0];
        cfg_depth[s] <= depth[1:0];
        cfg_qmatrix[s] <= qmatrix;
      end
    end
  end

  // envelope decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_1 <= 1'b0;
      decide_2 <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      decide_1 <= field_write && (field_id == FIELD_DECIDE);
      decide_2 <= decide_1;
      decision_valid <= decide_2;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_1) begin
      width_ok <= (width >= 13'd96) && (width <= 13'd1920) && (width[4:0] == 5'd0) && (width[12:5] % 8'd3 == 8'd0);
      height_ok <= (height >= 13'd16) && (height <= 13'd1080) && (height[2:0] == 3'd0);
      format_ok <= base_known && (chroma_format == 2'd1) && frames && (luma_bits == 5'd10) && (chroma_bits == 5'd10);
      transform_ok <= !wavelet[1] && !depth[2] && (depth[1:0] != 2'd0) && (wavelet_ho == wavelet) && depth_ho_zero;
      slices_ok <= ({slices_x, 5'd0} == width) && ({1'b0, slices_y, 3'd0} == height);
      // a term that reads 2^24 - 1 may have saturated in the parser
      bytes_low_ok <= (denominator != 24'd0) && (numerator >= denominator)
                      && (numerator != 24'hffffff) && (denominator != 24'hffffff);
      bytes_limit <= {1'b0, denominator, 8'd0} + {3'd0, denominator, 6'd0};
    end
    if (decide_2) begin
      decision_supported <= width_ok && height_ok && format_ok && transform_ok && slices_ok && bytes_low_ok
                            && ({9'd0, numerator} <= bytes_limit);
    end
  end

  // picture sizes for the composer, width in units of 96 pixels
  // An abort marks the newest entry, or the composer's own picture once that
  // entry is gone, so that the pictures ahead of it are still output in full.
  assign push = picture_start;
  assign pop = size_pop && size_valid;
  assign size_valid = (queue_count != 3'd0);
  assign size_width = queue_width[queue_read];
  assign size_height = queue_height[queue_read];
  assign size_aborted = queue_aborted[queue_read];
  assign start_ready = (queue_count != 3'(QUEUE_DEPTH)) && dealer_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      queue_aborted <= '0;
      abort_current <= 1'b0;
    end else begin
      if (push) queue_write <= queue_write + 2'd1;
      if (pop) queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (push) queue_aborted[queue_write] <= 1'b0;
      if (abort_request && queue_count != 3'd0) queue_aborted[queue_write - 2'd1] <= 1'b1;
      abort_current <= abort_request && (queue_count == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_width[queue_write] <= 5'(width[12:5] / 8'd3);
      queue_height[queue_write] <= height[10:0];
    end
  end

endmodule
