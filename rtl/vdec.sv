module vdec (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        vid_clk,
  input  logic        vid_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [39:0] vid_data,
  output logic        vid_valid,
  output logic        vid_frame,
  output logic        vid_line,
  output logic        vid_error,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_clock;
  logic rx_clock;
  logic vid_clock;
  logic core_reset_n;
  logic rx_reset_n;
  logic core_rx_reset_n;
  logic vid_reset_n;

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_ready;
  logic        stream_open;

  logic        field_write;
  logic [4:0]  field_id;
  logic [23:0] field_value;
  logic        decision_valid;
  logic        decision_supported;
  logic        picture_start;
  logic        start_ready;
  logic        dealer_empty;

  logic        beat_valid;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_picture;
  logic [5:0]  beat_x;
  logic [7:0]  beat_y;
  logic [6:0]  beat_qindex;
  logic [15:0] beat_ylen;
  logic [15:0] beat_len;
  logic        abort_request;
  logic        discard;
  logic        error_event;

  logic [3:0][10:0] cfg_width;
  logic [3:0][10:0] cfg_height;
  logic [3:0]       cfg_wavelet;
  logic [3:0][1:0]  cfg_depth;
  logic [3:0][69:0] cfg_qmatrix;

  logic [3:0]       slc_valid;
  logic [3:0]       slc_ready;
  logic [3:0][31:0] slc_data;
  logic [3:0]       slc_first;
  logic [3:0]       slc_last;
  logic [3:0]       slc_pic;
  logic [3:0][5:0]  slc_x;
  logic [3:0][7:0]  slc_y;
  logic [3:0][6:0]  slc_qindex;
  logic [3:0][15:0] slc_ylen;
  logic [3:0][15:0] slc_len;
  logic [3:0]       slc_abort;

  logic [3:0]       pix_valid;
  logic [3:0][31:0] pix_data;
  logic [3:0]       pix_ready;

  logic [3:0]       sram_write;
  logic [3:0][9:0]  sram_write_addr;
  logic [3:0][31:0] sram_wdata;
  logic [3:0]       sram_read;
  logic [3:0][9:0]  sram_read_addr;
  logic [3:0][31:0] sram_rdata;

  logic [3:0]       stripe_read;
  logic [3:0][31:0] stripe_word;
  logic [3:0][8:0]  stripe_line_words;
  logic [3:0]       stripe_line_present;

  logic        size_valid;
  logic [4:0]  size_width;
  logic [10:0] size_height;
  logic        size_aborted;
  logic        abort_current;
  logic        size_pop;

  logic        pixel_valid;
  logic [41:0] pixel_word;
  logic        pixel_ready;
  logic        pixel_open;

  logic [2:0][7:0] stripe_scan;

  logic [3:0]       dc_valid;
  logic [3:0][15:0] dc_data;
  logic [3:0]       dc_ready;

  // clocks and resets
  clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .rx_clk       (rx_clk),
    .vid_clk      (vid_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .core_rst_n   (core_rst_n),
    .rx_rst_n     (rx_rst_n),
    .vid_rst_n    (vid_rst_n),
    .core_clock   (core_clock),
    .rx_clock     (rx_clock),
    .vid_clock    (vid_clock),
    .core_reset_n (core_reset_n),
    .rx_reset_n   (rx_reset_n),
    .vid_reset_n  (vid_reset_n),
    .core_rx_reset_n (core_rx_reset_n)
  );

  // stream input
  ingress u_ingress (
    .rx_clock      (rx_clock),
    .rx_reset_n    (rx_reset_n),
    .core_clock    (core_clock),
    .core_reset_n  (core_reset_n),
    .core_rx_reset_n (core_rx_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .stream_open   (stream_open)
  );

  header_parser u_header_parser (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .word_ready         (word_ready),
    .stream_open        (stream_open),
    .field_write        (field_write),
    .field_id           (field_id),
    .field_value        (field_value),
    .decision_valid     (decision_valid),
    .decision_supported (decision_supported),
    .picture_start      (picture_start),
    .start_ready        (start_ready),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_picture       (beat_picture),
    .beat_x             (beat_x),
    .beat_y             (beat_y),
    .beat_qindex        (beat_qindex),
    .beat_ylen          (beat_ylen),
    .beat_len           (beat_len),
    .abort_request      (abort_request),
    .error_event        (error_event)
  );

  config_regs u_config_regs (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .field_write        (field_write),
    .field_id           (field_id),
    .field_value        (field_value),
    .decision_valid     (decision_valid),
    .decision_supported (decision_supported),
    .picture_start      (picture_start),
    .dealer_empty       (dealer_empty),
    .start_ready        (start_ready),
    .abort_request      (abort_request),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_wavelet        (cfg_wavelet),
    .cfg_depth          (cfg_depth),
    .cfg_qmatrix        (cfg_qmatrix),
    .size_valid         (size_valid),
    .size_width         (size_width),
    .size_height        (size_height),
    .size_aborted       (size_aborted),
    .abort_current      (abort_current),
    .size_pop           (size_pop)
  );

  slice_dealer u_slice_dealer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_picture  (beat_picture),
    .beat_x        (beat_x),
    .beat_y        (beat_y),
    .beat_qindex   (beat_qindex),
    .beat_ylen     (beat_ylen),
    .beat_len      (beat_len),
    .abort_request (abort_request),
    .discard       (discard),
    .picture_width (cfg_width[0]),
    .dealer_empty  (dealer_empty),
    .slc_valid     (slc_valid),
    .slc_ready     (slc_ready),
    .slc_data      (slc_data),
    .slc_first     (slc_first),
    .slc_last      (slc_last),
    .slc_pic       (slc_pic),
    .slc_x         (slc_x),
    .slc_y         (slc_y),
    .slc_qindex    (slc_qindex),
    .slc_ylen      (slc_ylen),
    .slc_len       (slc_len),
    .slc_abort     (slc_abort)
  );

  // partitions, chained west to east for scan and the LL prediction edge

  vdec_stripe u_stripe0 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .cfg_stripe   (2'd0),
    .cfg_width    (cfg_width[0]),
    .cfg_height   (cfg_height[0]),
    .cfg_wavelet  (cfg_wavelet[0]),
    .cfg_depth    (cfg_depth[0]),
    .cfg_qmatrix  (cfg_qmatrix[0]),
    .slc_valid    (slc_valid[0]),
    .slc_ready    (slc_ready[0]),
    .slc_data     (slc_data[0]),
    .slc_first    (slc_first[0]),
    .slc_last     (slc_last[0]),
    .slc_pic      (slc_pic[0]),
    .slc_x        (slc_x[0]),
    .slc_y        (slc_y[0]),
    .slc_qindex   (slc_qindex[0]),
    .slc_ylen     (slc_ylen[0]),
    .slc_len      (slc_len[0]),
    .slc_abort    (slc_abort[0]),
    .dc_in_valid  (1'b0),
    .dc_in_data   (16'd0),
    .dc_in_ready  (),
    .dc_out_valid (dc_valid[0]),
    .dc_out_data  (dc_data[0]),
    .dc_out_ready (dc_ready[0]),
    .pix_valid    (pix_valid[0]),
    .pix_data     (pix_data[0]),
    .pix_ready    (pix_ready[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (stripe_scan[0])
  );

  vdec_stripe u_stripe1 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .cfg_stripe   (2'd1),
    .cfg_width    (cfg_width[1]),
    .cfg_height   (cfg_height[1]),
    .cfg_wavelet  (cfg_wavelet[1]),
    .cfg_depth    (cfg_depth[1]),
    .cfg_qmatrix  (cfg_qmatrix[1]),
    .slc_valid    (slc_valid[1]),
    .slc_ready    (slc_ready[1]),
    .slc_data     (slc_data[1]),
    .slc_first    (slc_first[1]),
    .slc_last     (slc_last[1]),
    .slc_pic      (slc_pic[1]),
    .slc_x        (slc_x[1]),
    .slc_y        (slc_y[1]),
    .slc_qindex   (slc_qindex[1]),
    .slc_ylen     (slc_ylen[1]),
    .slc_len      (slc_len[1]),
    .slc_abort    (slc_abort[1]),
    .dc_in_valid  (dc_valid[0]),
    .dc_in_data   (dc_data[0]),
    .dc_in_ready  (dc_ready[0]),
    .dc_out_valid (dc_valid[1]),
    .dc_out_data  (dc_data[1]),
    .dc_out_ready (dc_ready[1]),
    .pix_valid    (pix_valid[1]),
    .pix_data     (pix_data[1]),
    .pix_ready    (pix_ready[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (stripe_scan[0]),
    .scan_out     (stripe_scan[1])
  );

  vdec_stripe u_stripe2 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .cfg_stripe   (2'd2),
    .cfg_width    (cfg_width[2]),
    .cfg_height   (cfg_height[2]),
    .cfg_wavelet  (cfg_wavelet[2]),
    .cfg_depth    (cfg_depth[2]),
    .cfg_qmatrix  (cfg_qmatrix[2]),
    .slc_valid    (slc_valid[2]),
    .slc_ready    (slc_ready[2]),
    .slc_data     (slc_data[2]),
    .slc_first    (slc_first[2]),
    .slc_last     (slc_last[2]),
    .slc_pic      (slc_pic[2]),
    .slc_x        (slc_x[2]),
    .slc_y        (slc_y[2]),
    .slc_qindex   (slc_qindex[2]),
    .slc_ylen     (slc_ylen[2]),
    .slc_len      (slc_len[2]),
    .slc_abort    (slc_abort[2]),
    .dc_in_valid  (dc_valid[1]),
    .dc_in_data   (dc_data[1]),
    .dc_in_ready  (dc_ready[1]),
    .dc_out_valid (dc_valid[2]),
    .dc_out_data  (dc_data[2]),
    .dc_out_ready (dc_ready[2]),
    .pix_valid    (pix_valid[2]),
    .pix_data     (pix_data[2]),
    .pix_ready    (pix_ready[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (stripe_scan[1]),
    .scan_out     (stripe_scan[2])
  );

  vdec_stripe u_stripe3 (
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .cfg_stripe   (2'd3),
    .cfg_width    (cfg_width[3]),
    .cfg_height   (cfg_height[3]),
    .cfg_wavelet  (cfg_wavelet[3]),
    .cfg_depth    (cfg_depth[3]),
    .cfg_qmatrix  (cfg_qmatrix[3]),
    .slc_valid    (slc_valid[3]),
    .slc_ready    (slc_ready[3]),
    .slc_data     (slc_data[3]),
    .slc_first    (slc_first[3]),
    .slc_last     (slc_last[3]),
    .slc_pic      (slc_pic[3]),
    .slc_x        (slc_x[3]),
    .slc_y        (slc_y[3]),
    .slc_qindex   (slc_qindex[3]),
    .slc_ylen     (slc_ylen[3]),
    .slc_len      (slc_len[3]),
    .slc_abort    (slc_abort[3]),
    .dc_in_valid  (dc_valid[2]),
    .dc_in_data   (dc_data[2]),
    .dc_in_ready  (dc_ready[2]),
    .dc_out_valid (),
    .dc_out_data  (),
    .dc_out_ready (1'b1),
    .pix_valid    (pix_valid[3]),
    .pix_data     (pix_data[3]),
    .pix_ready    (pix_ready[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (stripe_scan[2]),
    .scan_out     ()
  );

  // output FIFOs

  ofifo_ctrl u_ofifo_ctrl0 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .pix_valid       (pix_valid[0]),
    .pix_data        (pix_data[0]),
    .pix_ready       (pix_ready[0]),
    .sram_write      (sram_write[0]),
    .sram_write_addr (sram_write_addr[0]),
    .sram_wdata      (sram_wdata[0]),
    .sram_read       (sram_read[0]),
    .sram_read_addr  (sram_read_addr[0]),
    .sram_rdata      (sram_rdata[0]),
    .read_request    (stripe_read[0]),
    .read_word       (stripe_word[0]),
    .line_words      (stripe_line_words[0]),
    .line_present    (stripe_line_present[0]),
    .discard         (discard)
  );

  sram_dp_1024x32 u_ofifo0 (
    .clk        (core_clock),
    .write      (sram_write[0]),
    .write_addr (sram_write_addr[0]),
    .wdata      (sram_wdata[0]),
    .read       (sram_read[0]),
    .read_addr  (sram_read_addr[0]),
    .rdata      (sram_rdata[0])
  );

  ofifo_ctrl u_ofifo_ctrl1 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .pix_valid       (pix_valid[1]),
    .pix_data        (pix_data[1]),
    .pix_ready       (pix_ready[1]),
    .sram_write      (sram_write[1]),
    .sram_write_addr (sram_write_addr[1]),
    .sram_wdata      (sram_wdata[1]),
    .sram_read       (sram_read[1]),
    .sram_read_addr  (sram_read_addr[1]),
    .sram_rdata      (sram_rdata[1]),
    .read_request    (stripe_read[1]),
    .read_word       (stripe_word[1]),
    .line_words      (stripe_line_words[1]),
    .line_present    (stripe_line_present[1]),
    .discard         (discard)
  );

  sram_dp_1024x32 u_ofifo1 (
    .clk        (core_clock),
    .write      (sram_write[1]),
    .write_addr (sram_write_addr[1]),
    .wdata      (sram_wdata[1]),
    .read       (sram_read[1]),
    .read_addr  (sram_read_addr[1]),
    .rdata      (sram_rdata[1])
  );

  ofifo_ctrl u_ofifo_ctrl2 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .pix_valid       (pix_valid[2]),
    .pix_data        (pix_data[2]),
    .pix_ready       (pix_ready[2]),
    .sram_write      (sram_write[2]),
    .sram_write_addr (sram_write_addr[2]),
    .sram_wdata      (sram_wdata[2]),
    .sram_read       (sram_read[2]),
    .sram_read_addr  (sram_read_addr[2]),
    .sram_rdata      (sram_rdata[2]),
    .read_request    (stripe_read[2]),
    .read_word       (stripe_word[2]),
    .line_words      (stripe_line_words[2]),
    .line_present    (stripe_line_present[2]),
    .discard         (discard)
  );

  sram_dp_1024x32 u_ofifo2 (
    .clk        (core_clock),
    .write      (sram_write[2]),
    .write_addr (sram_write_addr[2]),
    .wdata      (sram_wdata[2]),
    .read       (sram_read[2]),
    .read_addr  (sram_read_addr[2]),
    .rdata      (sram_rdata[2])
  );

  ofifo_ctrl u_ofifo_ctrl3 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .pix_valid       (pix_valid[3]),
    .pix_data        (pix_data[3]),
    .pix_ready       (pix_ready[3]),
    .sram_write      (sram_write[3]),
    .sram_write_addr (sram_write_addr[3]),
    .sram_wdata      (sram_wdata[3]),
    .sram_read       (sram_read[3]),
    .sram_read_addr  (sram_read_addr[3]),
    .sram_rdata      (sram_rdata[3]),
    .read_request    (stripe_read[3]),
    .read_word       (stripe_word[3]),
    .line_words      (stripe_line_words[3]),
    .line_present    (stripe_line_present[3]),
    .discard         (discard)
  );

  sram_dp_1024x32 u_ofifo3 (
    .clk        (core_clock),
    .write      (sram_write[3]),
    .write_addr (sram_write_addr[3]),
    .wdata      (sram_wdata[3]),
    .read       (sram_read[3]),
    .read_addr  (sram_read_addr[3]),
    .rdata      (sram_rdata[3])
  );

  composer u_composer (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .size_valid          (size_valid),
    .size_width          (size_width),
    .size_height         (size_height),
    .size_aborted        (size_aborted),
    .abort_current       (abort_current),
    .size_pop            (size_pop),
    .stripe_read         (stripe_read),
    .stripe_word         (stripe_word),
    .stripe_line_words   (stripe_line_words),
    .stripe_line_present (stripe_line_present),
    .discard             (discard),
    .pixel_valid         (pixel_valid),
    .pixel_word          (pixel_word),
    .pixel_ready         (pixel_ready),
    .pixel_open          (pixel_open)
  );

  video_out u_video_out (
    .core_clock   (core_clock),
    .core_reset_n (core_reset_n),
    .vid_clock    (vid_clock),
    .vid_reset_n  (vid_reset_n),
    .pixel_valid  (pixel_valid),
    .pixel_word   (pixel_word),
    .pixel_ready  (pixel_ready),
    .pixel_open   (pixel_open),
    .error_event  (error_event),
    .abort_event  (abort_request),
    .vid_data     (vid_data),
    .vid_valid    (vid_valid),
    .vid_frame    (vid_frame),
    .vid_line     (vid_line),
    .vid_error    (vid_error)
  );

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
