module aec_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [8:0] rd_addr,
  input  logic        wr_en,
  input  logic [8:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data
);

  logic [63:0] dout;
  logic        enable;

  assign enable = (rd_en | wr_en) & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (wr_en),
    .A_REN       (rd_en & ~wr_en),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // output register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rd_data <= '0;
    else        rd_data <= dout;
  end

  // a bank takes a read or a write in one cycle, never both
  always_ff @(posedge clk) begin
    if (rst_n) assert (!(rd_en && wr_en)) else $error("aec_sram_512x64: read and write in one cycle");
  end

endmodule
