module ofifo_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [31:0] pix_data,
  output logic        pix_ready,

  output logic        sram_write,
  output logic [9:0]  sram_write_addr,
  output logic [31:0] sram_wdata,
  output logic        sram_read,
  output logic [9:0]  sram_read_addr,
  input  logic [31:0] sram_rdata,

  input  logic        read_request,
  output logic [31:0] read_word,
  input  logic [8:0]  line_words,
  output logic        line_present,

  input  logic        discard
);

  // words still arriving after an abort are dropped for this long
  localparam int GUARD_CYCLES = 16;

  logic        in_valid;
  logic [31:0] in_data;
  logic        keep;
  logic [10:0] accepted;
  logic [10:0] written;
  logic [10:0] read_pointer;
  logic [10:0] held;
  logic [10:0] present;
  logic        dropping;
  logic        waiting;
  logic [4:0]  guard;

  // input registers at the partition edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  // A discard empties the FIFO. Words still on their way from the partition are
  // dropped for the guard time, and after it every word up to the first word of
  // a new picture.
  assign keep = in_valid && !dropping && !(waiting && !in_data[31]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      waiting <= 1'b0;
      guard <= 5'd0;
    end else if (discard) begin
      dropping <= 1'b1;
      waiting <= 1'b1;
      guard <= 5'(GUARD_CYCLES);
    end else begin
      if (guard != 5'd0) guard <= guard - 5'd1;
      if (guard == 5'd1) dropping <= 1'b0;
      if (!dropping && in_valid && in_data[31]) waiting <= 1'b0;
    end
  end

  // write port
  assign held = accepted - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 11'd0;
      written <= 11'd0;
      sram_write <= 1'b0;
      pix_ready <= 1'b0;
    end else if (discard) begin
      accepted <= 11'd0;
      written <= 11'd0;
      sram_write <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      if (keep) accepted <= accepted + 11'd1;
      if (sram_write) written <= written + 11'd1;
      sram_write <= keep;
      pix_ready <= (held <= 11'd1016);
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      sram_write_addr <= accepted[9:0];
      sram_wdata <= in_data;
    end
  end

  // read port, data captured straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 11'd0;
      sram_read <= 1'b0;
      line_present <= 1'b0;
    end else if (discard) begin
      read_pointer <= 11'd0;
      sram_read <= 1'b0;
      line_present <= 1'b0;
    end else begin
      if (read_request) read_pointer <= read_pointer + 11'd1;
      sram_read <= read_request;
      line_present <= (present >= {2'd0, line_words});
    end
  end

  // the composer waits two cycles after a line before it looks again, so this may lag a read
  assign present = written - read_pointer;

  always_ff @(posedge clk) begin
    if (read_request) begin
      sram_read_addr <= read_pointer[9:0];
    end
    read_word <= sram_rdata;
  end

endmodule
