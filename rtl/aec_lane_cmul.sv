module aec_lane_cmul (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               conj,
  input  logic               pair,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [31:0] b_re,
  input  logic signed [31:0] b_im,

  output logic signed [48:0] p_re,
  output logic signed [48:0] p_im
);

  // the 32-bit operand is split in halves, so stage 1 holds 16 x 16 products
  function automatic logic signed [31:0] low_product(input logic signed [15:0] a, input logic [15:0] b);
    low_product = a * $signed({1'b0, b});
  endfunction

  function automatic logic signed [31:0] high_product(input logic signed [15:0] a, input logic signed [15:0] b);
    high_product = a * b;
  endfunction

  function automatic logic signed [47:0] full_product(input logic signed [31:0] high, input logic signed [31:0] low);
    full_product = {high, 16'd0} + {{16{low[31]}}, low};
  endfunction

  // stage 1 partial products
  logic signed [31:0] rr_high;
  logic signed [31:0] rr_low;
  logic signed [31:0] ii_high;
  logic signed [31:0] ii_low;
  logic signed [31:0] ri_high;
  logic signed [31:0] ri_low;
  logic signed [31:0] ir_high;
  logic signed [31:0] ir_low;
  logic               conj_1;
  logic               pair_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_high <= '0;
      rr_low  <= '0;
      ii_high <= '0;
      ii_low  <= '0;
      ri_high <= '0;
      ri_low  <= '0;
      ir_high <= '0;
      ir_low  <= '0;
      conj_1  <= 1'b0;
      pair_1  <= 1'b0;
    end else begin
      rr_high <= high_product(a_re, b_re[31:16]);
      rr_low  <= low_product(a_re, b_re[15:0]);
      ii_high <= high_product(a_im, b_im[31:16]);
      ii_low  <= low_product(a_im, b_im[15:0]);
      ri_high <= high_product(a_re, b_im[31:16]);
      ri_low  <= low_product(a_re, b_im[15:0]);
      ir_high <= high_product(a_im, b_re[31:16]);
      ir_low  <= low_product(a_im, b_re[15:0]);
      conj_1  <= conj;
      pair_1  <= pair;
    end
  end

  // stage 2 complex sums
  logic signed [47:0] rr;
  logic signed [47:0] ii;
  logic signed [47:0] ri;
  logic signed [47:0] ir;
  logic signed [48:0] re_base;
  logic signed [48:0] re_term;
  logic signed [48:0] im_base;
  logic signed [48:0] im_term;
  logic               re_subtract;
  logic               im_subtract;

  assign rr = full_product(rr_high, rr_low);
  assign ii = full_product(ii_high, ii_low);
  assign ri = full_product(ri_high, ri_low);
  assign ir = full_product(ir_high, ir_low);

  // word 0 pairs re with re and im with im, without cross terms
  assign re_base     = 49'(rr);
  assign re_term     = pair_1 ? '0 : 49'(ii);
  assign re_subtract = ~conj_1 & ~pair_1;
  assign im_base     = pair_1 ? 49'(ii) : 49'(ri);
  assign im_term     = pair_1 ? '0 : 49'(ir);
  assign im_subtract = conj_1 & ~pair_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= re_base + (re_term ^ {49{re_subtract}}) + 49'(re_subtract);
      p_im <= im_base + (im_term ^ {49{im_subtract}}) + 49'(im_subtract);
    end
  end

endmodule
