module video_out (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        vid_clock,
  input  logic        vid_reset_n,

  input  logic        pixel_valid,
  input  logic [41:0] pixel_word,
  output logic        pixel_ready,
  output logic        pixel_open,

  input  logic        error_event,
  input  logic        abort_event,

  output logic [39:0] vid_data,
  output logic        vid_valid,
  output logic        vid_frame,
  output logic        vid_line,
  output logic        vid_error
);

  // a line starts only with this many words queued, to ride out the gearbox pattern
  localparam int START_WORDS = 8;

  logic        fifo_valid;
  logic [41:0] fifo_word;
  logic [4:0]  fifo_count;
  logic        fifo_open;
  logic        pop;
  logic        send;
  logic        in_line;
  logic        head_line;

  logic [2:0]  error_pending;
  logic [2:0]  error_spacing;
  logic        error_toggle;
  logic        error_flip;
  logic        error_seen;
  logic        error_seen_delayed;
  logic        error_seen_previous;
  logic        error_seen_last;
  logic        fifo_open_before;

  // six words can be on their way from the composer when ready falls
  async_fifo #(
    .WIDTH        (42),
    .ADDR_BITS    (4),
    .WRITE_MARGIN (6)
  ) u_fifo (
    .wr_clk   (core_clock),
    .wr_rst_n (core_reset_n),
    .wr_valid (pixel_valid),
    .wr_data  (pixel_word),
    .wr_ready (pixel_ready),
    .wr_open  (pixel_open),
    .rd_clk   (vid_clock),
    .rd_rst_n (vid_reset_n),
    .rd_ready (pop),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_word),
    .rd_count (fifo_count),
    .rd_open  (fifo_open)
  );

  // line bursts
  assign head_line = fifo_word[40];

  always_comb begin
    pop = 1'b0;
    send = 1'b0;
    if (fifo_valid) begin
      if (in_line) begin
        pop = !head_line;
        send = !head_line;
      end else if (!head_line) begin
        pop = 1'b1;
      end else if (fifo_count >= 5'(START_WORDS)) begin
        pop = 1'b1;
        send = 1'b1;
      end
    end
  end

  always_ff @(posedge vid_clock or negedge vid_reset_n) begin
    if (!vid_reset_n) begin
      in_line <= 1'b0;
      vid_valid <= 1'b0;
      vid_frame <= 1'b0;
      vid_line <= 1'b0;
    end else begin
      if (!fifo_open) begin
        in_line <= 1'b0;
      end else if (in_line && fifo_valid && head_line) begin
        in_line <= 1'b0;
      end else if (send) begin
        in_line <= 1'b1;
      end
      vid_valid <= send;
      vid_frame <= send && fifo_word[41];
      vid_line <= send && head_line;
    end
  end

  always_ff @(posedge vid_clock) begin
    if (send) begin
      vid_data <= fifo_word[39:0];
    end
  end

  // error events cross as a toggle, spaced so that every flip is seen
  assign error_flip = pixel_open && (error_pending != 3'd0) && (error_spacing == 3'd0);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      error_pending <= 3'd0;
      error_spacing <= 3'd0;
      error_toggle <= 1'b0;
    end else begin
      if (!pixel_open) begin
        error_pending <= 3'd0;
      end else if (error_pending < 3'd6) begin
        error_pending <= error_pending + 3'(error_event) + 3'(abort_event) - 3'(error_flip);
      end else begin
        error_pending <= error_pending - 3'(error_flip);
      end
      if (error_flip) begin
        error_spacing <= 3'd7;
        error_toggle <= !error_toggle;
      end else if (error_spacing != 3'd0) begin
        error_spacing <= error_spacing - 3'd1;
      end
    end
  end

  sync_bit u_error_sync (
    .clk   (vid_clock),
    .rst_n (vid_reset_n),
    .d     (error_toggle),
    .q     (error_seen)
  );

  // compared three cycles after the synchronizer and only with the fifo open for two: a
  // toggle cleared by a core reset then arrives after the read side has closed, with an
  // edge to spare for a late link, and one taken up after a vid_clk reset before it opens
  always_ff @(posedge vid_clock or negedge vid_reset_n) begin
    if (!vid_reset_n) begin
      error_seen_delayed <= 1'b0;
      error_seen_previous <= 1'b0;
      error_seen_last <= 1'b0;
      fifo_open_before <= 1'b0;
      vid_error <= 1'b0;
    end else begin
      error_seen_delayed <= error_seen;
      error_seen_previous <= error_seen_delayed;
      error_seen_last <= error_seen_previous;
      fifo_open_before <= fifo_open;
      vid_error <= fifo_open && fifo_open_before && (error_seen_previous != error_seen_last);
    end
  end

endmodule
