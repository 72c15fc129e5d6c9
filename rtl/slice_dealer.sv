module slice_dealer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [31:0]      beat_data,
  input  logic             beat_first,
  input  logic             beat_last,
  input  logic             beat_picture,
  input  logic [5:0]       beat_x,
  input  logic [7:0]       beat_y,
  input  logic [6:0]       beat_qindex,
  input  logic [15:0]      beat_ylen,
  input  logic [15:0]      beat_len,
  input  logic             abort_request,
  input  logic             discard,
  input  logic [10:0]      picture_width,
  output logic             dealer_empty,

  output logic [3:0]       slc_valid,
  input  logic [3:0]       slc_ready,
  output logic [3:0][31:0] slc_data,
  output logic [3:0]       slc_first,
  output logic [3:0]       slc_last,
  output logic [3:0]       slc_pic,
  output logic [3:0][5:0]  slc_x,
  output logic [3:0][7:0]  slc_y,
  output logic [3:0][6:0]  slc_qindex,
  output logic [3:0][15:0] slc_ylen,
  output logic [3:0][15:0] slc_len,
  output logic [3:0]       slc_abort
);

  localparam int ENTRY_BITS = 32 + 3 + 6 + 8 + 7 + 16 + 16 + 4;

  logic [3:0][ENTRY_BITS-1:0] entry;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic [3:0]  targets;
  logic [3:0]  active;
  logic [1:0]  owner;
  logic [5:0]  column;
  logic [3:0]  ready;
  logic [3:0]  got_slice;
  logic        launch;
  logic        holding;

  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic        head_picture;
  logic [5:0]  head_x;
  logic [7:0]  head_y;
  logic [6:0]  head_qindex;
  logic [15:0] head_ylen;
  logic [15:0] head_len;
  logic [3:0]  head_targets;

  // stripe s owns columns 15s to 15s+14 and gets two more on each side, the outer one for its chroma at depth 3
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      active[s] = (picture_width > 11'(480 * s));
    end
    if (beat_x >= 6'd45) owner = 2'd3;
    else if (beat_x >= 6'd30) owner = 2'd2;
    else if (beat_x >= 6'd15) owner = 2'd1;
    else owner = 2'd0;
    column = beat_x - 6'(15 * owner);
    targets = 4'd0;
    targets[owner] = 1'b1;
    if (column >= 6'd13 && owner != 2'd3 && active[owner + 2'd1]) targets[owner + 2'd1] = 1'b1;
    if (column <= 6'd1 && owner != 2'd0) targets[owner - 2'd1] = 1'b1;
  end

  // beat queue, ready leaves room for the two beats in flight
  assign {head_data, head_first, head_last, head_picture, head_x, head_y, head_qindex, head_ylen, head_len,
          head_targets} = entry[read_index];
  assign launch = (count != 3'd0) && !holding && ((head_targets & ~ready) == 4'd0);
  assign count_next = count + 3'(beat_valid) - 3'(launch);
  assign dealer_empty = (count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
      beat_ready <= 1'b0;
      ready <= 4'd0;
      slc_valid <= 4'd0;
      slc_abort <= 4'd0;
      holding <= 1'b0;
      got_slice <= 4'd0;
    end else begin
      ready <= slc_ready;

      // After an ingress reset the partitions are cleared only when the composer
      // drops the picture, so the pictures ahead of it finish. Dealing waits till then.
      slc_abort <= {4{discard && holding}};
      if (abort_request) holding <= 1'b1;
      else if (discard) holding <= 1'b0;

      if (abort_request) begin
        write_index <= 2'd0;
        read_index <= 2'd0;
        count <= 3'd0;
        beat_ready <= 1'b0;
        slc_valid <= 4'd0;
      end else begin
        if (beat_valid) write_index <= write_index + 2'd1;
        if (launch) read_index <= read_index + 2'd1;
        count <= count_next;
        beat_ready <= (count_next <= 3'd2);
        slc_valid <= launch ? head_targets : 4'd0;
      end
      if (launch) begin
        for (int s = 0; s < 4; s++) begin
          if (head_targets[s] && head_last) got_slice[s] <= 1'b1;
          else if (head_picture) got_slice[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry[write_index] <= {beat_data, beat_first, beat_last, beat_picture, beat_x, beat_y, beat_qindex,
                             beat_ylen, beat_len, targets};
    end
  end

  // partition registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (launch && head_targets[s]) begin
        slc_data[s] <= head_data;
        slc_first[s] <= head_first;
        slc_last[s] <= head_last;
        slc_pic[s] <= head_picture || !got_slice[s];
        slc_x[s] <= head_x;
        slc_y[s] <= head_y;
        slc_qindex[s] <= head_qindex;
        slc_ylen[s] <= head_ylen;
        slc_len[s] <= head_len;
      end
    end
  end

endmodule
