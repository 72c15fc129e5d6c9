`timescale 1ns/1ps

module stripe_rate (
  input logic core_clk,
  input logic core_rst_n,
  input logic [1:0] cfg_stripe,
  input logic [10:0] cfg_height,
  input logic slc_valid,
  input logic slc_ready,
  input logic slc_pic,
  input logic pix_valid,
  input logic [31:0] pix_data,
  input logic pix_ready
);

  // first line of slice row 4, as for the line time
  localparam int FIRST_LINE = 32;

  bit active = 1'b0;
  int height = 0;
  int pictures = 0;
  int line = -1;
  bit counting = 1'b0;
  bit measured = 1'b0;
  int words = 0;
  int cycles = 0;
  int ready_cycles = 0;

  initial begin
    string test;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    active = test == "workload";
  end

  always @(posedge core_clk) begin
    if (active && core_rst_n) begin
      if (pictures == 0 && height == 0 && slc_valid && slc_ready && slc_pic)
        height = int'(cfg_height);

      if (pix_valid && pix_data[31]) begin
        pictures++;
        line = -1;
      end
      if (pix_valid && (pix_data[30] || pix_data[31]) && pictures == 1) begin
        line++;
        if (line == FIRST_LINE)
          counting = 1'b1;
        if (line == height - 1 && counting) begin
          counting = 1'b0;
          measured = 1'b1;
          $display("u_stripe%0d: %0d words in %0d cycles, pix_ready high in %0d",
                   cfg_stripe, words, cycles, ready_cycles);
          $display("FIGURE samples_per_cycle_stripe%0d %0.3f", cfg_stripe, 3.0 * words / ready_cycles);
        end
      end

      if (counting) begin
        cycles++;
        ready_cycles += int'(pix_ready);
        words += int'(pix_valid);
      end
    end
  end

  final begin
    if (active && height == 0)
      $error("u_stripe%0d: no first slice of a picture arrived", cfg_stripe);
    else if (active && !measured)
      $error("u_stripe%0d: lines %0d and %0d of the first picture were never seen at pix_",
             cfg_stripe, FIRST_LINE, height - 1);
  end

endmodule

bind vdec_stripe stripe_rate rate (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .cfg_stripe(cfg_stripe),
  .cfg_height(cfg_height),
  .slc_valid(slc_valid),
  .slc_ready(slc_ready),
  .slc_pic(slc_pic),
  .pix_valid(pix_valid),
  .pix_data(pix_data),
  .pix_ready(pix_ready)
);
