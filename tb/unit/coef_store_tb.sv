`timescale 1ns / 1ps

module coef_store_tb;

  `include "sizes.svh"

  parameter int PARSERS = 3;
  parameter int MACROS = 6;
  parameter int SEED = 1;
  // beat at which the stream is aborted once and then sent again from the start, 0 for none
  parameter int ABORT_BEAT = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.854 clk = !clk;

  logic [95:0]  beat_memory [BEATS];
  logic [11:0]  request_memory [REQUESTS];
  logic [51:0]  expected_memory [EXPECTED];
  logic [135:0] picture_memory [PICTURES];

  initial begin
    $readmemh("beats.hex", beat_memory);
    $readmemh("requests.hex", request_memory);
    $readmemh("expected.hex", expected_memory);
    $readmemh("pictures.hex", picture_memory);
  end

  // dut and its coefficient SRAMs
  logic         abort = 1'b0;
  logic [10:0]  cfg_width;
  logic [10:0]  cfg_height;
  logic         cfg_wavelet;
  logic [1:0]   cfg_depth;
  logic [69:0]  cfg_qmatrix;
  logic         slc_valid;
  logic         slc_ready;
  logic [95:0]  slc_beat;
  logic [MACROS-1:0]    sram_enable;
  logic [MACROS-1:0]    sram_write;
  logic [10*MACROS-1:0] sram_addr;
  logic [64*MACROS-1:0] sram_wdata;
  logic [64*MACROS-1:0] sram_rdata;
  logic         synth_pic_valid;
  logic [10:0]  synth_width;
  logic [10:0]  synth_height;
  logic         synth_wavelet;
  logic [1:0]   synth_depth;
  logic         synth_pic_done;
  logic         band_req_valid;
  logic         band_req_ready;
  logic [11:0]  band_request;
  logic         band_valid;
  logic         band_ready;
  logic [47:0]  band_data;
  logic         band_last;

  // a synthesized netlist has its parser count built in
