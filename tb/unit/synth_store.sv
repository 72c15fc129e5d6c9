// bench stand-in for the front end: serves band rows from a file in request order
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
  output logic [4:0]   sram_enable,
  output logic [4:0]   sram_write,
  output logic [49:0]  sram_addr,
  output logic [319:0] sram_wdata,
  input  logic [319:0] sram_rdata,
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

  localparam int MAX_ROWS = 544;
  localparam int MAX_COLUMNS = 272;
  localparam int MAX_PICTURES = 3;
  localparam int MAX_LEVELS = 4;

  logic [47:0] bands [MAX_PICTURES * 3 * MAX_LEVELS * MAX_ROWS * MAX_COLUMNS];
  int depths [MAX_PICTURES];
  int wavelets [MAX_PICTURES];
  int pictures;
  int widths [MAX_PICTURES];
  int heights [MAX_PICTURES];
  int picture;
  int gap_percent;
  int requests;

  assign slc_ready = 1'b1;
  assign sram_enable = '0;
  assign sram_write = '0;
  assign sram_addr = '0;
  assign sram_wdata = '0;

  // request queue and the burst being sent
  int queue_comp [$];
  int queue_level [$];
  int queue_row [$];
  int last_row [3][MAX_LEVELS];
  int column;
  int burst_length;
  int base;
  int sending_level;
  int sending_row;
  bit sending;

  // the window of a component and level, one slice wider on each side for chroma levels 0 and 1 of 9/7 at depth 3
  function automatic int window_slices(int width, int depth, int wavelet, int comp, int level);
    int slices_x;
    int first;
    int last;
    int margin;
    int stripe;
    stripe = int'(cfg_stripe);
    slices_x = width / 32;
    margin = (comp != 0 && depth == 3 && wavelet == 0 && level <= 1) ? 2 : 1;
    first = (15 * stripe - margin < 0) ? 0 : 15 * stripe - margin;
    last = (15 * stripe + 14 + margin < slices_x - 1) ? 15 * stripe + 14 + margin : slices_x - 1;
    return last - first + 1;
  endfunction

  assign band_req_ready = queue_comp.size() < 8;

  initial begin
    int file;
    string path;
    int stripe;
    int words;
    int edge_in;
    int edge_out;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    file = $fopen({path, "/case.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/case.txt", path);
    end
    void'($fscanf(file, "%d %d %d", stripe, pictures, words));
    for (int p = 0; p < pictures; p++) begin
      void'($fscanf(file, "%d %d %d %d %d %d %d", widths[p], heights[p], words, depths[p], wavelets[p],
                    edge_in, edge_out));
    end
    $fclose(file);
    $readmemh({path, "/bands.hex"}, bands);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synth_pic_valid <= 1'b0;
      picture <= 0;
      sending <= 1'b0;
      band_valid <= 1'b0;
      band_last <= 1'b0;
    end else if (abort) begin
      // the picture in synthesis is dropped and the next one follows
      if (synth_pic_valid) begin
        picture <= picture + 1;
      end
      synth_pic_valid <= 1'b0;
      sending <= 1'b0;
      band_valid <= 1'b0;
      queue_comp.delete();
      queue_level.delete();
      queue_row.delete();
    end else begin
      if (!synth_pic_valid && picture < pictures) begin
        synth_pic_valid <= 1'b1;
        synth_width <= 11'(widths[picture]);
        synth_height <= 11'(heights[picture]);
        synth_depth <= 2'(depths[picture]);
        synth_wavelet <= wavelets[picture][0];
        for (int c = 0; c < 3; c++) begin
          for (int l = 0; l < MAX_LEVELS; l++) begin
            last_row[c][l] = -1;
          end
        end
      end
      if (synth_pic_done) begin
        if (!synth_pic_valid) begin
          $error("synth_pic_done without a picture");
        end
        if (queue_comp.size() != 0 || sending) begin
          $error("synth_pic_done with band rows still to send");
        end
        synth_pic_valid <= 1'b0;
        picture <= picture + 1;
      end

      // rows of a level move forward, and a level's next row waits until its row before has been sent
      if (band_req_valid && band_req_ready) begin
        int last;
        int step;
        last = last_row[band_req_comp][band_req_level];
        step = (int'(band_req_row) - last) & 255;
        if (step != 1 && !(last == -1 && band_req_row == 8'd0)) begin
          $error("band row %0d of component %0d level %0d requested after row %0d",
                 band_req_row, band_req_comp, band_req_level, last);
        end
        for (int i = 0; i < queue_comp.size(); i++) begin
          if (queue_level[i] == int'(band_req_level) && (queue_row[i] & 255) != int'(band_req_row)) begin
            $error("row %0d of level %0d requested while row %0d waits", band_req_row, band_req_level,
                   queue_row[i]);
          end
        end
        if (sending && sending_level == int'(band_req_level) && (sending_row & 255) != int'(band_req_row)) begin
          $error("row %0d of level %0d requested while row %0d is sent", band_req_row, band_req_level,
                 sending_row);
        end
        last_row[band_req_comp][band_req_level] = (last == -1) ? 0 : last + 1;
        queue_comp.push_back(int'(band_req_comp));
        queue_level.push_back(int'(band_req_level));
        queue_row.push_back(last_row[band_req_comp][band_req_level]);
        requests++;
      end

      if (band_valid && band_ready) begin
        band_valid <= 1'b0;
      end
      if (!sending) begin
        if (queue_comp.size() > 0) begin
          int comp;
          int level;
          int row;
          int depth;
          int shift;
          comp = queue_comp.pop_front();
          level = queue_level.pop_front();
          row = queue_row.pop_front();
          depth = depths[picture];
          shift = (level == 0) ? depth : depth - level + 1;
          base = (((picture * 3 + comp) * MAX_LEVELS + level) * MAX_ROWS + row) * MAX_COLUMNS;
          burst_length = (window_slices(widths[picture], depth, wavelets[picture], comp, level) * ((comp == 0) ? 32 : 16)) >> shift;
          column = 0;
          sending_level = level;
          sending_row = row;
          sending <= 1'b1;
        end
      end else if (band_valid && band_ready && band_last) begin
        sending <= 1'b0;
      end else if ((!band_valid || band_ready) && column < burst_length && $urandom_range(99) >= gap_percent) begin
        band_valid <= 1'b1;
        band_data <= bands[base + column];
        band_last <= column == burst_length - 1;
        column = column + 1;
      end
    end
  end

endmodule
