module clock_reset (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic vid_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic vid_rst_n,
  output logic core_clock,
  output logic rx_clock,
  output logic vid_clock,
  output logic core_reset_n,
  output logic rx_reset_n,
  output logic vid_reset_n,
  output logic core_rx_reset_n
);

  // clock roots
  clock_mux u_core_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (core_clock)
  );

  clock_mux u_rx_mux (
    .functional_clk (rx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (rx_clock)
  );

  clock_mux u_vid_mux (
    .functional_clk (vid_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (vid_clock)
  );

  // reset release, one per domain
  reset_sync u_core_reset (
    .clk       (core_clock),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clock),
    .raw_rst_n (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_reset_n)
  );

  reset_sync u_vid_reset (
    .clk       (vid_clock),
    .raw_rst_n (vid_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (vid_reset_n)
  );

  // the core reset as the ingress port sees it: asserted at once, released on rx_clk
  reset_sync u_core_rx_reset (
    .clk       (rx_clock),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rx_reset_n)
  );

endmodule