`ifdef NETLIST
  coef_store dut (
`else
  coef_store #(
    .PARSERS (PARSERS),
    .MACROS  (MACROS)
  ) dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort),
    .test_enable     (1'b0),
    .cfg_stripe      (STRIPE),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_wavelet     (cfg_wavelet),
    .cfg_depth       (cfg_depth),
    .cfg_qmatrix     (cfg_qmatrix),
    .slc_valid       (slc_valid),
    .slc_ready       (slc_ready),
    .slc_data        (slc_beat[31:0]),
    .slc_first       (slc_beat[88]),
    .slc_last        (slc_beat[87]),
    .slc_pic         (slc_beat[86]),
    .slc_x           (slc_beat[85:80]),
    .slc_y           (slc_beat[79:72]),
    .slc_qindex      (slc_beat[71:65]),
    .slc_ylen        (slc_beat[63:48]),
    .slc_len         (slc_beat[47:32]),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata),
    .synth_pic_valid (synth_pic_valid),
    .synth_width     (synth_width),
    .synth_height    (synth_height),
    .synth_wavelet   (synth_wavelet),
    .synth_depth     (synth_depth),
    .synth_pic_done  (synth_pic_done),
    .band_req_valid  (band_req_valid),
    .band_req_ready  (band_req_ready),
    .band_req_comp   (band_request[11:10]),
    .band_req_level  (band_request[9:8]),
    .band_req_row    (band_request[7:0]),
    .band_valid      (band_valid),
    .band_ready      (band_ready),
    .band_data       (band_data),
    .band_last       (band_last)
  );

  for (genvar index = 0; index < MACROS; index++) begin : g_sram
    sram_sp_1024x64 u_sram (
      .clk    (clk),
      .enable (sram_enable[index]),
      .write  (sram_write[index]),
      .addr   (sram_addr[10 * index +: 10]),
      .wdata  (sram_wdata[64 * index +: 64]),
      .rdata  (sram_rdata[64 * index +: 64])
    );
  end

  // Slice feed with random gaps. As at the partition boundary, the feed sees slc_ready two cycles
  // late and its beats reach the store two cycles after they leave, and every beat that arrives counts.
  int beat_index = 0;
  int feed_picture = 0;
  int abort_errors = 0;
  int random_state = SEED;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'hffff;
  endfunction

  logic       feed_gap = 1'b1;
  logic [1:0] ready_delay = '0;
  logic [1:0] stage_valid = '0;
  logic [95:0] stage_beat [2];
  logic       launch;

  assign launch = rst_n && beat_index < BEATS && !feed_gap && ready_delay[1] && !abort;

  logic aborted = 1'b0;
  int   abort_wait = 0;

  always_ff @(posedge clk) begin
    abort <= 1'b0;
    if (rst_n && !aborted && ABORT_BEAT != 0 && beat_index == ABORT_BEAT) begin
      abort <= 1'b1;
      aborted <= 1'b1;
    end

    // the store must take beats again within 16 cycles of the abort
    if (abort || abort_wait != 0) begin
      abort_wait <= slc_ready ? 0 : abort_wait + 1;
      if (abort_wait == 16) begin
        $error("slc_ready still low 16 cycles after the abort");
        abort_errors <= abort_errors + 1;
      end
    end

    ready_delay <= {ready_delay[0], slc_ready};
    if (rst_n) begin
      feed_gap <= (next_random() % 8) == 0;
    end
    stage_valid <= {stage_valid[0], launch};
    stage_beat[0] <= beat_memory[(beat_index < BEATS) ? beat_index : BEATS - 1];
    stage_beat[1] <= stage_beat[0];
    if (launch) begin
      beat_index <= beat_index + 1;
      if (beat_index + 1 < BEATS && beat_memory[beat_index + 1][86] && beat_memory[beat_index + 1][88]) begin
        feed_picture <= feed_picture + 1;
      end
    end
    if (abort) begin
      beat_index <= 0;
      feed_picture <= 0;
      stage_valid <= '0;
    end
  end

  assign slc_valid = stage_valid[1];
  assign slc_beat = stage_beat[1];

  // like the top, which loads the next picture's set once it has parsed that picture's header,
  // cfg_ moves on as soon as the last beat of a picture has left the feed
  always_comb begin
    logic [135:0] entry;
    entry = picture_memory[(feed_picture < PICTURES) ? feed_picture : PICTURES - 1];
    cfg_width = entry[135:124];
    cfg_height = entry[123:112];
    cfg_wavelet = entry[108];
    cfg_depth = entry[105:104];
    cfg_qmatrix = entry[101:32];
  end

`ifndef NETLIST
  // parser load, for the throughput figures
  always @(posedge dut.parser_clk) begin
    for (int index = 0; index < PARSERS; index++) begin
      if (parser_decodes[index]) begin
        code_count = code_count + 1;
      end
    end
  end

  logic parser_decodes [PARSERS];

  for (genvar index = 0; index < PARSERS; index++) begin : g_load
    assign parser_decodes[index] = dut.g_parser[index].u_parser.decode && dut.g_parser[index].u_parser.found;
  end
`endif

  // Back end at one sample a cycle: every beat costs its share of the picture's window samples
  // (entry bits 31:16, in 256ths of a cycle), and a late beat loses the time it waited.
  int credit = 0;
  int beat_cost;
  int picture_start = 0;
  int picture_beats = 0;

  assign beat_cost = int'(picture_memory[(synth_picture < PICTURES) ? synth_picture : 0][31:16]);

  // back end: requests in order, every beat checked
  int request_index = 0;
  int expect_index = 0;
  int picture_requests = 0;
  int synth_picture = 0;
  int errors = 0;
  int words = 0;
  int cycles = 0;
  int busy_cycles = 0;
  int code_count = 0;
  logic request_open = 1'b0;
  logic waiting_picture = 1'b1;

  assign band_request = request_memory[(request_index < REQUESTS) ? request_index : 0];
  assign band_req_valid = rst_n && !waiting_picture && !request_open && request_index < REQUESTS;
  assign band_ready = credit >= beat_cost;

  always_ff @(posedge clk) begin
    synth_pic_done <= 1'b0;
    cycles <= cycles + 1;
    if (band_valid && band_ready) begin
      credit <= credit + 256 - beat_cost;
    end else if (credit < beat_cost) begin
      credit <= credit + 256;
    end
`ifndef NETLIST
    for (int index = 0; index < PARSERS; index++) begin
      busy_cycles += !dut.parser_job_ready[index];
    end
`endif

    if (waiting_picture && synth_pic_valid && !synth_pic_done && synth_picture < PICTURES) begin
      logic [135:0] entry;
      entry = picture_memory[synth_picture];
      waiting_picture <= 1'b0;
      picture_requests <= 0;
      picture_beats <= 0;
      if (synth_width != entry[135:124] || synth_height != entry[123:112] || synth_wavelet != entry[108]
          || synth_depth != entry[105:104]) begin
        $error("picture %0d: synthesis set %0d x %0d wavelet %0d depth %0d", synth_picture,
               synth_width, synth_height, synth_wavelet, synth_depth);
        errors <= errors + 1;
      end
    end

    if (band_req_valid && band_req_ready) begin
      request_open <= 1'b1;
    end

    if (band_valid && band_ready) begin
      words <= words + 1;
      picture_beats <= picture_beats + 1;
      if (picture_beats == 0) begin
        picture_start <= cycles;
      end
      if ({band_last, band_data} !== expected_memory[expect_index][48:0]) begin
        if (errors < 20) begin
          $error("request %0d (comp %0d level %0d row %0d) word %0d: got %0d %012x, expected %013x",
                 request_index, band_request[11:10], band_request[9:8], band_request[7:0], expect_index,
                 band_last, band_data, expected_memory[expect_index]);
        end
        errors <= errors + 1;
      end
      expect_index <= expect_index + 1;
      if (band_last) begin
        request_open <= 1'b0;
        request_index <= request_index + 1;
        picture_requests <= picture_requests + 1;
        if (picture_requests + 1 == int'(picture_memory[synth_picture][15:0])) begin
          $display("picture %0d: wavelet %0d depth %0d, %0d beats in %0d cycles, %0d cycles a line",
                   synth_picture, picture_memory[synth_picture][108], picture_memory[synth_picture][105:104],
                   picture_beats + 1, cycles - picture_start, (cycles - picture_start) / int'(picture_memory[synth_picture][123:112]));
          synth_pic_done <= 1'b1;
          waiting_picture <= 1'b1;
          synth_picture <= synth_picture + 1;
        end
      end
    end

    // the back end drops everything with the abort and starts on the stream sent again
    if (abort) begin
      request_open <= 1'b0;
      request_index <= 0;
      expect_index <= 0;
      picture_requests <= 0;
      synth_picture <= 0;
      waiting_picture <= 1'b1;
      synth_pic_done <= 1'b0;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (request_index == REQUESTS);
      begin
        repeat (100000 + 40 * BEATS) @(posedge clk);
        $error("timed out: %0d of %0d requests, %0d of %0d beats", request_index, REQUESTS, beat_index, BEATS);
        errors = errors + 1;
      end
    join_any
    repeat (4) @(posedge clk);
    if (expect_index != EXPECTED) begin
      $error("%0d band words checked, %0d expected", expect_index, EXPECTED);
      errors = errors + 1;
    end
    $display("band words %0d, requests %0d, cycles %0d, parser busy cycles %0d, codes %0d, aborted %0d",
             words, request_index, cycles, busy_cycles, code_count, aborted);
    errors = errors + abort_errors;
    if (ABORT_BEAT != 0 && !aborted) begin
      $error("the abort was never sent");
      errors = errors + 1;
    end
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors != 0) begin
      $error("coef_store: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
