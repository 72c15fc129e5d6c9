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

  // the table is built at elaboration, because a function called inside the
  // lookup loop is otherwise kept as 64-bit dividers by some readers
  function automatic logic [TABLE_SIZE-1:0][16:0] factor_table();
    for (int index = 0; index < TABLE_SIZE; index++) begin
      factor_table[index] = quant_factor(index);
    end
  endfunction

  localparam logic [TABLE_SIZE-1:0][16:0] FACTORS = factor_table();

  // stage 1: factor of the index, and the saturation that the magnitude or the index alone decides
  logic                s1_valid;
  logic [14:0]         s1_magnitude;
  logic                s1_saturate;
  logic                s1_negative;
  logic                s1_zero;
  logic [16:0]         s1_factor;
  logic [TAG_BITS-1:0] s1_tag;

  logic [16:0] factor;

  always_comb begin
    factor = '0;
    for (int index = 0; index < TABLE_SIZE; index++) begin
      if (in_quant == 7'(index)) begin
        factor = FACTORS[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    s1_magnitude <= in_magnitude[14:0];
    s1_saturate <= in_big | in_magnitude[15] | (in_quant >= 7'(TABLE_SIZE));
    s1_negative <= in_negative;
    s1_zero <= (in_magnitude == 16'd0) & ~in_big;
    s1_factor <= factor;
    s1_tag <= in_tag;
  end

  // stage 2: the product, kept below 2^18, with a flag where it reaches 2^17 and so saturates
  // every index, then offset, rounding, scale, clamp and sign
  logic [16:0] offset;
  logic [17:0] product;
  logic        reach;
  logic [18:0] sum;
  logic [15:0] magnitude;

  // the offset is half the factor rounded up, one less at indexes 0 and 1 (factors 4 and 5)
  assign offset = {1'b0, s1_factor[16:1]} + {16'd0, s1_factor[0]} - {16'd0, s1_factor[16:1] == 16'd2};
  assign product = 18'(s1_magnitude * s1_factor);

  // a set magnitude bit i with a set factor bit at 17 - i or above
  logic [16:0] factor_from;

  assign factor_from[16] = s1_factor[16];

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_from
    assign factor_from[bit_index] = factor_from[bit_index + 1] | s1_factor[bit_index];
  end

  always_comb begin
    reach = 1'b0;
    for (int index = 1; index < 15; index++) begin
      reach = reach | (s1_magnitude[index] & factor_from[17 - index]);
    end
  end

  // a zero code takes no offset, so that it scales to zero, and 2^15 gives the negative limit either way
  assign sum = {1'b0, product} + (s1_zero ? 19'd0 : {2'd0, offset}) + 19'd2;
  assign magnitude = ((s1_saturate & ~s1_zero) || reach || sum[18:17] != 2'd0) ? (s1_negative ? 16'd32768 : 16'd32767)
                                                                              : {1'b0, sum[16:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= s1_negative ? 16'd0 - magnitude : magnitude;
    out_tag <= s1_tag;
  end

  assign busy = s1_valid | out_valid;

endmodule
