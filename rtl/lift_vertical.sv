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

  // each word loads above the lanes still in flight, so lane 0 of a group comes after go[5]
  // whatever cycle its word came in. The top lane loads in every cycle, because what shifts
  // down from it is replaced before it reaches lane 0.
  logic        half_held;
  logic        fresh_held;
  logic [31:0] ll_upper;
  logic [63:0] even_source;
  logic [63:0] odd_source;
  logic [63:0] ll_source;
  logic [31:0] ll_pair;
  logic [63:0] even_beats;
  logic [63:0] odd_beats;

  assign even_source = macro_word(hist_q, even_macro);
  assign odd_source = macro_word(hist_q, odd_macro);
  assign ll_source = macro_word(hist_q, ll_macro);
  assign ll_pair = half_held ? ll_upper : ll_source[31:0];

  // the control holds the group's beats until the next group is issued, at the end of go[3]
  assign even_beats = {group_beats[63:48], ll_pair[31:16], group_beats[15:0], ll_pair[15:0]};
  assign odd_beats = {group_beats[95:80], group_beats[79:64], group_beats[47:32], group_beats[31:16]};

  always_ff @(posedge clk) begin
    if (group_start) begin
      half_held <= ll_half;
      fresh_held <= ll_fresh;
    end
    if (go[3] && fresh_held) begin
      ll_upper <= ll_source[63:32];
    end
  end

  // E(n-1), O(n-1) and the band row come in go[3], E(n-2) and O(n-2) in go[4], E(n-3) in go[5]
  logic [95:0] even_in;
  logic [95:0] odd_in;
  logic [95:0] even1;
  logic [95:0] odd1;
  logic [79:0] even2;
  logic [79:0] odd2;
  logic [63:0] even3;

  always_ff @(posedge clk) begin
    even_in[31:0] <= even_in[47:16];
    odd_in[31:0] <= odd_in[47:16];
    even1[31:0] <= even1[47:16];
    odd1[31:0] <= odd1[47:16];
    even2[15:0] <= even2[31:16];
    odd2[15:0] <= odd2[31:16];

    even_in[95:80] <= even_beats[63:48];
    odd_in[95:80] <= odd_beats[63:48];
    even1[95:80] <= even_source[63:48];
    odd1[95:80] <= odd_source[63:48];
    even2[79:64] <= even_source[63:48];
    odd2[79:64] <= odd_source[63:48];
    even3[63:48] <= even_source[63:48];

    if (go[3]) begin
      even_in[79:32] <= even_beats[47:0];
      odd_in[79:32] <= odd_beats[47:0];
      even1[79:32] <= even_source[47:0];
      odd1[79:32] <= odd_source[47:0];
    end else begin
      even_in[79:32] <= even_in[95:48];
      odd_in[79:32] <= odd_in[95:48];
      even1[79:32] <= even1[95:48];
      odd1[79:32] <= odd1[95:48];
    end

    if (go[4]) begin
      even2[63:16] <= even_source[47:0];
      odd2[63:16] <= odd_source[47:0];
    end else begin
      even2[63:16] <= even2[79:32];
      odd2[63:16] <= odd2[79:32];
    end

    if (go[5]) begin
      even3[47:0] <= even_source[47:0];
    end else begin
      even3[47:0] <= even3[63:16];
    end
  end

  // the raw odd row goes back whole in go[6], before its first column leaves lane 0
  assign odd_word = odd_in[63:0];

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
