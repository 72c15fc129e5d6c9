module vdec_stripe #(
  parameter int PARSERS = 2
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
  logic [4:0]   coef_enable;
  logic [4:0]   coef_write;
  logic [49:0]  coef_addr;
  logic [319:0] coef_wdata;
  logic [319:0] coef_rdata;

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

  // history memory
  logic        hist_enable;
  logic        hist_write;
  logic [9:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic [63:0] hist_rdata;
  logic [63:0] hist_q;

  sram_sp_1024x64 u_hist (
    .clk    (clk),
    .enable (hist_enable),
    .write  (hist_write),
    .addr   (hist_addr),
    .wdata  (hist_wdata),
    .rdata  (hist_rdata)
  );

  // read data arrives late in the cycle, so it goes straight into a flop
  always_ff @(posedge clk) begin
    hist_q <= hist_rdata;
  end

  // schedule
  logic        vertical_active;
  logic        horizontal_active;
  logic        group_go;
  logic [1:0]  pass_mode;
  logic        dc_half;
  logic        dc_fresh;
  logic [63:0] stream_word;
  logic        frame_reads;
  logic        stream_load_low;
  logic        stream_load_high;
  logic        stream_load_blue;
  logic        stream_load_red;
  logic        beat_load;
  logic        dc_load;
  logic [1:0]  dc_lane;
  logic        dc_top_row;
  logic        dc_first_column;
  logic        dc_picture_edge;
  logic [15:0] dc_edge_left;
  logic [15:0] dc_edge_above_left;
  logic        above_capture;
  logic        above_advance;
  logic        wdata_load;
  logic [1:0]  wdata_sel;
  logic        frame_go;
  logic        frame_first;
  logic        frame_flush;
  logic        picture_start;
  logic        quad_valid;
  logic [15:0] quad_cb;
  logic [15:0] quad_y0;
  logic [15:0] quad_cr;
  logic [15:0] quad_y1;
  logic [4:0]  pack_level;
  logic [4:0]  crop_first;
  logic [7:0]  crop_count;
  logic [8:0]  row_quads;

  synth_ctrl u_synth_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .abort             (abort_q),
    .stripe            (cfg_stripe_q),
    .synth_pic_valid   (synth_pic_valid),
    .synth_width       (synth_width),
    .synth_height      (synth_height),
    .synth_wavelet     (synth_wavelet),
    .synth_depth       (synth_depth),
    .synth_pic_done    (synth_pic_done),
    .band_req_valid    (band_req_valid),
    .band_req_ready    (band_req_ready),
    .band_req_comp     (band_req_comp),
    .band_req_level    (band_req_level),
    .band_req_row      (band_req_row),
    .band_valid        (band_valid),
    .band_ready        (band_ready),
    .band_last         (band_last),
    .hist_enable       (hist_enable),
    .hist_write        (hist_write),
    .hist_addr         (hist_addr),
    .vertical_active   (vertical_active),
    .horizontal_active (horizontal_active),
    .group_go          (group_go),
    .pass_mode         (pass_mode),
    .dc_half           (dc_half),
    .dc_fresh          (dc_fresh),
    .beat_load         (beat_load),
    .dc_load           (dc_load),
    .dc_lane           (dc_lane),
    .dc_top_row        (dc_top_row),
    .dc_first_column   (dc_first_column),
    .dc_picture_edge   (dc_picture_edge),
    .dc_edge_left      (dc_edge_left),
    .dc_edge_above_left (dc_edge_above_left),
    .above_capture     (above_capture),
    .above_advance     (above_advance),
    .dc_in_valid       (dc_in_valid_q),
    .dc_in_data        (dc_in_data_q),
    .dc_in_ready       (edge_ready),
    .dc_out_ready      (dc_out_ready_q),
    .dc_out_send       (edge_send),
    .wdata_load        (wdata_load),
    .wdata_sel         (wdata_sel),
    .frame_go          (frame_go),
    .frame_first       (frame_first),
    .frame_flush       (frame_flush),
    .frame_reads       (frame_reads),
    .stream_load_low   (stream_load_low),
    .stream_load_high  (stream_load_high),
    .stream_load_blue  (stream_load_blue),
    .stream_load_red   (stream_load_red),
    .picture_start     (picture_start),
    .quad_valid        (quad_valid),
    .pack_level        (pack_level),
    .crop_first        (crop_first),
    .crop_count        (crop_count),
    .row_quads         (row_quads)
  );

  // lifting stages, each behind its own clock gate
  logic vertical_clk;
  logic horizontal_clk;

  clock_gate u_gate_v (
    .clk         (clk),
    .enable      (vertical_active),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  clock_gate u_gate_h (
    .clk         (clk),
    .enable      (horizontal_active),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  lift_vertical u_lift_v (
    .clk        (vertical_clk),
    .rst_n      (rst_n),
    .band_data  (band_data),
    .beat_load  (beat_load),
    .group_go   (group_go),
    .pass_mode  (pass_mode),
    .dc_half    (dc_half),
    .dc_fresh   (dc_fresh),
    .dc_load    (dc_load),
    .dc_lane    (dc_lane),
    .dc_top_row (dc_top_row),
    .dc_first_column (dc_first_column),
    .dc_picture_edge (dc_picture_edge),
    .dc_edge_left (dc_edge_left),
    .dc_edge_above_left (dc_edge_above_left),
    .above_capture (above_capture),
    .above_advance (above_advance),
    .hist_q     (hist_q),
    .wdata_load (wdata_load),
    .wdata_sel  (wdata_sel),
    .hist_wdata (hist_wdata),
    .stream_word (stream_word),
    .dc_value   (dc_value)
  );

  lift_horizontal u_lift_h (
    .clk         (horizontal_clk),
    .rst_n       (rst_n),
    .abort       (abort_q),
    .frame_go    (frame_go),
    .frame_first (frame_first),
    .frame_flush (frame_flush),
    .frame_reads (frame_reads),
    .stream_load_low (stream_load_low),
    .stream_load_high (stream_load_high),
    .stream_load_blue (stream_load_blue),
    .stream_load_red (stream_load_red),
    .stream_word (stream_word),
    .hist_q      (hist_q),

    .quad_valid  (quad_valid),
    .quad_cb     (quad_cb),
    .quad_y0     (quad_y0),
    .quad_cr     (quad_cr),
    .quad_y1     (quad_y1)
  );

  pixel_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .abort         (abort_q),
    .picture_start (picture_start),
    .crop_first    (crop_first),
    .crop_count    (crop_count),
    .row_quads     (row_quads),
    .quad_valid    (quad_valid),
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
