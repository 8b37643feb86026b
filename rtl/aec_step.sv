module aec_step (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adv,
  input  logic               clear,

  input  logic [30:0]        square,
  input  logic [30:0]        square_held,
  input  logic [31:0]        power,
  input  logic signed [15:0] error_part,
  input  logic signed [5:0]  exponent,
  input  logic [3:0]         pshift,
  input  logic [15:0]        mu,
  input  logic [31:0]        delta,

  // reference power
  input  logic [1:0]         sum_select,
  input  logic               square128_load,
  input  logic               power_load,
  input  logic               power128_load,
  output logic [31:0]        power_new,

  // scaled error
  input  logic               use_power128,
  input  logic               first,
  input  logic               capture_128,
  input  logic               capture_n0,
  input  logic               use_rmu128,
  input  logic               align_re0,
  input  logic               align_im0,
  input  logic               hold_re,
  input  logic               word0_n,
  input  logic               shift_load,
  input  logic               g_load,
  output logic [31:0]        g_word
);

  localparam logic [1:0] SUM_BOTH = 2'd0;
  localparam logic [1:0] SUM_RE   = 2'd1;

  function automatic logic [5:0] bitlen32(input logic [31:0] v);
    bitlen32 = '0;
    for (int i = 0; i < 32; i++) begin
      if (v[i]) begin
        bitlen32 = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic [5:0] bitlen48(input logic [47:0] v);
    bitlen48 = '0;
    for (int i = 0; i < 48; i++) begin
      if (v[i]) begin
        bitlen48 = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic signed [47:0] round_shift48(input logic signed [47:0] v, input logic [5:0] amount);
    logic signed [48:0] partial;
    if (amount == 0) begin
      round_shift48 = v;
    end else begin
      partial = 49'(v >>> (amount - 6'd1)) + 49'sd1;
      round_shift48 = 48'(partial >>> 1);
    end
  endfunction

  logic [31:0] power128;

  // reference power: sum, scale, smooth
  logic [30:0] square128;
  logic [31:0] sum;
  logic [31:0] sum_r;
  logic signed [7:0] power_shift;
  logic [31:0] scaled;
  logic [31:0] scaled_r;
  logic [31:0] smooth_base;
  logic signed [32:0] smooth_step;
  logic [31:0] smoothed;

  always_comb begin
    case (sum_select)
      SUM_BOTH: sum = {1'b0, square_held} + {1'b0, square};
      SUM_RE:   sum = {1'b0, square_held};
      default:  sum = {1'b0, square128};
    endcase
  end

  assign power_shift = 8'sd14 - 8'(2 * exponent);

  // a left shift saturates once the sum has more than 32 bits
  always_comb begin
    logic [31:0] down;
    logic [7:0]  amount;
    down = '0;
    amount = '0;
    if (power_shift > 0) begin
      amount = 8'(power_shift - 8'sd1);
      if (amount < 8'd32) begin
        down = sum_r >> amount[4:0];
      end
      scaled = 32'((33'(down) + 33'd1) >> 1);
    end else begin
      amount = 8'(-power_shift);
      if (sum_r == 0) begin
        scaled = '0;
      end else if (8'(bitlen32(sum_r)) + amount > 8'd32) begin
        scaled = '1;
      end else begin
        scaled = sum_r << amount[4:0];
      end
    end
  end

  assign smooth_base = power128_load ? power128 : power;
  assign smooth_step = ($signed({1'b0, scaled_r}) - $signed({1'b0, smooth_base})) >>> pshift;
  assign smoothed = 32'($signed({1'b0, smooth_base}) + smooth_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square128 <= '0;
      sum_r <= '0;
      scaled_r <= '0;
      power_new <= '0;
    end else if (adv) begin
      if (square128_load) begin
        square128 <= square;
      end
      sum_r <= sum;
      scaled_r <= scaled;
      if (power_load) begin
        power_new <= smoothed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power128 <= '0;
    end else if (clear) begin
      power128 <= '0;
    end else if (adv && power128_load) begin
      power128 <= smoothed;
    end
  end

  // regularized power, normalized, one bin every second tick
  logic [31:0] regular_base;
  logic [32:0] regular_sum;
  logic [31:0] regular;
  logic [31:0] regular_r;
  logic [5:0]  length;
  logic [15:0] divisor;
  logic [15:0] divisor_r;
  logic [5:0]  length_r;

  assign regular_base = use_power128 ? power128 : power;
  assign regular_sum = {1'b0, regular_base} + {1'b0, delta};

  always_comb begin
    if (regular_sum[32]) begin
      regular = '1;
    end else if (regular_sum[31:0] == 0) begin
      regular = 32'd1;
    end else begin
      regular = regular_sum[31:0];
    end
  end

  assign length = bitlen32(regular_r);
  assign divisor = 16'((regular_r << (6'd32 - length)) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regular_r <= 32'd1;
      divisor_r <= 16'h8000;
      length_r <= '0;
    end else if (adv) begin
      if (first) begin
        regular_r <= regular;
      end else begin
        divisor_r <= divisor;
        length_r <= length;
      end
    end
  end

  // reciprocal, then r * MU over the two ticks of a bin
  logic [15:0] reciprocal;
  logic [5:0]  length_div;
  logic [7:0]  mu_half;
  logic [23:0] mu_part;
  logic [23:0] mu_low_r;
  logic [31:0] rmu_r;
  logic [5:0]  length_rmu;
  logic [31:0] rmu128;
  logic [31:0] rmu_in;
  logic signed [47:0] g_product;
  logic [5:0]  length_a;
  logic [5:0]  length_b;

  aec_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (adv),
    .first    (first),
    .divisor  (divisor_r),
    .tag_in   (length_r),
    .quotient (reciprocal),
    .tag_out  (length_div)
  );

  assign mu_part = 24'(reciprocal) * 24'(mu_half);

  // the half of MU for the coming tick is chosen a tick ahead to keep the
  // select off the multiplier path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_half <= '0;
    end else if (adv) begin
      mu_half <= first ? mu[15:8] : mu[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_low_r <= '0;
      rmu_r <= '0;
      length_rmu <= '0;
    end else if (adv) begin
      if (first) begin
        mu_low_r <= mu_part;
      end else begin
        rmu_r <= {mu_part, 8'd0} + 32'(mu_low_r);
        length_rmu <= length_div;
      end
    end
  end

  assign rmu_in = use_rmu128 ? rmu128 : rmu_r;

  aec_mul #(
    .A_WIDTH (16),
    .B_WIDTH (32)
  ) u_error_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (adv),
    .a       (error_part),
    .b       (rmu_in),
    .product (g_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_a <= '0;
      length_b <= '0;
    end else if (adv) begin
      length_a <= length_rmu;
      length_b <= length_a;
    end
  end

  // word 0 alignment of bins 0 and 128
  logic [5:0] length0;
  logic [5:0] length128;
  logic [5:0] length_word0;
  logic [5:0] align_amount;
  logic signed [47:0] aligned_r;
  logic [5:0]  length_aligned;

  assign length_word0 = (length0 > length128) ? length0 : length128;

  always_comb begin
    if (align_re0) begin
      align_amount = length_word0 - length0;
    end else if (align_im0) begin
      align_amount = length_word0 - length128;
    end else begin
      align_amount = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length0 <= '0;
      length128 <= '0;
      rmu128 <= '0;
      aligned_r <= '0;
      length_aligned <= '0;
    end else if (adv) begin
      if (capture_n0) begin
        length0 <= length_rmu;
      end
      if (capture_128) begin
        length128 <= length_rmu;
        rmu128 <= rmu_r;
      end
      aligned_r <= round_shift48(g_product, align_amount);
      length_aligned <= length_b;
    end
  end

  // block shift of both parts. each part is first cut to 14 bits above a
  // shift of its own, which the final rounding shift never undercuts.
  logic [47:0] magnitude;
  logic [5:0]  magnitude_length;
  logic [5:0]  cut;
  logic signed [13:0] part_r;
  logic [5:0]  part_cut_r;
  logic [5:0]  part_length_r;
  logic [5:0]  length_part_r;
  logic signed [13:0] re_hold;
  logic [5:0]  re_cut_hold;
  logic [5:0]  re_length_hold;
  logic [5:0]  longest;
  logic [5:0]  block_shift;
  logic [5:0]  shift_r;
  logic signed [13:0] g_re_r;
  logic signed [13:0] g_im_r;
  logic [5:0]  cut_re_r;
  logic [5:0]  cut_im_r;
  logic [5:0]  length_shift_r;
  logic signed [7:0] g_exponent;
  logic signed [5:0] g_exponent_sat;
  logic signed [12:0] g_re;
  logic signed [12:0] g_im;

  function automatic logic signed [12:0] finish(input logic signed [13:0] v, input logic [5:0] shift, input logic [5:0] done_shift);
    logic signed [14:0] partial;
    if (shift == 0) begin
      partial = 15'(v);
    end else begin
      partial = (15'(v) >>> (shift - done_shift - 6'd1)) + 15'sd1;
      partial = partial >>> 1;
    end
    if (partial > 15'sd4095) begin
      finish = 13'sd4095;
    end else begin
      finish = 13'(partial);
    end
  endfunction

  assign magnitude = aligned_r[47] ? 48'(-aligned_r) : 48'(aligned_r);
  assign magnitude_length = bitlen48(magnitude);
  assign cut = (magnitude_length > 6'd13) ? magnitude_length - 6'd13 : 6'd0;
  assign longest = (re_length_hold > part_length_r) ? re_length_hold : part_length_r;
  assign block_shift = (longest > 6'd12) ? longest - 6'd12 : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_r <= '0;
      part_cut_r <= '0;
      part_length_r <= '0;
      length_part_r <= '0;
      re_hold <= '0;
      re_cut_hold <= '0;
      re_length_hold <= '0;
      shift_r <= '0;
      g_re_r <= '0;
      g_im_r <= '0;
      cut_re_r <= '0;
      cut_im_r <= '0;
      length_shift_r <= '0;
    end else if (adv) begin
      part_r <= 14'(aligned_r >>> cut);
      part_cut_r <= cut;
      part_length_r <= magnitude_length;
      length_part_r <= length_aligned;
      if (hold_re) begin
        re_hold <= part_r;
        re_cut_hold <= part_cut_r;
        re_length_hold <= part_length_r;
      end
      if (shift_load) begin
        shift_r <= block_shift;
        g_re_r <= re_hold;
        g_im_r <= part_r;
        cut_re_r <= re_cut_hold;
        cut_im_r <= part_cut_r;
        length_shift_r <= word0_n ? length_word0 : length_part_r;
      end
    end
  end

  assign g_exponent = 8'(shift_r) + 8'(exponent) - 8'(length_shift_r);
  assign g_re = finish(g_re_r, shift_r, cut_re_r);
  assign g_im = finish(g_im_r, shift_r, cut_im_r);

  always_comb begin
    if (g_exponent > 8'sd31) begin
      g_exponent_sat = 6'sd31;
    end else if (g_exponent < -8'sd32) begin
      g_exponent_sat = -6'sd32;
    end else begin
      g_exponent_sat = 6'(g_exponent);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_word <= '0;
    end else if (adv && g_load) begin
      g_word <= {g_exponent_sat, g_re, g_im};
    end
  end

endmodule
