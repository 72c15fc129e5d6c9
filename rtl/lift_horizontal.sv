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

  // the line about to step holds its state in front, and each step swaps the two lines. An odd
  // step always follows an even one, so the odd line is in front only in an odd step's cycle.
  logic [8:0]  step;
  logic        go;
  logic [15:0] odd1_front;
  logic [15:0] odd2_front;
  logic [15:0] even1_front;
  logic [15:0] even2_front;
  logic [15:0] even3_front;
  logic [15:0] odd1_back;
  logic [15:0] odd2_back;
  logic [15:0] even1_back;
  logic [15:0] even2_back;
  logic [15:0] even3_back;
  logic        new_valid;
  logic [15:0] even_new;
  logic [2:1]  new_line;
  logic [5:1]  out_line;
  logic        line;
  logic        new_front;
  logic        new_back;
  logic [15:0] even1;

  assign go = even_go || odd_go;
  assign line = odd_go;
  assign new_front = new_valid && new_line[2] == line;
  assign new_back = new_valid && new_line[2] != line;
  assign even1 = new_front ? even_new : even1_front;

  // the two lines step in turn, so they share the step count, which counts on the odd step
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
    if (go) begin
      odd1_front <= odd1_back;
      odd2_front <= odd2_back;
      even2_front <= even2_back;
      even3_front <= even3_back;
      odd1_back <= line ? odd_pair_odd : column_even;
      odd2_back <= odd1_front;
      even2_back <= even1;
      even3_back <= even2_front;
    end

    // a new even value of the line in front is used as it comes, one of the other line is kept
    if (go) begin
      even1_front <= new_back ? even_new : even1_back;
    end else if (new_front) begin
      even1_front <= even_new;
    end
    if (go || new_back) begin
      even1_back <= even_new;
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
    .valid     (go),
    .nine      (nine),
    .first     (step == 9'd0),
    .flush     (step >= pairs),
    .clamp     (nine && step == 9'd2),
    .emit      (nine ? step >= 9'd2 : step >= 9'd1),
    .even_in   (line ? odd_first : even_first),
    .odd_in    (line ? odd_pair_odd : column_even),
    .odd1      (odd1_front),
    .odd2      (odd2_front),
    .even1     (even1),
    .even2     (even2_front),
    .even3     (even3_front),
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

  // a line word is held four cycles, and the engine writes it in the last of them
  logic        pair_line;
  logic [31:0] pair;
  logic [1:0]  half;
  logic [31:0] low_pair [2];

  assign pair_line = out_line[5];
  assign pair = {halve(odd_out), halve(even_out)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
    end else if (abort || pass_start) begin
      half <= '0;
    end else if (out_valid) begin
      half[pair_line] <= !half[pair_line];
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !half[pair_line]) begin
      low_pair[pair_line] <= pair;
    end
    if (out_valid && half[pair_line] && !pair_line) begin
      even_line_word <= {pair, low_pair[0]};
    end
    if (out_valid && half[pair_line] && pair_line) begin
      odd_line_word <= {pair, low_pair[1]};
    end
  end

endmodule
