module lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // open while the clock is low, so the next segment samples the old bit
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
