module aec_fft_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        inverse,

  input  logic [31:0] word0,
  input  logic [31:0] word1,
  input  logic [31:0] word2,
  input  logic [31:0] word3,

  input  logic        operand_load,
  input  logic        operand_direct,
  input  logic [1:0]  operand_kind,
  input  logic [1:0]  operand_index,
  input  logic        operand_pair_zero,
  input  logic [7:0]  twiddle_index,

  input  logic        sum_load,
  input  logic [1:0]  sum_index,

  input  logic [1:0]  stage_shift,
  input  logic        round_load,
  output logic [31:0] result,
  output logic        result_valid
);

  localparam logic [1:0] KIND_RADIX4 = 2'd0;
  localparam logic [1:0] KIND_RADIX2 = 2'd1;
  localparam logic [1:0] KIND_REAL = 2'd2;

  logic [31:0] words [4];

  assign words[0] = word0;
  assign words[1] = word1;
  assign words[2] = word2;
  assign words[3] = word3;

  // input sums: u = first +- second, v = first +- second, operand = u +- (v.re or v.im) for each part
  // radix 4: b_m = (a0 +- a2) + (-j)^m (a1 +- a3); radix 2: a0 +- a1 or a2 +- a3
  // real pairs: u = p + conj(q) and v = p - conj(q), then the operand is -j v (split) or +j v (merge)
  logic        word_zero;
  logic        radix4;
  logic        radix2;
  logic        real_pair;
  logic [31:0] pair_first;
  logic [31:0] pair_second;
  logic [31:0] u_first;
  logic [31:0] u_second;
  logic [31:0] v_first;
  logic [31:0] v_second;
  logic        u_minus_re;
  logic        u_minus_im;
  logic        v_minus_re;
  logic        v_minus_im;
  logic        pick_im_for_re;
  logic        pick_im_for_im;
  logic        minus_re;
  logic        minus_im;

  assign radix4 = operand_kind == KIND_RADIX4;
  assign radix2 = operand_kind == KIND_RADIX2;
  assign real_pair = operand_kind == KIND_REAL;
  assign word_zero = operand_pair_zero && (operand_index == 2'd0);
  assign pair_first = words[operand_index];
  assign pair_second = (operand_pair_zero && !operand_index[1]) ? words[operand_index] : words[operand_index ^ 2'd1];

  always_comb begin
    if (radix4) begin
      u_first = words[0];
      u_second = words[2];
      v_first = words[1];
      v_second = words[3];
      u_minus_re = operand_index[0];
      u_minus_im = operand_index[0];
      v_minus_re = operand_index[0];
      v_minus_im = operand_index[0];
      pick_im_for_re = operand_index[0];
      pick_im_for_im = !operand_index[0];
      minus_re = operand_index[1];
      minus_im = operand_index[1] ^ operand_index[0];
    end else if (radix2) begin
      u_first = operand_index[1] ? words[2] : words[0];
      u_second = '0;
      v_first = operand_index[1] ? words[3] : words[1];
      v_second = '0;
      u_minus_re = 1'b0;
      u_minus_im = 1'b0;
      v_minus_re = 1'b0;
      v_minus_im = 1'b0;
      pick_im_for_re = 1'b0;
      pick_im_for_im = 1'b1;
      minus_re = operand_index[0];
      minus_im = operand_index[0];
    end else begin
      u_first = pair_first;
      u_second = pair_second;
      v_first = pair_first;
      v_second = pair_second;
      u_minus_re = 1'b0;
      u_minus_im = 1'b1;
      v_minus_re = 1'b1;
      v_minus_im = 1'b0;
      pick_im_for_re = 1'b1;
      pick_im_for_im = word_zero;
      minus_re = inverse && !word_zero;
      minus_im = !inverse || word_zero;
    end
  end

  // one adder for either sign: the subtrahend is inverted and the carry set
  function automatic logic signed [16:0] add_part(input logic [15:0] first, input logic [15:0] second, input logic minus);
    add_part = 17'($signed(first)) + (17'($signed(second)) ^ {17{minus}}) + 17'(minus);
  endfunction

  logic signed [16:0] u_re;
  logic signed [16:0] u_im;
  logic signed [16:0] v_re;
  logic signed [16:0] v_im;
  logic signed [16:0] picked_re;
  logic signed [16:0] picked_im;
  logic signed [17:0] base_re;
  logic signed [17:0] base_im;
  logic signed [17:0] next_re;
  logic signed [17:0] next_im;
  logic signed [16:0] next_addend_re;
  logic signed [16:0] next_addend_im;

  assign u_re = add_part(u_first[31:16], u_second[31:16], u_minus_re);
  assign u_im = add_part(u_first[15:0], u_second[15:0], u_minus_im);
  assign v_re = add_part(v_first[31:16], v_second[31:16], v_minus_re);
  assign v_im = add_part(v_first[15:0], v_second[15:0], v_minus_im);
  assign picked_re = pick_im_for_re ? v_im : v_re;
  assign picked_im = pick_im_for_im ? v_im : v_re;
  assign base_re = real_pair ? 18'sd0 : 18'(u_re);
  assign base_im = real_pair ? 18'sd0 : 18'(u_im);

  always_comb begin
    if (operand_direct) begin
      next_re = 18'($signed(words[operand_index][31:16]));
      next_im = 18'($signed(words[operand_index][15:0]));
    end else begin
      next_re = base_re + (18'(picked_re) ^ {18{minus_re}}) + 18'(minus_re);
      next_im = base_im + (18'(picked_im) ^ {18{minus_im}}) + 18'(minus_im);
    end
    next_addend_re = u_re;
    next_addend_im = word_zero ? u_re : u_im;
  end

  // operand stage
  // the complex product takes three multipliers: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d),
  // with the roles of the two twiddle sums exchanged for the conjugate twiddle
  logic signed [16:0] table_re;
  logic signed [16:0] table_im;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic signed [18:0] operand_sum;
  logic signed [16:0] addend_re;
  logic signed [16:0] addend_im;
  logic signed [16:0] twiddle_first;
  logic signed [16:0] twiddle_second;
  logic signed [16:0] twiddle_third;
  logic signed [16:0] twiddle_plus;
  logic signed [16:0] twiddle_minus;
  logic               operand_valid;
  logic               operand_to_terms;
  logic               operand_extra;
  logic [1:0]         operand_slot;

  aec_fft_twiddle u_twiddle (
    .index      (twiddle_index),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  assign twiddle_plus = table_re + table_im;
  assign twiddle_minus = table_im - table_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_re <= '0;
      operand_im <= '0;
      operand_sum <= '0;
      addend_re <= '0;
      addend_im <= '0;
      twiddle_first <= '0;
      twiddle_second <= '0;
      twiddle_third <= '0;
      operand_valid <= 1'b0;
      operand_to_terms <= 1'b0;
      operand_extra <= 1'b0;
      operand_slot <= '0;
    end else if (advance) begin
      operand_valid <= operand_load;
      if (operand_load) begin
        operand_to_terms <= operand_direct;
        operand_extra <= inverse && real_pair && word_zero;
        operand_slot <= operand_index;
        operand_re <= next_re;
        operand_im <= next_im;
        operand_sum <= 19'(next_re) + 19'(next_im);
        twiddle_first <= table_re;
        twiddle_second <= inverse ? twiddle_plus : twiddle_minus;
        twiddle_third <= inverse ? twiddle_minus : twiddle_plus;
        if (!operand_direct && real_pair) begin
          addend_re <= next_addend_re;
          addend_im <= next_addend_im;
        end else begin
          addend_re <= '0;
          addend_im <= '0;
        end
      end
    end
  end

  // products
  logic signed [35:0] product_first;
  logic signed [35:0] product_second;
  logic signed [35:0] product_third;
  logic signed [16:0] carried_re;
  logic signed [16:0] carried_im;
  logic               product_valid;
  logic               product_to_terms;
  logic               product_extra;
  logic [1:0]         product_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= '0;
      product_second <= '0;
      product_third <= '0;
      carried_re <= '0;
      carried_im <= '0;
      product_valid <= 1'b0;
      product_to_terms <= 1'b0;
      product_extra <= 1'b0;
      product_slot <= '0;
    end else if (advance) begin
      product_valid <= operand_valid;
      if (operand_valid) begin
        product_first <= 36'(operand_sum) * 36'(twiddle_first);
        product_second <= 36'(operand_re) * 36'(twiddle_second);
        product_third <= 36'(operand_im) * 36'(twiddle_third);
        carried_re <= addend_re;
        carried_im <= addend_im;
        product_to_terms <= operand_to_terms;
        product_extra <= operand_extra;
        product_slot <= operand_slot;
      end
    end
  end

  logic signed [35:0] combined_re;
  logic signed [35:0] combined_im;

  assign combined_re = product_first + (product_third ^ {36{!inverse}}) + 36'(!inverse) + (36'(carried_re) <<< 15);
  assign combined_im = product_first + (product_second ^ {36{inverse}}) + 36'(inverse) + (36'(carried_im) <<< 15);

  // twiddled inputs of a decimation-in-time butterfly
  // input 0 always has twiddle 32768, so only its word is kept
  // b_m = (t0 +- t2) + j^m (t1 +- t3)
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [31:0] terms_re [1:3];
  logic signed [31:0] terms_im [1:3];
  logic signed [32:0] even_re;
  logic signed [32:0] even_im;
  logic signed [32:0] odd_re;
  logic signed [32:0] odd_im;
  logic signed [32:0] odd_picked_re;
  logic signed [32:0] odd_picked_im;
  logic signed [33:0] butterfly_re;
  logic signed [33:0] butterfly_im;
  logic signed [31:0] first_wide_re;
  logic signed [31:0] first_wide_im;

  assign first_wide_re = 32'(first_re) <<< 15;
  assign first_wide_im = 32'(first_im) <<< 15;

  logic odd_minus;
  logic re_minus;
  logic im_minus;

  assign odd_minus = sum_index[0];
  assign re_minus = sum_index[1] ^ sum_index[0];
  assign im_minus = sum_index[1];
  assign even_re = 33'(first_wide_re) + (33'(terms_re[2]) ^ {33{odd_minus}}) + 33'(odd_minus);
  assign even_im = 33'(first_wide_im) + (33'(terms_im[2]) ^ {33{odd_minus}}) + 33'(odd_minus);
  assign odd_re = 33'(terms_re[1]) + (33'(terms_re[3]) ^ {33{odd_minus}}) + 33'(odd_minus);
  assign odd_im = 33'(terms_im[1]) + (33'(terms_im[3]) ^ {33{odd_minus}}) + 33'(odd_minus);
  assign odd_picked_re = odd_minus ? odd_im : odd_re;
  assign odd_picked_im = odd_minus ? odd_re : odd_im;
  assign butterfly_re = 34'(even_re) + (34'(odd_picked_re) ^ {34{re_minus}}) + 34'(re_minus);
  assign butterfly_im = 34'(even_im) + (34'(odd_picked_im) ^ {34{im_minus}}) + 34'(im_minus);

  logic signed [35:0] total_re;
  logic signed [35:0] total_im;
  logic [2:0]         total_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_re <= '0;
      first_im <= '0;
      for (int k = 1; k < 4; k++) begin
        terms_re[k] <= '0;
        terms_im[k] <= '0;
      end
      total_re <= '0;
      total_im <= '0;
      total_shift <= '0;
    end else if (advance) begin
      if (product_valid && product_to_terms) begin
        if (product_slot == 2'd0) begin
          first_re <= combined_re[30:15];
          first_im <= combined_im[30:15];
        end else begin
          terms_re[product_slot] <= combined_re[31:0];
          terms_im[product_slot] <= combined_im[31:0];
        end
      end
      if (product_valid && !product_to_terms) begin
        total_re <= combined_re;
        total_im <= combined_im;
        total_shift <= 3'(stage_shift) + 3'(product_extra);
      end
      if (sum_load) begin
        total_re <= 36'(butterfly_re);
        total_im <= 36'(butterfly_im);
        total_shift <= 3'(stage_shift);
      end
    end
  end

  // rounding shift by 15 + total_shift: shift by one less, add one, shift by one
  logic signed [21:0] coarse_re;
  logic signed [21:0] coarse_im;
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;
  logic signed [15:0] limited_re;
  logic signed [15:0] limited_im;

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -22'sd32768) begin
      saturate = -16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_comb begin
    case (total_shift)
      3'd0: begin
        coarse_re = 22'(total_re >>> 14);
        coarse_im = 22'(total_im >>> 14);
      end
      3'd1: begin
        coarse_re = 22'(total_re >>> 15);
        coarse_im = 22'(total_im >>> 15);
      end
      3'd2: begin
        coarse_re = 22'(total_re >>> 16);
        coarse_im = 22'(total_im >>> 16);
      end
      3'd3: begin
        coarse_re = 22'(total_re >>> 17);
        coarse_im = 22'(total_im >>> 17);
      end
      default: begin
        coarse_re = 22'(total_re >>> 18);
        coarse_im = 22'(total_im >>> 18);
      end
    endcase
    rounded_re = (coarse_re + 22'sd1) >>> 1;
    rounded_im = (coarse_im + 22'sd1) >>> 1;
    limited_re = saturate(rounded_re);
    limited_im = saturate(rounded_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= round_load;
      if (round_load) begin
        result <= {limited_re, limited_im};
      end
    end
  end

endmodule
