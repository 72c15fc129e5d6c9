`timescale 1ns/1ps
// video_out's vid_error at resets: with the error toggle at 1, a vid_clk reset, then
// core_rst_n falling 0.2 to 2 ns before a vid_clk edge while the FIFO's link reaches its
// read side 1 to 3 ns late (bit 1 up to as late as bit 0, so that the change can be
// sampled half way). No pulse may come from a reset, and each error event gives one.
module video_out_tb;

  parameter int SEED = 1;

  logic core_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic core_raw_n = 1'b0;
  logic vid_raw_n = 1'b0;
  logic core_rst_n;
  logic vid_rst_n;
  logic pixel_ready;
  logic pixel_open;
  logic [39:0] vid_data;
  logic vid_valid;
  logic vid_frame;
  logic vid_line;
  logic vid_error;
  logic error_event = 1'b0;

  int seed;
  int errors = 0;
  int pulses = 0;
  int events = 0;
  int spurious = 0;
  bit at_reset = 1'b0;
  realtime link_delay [2] = '{0.0, 0.0};
  logic [1:0] link_late;

  always #4.854 core_clk = !core_clk;
  initial begin
    #($urandom_range(0, 13000) * 1ps);
    forever #6.734 vid_clk = !vid_clk;
  end

  reset_sync u_core_reset (.clk(core_clk), .raw_rst_n(core_raw_n), .scan_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_vid_reset (.clk(vid_clk), .raw_rst_n(vid_raw_n), .scan_mode(1'b0), .rst_n(vid_rst_n));

  video_out u_dut (
    .core_clock (core_clk), .core_reset_n (core_rst_n), .vid_clock (vid_clk), .vid_reset_n (vid_rst_n),
    .pixel_valid (1'b0), .pixel_word (42'd0), .pixel_ready, .pixel_open,
    .error_event, .abort_event (1'b0),
    .vid_data, .vid_valid, .vid_frame, .vid_line, .vid_error
  );

  // the link path from the write side's state to the read side's synchronizer
  for (genvar i = 0; i < 2; i++) begin : g_link
    always @(u_dut.u_fifo.wr_link[i]) link_late[i] <= #(link_delay[i]) u_dut.u_fifo.wr_link[i];
    initial force u_dut.u_fifo.g_link_sync[i].u_wr_link_at_rd.d = link_late[i];
  end

  always @(posedge vid_clk) begin
    if (vid_error) begin
      pulses++;
      if (at_reset) spurious++;
    end
  end

  initial begin
    seed = SEED;
    void'($urandom(seed));
    #50ns;
    vid_raw_n = 1'b1;
    // offsets 0.2 to 2.0 ns before a vid_clk edge, link delays 1 to 3 ns
    for (int trial = 0; trial < 21; trial++) begin
      realtime offset;
      int count;
      offset = 0.2 + 0.3 * (trial % 7);
      link_delay[0] = 1.0 + 0.95 * (trial / 7);
      link_delay[1] = link_delay[0] * $urandom_range(0, 100) / 100.0;
      #($urandom_range(20, 200) * 1ns);
      core_raw_n = 1'b1;
      wait (pixel_open && u_dut.fifo_open);
      repeat (4) @(posedge vid_clk);

      // an odd number of error events, each to give one pulse
      pulses = 0;
      count = 2 * $urandom_range(0, 3) + 1;
      for (int e = 0; e < count; e++) begin
        @(posedge core_clk) error_event <= 1'b1;
        @(posedge core_clk) error_event <= 1'b0;
        repeat ($urandom_range(0, 40)) @(posedge core_clk);
      end
      repeat (8 * count + 20) @(posedge vid_clk);
      if (pulses != count) begin
        $error("trial %0d: %0d error events gave %0d pulses", trial, count, pulses);
        errors++;
      end
      events += count;

      // a vid_clk reset: the toggle still at 1 is taken up again after it
      #($urandom_range(0, 13468) * 1ps);
      vid_raw_n = 1'b0;
      at_reset = 1'b1;
      #($urandom_range(20, 200) * 1ns);
      vid_raw_n = 1'b1;
      wait (u_dut.fifo_open);
      repeat (20) @(posedge vid_clk);
      at_reset = 1'b0;
      if (spurious != 0) begin
        $error("trial %0d: vid_error pulsed after a vid_clk reset", trial);
        errors++;
        spurious = 0;
      end

      // the core reset, offset before a vid_clk edge
      @(posedge vid_clk);
      #(13.468 - offset);
      core_raw_n = 1'b0;
      at_reset = 1'b1;
      repeat (20) @(posedge vid_clk);
      at_reset = 1'b0;
      if (spurious != 0) begin
        $error("trial %0d: vid_error pulsed at a core reset %0.1f ns before a vid_clk edge, link %0.2f/%0.2f ns late",
               trial, offset, link_delay[0], link_delay[1]);
        errors++;
        spurious = 0;
      end
    end

    $display("video_out_tb: 21 resets of each domain, %0d error events, %0d errors", events, errors);
    if (errors == 0) $display("UNIT PASS video_out_tb");
    else $display("UNIT FAIL video_out_tb");
    $finish;
  end

  initial begin
    #1ms;
    $error("time limit");
    $display("UNIT FAIL video_out_tb");
    $finish;
  end

endmodule
