module aec_pass (
  input  logic        clk,
  input  logic        rst_n,

  // command
  input  logic        start,
  input  logic [2:0]  pass,
  input  logic [1:0]  channel,
  input  logic [1:0]  slot,
  input  logic signed [5:0] exp_in,
  input  logic        buffer,
  input  logic        ref_parity,
  input  logic [4:0]  ring_ptr,
  output logic        busy,
  output logic        done,
  output logic [15:0] bound_out,
  output logic signed [5:0] exp_out,
  input  logic        clear,

  // configuration snapshot
  input  logic [15:0] mu,
  input  logic [31:0] delta,
  input  logic [3:0]  pshift,
  input  logic [3:0]  sshift,
  input  logic [8:0]  dtd_thresh,
  input  logic [3:0]  dtd_hang,
  input  logic [7:0]  freeze_max,
  input  logic [31:0] ref_min,
  input  logic [15:0] beta,
  input  logic [14:0] gain_floor,
  input  logic        supp_en,
  input  logic        adapt_en,
  input  logic        force_adapt,

  // work memories
  output logic        work_req,
  output logic        work_we,
  output logic        work_mem,
  output logic [7:0]  work_addr,
  output logic [31:0] work_wdata,
  input  logic        work_gnt,
  input  logic [31:0] work_rdata0,
  input  logic [31:0] work_rdata1,

  // reference memory
  output logic        refm_rd_en,
  output logic [8:0]  refm_rd_addr,
  output logic        refm_wr_en,
  output logic [8:0]  refm_wr_addr,
  output logic [31:0] refm_wr_data,
  output logic [31:0] refm_wr_mask,
  input  logic [31:0] refm_rd_data,

  // spectra memory
  output logic        spec_rd_en,
  output logic [8:0]  spec_rd_addr,
  output logic        spec_wr_en,
  output logic [8:0]  spec_wr_addr,
  output logic [31:0] spec_wr_data,
  output logic [31:0] spec_wr_mask,
  input  logic [31:0] spec_rd_data,

  // sample memory
  output logic        samp_rd_en,
  output logic [8:0]  samp_rd_addr,
  output logic        samp_wr_en,
  output logic [8:0]  samp_wr_addr,
  output logic [63:0] samp_wr_data,
  output logic [63:0] samp_wr_mask,
  // only the channel fields of a sample word are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] samp_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ring
  output logic        ring_wr_en,
  output logic [10:0] ring_wr_addr,
  output logic [63:0] ring_wr_data,

  // detector decisions
  output logic [3:0]  adapt,
  output logic [3:0]  freeze
);

  // pass codes
  localparam logic [2:0] PASS_REF_LOAD   = 3'd0;
  localparam logic [2:0] PASS_RING_STORE = 3'd1;
  localparam logic [2:0] PASS_ECHO_POWER = 3'd2;
  localparam logic [2:0] PASS_ERROR      = 3'd3;
  localparam logic [2:0] PASS_STEP_SUPP  = 3'd4;
  localparam logic [2:0] PASS_OUTPUT     = 3'd5;
  localparam logic [2:0] PASS_MASK       = 3'd6;

  localparam logic [1:0] SUM_BOTH = 2'd0;
  localparam logic [1:0] SUM_RE   = 2'd1;
  localparam logic [1:0] SUM_HIGH = 2'd2;

  function automatic logic [6:0] rev(input logic [6:0] k);
    rev = {k[1:0], k[3:2], k[5:4], k[6]};
  endfunction

  function automatic logic in_range(input logic [8:0] t, input int low, input int high);
    in_range = (int'(t) >= low) && (int'(t) <= high);
  endfunction

  function automatic logic [15:0] magnitude16(input logic signed [15:0] v);
    magnitude16 = v[15] ? 16'(-v) : 16'(v);
  endfunction

  function automatic logic signed [15:0] sample16(input logic signed [23:0] s);
    logic signed [16:0] rounded;
    rounded = 17'((25'(s) + 25'sd128) >>> 8);
    if (rounded > 17'sd32767) begin
      sample16 = 16'sd32767;
    end else begin
      sample16 = 16'(rounded);
    end
  endfunction

  function automatic logic signed [15:0] time16(input logic signed [15:0] v, input logic signed [5:0] e);
    logic signed [6:0]  shift;
    logic [4:0]         amount;
    logic signed [16:0] down;
    logic signed [39:0] wide;
    shift = 7'sd8 - 7'(e);
    if (shift > 0) begin
      amount = (shift > 7'sd16) ? 5'd16 : 5'(shift);
      down = (17'(v) >>> (amount - 5'd1)) + 17'sd1;
      time16 = 16'(down >>> 1);
    end else begin
      wide = 40'(v) <<< 5'(-shift);
      if (wide > 40'sd32767) begin
        time16 = 16'sd32767;
      end else if (wide < -40'sd32768) begin
        time16 = -16'sd32768;
      end else begin
        time16 = 16'(wide);
      end
    end
  endfunction

  function automatic logic signed [15:0] difference16(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [16:0] wide;
    wide = 17'(a) - 17'(b);
    if (wide > 17'sd32767) begin
      difference16 = 16'sd32767;
    end else if (wide < -17'sd32768) begin
      difference16 = -16'sd32768;
    end else begin
      difference16 = 16'(wide);
    end
  endfunction

  // command
  logic [2:0]        pass_r;
  logic [1:0]        channel_r;
  logic [1:0]        slot_r;
  logic signed [5:0] exp_r;
  logic              buffer_r;
  logic              parity_r;
  logic [4:0]        ptr_r;
  logic [8:0]        tick;
  logic [1:0]        phase;
  logic [6:0]        group;
  logic [8:0]        last_tick;
  logic              adv;
  logic              finish;

  assign adv = !(work_req && !work_gnt);
  assign finish = busy && adv && tick == last_tick;

  always_comb begin
    case (pass_r)
      PASS_REF_LOAD:   last_tick = 9'd261;
      PASS_RING_STORE: last_tick = 9'd265;
      PASS_ECHO_POWER: last_tick = 9'd265;
      PASS_ERROR:      last_tick = 9'd207;
      PASS_STEP_SUPP:  last_tick = 9'd279;
      PASS_OUTPUT:     last_tick = 9'd131;
      PASS_MASK:       last_tick = 9'd130;
      default:         last_tick = 9'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass_r <= '0;
      channel_r <= '0;
      slot_r <= '0;
      exp_r <= '0;
      buffer_r <= 1'b0;
      parity_r <= 1'b0;
      ptr_r <= '0;
      exp_out <= '0;
      tick <= '0;
      phase <= '0;
      group <= '0;
    end else begin
      done <= finish;
      if (start && !busy) begin
        busy <= 1'b1;
        pass_r <= pass;
        channel_r <= channel;
        slot_r <= slot;
        exp_r <= exp_in;
        buffer_r <= buffer;
        parity_r <= ref_parity;
        ptr_r <= ring_ptr;
        tick <= '0;
        phase <= '0;
        group <= '0;
        case (pass)
          PASS_REF_LOAD: exp_out <= '0;
          PASS_ERROR:    exp_out <= '0;
          PASS_MASK:     exp_out <= exp_in - 6'sd8;
          default:       exp_out <= exp_in;
        endcase
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy && adv) begin
        tick <= tick + 9'd1;
        if (phase == 2'd2) begin
          phase <= '0;
          group <= group + 7'd1;
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // schedule
  logic       odd;
  logic [6:0] bin2;
  logic [6:0] bin5;
  logic [6:0] bin6;
  logic [5:0] pair7;
  logic [6:0] bin11;
  logic [6:0] bin21;
  logic [6:0] bin25;

  assign odd = tick[0];
  assign bin2 = 7'((tick - 9'd2) >> 1);
  assign bin5 = 7'((tick - 9'd5) >> 1);
  assign bin6 = 7'((tick - 9'd6) >> 1);
  assign pair7 = 6'((tick - 9'd7) >> 2);
  assign bin11 = 7'((tick - 9'd11) >> 1);
  assign bin21 = 7'((tick - 9'd21) >> 1);
  assign bin25 = 7'((tick - 9'd25) >> 1);

  logic        work_rd;
  logic        work_wr;
  logic [6:0]  work_word;
  logic [31:0] work_data;
  logic        refm_rd;
  logic        refm_wr;
  logic        spec_rd;
  logic        spec_wr;
  logic [6:0]  spec_bin;
  logic        samp_rd;
  logic        samp_wr;
  logic [6:0]  frame;
  logic        bound_add;
  logic signed [15:0] bound_value;

  // unit strobes
  logic [1:0]  sum_select;
  logic        square128_load;
  logic        power_load;
  logic        power128_load;
  logic        use_power128;
  logic        capture_128;
  logic        capture_n0;
  logic        use_rmu128;
  logic        align_re0;
  logic        align_im0;
  logic        word0_n;
  logic        level_word0;
  logic        window_load;
  logic        window_copy;
  logic        smooth_load;
  logic        smooth_edge;
  logic        use_first_gain;
  logic        reference_clear;
  logic        reference_add;
  logic        energy_clear;
  logic        near_add;
  logic        error_add;
  logic        product_step;
  logic        decide;
  logic        delay_load;
  logic        first_load;
  logic        first_part;
  logic        ring_hold_load;
  logic        sample_hold_load;
  logic        even_hold_load;
  logic        odd_hold_load;
  logic        convert_im;

  // operand selects of the multipliers are decoded a tick ahead, so that no
  // tick compare lies on a multiplier path.
  logic step_busy;

  assign step_busy = busy && pass_r == PASS_STEP_SUPP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_rmu128 <= 1'b0;
      use_first_gain <= 1'b0;
      first_part <= 1'b0;
    end else if (adv) begin
      use_rmu128 <= step_busy && tick == 9'd17;
      use_first_gain <= step_busy && tick == 9'd272;
      first_part <= step_busy && (tick == 9'd272 || tick == 9'd273);
    end
  end

  // datapath registers used by the schedule
  logic [31:0] word_r;
  logic [15:0] word_re_size;
  logic [15:0] word_im_size;
  logic signed [15:0] sample_r;
  logic [15:0] sample_size;
  logic signed [15:0] sample_hold;
  logic signed [15:0] time_r;
  logic signed [15:0] error_r;
  logic [15:0] error_size;
  logic signed [15:0] error_even;
  logic signed [15:0] error_odd;
  logic [31:0] ring_hold;
  logic [31:0] power_new;
  logic [31:0] g_word;
  logic [31:0] supp_word;
  logic [15:0] spectrum_new;

  always_comb begin
    work_rd = 1'b0;
    work_wr = 1'b0;
    work_word = '0;
    work_data = '0;
    refm_rd = 1'b0;
    refm_rd_addr = '0;
    refm_wr = 1'b0;
    refm_wr_addr = '0;
    refm_wr_data = '0;
    spec_rd = 1'b0;
    spec_wr = 1'b0;
    spec_bin = '0;
    samp_rd = 1'b0;
    samp_wr = 1'b0;
    frame = '0;
    ring_wr_en = 1'b0;
    ring_wr_addr = '0;
    bound_add = 1'b0;
    bound_value = '0;
    sum_select = SUM_BOTH;
    square128_load = 1'b0;
    power_load = 1'b0;
    power128_load = 1'b0;
    use_power128 = 1'b0;
    capture_128 = 1'b0;
    capture_n0 = 1'b0;
    align_re0 = 1'b0;
    align_im0 = 1'b0;
    word0_n = 1'b0;
    level_word0 = 1'b0;
    window_load = 1'b0;
    window_copy = 1'b0;
    smooth_load = 1'b0;
    smooth_edge = 1'b0;
    reference_clear = 1'b0;
    reference_add = 1'b0;
    energy_clear = 1'b0;
    near_add = 1'b0;
    error_add = 1'b0;
    product_step = 1'b0;
    decide = 1'b0;
    delay_load = 1'b0;
    first_load = 1'b0;
    ring_hold_load = 1'b0;
    sample_hold_load = 1'b0;
    even_hold_load = 1'b0;
    odd_hold_load = 1'b0;
    convert_im = 1'b0;

    if (busy) begin
      case (pass_r)

        // block samples n = tick read, converted and written in pairs
        PASS_REF_LOAD: begin
          refm_rd = in_range(tick, 0, 255);
          refm_rd_addr = {1'b0, tick[7] ? parity_r : !parity_r, tick[6:0]};
          sample_hold_load = !odd;
          work_wr = odd && in_range(tick, 5, 259);
          work_word = bin5;
          work_data = {sample_hold, sample_r};
          bound_add = in_range(tick, 4, 259);
          bound_value = sample_r;
          reference_clear = tick == 9'd0;
          reference_add = in_range(tick, 134, 261);
        end

        // bin k read at 2k+2, power written at 2k+11, ring pairs at 4i+7
        PASS_RING_STORE: begin
          work_rd = !odd && in_range(tick, 2, 256);
          work_word = rev(bin2);
          refm_rd = !odd && in_range(tick, 6, 260);
          refm_rd_addr = {2'b10, bin6};
          if (tick == 9'd8) begin
            sum_select = SUM_RE;
          end else if (tick == 9'd9) begin
            sum_select = SUM_HIGH;
          end
          square128_load = tick == 9'd8;
          power_load = !odd;
          power128_load = tick == 9'd11;
          refm_wr = odd && in_range(tick, 11, 265);
          refm_wr_addr = {2'b10, bin11};
          refm_wr_data = power_new;
          ring_hold_load = tick[1:0] == 2'd2;
          ring_wr_en = tick[1:0] == 2'd3 && in_range(tick, 7, 259);
          ring_wr_addr = {ptr_r, pair7};
        end

        // bin k read at 2k+2, Syy written at 2k+11
        PASS_ECHO_POWER: begin
          work_rd = !odd && in_range(tick, 2, 256);
          work_word = rev(bin2);
          spec_rd = !odd && in_range(tick, 6, 260);
          spec_wr = odd && in_range(tick, 11, 265);
          spec_bin = odd ? bin11 : bin6;
          level_word0 = tick == 9'd8;
        end

        // word 64+g read at 3g, error written at 3g+7, zero to word g at 3g+2
        PASS_ERROR: begin
          work_rd = phase == 2'd0 && group <= 7'd63;
          samp_rd = phase != 2'd2 && group <= 7'd63;
          frame = {group[5:0], phase[0]};
          if (phase == 2'd2) begin
            work_wr = group <= 7'd63;
            work_word = group;
            work_data = '0;
          end else if (phase == 2'd1) begin
            work_wr = group >= 7'd2 && group <= 7'd65;
            work_word = group + 7'd62;
            work_data = {error_even, error_odd};
          end else begin
            work_word = {1'b1, group[5:0]};
          end
          convert_im = phase == 2'd1;
          even_hold_load = phase == 2'd2;
          odd_hold_load = phase == 2'd0;
          bound_add = phase != 2'd1 && in_range(tick, 5, 195);
          bound_value = error_r;
          energy_clear = tick == 9'd0;
          near_add = phase != 2'd2 && group >= 7'd2 && group <= 7'd65;
          error_add = phase != 2'd0 && group >= 7'd2 && group <= 7'd65;
          product_step = in_range(tick, 198, 206);
          decide = tick == 9'd207;
        end

        // P128 enters the divider ahead of bin 0; bin k read at 2k+2, See at
        // 2k+11, E' at 2k+21 (word 0 last), G at 2k+25
        PASS_STEP_SUPP: begin
          work_rd = !odd && in_range(tick, 2, 256);
          work_wr = odd && in_range(tick, 23, 277);
          work_word = odd ? rev(bin21) : rev(bin2);
          work_data = supp_word;
          refm_rd = !odd && in_range(tick, 2, 256);
          refm_rd_addr = {2'b10, bin2};
          refm_wr = odd && in_range(tick, 25, 279);
          refm_wr_addr = {2'b11, bin25};
          refm_wr_data = g_word;
          spec_rd = !odd && in_range(tick, 6, 260);
          spec_wr = odd && in_range(tick, 11, 265);
          spec_bin = odd ? bin11 : bin6;
          level_word0 = tick == 9'd8;
          use_power128 = tick == 9'd3;
          capture_128 = tick == 9'd15;
          capture_n0 = tick == 9'd17;
          align_re0 = tick == 9'd19;
          align_im0 = tick == 9'd20;
          word0_n = tick == 9'd22;
          window_load = odd && tick <= 9'd269;
          window_copy = tick == 9'd269;
          smooth_load = !odd && in_range(tick, 16, 270);
          smooth_edge = tick == 9'd16;
          delay_load = !odd;
          first_load = tick == 9'd6;
          bound_add = in_range(tick, 22, 277);
          bound_value = supp_word[15:0];
        end

        // word 64+g read at 2g, samples written at 2g+4 and 2g+5
        PASS_OUTPUT: begin
          work_rd = !odd && in_range(tick, 0, 126);
          work_word = {1'b1, tick[6:1]};
          convert_im = !odd;
          samp_wr = in_range(tick, 4, 131);
          frame = 7'(tick - 9'd4);
        end

        // word 64+g read at 2g, zero to word g at 2g+1
        PASS_MASK: begin
          work_rd = !odd && in_range(tick, 0, 126);
          work_wr = odd && in_range(tick, 1, 127);
          work_word = {!odd, tick[6:1]};
          work_data = '0;
          bound_add = in_range(tick, 3, 130);
          bound_value = odd ? word_r[31:16] : word_r[15:0];
        end

        default: begin
        end
      endcase
    end
  end

  // memory ports
  assign work_req = work_rd || work_wr;
  assign work_we = work_wr;
  assign work_mem = slot_r[0];
  assign work_addr = {slot_r[1], work_word};
  assign work_wdata = work_data;

  assign refm_rd_en = refm_rd;
  assign refm_wr_en = refm_wr;
  assign refm_wr_mask = '1;

  assign spec_rd_en = spec_rd;
  assign spec_rd_addr = {channel_r, spec_bin};
  assign spec_wr_en = spec_wr;
  assign spec_wr_addr = {channel_r, spec_bin};
  assign spec_wr_data = {spectrum_new, spectrum_new};
  assign spec_wr_mask = (pass_r == PASS_STEP_SUPP) ? 32'h0000_ffff : 32'hffff_0000;

  assign samp_rd_en = samp_rd;
  assign samp_rd_addr = {buffer_r, frame, channel_r[1]};
  assign samp_wr_en = samp_wr;
  assign samp_wr_addr = {buffer_r, frame, channel_r[1]};
  assign samp_wr_data = {8'd0, time_r, 8'd0, 8'd0, time_r, 8'd0};
  assign samp_wr_mask = channel_r[0] ? 64'h00ff_ffff_0000_0000 : 64'h0000_0000_00ff_ffff;

  assign ring_wr_data = {ring_hold, word_r};

  // read returns, taken two ticks after the read
  logic [1:0]  work_taking;
  logic [1:0]  refm_taking;
  logic [1:0]  spec_taking;
  logic [1:0]  samp_taking;
  logic [31:0] work_return;
  logic [31:0] refm_return;
  logic [31:0] spec_return;
  logic [23:0] samp_return;
  logic [23:0] samp_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_taking <= '0;
      refm_taking <= '0;
      spec_taking <= '0;
      samp_taking <= '0;
    end else if (adv) begin
      work_taking <= {work_taking[0], work_rd};
      refm_taking <= {refm_taking[0], refm_rd};
      spec_taking <= {spec_taking[0], spec_rd};
      samp_taking <= {samp_taking[0], samp_rd};
    end
  end

  aec_pass_return #(
    .WIDTH (32)
  ) u_work_return (
    .clk     (clk),
    .rst_n   (rst_n),
    .issued  (work_rd && work_gnt),
    .rd_data (slot_r[0] ? work_rdata1 : work_rdata0),
    .take    (work_taking[1] && adv),
    .data    (work_return)
  );

  aec_pass_return #(
    .WIDTH (32)
  ) u_refm_return (
    .clk     (clk),
    .rst_n   (rst_n),
    .issued  (refm_rd && adv),
    .rd_data (refm_rd_data),
    .take    (refm_taking[1] && adv),
    .data    (refm_return)
  );

  aec_pass_return #(
    .WIDTH (32)
  ) u_spec_return (
    .clk     (clk),
    .rst_n   (rst_n),
    .issued  (spec_rd && adv),
    .rd_data (spec_rd_data),
    .take    (spec_taking[1] && adv),
    .data    (spec_return)
  );

  assign samp_field = channel_r[0] ? samp_rd_data[55:32] : samp_rd_data[23:0];

  aec_pass_return #(
    .WIDTH (24)
  ) u_samp_return (
    .clk     (clk),
    .rst_n   (rst_n),
    .issued  (samp_rd && adv),
    .rd_data (samp_field),
    .take    (samp_taking[1] && adv),
    .data    (samp_return)
  );

  // data registers
  logic [31:0] refm_r;
  logic [31:0] spec_r;
  logic [23:0] samp_r;
  logic [31:0] delay [6];
  logic [31:0] first_word;
  logic [31:0] error_source;
  logic signed [15:0] error_part;
  logic signed [15:0] convert_in;
  logic signed [15:0] sample_next;
  logic signed [15:0] error_next;

  assign convert_in = convert_im ? word_r[15:0] : word_r[31:16];
  assign sample_next = sample16((pass_r == PASS_ERROR) ? samp_r : refm_r[23:0]);
  assign error_next = difference16(sample_r, time_r);

  // magnitudes for the squarer are registered next to their values

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_r <= '0;
      word_re_size <= '0;
      word_im_size <= '0;
      refm_r <= '0;
      spec_r <= '0;
      samp_r <= '0;
      sample_r <= '0;
      sample_size <= '0;
      sample_hold <= '0;
      time_r <= '0;
      error_r <= '0;
      error_size <= '0;
      error_even <= '0;
      error_odd <= '0;
      ring_hold <= '0;
      first_word <= '0;
      for (int i = 0; i < 6; i++) begin
        delay[i] <= '0;
      end
    end else if (adv) begin
      if (work_taking[1]) begin
        word_r <= work_return;
        word_re_size <= magnitude16(work_return[31:16]);
        word_im_size <= magnitude16(work_return[15:0]);
      end
      if (refm_taking[1]) begin
        refm_r <= refm_return;
      end
      if (spec_taking[1]) begin
        spec_r <= spec_return;
      end
      if (samp_taking[1]) begin
        samp_r <= samp_return;
      end
      sample_r <= sample_next;
      sample_size <= magnitude16(sample_next);
      if (sample_hold_load) begin
        sample_hold <= sample_r;
      end
      time_r <= time16(convert_in, exp_r);
      error_r <= error_next;
      error_size <= magnitude16(error_next);
      if (even_hold_load) begin
        error_even <= error_r;
      end
      if (odd_hold_load) begin
        error_odd <= error_r;
      end
      if (ring_hold_load) begin
        ring_hold <= word_r;
      end
      if (delay_load) begin
        delay[0] <= word_r;
        for (int i = 1; i < 6; i++) begin
          delay[i] <= delay[i-1];
        end
      end
      if (first_load) begin
        first_word <= word_r;
      end
    end
  end

  assign error_source = first_part ? first_word : delay[5];
  assign error_part = odd ? error_source[31:16] : error_source[15:0];

  // shared squarer, real and imaginary parts on alternate ticks
  logic [15:0] square_in;
  logic signed [30:0] square_product;
  logic [30:0] square;
  logic [30:0] square_held;
  logic [30:0] error_square;

  always_comb begin
    case (pass_r)
      PASS_REF_LOAD: square_in = sample_size;
      PASS_ERROR:    square_in = sample_size;
      default:       square_in = odd ? word_re_size : word_im_size;
    endcase
  end

  aec_mul #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .P_WIDTH (31)
  ) u_square (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (adv),
    .a       ($signed({1'b0, square_in})),
    .b       (square_in),
    .product (square_product)
  );

  assign square = square_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_held <= '0;
    end else if (adv && odd) begin
      square_held <= square;
    end
  end

  // magnitude bound of the words written
  logic [15:0] bound_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_r <= '0;
    end else if (start && !busy) begin
      bound_r <= '0;
    end else if (adv && bound_add && magnitude16(bound_value) > bound_r) begin
      bound_r <= magnitude16(bound_value);
    end
  end

  assign bound_out = bound_r;

  // units
  aec_step u_step (
    .clk           (clk),
    .rst_n         (rst_n),
    .adv           (adv),
    .clear         (clear),
    .square        (square),
    .square_held   (square_held),
    .power         (refm_r),
    .error_part    (error_part),
    .exponent      (exp_r),
    .pshift        (pshift),
    .mu            (mu),
    .delta         (delta),
    .sum_select    (sum_select),
    .square128_load (square128_load),
    .power_load    (power_load),
    .power128_load (power128_load),
    .power_new     (power_new),
    .use_power128  (use_power128),
    .first         (odd),
    .capture_128   (capture_128),
    .capture_n0    (capture_n0),
    .use_rmu128    (use_rmu128),
    .align_re0     (align_re0),
    .align_im0     (align_im0),
    .hold_re       (odd),
    .word0_n       (word0_n),
    .shift_load    (!odd),
    .g_load        (odd),
    .g_word        (g_word)
  );

  aec_supp u_supp (
    .clk            (clk),
    .rst_n          (rst_n),
    .adv            (adv),
    .square         (square),
    .square_held    (square_held),
    .level_word0    (level_word0),
    .exponent       (exp_r),
    .spectra        (spec_r),
    .select_see     (pass_r == PASS_STEP_SUPP),
    .sshift         (sshift),
    .beta           (beta),
    .gain_floor     (gain_floor),
    .supp_en        (supp_en),
    .ratio_load     (odd),
    .window_load    (window_load),
    .window_copy    (window_copy),
    .smooth_load    (smooth_load),
    .smooth_edge    (smooth_edge),
    .use_first_gain (use_first_gain),
    .error_part     (error_part),
    .hold_re        (!odd),
    .square_mode    (pass_r == PASS_ERROR),
    .square_in      (error_size),
    .spectrum_new   (spectrum_new),
    .error_word     (supp_word),
    .square_out     (error_square)
  );

  aec_dtd u_dtd (
    .clk             (clk),
    .rst_n           (rst_n),
    .adv             (adv),
    .clear           (clear),
    .square_a        (square),
    .square_b        (error_square),
    .reference_clear (reference_clear),
    .reference_add   (reference_add),
    .energy_clear    (energy_clear),
    .near_add        (near_add),
    .error_add       (error_add),
    .product_step    (product_step),
    .decide          (decide),
    .channel         (channel_r),
    .dtd_thresh      (dtd_thresh),
    .dtd_hang        (dtd_hang),
    .freeze_max      (freeze_max),
    .ref_min         (ref_min),
    .adapt_en        (adapt_en),
    .force_adapt     (force_adapt),
    .adapt           (adapt),
    .freeze          (freeze)
  );

endmodule
