module aec_supp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               adv,

  input  logic [30:0]        square,
  input  logic [30:0]        square_held,
  input  logic               level_word0,
  input  logic signed [5:0]  exponent,
  input  logic [31:0]        spectra,
  input  logic               select_see,
  input  logic [3:0]         sshift,
  input  logic signed [15:0] beta,
  input  logic [14:0]        gain_floor,
  input  logic               supp_en,

  // gain and its three-bin window
  input  logic               ratio_load,
  input  logic               window_load,
  input  logic               window_copy,
  input  logic               smooth_load,
  input  logic               smooth_edge,
  input  logic               use_first_gain,

  // gain applied to the error, or a square for the error pass
  input  logic signed [15:0] error_part,
  input  logic               hold_re,
  input  logic               square_mode,
  input  logic [15:0]        square_in,
  output logic [15:0]        spectrum_new,
  output logic [31:0]        error_word,
  output logic [30:0]        square_out
);

  function automatic logic [5:0] bitlen32(input logic [31:0] v);
    bitlen32 = '0;
    for (int i = 0; i < 32; i++) begin
      if (v[i]) begin
        bitlen32 = 6'(i + 1);
      end
    end
  endfunction

  // log power
  logic [31:0] energy;
  logic [31:0] energy_r;
  logic [5:0]  length;
  logic [7:0]  fraction;
  logic signed [15:0] level_raw;
  logic [15:0] level;
  logic [15:0] level_r;

  assign energy = level_word0 ? {1'b0, square_held} : {1'b0, square_held} + {1'b0, square};
  assign length = bitlen32(energy_r);
  assign fraction = 8'((energy_r << (6'd32 - length)) >> 23);
  assign level_raw = $signed({3'b000, 5'(length - 6'd1), fraction}) + $signed({exponent, 9'd0});

  always_comb begin
    if (energy_r == 0 || level_raw < 0) begin
      level = '0;
    end else begin
      level = level_raw;
    end
  end

  // one-pole smoothing of Syy or See
  logic [15:0] state;
  logic signed [16:0] state_step;
  logic [15:0] state_new;

  assign state = select_see ? spectra[15:0] : spectra[31:16];
  assign state_step = ($signed({1'b0, level_r}) - $signed({1'b0, state})) >>> sshift;
  assign state_new = 16'($signed({1'b0, state}) + state_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_r <= '0;
      level_r <= '0;
      spectrum_new <= '0;
    end else if (adv) begin
      energy_r <= energy;
      level_r <= level;
      spectrum_new <= state_new;
    end
  end

  // gain from the log ratio of echo to error power
  logic [15:0] echo_level;
  logic signed [17:0] ratio;
  logic signed [17:0] ratio_r;
  logic signed [9:0]  octave;
  logic [9:0]  octave_down;
  logic [4:0]  down;
  logic [15:0] ramp;
  logic [15:0] gain_raw;
  logic [14:0] gain;

  assign ratio = $signed({2'b00, echo_level}) - $signed({2'b00, spectrum_new}) + 18'(beta);
  assign octave = 10'(ratio_r >>> 8);
  assign octave_down = 10'(-octave);
  assign down = (octave_down > 10'd16) ? 5'd16 : octave_down[4:0];
  assign ramp = {1'b1, ratio_r[7:0], 7'd0} >> down;
  assign gain_raw = ratio_r[17] ? 16'd32768 - ramp : 16'd0;

  always_comb begin
    if (gain_raw > 16'd32767) begin
      gain = 15'd32767;
    end else if (gain_raw[14:0] < gain_floor) begin
      gain = gain_floor;
    end else begin
      gain = gain_raw[14:0];
    end
  end

  // three-bin window, gain[-1] = gain[1] and gain[128] = gain[127]
  logic [14:0] gain_next;
  logic [14:0] gain_current;
  logic [14:0] gain_previous;
  logic [14:0] gain_left;
  logic [16:0] window_sum;
  logic [14:0] smooth_r;
  logic [14:0] first_gain;

  assign gain_left = smooth_edge ? gain_next : gain_previous;
  assign window_sum = 17'(gain_left) + 17'({gain_current, 1'b0}) + 17'(gain_next) + 17'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_level <= '0;
      ratio_r <= '0;
      gain_next <= '0;
      gain_current <= '0;
      gain_previous <= '0;
      smooth_r <= '0;
      first_gain <= '0;
    end else if (adv) begin
      if (!ratio_load) begin
        echo_level <= spectra[31:16];
      end
      if (ratio_load) begin
        ratio_r <= ratio;
      end
      if (window_load) begin
        gain_next <= window_copy ? gain_next : gain;
        gain_current <= gain_next;
        gain_previous <= gain_current;
      end
      if (smooth_load) begin
        smooth_r <= 15'(window_sum >> 2);
      end
      if (smooth_edge) begin
        first_gain <= 15'(window_sum >> 2);
      end
    end
  end

  // applied gain, 32768 passes the error unchanged
  logic [15:0] gain_applied;
  logic signed [16:0] factor;
  logic [15:0] multiplier;
  logic signed [31:0] product;
  logic signed [15:0] part_new;
  logic [15:0] part_r;
  logic [15:0] re_hold;

  always_comb begin
    if (!supp_en) begin
      gain_applied = 16'd32768;
    end else if (use_first_gain) begin
      gain_applied = {1'b0, first_gain};
    end else begin
      gain_applied = {1'b0, smooth_r};
    end
  end

  assign factor = square_mode ? $signed({1'b0, square_in}) : 17'(error_part);
  assign multiplier = square_mode ? square_in : gain_applied;

  aec_mul #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .P_WIDTH (32)
  ) u_gain_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (adv),
    .a       (factor),
    .b       (multiplier),
    .product (product)
  );

  assign square_out = product[30:0];

  // the smoothed gain never exceeds 32767, so the rounded product always fits
  assign part_new = 16'(((product >>> 14) + 32'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_r <= '0;
      re_hold <= '0;
    end else if (adv) begin
      part_r <= part_new;
      if (hold_re) begin
        re_hold <= part_r;
      end
    end
  end

  assign error_word = {re_hold, part_r};

endmodule
