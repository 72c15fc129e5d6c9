`timescale 1ns/1ps
module ingress_tb;

  parameter int SEED = 1;
  parameter int EVENTS = 48;

  logic rx_clk = 1'b0;
  bit   rx_running = 1'b1;
  logic core_clk = 1'b0;
  logic rx_raw_n = 1'b0;
  logic core_raw_n = 1'b0;
  logic rx_rst_n;
  logic core_rst_n;
  logic core_rx_n;

  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic        stream_open;

  int errors = 0;
  int offer_rate = 100;
  int take_rate = 100;
  int accepted = 0;
  int delivered = 0;
  int last_delivered = 0;
  int seed;
  realtime last_release = 0;
  realtime accepted_at[int];
  int covered[4][3];

  initial begin
    #($urandom_range(0, 16000) * 1ps);
    forever begin
      #8.0;
      if (rx_running || rx_clk) rx_clk = !rx_clk;
    end
  end
  always #4.854 core_clk = !core_clk;

  reset_sync u_rx_reset (.clk(rx_clk), .raw_rst_n(rx_raw_n), .scan_mode(1'b0), .rst_n(rx_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .raw_rst_n(core_raw_n), .scan_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_core_rx_reset (.clk(rx_clk), .raw_rst_n(core_raw_n), .scan_mode(1'b0), .rst_n(core_rx_n));

  ingress dut (
    .rx_clock (rx_clk), .rx_reset_n (rx_rst_n), .core_clock (core_clk), .core_reset_n (core_rst_n),
    .core_rx_reset_n (core_rx_n), .*
  );

  // sender: counts words, holds each until the handshake, offers in the first cycle after a release
  always_ff @(posedge rx_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rx_raw_n || !core_raw_n) begin
        $error("word %0d taken while a reset is asserted", s_axis_tdata);
        errors++;
      end
      accepted_at[s_axis_tdata] = $realtime;
      accepted++;
      s_axis_tdata <= s_axis_tdata + 1;
      s_axis_tvalid <= ($urandom_range(1, 100) <= offer_rate);
    end else if (!s_axis_tvalid) begin
      s_axis_tvalid <= ($urandom_range(1, 100) <= offer_rate);
    end
  end
  assign s_axis_tlast = (s_axis_tdata[2:0] == 3'd7);

  // core side: words arrive once and in order; a gap holds only words taken before the last release
  always_ff @(posedge core_clk) begin
    word_ready <= ($urandom_range(1, 100) <= take_rate);
    if (word_valid && word_ready) begin
      delivered++;
      if (!accepted_at.exists(word_data)) begin
        $error("word %0d delivered but never taken", word_data);
        errors++;
      end else if (word_data <= last_delivered && delivered > 1) begin
        $error("word %0d delivered after %0d", word_data, last_delivered);
        errors++;
      end else begin
        for (int missing = last_delivered + 1; missing < word_data; missing++) begin
          if (accepted_at[missing] > last_release) begin
            $error("word %0d lost without a reset", missing);
            errors++;
          end
        end
      end
      if (word_last !== (word_data[2:0] == 3'd7)) begin
        $error("word %0d has the wrong last flag", word_data);
        errors++;
      end
      last_delivered = word_data;
    end
  end

  // sides: 0 rx reset, 1 core reset, 2 core pulse between two rx_clk edges, 3 core reset with rx_clk stopped
  initial begin
    int side;
    int fill;
    int width;
    seed = SEED;
    void'($urandom(seed));
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 1;
    word_ready = 1'b0;
    #($urandom_range(30, 60) * 1ns);
    rx_raw_n = 1'b1;
    #($urandom_range(0, 40000) * 1ps);
    core_raw_n = 1'b1;
    repeat (100) @(posedge rx_clk);

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      fill = event_index % 3;
      case (fill)
        0: begin offer_rate = 8; take_rate = 100; end
        1: begin offer_rate = 90; take_rate = 60; end
        default: begin offer_rate = 100; take_rate = 0; end
      endcase
      repeat ($urandom_range(40, 90)) @(posedge rx_clk);
      side = (event_index / 3) % 4;
      covered[side][fill]++;
      case (side)
        0, 1: begin
          #($urandom_range(0, 16000) * 1ps);
          if (side == 0) rx_raw_n = 1'b0;
          else core_raw_n = 1'b0;
          #($urandom_range(150, 600) * 1ns + $urandom_range(0, 999) * 1ps);
        end
        2: begin
          @(posedge rx_clk);
          width = $urandom_range(1000, 12000);
          #($urandom_range(200, 15800 - width) * 1ps);
          core_raw_n = 1'b0;
          #(width * 1ps);
        end
        default: begin
          rx_running = 1'b0;
          #($urandom_range(20, 100) * 1ns);
          core_raw_n = 1'b0;
          #($urandom_range(20, 620) * 1ns + $urandom_range(0, 999) * 1ps);
        end
      endcase
      offer_rate = 100;
      take_rate = 100;
      last_release = $realtime;
      if (side == 0) rx_raw_n = 1'b1;
      else core_raw_n = 1'b1;
      if (side == 3) begin
        #($urandom_range(0, 300) * 1ns + $urandom_range(0, 999) * 1ps);
        rx_running = 1'b1;
      end
      // the sender keeps its word offered across the release
      repeat (256) @(posedge core_clk);
      if (accepted_at.exists(s_axis_tdata - 1) && accepted_at[s_axis_tdata - 1] <= last_release) begin
        $error("no word taken within 256 cycles of a release");
        errors++;
      end
    end
    offer_rate = 0;
    repeat (200) @(posedge core_clk);
    if (last_delivered != s_axis_tdata - 1) begin
      $error("last word %0d not delivered, last seen %0d", s_axis_tdata - 1, last_delivered);
      errors++;
    end
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 3; f++) begin
        if (covered[s][f] == 0) begin
          $error("no reset of side %0d at fill %0d", s, f);
          errors++;
        end
      end
    end
    $display("ingress_tb: %0d events, %0d words taken, %0d delivered, %0d errors", EVENTS, accepted, delivered, errors);
    if (errors == 0) $display("UNIT PASS ingress_tb");
    else $display("UNIT FAIL ingress_tb");
    $finish;
  end

endmodule
