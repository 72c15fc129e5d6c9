`timescale 1ns/1ps
module async_fifo_tb;

  parameter int SEED = 1;
  parameter int EVENTS = 60;
  parameter real WR_PERIOD = 16.0;
  parameter real RD_PERIOD = 9.708;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_raw_n = 1'b0;
  logic rd_raw_n = 1'b0;
  logic wr_rst_n;
  logic rd_rst_n;

  logic        wr_valid;
  logic [31:0] wr_data;
  logic        wr_ready;
  logic        wr_open;
  logic        rd_ready;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic [4:0]  rd_count;
  logic        rd_open;

  int write_rate = 100;
  int read_rate = 100;
  int errors = 0;
  int pops = 0;
  int seed;

  // which session each written value belongs to
  int session_of[int];
  int first_of[int];
  int wr_session = 0;
  int last_popped = 0;
  logic wr_open_before = 1'b0;
  logic rd_open_before = 1'b0;
  logic fresh_read_session = 1'b0;
  int covered[2][3];

  initial begin
    seed = SEED;
    void'($urandom(seed));
    #($urandom_range(0, 16000) * 1ps);
    forever #(WR_PERIOD / 2.0) wr_clk = !wr_clk;
  end

  initial begin
    #($urandom_range(0, 10000) * 1ps);
    forever #(RD_PERIOD / 2.0) rd_clk = !rd_clk;
  end

  reset_sync u_wr_reset (.clk(wr_clk), .raw_rst_n(wr_raw_n), .scan_mode(1'b0), .rst_n(wr_rst_n));
  reset_sync u_rd_reset (.clk(rd_clk), .raw_rst_n(rd_raw_n), .scan_mode(1'b0), .rst_n(rd_rst_n));

  async_fifo #(.WIDTH(32), .ADDR_BITS(4), .WRITE_MARGIN(1)) dut (.*);

  // writer offers the next value whenever the rate allows and holds it until taken
  always_ff @(posedge wr_clk) begin
    if (wr_open && !wr_open_before) wr_session = wr_session + 1;
    wr_open_before <= wr_open;
    if (wr_valid && wr_ready) begin
      session_of[wr_data] = wr_session;
      if (!first_of.exists(wr_session)) first_of[wr_session] = wr_data;
      wr_data <= wr_data + 1;
      wr_valid <= ($urandom_range(1, 100) <= write_rate);
    end else if (!wr_valid) begin
      wr_valid <= ($urandom_range(1, 100) <= write_rate);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_ready <= ($urandom_range(1, 100) <= read_rate);
    if (rd_open && !rd_open_before) fresh_read_session = 1'b1;
    rd_open_before <= rd_open;
    if (rd_valid && rd_ready) begin
      pops++;
      if (!session_of.exists(rd_data)) begin
        $error("popped %0d, never written", rd_data);
        errors++;
      end else if (fresh_read_session) begin
        if (first_of[session_of[rd_data]] != rd_data) begin
          $error("first word of a session is %0d, expected %0d", rd_data, first_of[session_of[rd_data]]);
          errors++;
        end
      end else if (rd_data != last_popped + 1 || session_of[rd_data] != session_of[last_popped]) begin
        $error("popped %0d after %0d", rd_data, last_popped);
        errors++;
      end
      fresh_read_session = 1'b0;
      last_popped = rd_data;
    end
  end

  task automatic run_cycles(int n);
    repeat (n) @(posedge rd_clk);
  endtask

  task automatic wait_open(string what);
    int waited = 0;
    while (!(wr_open && rd_open) && waited < 200) begin
      @(posedge rd_clk);
      waited++;
    end
    if (!(wr_open && rd_open)) begin
      $error("fifo did not reopen after %s", what);
      errors++;
    end
  endtask

  initial begin
    int side;
    int fill;
    wr_valid = 1'b0;
    wr_data = 1;
    rd_ready = 1'b0;
    #(($urandom_range(40, 90)) * 1ns);
    if ($urandom_range(0, 1)) begin
      wr_raw_n = 1'b1;
      #($urandom_range(0, 50000) * 1ps);
      rd_raw_n = 1'b1;
    end else begin
      rd_raw_n = 1'b1;
      #($urandom_range(0, 50000) * 1ps);
      wr_raw_n = 1'b1;
    end
    wait_open("start");

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      // fill level for this event: empty, part full or full
      fill = event_index % 3;
      case (fill)
        0: begin write_rate = 10; read_rate = 100; end
        1: begin write_rate = 60; read_rate = 50; end
        default: begin write_rate = 100; read_rate = 0; end
      endcase
      run_cycles($urandom_range(30, 80));
      side = (event_index / 3) % 2;
      covered[side][fill]++;
      #($urandom_range(0, 20000) * 1ps);
      if (side == 0) wr_raw_n = 1'b0;
      else rd_raw_n = 1'b0;
      #($urandom_range(1, 120) * 1ns + $urandom_range(0, 999) * 1ps);
      if (side == 0) wr_raw_n = 1'b1;
      else rd_raw_n = 1'b1;
      // a transfer is offered in the first cycle after release
      write_rate = 100;
      read_rate = 100;
      wait_open(side == 0 ? "write reset" : "read reset");
      run_cycles(40);
    end

    for (int s = 0; s < 2; s++) begin
      for (int f = 0; f < 3; f++) begin
        if (covered[s][f] == 0) begin
          $error("no reset of side %0d at fill %0d", s, f);
          errors++;
        end
      end
    end
    if (pops < EVENTS * 20) begin
      $error("only %0d words read", pops);
      errors++;
    end
    $display("async_fifo_tb: %0d events, %0d words read, %0d errors", EVENTS, pops, errors);
    if (errors == 0) $display("UNIT PASS async_fifo_tb");
    else $display("UNIT FAIL async_fifo_tb");
    $finish;
  end

endmodule
