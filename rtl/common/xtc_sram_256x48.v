module xtc_sram_256x48 (
  input  wire          clk,
  input  wire          enable,
  input  wire          write,
  input  wire [7:0]    addr,
  input  wire [47:0]   wdata,
  output reg  [47:0]   rdata,
  input  wire          rst_n
);

  wire [47:0] dout;

  // A_DLY high as the datasheet recommends; BIST port unused
  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({48{1'b0}}),
    .A_BIST_BM   ({48{1'b0}})
  );

  // the read data leaves the macro about 5.5 ns after the edge, so it is
  // registered here before any logic sees it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= {48{1'b0}};
    else
      rdata <= dout;
  end

endmodule
