module async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 4,
  parameter int WRITE_MARGIN = 1
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_valid,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_ready,
  output logic                 wr_open,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_ready,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   rd_count,
  output logic                 rd_open
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // link states form a Gray cycle, so the peer never samples two changing bits
  localparam logic [1:0] LINK_DOWN    = 2'b00;
  localparam logic [1:0] LINK_CLEARED = 2'b01;
  localparam logic [1:0] LINK_OPEN    = 2'b11;
  localparam logic [1:0] LINK_CLOSING = 2'b10;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [1:0] wr_link;
  logic [1:0] rd_link;
  logic [1:0] wr_peer;
  logic [1:0] rd_peer;
  logic       wr_peer_before;
  logic       rd_peer_before;

  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] wr_ptr_gray;
  logic [ADDR_BITS:0] wr_ptr_next;
  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] rd_ptr_gray;
  logic [ADDR_BITS:0] rd_ptr_next;

  logic [ADDR_BITS:0] rd_ptr_gray_at_wr;
  logic [ADDR_BITS:0] wr_ptr_gray_at_rd;
  logic [ADDR_BITS:0] rd_ptr_at_wr;
  logic [ADDR_BITS:0] wr_ptr_at_rd;

  logic [ADDR_BITS:0] wr_fill;
  logic               wr_full;
  logic               write;
  logic               read;

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // link handshake
  // A reset takes the link from open to down in one step, which the peer can
  // catch half way as cleared, so cleared opens only on two equal samples.
  function automatic logic [1:0] link_next(input logic [1:0] own, input logic [1:0] peer,
                                           input logic peer_before, input logic pointer_clear);
    logic [1:0] next;
    next = own;
    case (own)
      LINK_DOWN:    if (peer != LINK_OPEN && pointer_clear) next = LINK_CLEARED;
      LINK_CLEARED: if (peer[0] && peer_before) next = LINK_OPEN;
      LINK_OPEN:    if (!peer[0]) next = LINK_CLOSING;
      default:      next = LINK_DOWN;
    endcase
    return next;
  endfunction

  // after its own reset a side must assume the peer is still open
  for (genvar i = 0; i < 2; i++) begin : g_link_sync
    sync_bit #(.RESET_VALUE(1'b1)) u_rd_link_at_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_link[i]),
      .q     (wr_peer[i])
    );

    sync_bit #(.RESET_VALUE(1'b1)) u_wr_link_at_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_link[i]),
      .q     (rd_peer[i])
    );
  end

  // pointer synchronizers
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_pointer_sync
    sync_bit u_rd_ptr_at_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_ptr_gray[i]),
      .q     (rd_ptr_gray_at_wr[i])
    );

    sync_bit u_wr_ptr_at_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_ptr_gray[i]),
      .q     (wr_ptr_gray_at_rd[i])
    );
  end

  // write side
  assign wr_open = (wr_link == LINK_OPEN);
  assign rd_ptr_at_wr = gray_to_binary(rd_ptr_gray_at_wr);
  assign wr_fill = wr_ptr - rd_ptr_at_wr;
  assign wr_full = wr_fill[ADDR_BITS];
  assign wr_ready = wr_open && (wr_fill <= (ADDR_BITS + 1)'(DEPTH - WRITE_MARGIN));
  assign write = wr_valid && wr_open && !wr_full;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_link <= LINK_DOWN;
      wr_peer_before <= 1'b0;
    end else begin
      wr_link <= link_next(wr_link, wr_peer, wr_peer_before, wr_ptr_gray == '0);
      wr_peer_before <= wr_peer[0];
    end
  end

  // The pointer has no reset. It holds while the peer may still be reading it
  // and clears only once the peer has closed, a cycle before the link moves on.
  always_ff @(posedge wr_clk) begin
    if (wr_link == LINK_DOWN && wr_peer != LINK_OPEN) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      memory[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // read side
  assign rd_open = (rd_link == LINK_OPEN);
  assign wr_ptr_at_rd = gray_to_binary(wr_ptr_gray_at_rd);
  assign rd_count = rd_open ? wr_ptr_at_rd - rd_ptr : '0;
  assign rd_valid = rd_open && (wr_ptr_gray_at_rd != rd_ptr_gray);
  assign rd_data = memory[rd_ptr[ADDR_BITS-1:0]];
  assign read = rd_valid && rd_ready;
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_link <= LINK_DOWN;
      rd_peer_before <= 1'b0;
    end else begin
      rd_link <= link_next(rd_link, rd_peer, rd_peer_before, rd_ptr_gray == '0);
      rd_peer_before <= rd_peer[0];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_link == LINK_DOWN && rd_peer != LINK_OPEN) begin
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
    end else if (read) begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule
