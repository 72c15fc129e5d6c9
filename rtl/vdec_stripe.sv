module vdec_stripe #(
  parameter int PARSERS = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  cfg_stripe,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        cfg_wavelet,
  input  logic [1:0]  cfg_depth,
  input  logic [69:0] cfg_qmatrix,
  input  logic        slc_valid,
  output logic        slc_ready,
  input  logic [31:0] slc_data,
  input  logic        slc_first,
  input  logic        slc_last,
  input  logic        slc_pic,
  input  logic [5:0]  slc_x,
  input  logic [7:0]  slc_y,
  input  logic [6:0]  slc_qindex,
  input  logic [15:0] slc_ylen,
  input  logic [15:0] slc_len,
  input  logic        slc_abort,
  input  logic        dc_in_valid,
  input  logic [15:0] dc_in_data,
  output logic        dc_in_ready,
  output logic        dc_out_valid,
  output logic [15:0] dc_out_data,
  input  logic        dc_out_ready,
  output logic        pix_valid,
  output logic [31:0] pix_data,
  input  logic        pix_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // boundary inputs
  logic [1:0]  cfg_stripe_q;
  logic [10:0] cfg_width_q;
  logic [10:0] cfg_height_q;
  logic        cfg_wavelet_q;
  logic [1:0]  cfg_depth_q;
  logic [69:0] cfg_qmatrix_q;
  logic        slc_valid_q;
  logic [31:0] slc_data_q;
  logic        slc_first_q;
  logic        slc_last_q;
  logic        slc_pic_q;
  logic [5:0]  slc_x_q;
  logic [7:0]  slc_y_q;
  logic [6:0]  slc_qindex_q;
  logic [15:0] slc_ylen_q;
  logic [15:0] slc_len_q;
  logic        abort_q;
  logic        pix_ready_q;
  logic        dc_in_valid_q;
  logic [15:0] dc_in_data_q;
  logic        dc_out_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slc_valid_q <= 1'b0;
      abort_q <= 1'b0;
      pix_ready_q <= 1'b0;
      dc_in_valid_q <= 1'b0;
      dc_out_ready_q <= 1'b0;
    end else begin
      slc_valid_q <= slc_valid;
      abort_q <= slc_abort;
      pix_ready_q <= pix_ready;
      dc_in_valid_q <= dc_in_valid;
      dc_out_ready_q <= dc_out_ready;
    end
  end

  always_ff @(posedge clk) begin
    cfg_stripe_q <= cfg_stripe;
    cfg_width_q <= cfg_width;
    cfg_height_q <= cfg_height;
    cfg_wavelet_q <= cfg_wavelet;
    cfg_depth_q <= cfg_depth;
    cfg_qmatrix_q <= cfg_qmatrix;
    slc_data_q <= slc_data;
    slc_first_q <= slc_first;
    slc_last_q <= slc_last;
    slc_pic_q <= slc_pic;
    slc_x_q <= slc_x;
    slc_y_q <= slc_y;
    slc_qindex_q <= slc_qindex;
    slc_ylen_q <= slc_ylen;
    slc_len_q <= slc_len;
    dc_in_data_q <= dc_in_data;
  end

  // boundary outputs
  logic        store_slc_ready;
  logic        edge_ready;
  logic        edge_send;
  logic [15:0] dc_value;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_take;

  // nothing of a dropped picture leaves once the abort is registered
  assign word_take = word_valid & pix_ready_q & ~abort_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slc_ready <= 1'b0;
      pix_valid <= 1'b0;
      dc_in_ready <= 1'b0;
      dc_out_valid <= 1'b0;
    end else begin
      slc_ready <= store_slc_ready;
      pix_valid <= word_take;
      dc_in_ready <= edge_ready;
      dc_out_valid <= edge_send & ~abort_q;
    end
  end

  always_ff @(posedge clk) begin
    pix_data <= word_data;
    dc_out_data <= dc_value;
  end

  // front end and coefficient memories
  logic [5:0]   coef_enable;
  logic [5:0]   coef_write;
  logic [59:0]  coef_addr;
  logic [383:0] coef_wdata;
  logic [383:0] coef_rdata;

  logic         synth_pic_valid;
  logic [10:0]  synth_width;
  logic [10:0]  synth_height;
  logic         synth_wavelet;
  logic [1:0]   synth_depth;
  logic         synth_pic_done;

  logic         band_req_valid;
  logic         band_req_ready;
  logic [1:0]   band_req_comp;
  logic [1:0]   band_req_level;
  logic [7:0]   band_req_row;
  logic         band_valid;
  logic         band_ready;
  logic [47:0]  band_data;
  logic         band_last;

  coef_store #(
    .PARSERS (PARSERS)
  ) u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort_q),
    .test_enable     (scan_en),
    .cfg_stripe      (cfg_stripe_q),
    .cfg_width       (cfg_width_q),
    .cfg_height      (cfg_height_q),
    .cfg_wavelet     (cfg_wavelet_q),
    .cfg_depth       (cfg_depth_q),
    .cfg_qmatrix     (cfg_qmatrix_q),
    .slc_valid       (slc_valid_q),
    .slc_ready       (store_slc_ready),
    .slc_data        (slc_data_q),
    .slc_first       (slc_first_q),
    .slc_last        (slc_last_q),
    .slc_pic         (slc_pic_q),
    .slc_x           (slc_x_q),
    .slc_y           (slc_y_q),
    .slc_qindex      (slc_qindex_q),
    .slc_ylen        (slc_ylen_q),
    .slc_len         (slc_len_q),
    .sram_enable     (coef_enable),
    .sram_write      (coef_write),
    .sram_addr       (coef_addr),
    .sram_wdata      (coef_wdata),
    .sram_rdata      (coef_rdata),
    .synth_pic_valid (synth_pic_valid),
    .synth_width     (synth_width),
    .synth_height    (synth_height),
    .synth_wavelet   (synth_wavelet),
    .synth_depth     (synth_depth),
    .synth_pic_done  (synth_pic_done),
    .band_req_valid  (band_req_valid),
    .band_req_ready  (band_req_ready),
    .band_req_comp   (band_req_comp),
    .band_req_level  (band_req_level),
    .band_req_row    (band_req_row),
    .band_valid      (band_valid),
    .band_ready      (band_ready),
    .band_data       (band_data),
    .band_last       (band_last)
  );

  sram_sp_1024x64 u_coef0 (
    .clk    (clk),
    .enable (coef_enable[0]),
    .write  (coef_write[0]),
    .addr   (coef_addr[9:0]),
    .wdata  (coef_wdata[63:0]),
    .rdata  (coef_rdata[63:0])
  );

  sram_sp_1024x64 u_coef1 (
    .clk    (clk),
    .enable (coef_enable[1]),
    .write  (coef_write[1]),
    .addr   (coef_addr[19:10]),
    .wdata  (coef_wdata[127:64]),
    .rdata  (coef_rdata[127:64])
  );

  sram_sp_1024x64 u_coef2 (
    .clk    (clk),
    .enable (coef_enable[2]),
    .write  (coef_write[2]),
    .addr   (coef_addr[29:20]),
    .wdata  (coef_wdata[191:128]),
    .rdata  (coef_rdata[191:128])
  );

  sram_sp_1024x64 u_coef3 (
    .clk    (clk),
    .enable (coef_enable[3]),
    .write  (coef_write[3]),
    .addr   (coef_addr[39:30]),
    .wdata  (coef_wdata[255:192]),
    .rdata  (coef_rdata[255:192])
  );

  sram_sp_1024x64 u_coef4 (
    .clk    (clk),
    .enable (coef_enable[4]),
    .write  (coef_write[4]),
    .addr   (coef_addr[49:40]),
    .wdata  (coef_wdata[319:256]),
    .rdata  (coef_rdata[319:256])
  );

  sram_sp_1024x64 u_coef5 (
    .clk    (clk),
    .enable (coef_enable[5]),
    .write  (coef_write[5]),
    .addr   (coef_addr[59:50]),
    .wdata  (coef_wdata[383:320]),
    .rdata  (coef_rdata[383:320])
  );

  // history memories
  logic [2:0]   phase;
  logic [4:0]   engine_request;
  logic [4:0]   engine_write;
  logic [49:0]  engine_addr;
  logic [14:0]  engine_select;
  logic [63:0]  residual_word;
  logic [63:0]  even_word;
  logic [63:0]  odd_word;
  logic [63:0]  even_line_word;
  logic [63:0]  odd_line_word;
  logic         dc_request;
  logic         dc_write;
  logic [9:0]   dc_addr;
  logic [63:0]  dc_data;
  logic         reader_request;
  logic         reader_macro;
  logic [9:0]   reader_addr;
  logic [4:0]   reader_free;
  logic [4:0]   hist_enable;
  logic [4:0]   hist_write;
  logic [49:0]  hist_addr;
  logic [319:0] hist_wdata;
  logic [319:0] hist_rdata;
  logic [319:0] hist_q;

  hist_port u_port0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_request (engine_request[0]),
    .engine_write   (engine_write[0]),
    .engine_addr    (engine_addr[9:0]),
    .engine_select  (engine_select[2:0]),
    .even_word      (even_word),
    .odd_word       (odd_word),
    .even_line_word (even_word),
    .odd_line_word  (odd_word),
    .residual_word  (even_word),
    .dc_request     (1'b0),
    .dc_write       (1'b0),
    .dc_addr        (10'd0),
    .dc_data        (64'd0),
    .reader_request (1'b0),
    .reader_addr    (engine_addr[9:0]),
    .reader_free    (reader_free[0]),
    .sram_enable    (hist_enable[0]),
    .sram_write     (hist_write[0]),
    .sram_addr      (hist_addr[9:0]),
    .sram_wdata     (hist_wdata[63:0]),
    .sram_rdata     (hist_rdata[63:0]),
    .q              (hist_q[63:0])
  );

  hist_port u_port1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_request (engine_request[1]),
    .engine_write   (engine_write[1]),
    .engine_addr    (engine_addr[19:10]),
    .engine_select  (engine_select[5:3]),
    .even_word      (even_word),
    .odd_word       (odd_word),
    .even_line_word (even_word),
    .odd_line_word  (odd_word),
    .residual_word  (even_word),
    .dc_request     (1'b0),
    .dc_write       (1'b0),
    .dc_addr        (10'd0),
    .dc_data        (64'd0),
    .reader_request (1'b0),
    .reader_addr    (engine_addr[19:10]),
    .reader_free    (reader_free[1]),
    .sram_enable    (hist_enable[1]),
    .sram_write     (hist_write[1]),
    .sram_addr      (hist_addr[19:10]),
    .sram_wdata     (hist_wdata[127:64]),
    .sram_rdata     (hist_rdata[127:64]),
    .q              (hist_q[127:64])
  );

  hist_port u_port2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_request (engine_request[2]),
    .engine_write   (engine_write[2]),
    .engine_addr    (engine_addr[29:20]),
    .engine_select  (engine_select[8:6]),
    .even_word      (residual_word),
    .odd_word       (residual_word),
    .even_line_word (residual_word),
    .odd_line_word  (residual_word),
    .residual_word  (residual_word),
    .dc_request     (dc_request),
    .dc_write       (dc_write),
    .dc_addr        (dc_addr),
    .dc_data        (dc_data),
    .reader_request (1'b0),
    .reader_addr    (engine_addr[29:20]),
    .reader_free    (reader_free[2]),
    .sram_enable    (hist_enable[2]),
    .sram_write     (hist_write[2]),
    .sram_addr      (hist_addr[29:20]),
    .sram_wdata     (hist_wdata[191:128]),
    .sram_rdata     (hist_rdata[191:128]),
    .q              (hist_q[191:128])
  );

  hist_port u_port3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_request (engine_request[3]),
    .engine_write   (engine_write[3]),
    .engine_addr    (engine_addr[39:30]),
    .engine_select  (engine_select[11:9]),
    .even_word      (even_line_word),
    .odd_word       (odd_line_word),
    .even_line_word (even_line_word),
    .odd_line_word  (odd_line_word),
    .residual_word  (even_line_word),
    .dc_request     (1'b0),
    .dc_write       (1'b0),
    .dc_addr        (10'd0),
    .dc_data        (64'd0),
    .reader_request (reader_request && !reader_macro),
    .reader_addr    (reader_addr),
    .reader_free    (reader_free[3]),
    .sram_enable    (hist_enable[3]),
    .sram_write     (hist_write[3]),
    .sram_addr      (hist_addr[39:30]),
    .sram_wdata     (hist_wdata[255:192]),
    .sram_rdata     (hist_rdata[255:192]),
    .q              (hist_q[255:192])
  );

  hist_port u_port4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_request (engine_request[4]),
    .engine_write   (engine_write[4]),
    .engine_addr    (engine_addr[49:40]),
    .engine_select  (engine_select[14:12]),
    .even_word      (even_word),
    .odd_word       (odd_word),
    .even_line_word (even_line_word),
    .odd_line_word  (odd_line_word),
    .residual_word  (even_word),
    .dc_request     (1'b0),
    .dc_write       (1'b0),
    .dc_addr        (10'd0),
    .dc_data        (64'd0),
    .reader_request (reader_request && reader_macro),
    .reader_addr    (reader_addr),
    .reader_free    (reader_free[4]),
    .sram_enable    (hist_enable[4]),
    .sram_write     (hist_write[4]),
    .sram_addr      (hist_addr[49:40]),
    .sram_wdata     (hist_wdata[319:256]),
    .sram_rdata     (hist_rdata[319:256]),
    .q              (hist_q[319:256])
  );

  sram_sp_1024x64 u_hist0 (
    .clk    (clk),
    .enable (hist_enable[0]),
    .write  (hist_write[0]),
    .addr   (hist_addr[9:0]),
    .wdata  (hist_wdata[63:0]),
    .rdata  (hist_rdata[63:0])
  );

  sram_sp_1024x64 u_hist1 (
    .clk    (clk),
    .enable (hist_enable[1]),
    .write  (hist_write[1]),
    .addr   (hist_addr[19:10]),
    .wdata  (hist_wdata[127:64]),
    .rdata  (hist_rdata[127:64])
  );

  sram_sp_1024x64 u_hist2 (
    .clk    (clk),
    .enable (hist_enable[2]),
    .write  (hist_write[2]),
    .addr   (hist_addr[29:20]),
    .wdata  (hist_wdata[191:128]),
    .rdata  (hist_rdata[191:128])
  );

  sram_sp_1024x64 u_hist3 (
    .clk    (clk),
    .enable (hist_enable[3]),
    .write  (hist_write[3]),
    .addr   (hist_addr[39:30]),
    .wdata  (hist_wdata[255:192]),
    .rdata  (hist_rdata[255:192])
  );

  sram_sp_1024x64 u_hist4 (
    .clk    (clk),
    .enable (hist_enable[4]),
    .write  (hist_write[4]),
    .addr   (hist_addr[49:40]),
    .wdata  (hist_wdata[319:256]),
    .rdata  (hist_rdata[319:256])
  );

  // schedule
  logic        back_active;
  logic        group_start;
  logic [95:0] group_beats;
  logic        ll_fresh;
  logic        ll_half;
  logic [2:0]  even_macro;
  logic [2:0]  odd_macro;
  logic [2:0]  ll_macro;
  logic        nine;
  logic        step_first;
  logic        step_flush;
  logic        step_clamp;
  logic        step_emit;
  logic        pass_start;
  logic        flush_start;
  logic [8:0]  pairs;
  logic        dc_row_start;
  logic [9:0]  dc_row;
  logic [6:0]  dc_luma_words;
  logic [6:0]  dc_chroma_words;
  logic        picture_edge;
  logic        east_used;
  logic [8:0]  east_luma;
  logic [8:0]  east_chroma;
  logic        dc_busy;
  logic [1:0]  parked;
  logic [11:0] parked_blocks;
  logic [1:0]  parked_first;
  logic [1:0]  release_buffer;

  synth_ctrl u_synth_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort_q),
    .stripe          (cfg_stripe_q),
    .synth_pic_valid (synth_pic_valid),
    .synth_width     (synth_width),
    .synth_height    (synth_height),
    .synth_wavelet   (synth_wavelet),
    .synth_depth     (synth_depth),
    .synth_pic_done  (synth_pic_done),
    .band_req_valid  (band_req_valid),
    .band_req_ready  (band_req_ready),
    .band_req_comp   (band_req_comp),
    .band_req_level  (band_req_level),
    .band_req_row    (band_req_row),
    .band_valid      (band_valid),
    .band_ready      (band_ready),
    .band_data       (band_data),
    .band_last       (band_last),
    .phase           (phase),
    .engine_request  (engine_request),
    .engine_write    (engine_write),
    .engine_addr     (engine_addr),
    .engine_select   (engine_select),
    .residual_word   (residual_word),
    .group_start     (group_start),
    .group_beats     (group_beats),
    .ll_fresh        (ll_fresh),
    .ll_half         (ll_half),
    .even_macro      (even_macro),
    .odd_macro       (odd_macro),
    .ll_macro        (ll_macro),
    .nine            (nine),
    .step_first      (step_first),
    .step_flush      (step_flush),
    .step_clamp      (step_clamp),
    .step_emit       (step_emit),
    .pass_start      (pass_start),
    .flush_start     (flush_start),
    .pairs           (pairs),
    .dc_row_start    (dc_row_start),
    .dc_row          (dc_row),
    .dc_luma_words   (dc_luma_words),
    .dc_chroma_words (dc_chroma_words),
    .picture_edge    (picture_edge),
    .east_used       (east_used),
    .east_luma       (east_luma),
    .east_chroma     (east_chroma),
    .dc_busy         (dc_busy),
    .parked          (parked),
    .parked_blocks   (parked_blocks),
    .parked_first    (parked_first),
    .release_buffer  (release_buffer),
    .active          (back_active)
  );

  dc_predict u_dc (
    .clk             (clk),
    .rst_n           (rst_n),
    .abort           (abort_q),
    .phase           (phase),
    .row_start       (dc_row_start),
    .row             (dc_row),
    .luma_words      (dc_luma_words),
    .chroma_words    (dc_chroma_words),
    .picture_edge    (picture_edge),
    .east_used       (east_used),
    .east_luma       (east_luma),
    .east_chroma     (east_chroma),
    .dc_in_valid     (dc_in_valid_q),
    .dc_in_data      (dc_in_data_q),
    .dc_in_ready     (edge_ready),
    .dc_out_ready    (dc_out_ready_q),
    .dc_out_send     (edge_send),
    .dc_out_value    (dc_value),
    .hist_q          (hist_q[191:128]),
    .busy            (dc_busy),
    .request         (dc_request),
    .request_write   (dc_write),
    .request_addr    (dc_addr),
    .request_data    (dc_data)
  );

  // lifting stages, each behind its own clock gate
  logic vertical_clk;
  logic horizontal_clk;

  clock_gate u_gate_v (
    .clk         (clk),
    .enable      (back_active),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  clock_gate u_gate_h (
    .clk         (clk),
    .enable      (back_active),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  logic        column_valid;
  logic [15:0] column_even;
  logic [15:0] column_odd;

  lift_vertical u_lift_v (
    .clk          (vertical_clk),
    .rst_n        (rst_n),
    .abort        (abort_q),
    .group_start  (group_start),
    .group_beats  (group_beats),
    .ll_fresh     (ll_fresh),
    .ll_half      (ll_half),
    .even_macro   (even_macro),
    .odd_macro    (odd_macro),
    .ll_macro     (ll_macro),
    .nine         (nine),
    .first        (step_first),
    .flush        (step_flush),
    .clamp        (step_clamp),
    .emit         (step_emit),
    .hist_q       (hist_q),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .column_valid (column_valid),
    .column_even  (column_even),
    .column_odd   (column_odd)
  );

  lift_horizontal u_lift_h (
    .clk            (horizontal_clk),
    .rst_n          (rst_n),
    .abort          (abort_q),
    .pass_start     (pass_start),
    .flush_start    (flush_start),
    .nine           (nine),
    .pairs          (pairs),
    .column_valid   (column_valid),
    .column_even    (column_even),
    .column_odd     (column_odd),
    .even_line_word (even_line_word),
    .odd_line_word  (odd_line_word)
  );

  // finished lines in pixel order
  logic        picture_start;
  logic        quad_valid;
  logic        quad_line;
  logic [3:0]  quad_age;
  logic [15:0] quad_cb;
  logic [15:0] quad_y0;
  logic [15:0] quad_cr;
  logic [15:0] quad_y1;
  logic [4:0]  pack_level;

  line_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (abort_q),
    .parked         (parked),
    .parked_blocks  (parked_blocks),
    .parked_first   (parked_first),
    .release_buffer (release_buffer),
    .slot_free      (reader_free[4:3]),
    .request        (reader_request),
    .request_macro  (reader_macro),
    .request_addr   (reader_addr),
    .hist_q         (hist_q[319:192]),
    .pack_level     (pack_level),
    .picture_start  (picture_start),
    .quad_valid     (quad_valid),
    .quad_line      (quad_line),
    .quad_age       (quad_age),
    .quad_cb        (quad_cb),
    .quad_y0        (quad_y0),
    .quad_cr        (quad_cr),
    .quad_y1        (quad_y1)
  );

  pixel_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort_q),
    .picture_start (picture_start),
    .quad_valid    (quad_valid),
    .quad_line     (quad_line),
    .quad_age      (quad_age),
    .quad_cb       (quad_cb),
    .quad_y0       (quad_y0),
    .quad_cr       (quad_cr),
    .quad_y1       (quad_y1),
    .word_take     (word_take),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .level         (pack_level)
  );

endmodule
