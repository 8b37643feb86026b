module aec #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic [95:0] beam_data,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [23:0] ref_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // placeholder body: memories only, units follow
  logic core_rst_n;

  aec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  logic [63:0] coef0_rdata;
  logic [63:0] coef1_rdata;
  logic [63:0] coef2_rdata;
  logic [63:0] coef3_rdata;
  logic [63:0] coef4_rdata;
  logic [63:0] coef5_rdata;
  logic [63:0] coef6_rdata;
  logic [63:0] coef7_rdata;
  logic [63:0] ring_rdata;
  logic [31:0] work0_rdata;
  logic [31:0] work1_rdata;
  logic [31:0] spec_rdata;
  logic [63:0] samp_rdata;
  logic [31:0] refm_rdata;

  aec_sram_2048x64 u_coef0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd0),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[7:0]}}),
    .wr_mask   ({64{ref_data[0]}}),
    .rd_data   (coef0_rdata)
  );

  aec_sram_2048x64 u_coef1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd1),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[9:2]}}),
    .wr_mask   ({64{ref_data[1]}}),
    .rd_data   (coef1_rdata)
  );

  aec_sram_2048x64 u_coef2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd2),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[11:4]}}),
    .wr_mask   ({64{ref_data[2]}}),
    .rd_data   (coef2_rdata)
  );

  aec_sram_2048x64 u_coef3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd3),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[13:6]}}),
    .wr_mask   ({64{ref_data[3]}}),
    .rd_data   (coef3_rdata)
  );

  aec_sram_2048x64 u_coef4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd4),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[15:8]}}),
    .wr_mask   ({64{ref_data[4]}}),
    .rd_data   (coef4_rdata)
  );

  aec_sram_2048x64 u_coef5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd5),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[17:10]}}),
    .wr_mask   ({64{ref_data[5]}}),
    .rd_data   (coef5_rdata)
  );

  aec_sram_2048x64 u_coef6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd6),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[19:12]}}),
    .wr_mask   ({64{ref_data[6]}}),
    .rd_data   (coef6_rdata)
  );

  aec_sram_2048x64 u_coef7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd7),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[21:14]}}),
    .wr_mask   ({64{ref_data[7]}}),
    .rd_data   (coef7_rdata)
  );

  aec_sram_2048x64 u_ring (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[10:0] ^ 11'd8),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[30:20]),
    .wr_data   ({8{beam_data[23:16]}}),
    .wr_mask   ({64{ref_data[8]}}),
    .rd_data   (ring_rdata)
  );

  aec_sram_256x32 u_work0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[7:0] ^ 8'd9),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[27:20]),
    .wr_data   ({4{beam_data[25:18]}}),
    .wr_mask   ({32{ref_data[9]}}),
    .rd_data   (work0_rdata)
  );

  aec_sram_256x32 u_work1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[7:0] ^ 8'd10),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[27:20]),
    .wr_data   ({4{beam_data[27:20]}}),
    .wr_mask   ({32{ref_data[10]}}),
    .rd_data   (work1_rdata)
  );

  aec_sram_512x32 u_spec (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[8:0] ^ 9'd11),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[28:20]),
    .wr_data   ({4{beam_data[29:22]}}),
    .wr_mask   ({32{ref_data[11]}}),
    .rd_data   (spec_rdata)
  );

  aec_sram_512x64 u_samp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[8:0] ^ 9'd12),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[28:20]),
    .wr_data   ({8{beam_data[31:24]}}),
    .wr_mask   ({64{ref_data[12]}}),
    .rd_data   (samp_rdata)
  );

  aec_sram_512x32 u_refm (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (beam_valid),
    .rd_addr   (beam_data[8:0] ^ 9'd13),
    .wr_en     (ref_valid),
    .wr_addr   (beam_data[28:20]),
    .wr_data   ({4{beam_data[33:26]}}),
    .wr_mask   ({32{ref_data[13]}}),
    .rd_data   (refm_rdata)
  );

  assign out_data[31:0] = coef0_rdata[31:0] ^ coef1_rdata[31:0] ^ coef2_rdata[31:0] ^ coef3_rdata[31:0] ^ coef4_rdata[31:0] ^ coef5_rdata[31:0] ^ coef6_rdata[31:0] ^ coef7_rdata[31:0] ^ ring_rdata[31:0] ^ work0_rdata[31:0] ^ work1_rdata[31:0] ^ spec_rdata[31:0] ^ samp_rdata[31:0] ^ refm_rdata[31:0];
  assign out_data[95:32] = '0;

  assign beam_ready = 1'b1;
  assign ref_ready  = 1'b1;
  assign out_valid  = 1'b0;
  assign apb_rdata  = '0;
  assign apb_ready  = 1'b1;
  assign apb_slverr = 1'b0;
  assign irq        = 1'b0;
  assign scan_out   = '0;

endmodule
