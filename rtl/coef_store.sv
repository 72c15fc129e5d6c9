module coef_store #(
  parameter int PARSERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort,
  input  logic         test_enable,
  input  logic [1:0]   cfg_stripe,
  input  logic [10:0]  cfg_width,
  input  logic [10:0]  cfg_height,
  input  logic         cfg_wavelet,
  input  logic [1:0]   cfg_depth,
  input  logic [69:0]  cfg_qmatrix,
  input  logic         slc_valid,
  output logic         slc_ready,
  input  logic [31:0]  slc_data,
  input  logic         slc_first,
  input  logic         slc_last,
  input  logic         slc_pic,
  input  logic [5:0]   slc_x,
  input  logic [7:0]   slc_y,
  input  logic [6:0]   slc_qindex,
  input  logic [15:0]  slc_ylen,
  input  logic [15:0]  slc_len,
  output logic [2:0]   sram_enable,
  output logic [2:0]   sram_write,
  output logic [29:0]  sram_addr,
  output logic [191:0] sram_wdata,
  input  logic [191:0] sram_rdata,
  output logic         synth_pic_valid,
  output logic [10:0]  synth_width,
  output logic [10:0]  synth_height,
  output logic         synth_wavelet,
  output logic [1:0]   synth_depth,
  input  logic         synth_pic_done,
  input  logic         band_req_valid,
  output logic         band_req_ready,
  input  logic [1:0]   band_req_comp,
  input  logic [1:0]   band_req_level,
  input  logic [7:0]   band_req_row,
  output logic         band_valid,
  input  logic         band_ready,
  output logic [47:0]  band_data,
  output logic         band_last
);

  assign slc_ready = 1'b0;
  assign sram_enable = '0;
  assign sram_write = '0;
  assign sram_addr = '0;
  assign sram_wdata = '0;
  assign synth_pic_valid = 1'b0;
  assign synth_width = '0;
  assign synth_height = '0;
  assign synth_wavelet = 1'b0;
  assign synth_depth = '0;
  assign band_req_ready = 1'b0;
  assign band_valid = 1'b0;
  assign band_data = '0;
  assign band_last = 1'b0;

endmodule
