module ingress (
  input  logic        rx_clock,
  input  logic        rx_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_rx_reset_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_ready,
  output logic        stream_open
);

  logic [31:0] in_data;
  logic        in_last;
  logic        in_accept;
  logic        ready;
  logic        fifo_ready;
  logic        write_open;
  logic        core_pending;
  logic        port_clear_n;

  // input registers
  always_ff @(posedge rx_clock) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      in_accept <= 1'b0;
      ready <= 1'b0;
    end else begin
      in_accept <= s_axis_tvalid && ready;
      ready <= fifo_ready && !core_pending;
    end
  end

  // the write side learns of a core reset only through the fifo's link synchronizer, so
  // after a short pulse, or with rx_clk stopped, it can still be open when u_core_rx_reset
  // releases: ready stays low until the write side has closed
  always_ff @(posedge rx_clock or negedge core_rx_reset_n) begin
    if (!core_rx_reset_n) begin
      core_pending <= 1'b1;
    end else if (!write_open) begin
      core_pending <= 1'b0;
    end
  end

  // the port copy of ready is also cleared by the core reset at once and drives the port
  // alone; a word that the internal ready takes at the first rx_clk edge of the reset is
  // flushed with the fifo, and the sender keeps it, since it saw no ready
  assign port_clear_n = rx_reset_n && core_rx_reset_n;

  always_ff @(posedge rx_clock or negedge port_clear_n) begin
    if (!port_clear_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= fifo_ready && !core_pending;
    end
  end

  // three words can be on their way when ready falls
  async_fifo #(
    .WIDTH        (33),
    .ADDR_BITS    (4),
    .WRITE_MARGIN (3)
  ) u_fifo (
    .wr_clk   (rx_clock),
    .wr_rst_n (rx_reset_n),
    .wr_valid (in_accept),
    .wr_data  ({in_last, in_data}),
    .wr_ready (fifo_ready),
    .wr_open  (write_open),
    .rd_clk   (core_clock),
    .rd_rst_n (core_reset_n),
    .rd_ready (word_ready),
    .rd_valid (word_valid),
    .rd_data  ({word_last, word_data}),
    .rd_count (),
    .rd_open  (stream_open)
  );

endmodule
