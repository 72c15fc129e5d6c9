module dequant #(
  parameter int TAG_BITS = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                in_valid,
  input  logic [15:0]         in_magnitude,
  input  logic                in_big,
  input  logic                in_negative,
  input  logic [6:0]          in_quant,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [15:0]         out_value,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                busy
);

  // from index 60 on the factor alone exceeds 2^17, and from 2^15 on every magnitude, so both saturate
  localparam int TABLE_SIZE = 60;

  function automatic logic [16:0] quant_factor(input int index);
    longint base;
    longint value;
    base = longint'(1) << (index / 4);
    case (index % 4)
      0: value = 4 * base;
      1: value = (503829 * base + 52958) / 105917;
      2: value = (665857 * base + 58854) / 117708;
      default: value = (440253 * base + 32722) / 65444;
    endcase
    return value[16:0];
  endfunction

  function automatic logic [16:0] quant_offset(input int index);
    longint value;
    if (index == 0) begin
      value = 1;
    end else if (index == 1) begin
      value = 2;
    end else begin
      value = (longint'(quant_factor(index)) + 1) / 2;
    end
    return value[16:0];
  endfunction

  // tables are built at elaboration, because a function called inside the
  // lookup loop is otherwise kept as 64-bit dividers by some readers
  function automatic logic [TABLE_SIZE-1:0][16:0] factor_table();
    for (int index = 0; index < TABLE_SIZE; index++) begin
      factor_table[index] = quant_factor(index);
    end
  endfunction

  function automatic logic [TABLE_SIZE-1:0][16:0] offset_table();
    for (int index = 0; index < TABLE_SIZE; index++) begin
      offset_table[index] = quant_offset(index);
    end
  endfunction

  localparam logic [TABLE_SIZE-1:0][16:0] FACTORS = factor_table();
  localparam logic [TABLE_SIZE-1:0][16:0] OFFSETS = offset_table();

  // stage 1: factor and offset of the index
  logic                s1_valid;
  logic [15:0]         s1_magnitude;
  logic                s1_saturate;
  logic                s1_negative;
  logic                s1_zero;
  logic [16:0]         s1_factor;
  logic [16:0]         s1_offset;
  logic [TAG_BITS-1:0] s1_tag;

  logic [16:0] factor;
  logic [16:0] offset;
  logic        huge;

  always_comb begin
    factor = '0;
    offset = '0;
    for (int index = 0; index < TABLE_SIZE; index++) begin
      if (in_quant == 7'(index)) begin
        factor = FACTORS[index];
        offset = OFFSETS[index];
      end
    end
  end

  assign huge = in_quant >= 7'(TABLE_SIZE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    s1_magnitude <= in_magnitude;
    s1_saturate <= in_big | huge | in_magnitude[15];
    s1_negative <= in_negative;
    s1_zero <= (in_magnitude == 16'd0) & ~in_big;
    s1_factor <= factor;
    s1_offset <= offset;
    s1_tag <= in_tag;
  end

  // stage 2: two 8 x 17 partial products
  logic                s2_valid;
  logic [24:0]         s2_low;
  logic [23:0]         s2_high;
  logic [16:0]         s2_offset;
  logic                s2_saturate;
  logic                s2_negative;
  logic                s2_zero;
  logic [TAG_BITS-1:0] s2_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    s2_low <= s1_magnitude[7:0] * s1_factor;
    s2_high <= s1_magnitude[14:8] * s1_factor;
    s2_offset <= s1_offset;
    s2_saturate <= s1_saturate;
    s2_negative <= s1_negative;
    s2_zero <= s1_zero;
    s2_tag <= s1_tag;
  end

  // stage 3: sum, scale and clamp the magnitude
  logic                s3_valid;
  logic [15:0]         s3_magnitude;
  logic                s3_negative;
  logic                s3_zero;
  logic [TAG_BITS-1:0] s3_tag;

  logic [33:0] sum;
  logic [31:0] scaled;
  logic [15:0] limit;

  assign sum = {9'd0, s2_low} + {2'd0, s2_high, 8'd0} + {17'd0, s2_offset} + 34'd2;
  assign scaled = sum[33:2];
  assign limit = s2_negative ? 16'd32768 : 16'd32767;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_saturate || scaled > {16'd0, limit}) begin
      s3_magnitude <= limit;
    end else begin
      s3_magnitude <= scaled[15:0];
    end
    s3_negative <= s2_negative;
    s3_zero <= s2_zero;
    s3_tag <= s2_tag;
  end

  // stage 4: sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_zero) begin
      out_value <= 16'd0;
    end else if (s3_negative) begin
      out_value <= 16'd0 - s3_magnitude;
    end else begin
      out_value <= s3_magnitude;
    end
    out_tag <= s3_tag;
  end

  assign busy = s1_valid | s2_valid | s3_valid | out_valid;

endmodule
