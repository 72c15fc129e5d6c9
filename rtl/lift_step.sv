module lift_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        valid,
  input  logic        nine,
  input  logic        first,
  input  logic        flush,
  input  logic        clamp,
  input  logic        emit,
  input  logic [15:0] even_in,
  input  logic [15:0] odd_in,
  input  logic [15:0] odd1,
  input  logic [15:0] odd2,
  input  logic [15:0] even1,
  input  logic [15:0] even2,
  input  logic [15:0] even3,
  output logic        new_valid,
  output logic [15:0] even_new,
  output logic        out_valid,
  output logic [15:0] even_out,
  output logic [15:0] odd_out
);

  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7fff;
    end else if (value < -23'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic valid1;
  logic valid2;
  logic emit4;

  // stage 1: odd sum of the even step, and the even sums of the 9/7 odd step
  logic               nine1;
  logic               flush1;
  logic               emit1;
  logic signed [17:0] odd_sum1;
  logic signed [16:0] even_sum1;
  logic signed [16:0] far1;
  logic signed [15:0] even_in1;
  logic signed [15:0] odd_keep1;
  logic signed [15:0] even1_1;
  logic signed [15:0] even_keep1;

  logic signed [15:0] odd_before;
  logic signed [15:0] even_far;

  assign odd_before = first ? odd_in : odd1;
  assign even_far = clamp ? even2 : even3;

  logic valid3;
  logic valid4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else if (abort) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      out_valid <= valid4 & emit4;
    end
  end

  always_ff @(posedge clk) begin
    nine1 <= nine;
    flush1 <= flush;
    emit1 <= emit;
    odd_sum1 <= 18'(signed'(odd_before)) + 18'(signed'(odd_in)) + 18'sd2;
    even_sum1 <= 17'(signed'(even2)) + 17'(signed'(even1));
    far1 <= 17'sd8 - 17'(signed'(even_far));
    even_in1 <= even_in;
    odd_keep1 <= nine ? odd2 : odd1;
    even1_1 <= even1;
    even_keep1 <= nine ? even2 : even1;
  end

  // stage 2: the new even value, and nine times the even sum with the far tap
  logic               nine2;
  logic               emit2;
  logic signed [15:0] even_new2;
  logic signed [20:0] nine_sum2;
  logic signed [15:0] odd_keep2;
  logic signed [15:0] even_keep2;

  logic signed [15:0] even_lifted;

  assign even_lifted = flush1 ? even1_1 : saturate(23'(even_in1) - 23'(odd_sum1 >>> 2));

  always_ff @(posedge clk) begin
    nine2 <= nine1;
    emit2 <= emit1;
    even_new2 <= even_lifted;
    nine_sum2 <= 21'(even_sum1 <<< 3) + 21'(even_sum1) + 21'(far1);
    odd_keep2 <= odd_keep1;
    even_keep2 <= even_keep1;
  end

  assign new_valid = valid2;
  assign even_new = even_new2;

  // stage 3: 9/7 takes the new even value off and LeGall adds it to E(n-1), in one adder
  logic               nine3;
  logic               emit3;
  logic signed [20:0] total3;
  logic signed [15:0] odd_keep3;
  logic signed [15:0] even_keep3;
  logic signed [20:0] base2;
  logic signed [20:0] new_term2;

  assign base2 = nine2 ? nine_sum2 : 21'(even_keep2);
  assign new_term2 = nine2 ? ~21'(even_new2) : 21'(even_new2);

  always_ff @(posedge clk) begin
    nine3 <= nine2;
    emit3 <= emit2;
    total3 <= base2 + new_term2 + 21'sd1;
    odd_keep3 <= odd_keep2;
    even_keep3 <= even_keep2;
  end

  // stage 4: the odd value
  logic signed [17:0] step3;
  logic signed [15:0] odd4;
  logic signed [15:0] even_keep4;

  assign step3 = nine3 ? 18'(total3 >>> 4) : 18'(total3 >>> 1);

  always_ff @(posedge clk) begin
    emit4 <= emit3;
    odd4 <= saturate(23'(odd_keep3) + 23'(step3));
    even_keep4 <= even_keep3;
  end

  // stage 5: a delay that keeps the outputs five stages after the input
  always_ff @(posedge clk) begin
    odd_out <= odd4;
    even_out <= even_keep4;
  end

endmodule
