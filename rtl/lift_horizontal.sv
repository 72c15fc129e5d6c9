module lift_horizontal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        pass_start,
  input  logic        flush_start,
  input  logic        nine,
  input  logic [8:0]  pairs,
  input  logic        column_valid,
  input  logic [15:0] column_even,
  input  logic [15:0] column_odd,
  output logic [63:0] even_line_word,
  output logic [63:0] odd_line_word
);

  // the two lines share one lifting step: the even line steps when its column pair is whole,
  // the odd line a cycle later, so each line gets a step every two cycles at most
  logic [15:1] flush_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_go <= '0;
    end else if (abort) begin
      flush_go <= '0;
    end else begin
      flush_go <= {flush_go[14:1], flush_start};
    end
  end

  // column pairs
  logic        pending;
  logic [15:0] even_first;
  logic [15:0] odd_first;
  logic        odd_pair;
  logic [15:0] odd_pair_odd;
  logic        even_go;
  logic        odd_go;

  assign even_go = (column_valid && pending) || flush_go[12] || flush_go[14];
  assign odd_go = odd_pair || flush_go[13] || flush_go[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      odd_pair <= 1'b0;
    end else if (abort || pass_start) begin
      pending <= 1'b0;
      odd_pair <= 1'b0;
    end else begin
      if (column_valid) begin
        pending <= !pending;
      end
      odd_pair <= column_valid && pending;
    end
  end

  // the odd line steps in the cycle that the next pair's first column comes in at the earliest,
  // so it still finds its own first column in odd_first
  always_ff @(posedge clk) begin
    if (column_valid && !pending) begin
      even_first <= column_even;
      odd_first <= column_odd;
    end
    odd_pair_odd <= column_odd;
  end

  // lifting state of each line; the new even value is taken straight from the step. The odd line
  // steps right after the even line, so the two share the step count, which counts on the odd step.
  logic [8:0]  step;
  logic [15:0] odd1 [2];
  logic [15:0] odd2 [2];
  logic [15:0] even1_held [2];
  logic [15:0] even2 [2];
  logic [15:0] even3 [2];
  logic        new_valid;
  logic [15:0] even_new;
  logic [2:1]  new_line;
  logic [5:1]  out_line;
  logic        line;
  logic [15:0] even1;

  assign line = odd_go;
  assign even1 = (new_valid && new_line[2] == line) ? even_new : even1_held[line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (abort || pass_start) begin
      step <= '0;
    end else if (odd_go) begin
      step <= step + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      even1_held[new_line[2]] <= even_new;
    end
    if (even_go || odd_go) begin
      odd1[line] <= line ? odd_pair_odd : column_even;
      odd2[line] <= odd1[line];
      even2[line] <= even1;
      even3[line] <= even2[line];
    end
    new_line <= {new_line[1], line};
    out_line <= {out_line[4:1], line};
  end

  logic        out_valid;
  logic [15:0] even_out;
  logic [15:0] odd_out;

  lift_step u_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .valid     (even_go || odd_go),
    .nine      (nine),
    .first     (step == 9'd0),
    .flush     (step >= pairs),
    .clamp     (nine && step == 9'd2),
    .emit      (nine ? step >= 9'd2 : step >= 9'd1),
    .even_in   (line ? odd_first : even_first),
    .odd_in    (line ? odd_pair_odd : column_even),
    .odd1      (odd1[line]),
    .odd2      (odd2[line]),
    .even1     (even1),
    .even2     (even2[line]),
    .even3     (even3[line]),
    .new_valid (new_valid),
    .even_new  (even_new),
    .out_valid (out_valid),
    .even_out  (even_out),
    .odd_out   (odd_out)
  );

  // shift after the level, then two column pairs make a word, held until the line's next word is whole
  function automatic logic [15:0] halve(input logic [15:0] value);
    logic [16:0] rounded;
    rounded = {value[15], value} + 17'd1;
    return rounded[16:1];
  endfunction

  logic        pair_valid;
  logic        pair_line;
  logic [31:0] pair;
  logic [1:0]  half;
  logic [31:0] low_pair [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (abort) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair <= {halve(odd_out), halve(even_out)};
    pair_line <= out_line[5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
    end else if (abort || pass_start) begin
      half <= '0;
    end else if (pair_valid) begin
      half[pair_line] <= !half[pair_line];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !half[pair_line]) begin
      low_pair[pair_line] <= pair;
    end
    if (pair_valid && half[pair_line] && !pair_line) begin
      even_line_word <= {pair, low_pair[0]};
    end
    if (pair_valid && half[pair_line] && pair_line) begin
      odd_line_word <= {pair, low_pair[1]};
    end
  end

endmodule
