module lift_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        pass_start,
  input  logic        nine,
  input  logic [8:0]  pairs,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic        flush_pair,
  output logic [63:0] word
);

  // column pairs of the row
  logic        pending;
  logic [15:0] even_sample;
  logic [8:0]  index;
  logic        pair_go;
  logic [15:0] even_in;
  logic [15:0] odd_in;

  assign pair_go = (sample_valid && pending) || flush_pair;
  assign even_in = even_sample;
  assign odd_in = sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      index <= '0;
    end else if (abort || pass_start) begin
      pending <= 1'b0;
      index <= '0;
    end else begin
      if (sample_valid) begin
        pending <= !pending;
      end
      if (pair_go) begin
        index <= index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && !pending) begin
      even_sample <= sample;
    end
  end

  // lifting state of the row; the new even value is taken straight from the step
  logic [15:0] odd1;
  logic [15:0] odd2;
  logic [15:0] even1_held;
  logic [15:0] even2;
  logic [15:0] even3;
  logic [15:0] even1;
  logic        new_valid;
  logic [15:0] even_new;

  assign even1 = new_valid ? even_new : even1_held;

  always_ff @(posedge clk) begin
    if (new_valid) begin
      even1_held <= even_new;
    end
    if (pair_go) begin
      odd1 <= odd_in;
      odd2 <= odd1;
      even2 <= even1;
      even3 <= even2;
    end
  end

  logic        out_valid;
  logic [15:0] even_out;
  logic [15:0] odd_out;
  logic        lag_done;

  assign lag_done = nine ? index >= 9'd2 : index >= 9'd1;

  lift_step u_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .valid     (pair_go),
    .nine      (nine),
    .first     (index == 9'd0),
    .flush     (index >= pairs),
    .clamp     (nine && index == 9'd2),
    .emit      (lag_done),
    .even_in   (even_in),
    .odd_in    (odd_in),
    .odd1      (odd1),
    .odd2      (odd2),
    .even1     (even1),
    .even2     (even2),
    .even3     (even3),
    .new_valid (new_valid),
    .even_new  (even_new),
    .out_valid (out_valid),
    .even_out  (even_out),
    .odd_out   (odd_out)
  );

  // shift after the level, and for LeGall two cycles more so both wavelets finish a word alike
  function automatic logic [15:0] halve(input logic [15:0] value);
    logic [16:0] rounded;
    rounded = {value[15], value} + 17'd1;
    return rounded[16:1];
  endfunction

  logic [2:0]  shifted_valid;
  logic [31:0] shifted [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= '0;
    end else if (abort) begin
      shifted_valid <= '0;
    end else begin
      shifted_valid <= {shifted_valid[1:0], out_valid};
    end
  end

  always_ff @(posedge clk) begin
    shifted[0] <= {halve(odd_out), halve(even_out)};
    shifted[1] <= shifted[0];
    shifted[2] <= shifted[1];
  end

  logic        pair_valid;
  logic [31:0] pair;

  assign pair_valid = nine ? shifted_valid[0] : shifted_valid[2];
  assign pair = nine ? shifted[0] : shifted[2];

  // two pairs make a word, held until the next word is whole
  logic        half;
  logic [31:0] low_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (abort || pass_start) begin
      half <= 1'b0;
    end else if (pair_valid) begin
      half <= !half;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !half) begin
      low_pair <= pair;
    end
    if (pair_valid && half) begin
      word <= {pair, low_pair};
    end
  end

endmodule
