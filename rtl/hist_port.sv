module hist_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_request,
  input  logic        engine_write,
  input  logic [9:0]  engine_addr,
  input  logic [2:0]  engine_select,
  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic [63:0] even_line_word,
  input  logic [63:0] odd_line_word,
  input  logic [63:0] residual_word,
  input  logic        dc_request,
  input  logic        dc_write,
  input  logic [9:0]  dc_addr,
  input  logic [63:0] dc_data,
  input  logic        reader_request,
  input  logic [9:0]  reader_addr,
  output logic        reader_free,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [9:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,
  output logic [63:0] q
);

  // the engine's slots are fixed and the DC unit has its own phases, so the reader takes what is left
  assign reader_free = !engine_request && !dc_request;

  logic [63:0] engine_data;

  always_comb begin
    case (engine_select)
      3'd0: engine_data = even_word;
      3'd1: engine_data = odd_word;
      3'd2: engine_data = even_line_word;
      3'd3: engine_data = odd_line_word;
      default: engine_data = residual_word;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= engine_request || dc_request || reader_request;
      sram_write <= engine_request ? engine_write : (dc_request && dc_write);
    end
  end

  // address and data matter only in an enabled cycle, so they load every cycle and hold nothing
  always_ff @(posedge clk) begin
    if (engine_request) begin
      sram_addr <= engine_addr;
    end else if (dc_request) begin
      sram_addr <= dc_addr;
    end else begin
      sram_addr <= reader_addr;
    end
    sram_wdata <= dc_request ? dc_data : engine_data;
  end

  // read data arrives late in the cycle, so it goes straight into a flop
  always_ff @(posedge clk) begin
    q <= sram_rdata;
  end

  single_requester: assert property (@(posedge clk) disable iff (!rst_n)
    32'(engine_request) + 32'(dc_request) + 32'(reader_request) <= 1);

endmodule
