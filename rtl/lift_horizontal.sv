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

  // two flush pairs finish the row, twelve and fourteen cycles after the flush group
  logic [14:1] flush_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_go <= '0;
    end else if (abort) begin
      flush_go <= '0;
    end else begin
      flush_go <= {flush_go[13:1], flush_start};
    end
  end

  logic flush_pair;

  assign flush_pair = flush_go[12] | flush_go[14];

  lift_lane u_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .pass_start (pass_start),
    .nine       (nine),
    .pairs      (pairs),
    .sample_valid (column_valid),
    .sample     (column_even),
    .flush_pair (flush_pair),
    .word       (even_line_word)
  );

  lift_lane u_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .abort      (abort),
    .pass_start (pass_start),
    .nine       (nine),
    .pairs      (pairs),
    .sample_valid (column_valid),
    .sample     (column_odd),
    .flush_pair (flush_pair),
    .word       (odd_line_word)
  );

endmodule
