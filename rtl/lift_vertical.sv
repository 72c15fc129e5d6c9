module lift_vertical (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         group_start,
  input  logic [95:0]  group_beats,
  input  logic         ll_fresh,
  input  logic         ll_half,
  input  logic [2:0]   even_macro,
  input  logic [2:0]   odd_macro,
  input  logic [2:0]   ll_macro,
  input  logic         nine,
  input  logic         first,
  input  logic         flush,
  input  logic         clamp,
  input  logic         emit,
  input  logic [319:0] hist_q,
  output logic [63:0]  even_word,
  output logic [63:0]  odd_word,
  output logic         column_valid,
  output logic [15:0]  column_even,
  output logic [15:0]  column_odd
);

  function automatic logic [63:0] macro_word(input logic [319:0] words, input logic [2:0] macro);
    return words[64*macro +: 64];
  endfunction

  // group timing from its issue
  logic [9:1] go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go <= '0;
    end else if (abort) begin
      go <= '0;
    end else begin
      go <= {go[8:1], group_start};
    end
  end

  // read words as they reach the capture flops
  logic [63:0] even1_held;
  logic [63:0] odd1_held;
  logic [63:0] even2_held;
  logic [63:0] odd2_held;
  logic [63:0] ll_held;
  logic        half_held;
  logic        fresh_held;
  logic [95:0] beats_group;
  logic        half_group;

  always_ff @(posedge clk) begin
    if (group_start) begin
      half_held <= ll_half;
      fresh_held <= ll_fresh;
    end

    // the control holds the group's beats until the next group is issued, at the end of this cycle
    if (go[3]) begin
      beats_group <= group_beats;
      half_group <= half_held;
      even1_held <= macro_word(hist_q, even_macro);
      odd1_held <= macro_word(hist_q, odd_macro);
    end
    if (go[3] && fresh_held) begin
      ll_held <= macro_word(hist_q, ll_macro);
    end
    if (go[4]) begin
      even2_held <= macro_word(hist_q, even_macro);
      odd2_held <= macro_word(hist_q, odd_macro);
    end
  end

  // the group's columns, shifted down one lane a cycle
  logic [63:0] even_in;
  logic [63:0] odd_in;
  logic [63:0] odd1;
  logic [63:0] odd2;
  logic [63:0] even1;
  logic [63:0] even2;
  logic [63:0] even3;
  logic [31:0] ll_pair;

  assign ll_pair = half_group ? ll_held[63:32] : ll_held[31:0];

  always_ff @(posedge clk) begin
    if (go[5]) begin
      even_in <= {beats_group[63:48], ll_pair[31:16], beats_group[15:0], ll_pair[15:0]};
      odd_in <= {beats_group[95:80], beats_group[79:64], beats_group[47:32], beats_group[31:16]};
      odd1 <= odd1_held;
      odd2 <= odd2_held;
      even1 <= even1_held;
      even2 <= even2_held;
      even3 <= macro_word(hist_q, even_macro);
    end else begin
      even_in <= even_in >> 16;
      odd_in <= odd_in >> 16;
      odd1 <= odd1 >> 16;
      odd2 <= odd2 >> 16;
      even1 <= even1 >> 16;
      even2 <= even2 >> 16;
      even3 <= even3 >> 16;
    end
  end

  // the raw odd row goes back as it came, in the cycle before its columns start to shift
  assign odd_word = odd_in;

  logic feed;

  assign feed = go[6] | go[7] | go[8] | go[9];

  logic        new_valid;
  logic [15:0] even_new;
  logic [47:0] even_low;

  lift_step u_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .abort     (abort),
    .valid     (feed),
    .nine      (nine),
    .first     (first),
    .flush     (flush),
    .clamp     (clamp),
    .emit      (emit),
    .even_in   (even_in[15:0]),
    .odd_in    (odd_in[15:0]),
    .odd1      (odd1[15:0]),
    .odd2      (odd2[15:0]),
    .even1     (even1[15:0]),
    .even2     (even2[15:0]),
    .even3     (even3[15:0]),
    .new_valid (new_valid),
    .even_new  (even_new),
    .out_valid (column_valid),
    .even_out  (column_even),
    .odd_out   (column_odd)
  );

  // the fourth lifted value joins the word in the cycle of its write
  always_ff @(posedge clk) begin
    if (new_valid) begin
      even_low <= {even_new, even_low[47:16]};
    end
  end

  assign even_word = {even_new, even_low};

endmodule
