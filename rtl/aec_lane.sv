module aec_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0,
  parameter int NBANK = 8 / LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic [1:0]                 pass,
  input  logic [1:0]                 channel,
  input  logic [4:0]                 q,
  input  logic [4:0]                 ring_ptr,
  input  logic [191:0]               part_exp,
  input  logic signed [5:0]          xmax,
  input  logic [1:0]                 slot,
  input  logic signed [5:0]          ev,
  output logic                       busy,
  output logic                       done,
  output logic [15:0]                y_bound,
  output logic [5:0]                 conv_shift,

  output logic [NBANK-1:0]           bank_rd_en,
  output logic [NBANK-1:0][10:0]     bank_rd_addr,
  output logic [NBANK-1:0]           bank_wr_en,
  output logic [NBANK-1:0][10:0]     bank_wr_addr,
  output logic [NBANK-1:0][63:0]     bank_wr_data,
  output logic [NBANK-1:0][63:0]     bank_wr_mask,
  input  logic [NBANK-1:0][63:0]     bank_rd_data,

  input  logic                       ring_slot_ok,
  output logic                       ring_rd_en,
  output logic [10:0]                ring_rd_addr,
  input  logic [63:0]                ring_rd_data,

  output logic                       refm_rd_en,
  output logic [8:0]                 refm_rd_addr,
  input  logic [31:0]                refm_rd_data,

  output logic                       work_rd_en,
  output logic                       work_wr_en,
  output logic                       work_mem,
  output logic [7:0]                 work_addr,
  output logic [31:0]                work_wdata,
  input  logic [31:0]                work_rdata0,
  input  logic [31:0]                work_rdata1
);

  localparam int BANK_BITS = (LANES == 1) ? 3 : 2;

  localparam logic [1:0] PASS_FILTER   = 2'd0;
  localparam logic [1:0] PASS_UPDATE   = 2'd1;
  localparam logic [1:0] PASS_CONVERT  = 2'd2;
  localparam logic [1:0] PASS_SUBTRACT = 2'd3;

  // Every request is issued by the counter step n and reaches the memory
  // port two cycles later. Filter and update elements t = 0..4095 take
  // their ring word at step t, so the offsets below place each later
  // action of element t against the latency of the memories and the pipeline.
  localparam logic [12:0] FILTER_READ    = 13'd1;
  localparam logic [12:0] UPDATE_READ    = 13'd4;
  localparam logic [12:0] MULTIPLY       = 13'd5;
  localparam logic [12:0] FILTER_WRITE   = 13'd9;
  localparam logic [12:0] UPDATE_WRITE   = 13'd9;
  localparam logic [12:0] CONVERT_WRITE  = 13'd6;
  localparam logic [12:0] SUBTRACT_WRITE = 13'd6;
  localparam logic [12:0] LAST_SEQUENCE  = 13'd4104;
  localparam logic [12:0] LAST_CONVERT   = 13'd133;
  localparam logic [12:0] LAST_SUBTRACT  = 13'd260;

  // Channel bit 0 is fixed by the lane with two lanes, and partition bit 2
  // selects the bank with one lane, so one input bit is unused either way.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] coef_addr(input logic [1:0] ch, input logic [4:0] part, input logic [6:0] bin);
    if (LANES == 1) begin
      coef_addr = {ch, part[4:3], bin};
    end else begin
      coef_addr = {ch[1], part[4:2], bin};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [6:0] rev(input logic [6:0] k);
    rev = {k[1:0], k[3:2], k[5:4], k[6]};
  endfunction

  function automatic logic signed [47:0] round_shift(input logic signed [47:0] value, input logic signed [5:0] amount);
    logic signed [47:0] right;
    right = value >>> (amount - 6'sd1);
    if (amount > 6'sd0) begin
      round_shift = (right + 48'sd1) >>> 1;
    end else begin
      round_shift = value <<< (-amount);
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [63:0] value);
    if (value > 64'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -64'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [49:0] value);
    if (value > 50'sd2147483647) begin
      sat32 = 32'sh7fffffff;
    end else if (value < -50'sd2147483648) begin
      sat32 = 32'sh80000000;
    end else begin
      sat32 = value[31:0];
    end
  endfunction

  function automatic logic [15:0] magnitude16(input logic signed [15:0] value);
    magnitude16 = value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [31:0] magnitude32(input logic signed [31:0] value);
    magnitude32 = value[31] ? 32'(-value) : value;
  endfunction

  function automatic logic [5:0] bitlen32(input logic [31:0] value);
    bitlen32 = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        bitlen32 = 6'(i + 1);
      end
    end
  endfunction

  // command
  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    RUN
  } state_t;

  state_t             state;
  logic [12:0]        n;
  logic [1:0]         pass_q;
  logic [1:0]         channel_q;
  logic [4:0]         q_q;
  logic [4:0]         ring_ptr_q;
  logic [1:0]         slot_q;
  logic signed [5:0]  ev_shift;
  logic [5:0]         round_amount;
  logic               slot_ok_q;
  logic [12:0]        last_step;
  logic               uses_ring;
  logic               accept;
  logic [31:0]        mq;
  logic signed [6:0]  round_point;
  logic [5:0]         mq_shift;

  assign accept      = start & ~busy;
  assign uses_ring   = (pass_q == PASS_FILTER) | (pass_q == PASS_UPDATE);
  assign round_point = 7'sd26 + 7'(xmax);
  assign mq_shift    = (bitlen32(mq) > 6'd15) ? bitlen32(mq) - 6'd15 : 6'd0;

  always_comb begin
    case (pass_q)
      PASS_CONVERT:  last_step = LAST_CONVERT;
      PASS_SUBTRACT: last_step = LAST_SUBTRACT;
      default:       last_step = LAST_SEQUENCE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q       <= PASS_FILTER;
      channel_q    <= '0;
      q_q          <= '0;
      ring_ptr_q   <= '0;
      slot_q       <= '0;
      ev_shift     <= '0;
      round_amount <= '0;
      conv_shift   <= '0;
    end else if (accept) begin
      pass_q       <= pass;
      channel_q    <= channel;
      q_q          <= q;
      ring_ptr_q   <= ring_ptr;
      slot_q       <= slot;
      ev_shift     <= (ev == -6'sd32) ? 6'sd31 : -ev;
      round_amount <= (round_point > 7'sd0) ? 6'(round_point - 7'sd1) : 6'd0;
      if (pass == PASS_CONVERT) begin
        conv_shift <= mq_shift;
      end
    end
  end

  // The ring grant alternates every cycle with two lanes, so a grant seen
  // one cycle before the first step also holds when that step reaches the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ok_q <= 1'b0;
    end else begin
      slot_ok_q <= ring_slot_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      n     <= '0;
      busy  <= 1'b0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ALIGN;
            busy  <= 1'b1;
          end
        end
        ALIGN: begin
          n <= '0;
          if (slot_ok_q | ~uses_ring) begin
            state <= RUN;
          end
        end
        default: begin
          n <= n + 13'd1;
          if (n == last_step + 13'd1) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // step decode
  logic              running;
  logic [12:0]       filter_read_step;
  logic [12:0]       update_read_step;
  logic [12:0]       multiply_step;
  logic [12:0]       filter_write_step;
  logic [12:0]       update_write_step;
  logic [6:0]        convert_write_bin;
  logic [6:0]        subtract_write_bin;

  assign running             = (state == RUN);
  assign filter_read_step    = n - FILTER_READ;
  assign update_read_step    = n - UPDATE_READ;
  assign multiply_step       = n - MULTIPLY;
  assign filter_write_step   = n - FILTER_WRITE;
  assign update_write_step   = n - UPDATE_WRITE;
  assign convert_write_bin   = 7'(n - CONVERT_WRITE);
  assign subtract_write_bin  = n[7:1] - 7'(SUBTRACT_WRITE >> 1);

  // requests of the step
  logic              ring_req;
  logic [10:0]       ring_req_addr;
  logic              refm_req;
  logic [8:0]        refm_req_addr;
  logic              coef_rd_req;
  logic [4:0]        coef_rd_part;
  logic [6:0]        coef_rd_bin;
  logic              coef_wr_req;
  logic [4:0]        coef_wr_part;
  logic [6:0]        coef_wr_bin;
  logic              work_rd_req;
  logic              work_wr_req;
  logic [6:0]        work_bin;

  always_comb begin
    ring_req      = 1'b0;
    ring_req_addr = {ring_ptr_q - n[5:1], n[11:6]};
    refm_req      = 1'b0;
    refm_req_addr = {2'b11, n[11:6], n[0]};
    coef_rd_req   = 1'b0;
    coef_rd_part  = q_q;
    coef_rd_bin   = n[6:0];
    coef_wr_req   = 1'b0;
    coef_wr_part  = q_q;
    coef_wr_bin   = convert_write_bin;
    work_rd_req   = 1'b0;
    work_wr_req   = 1'b0;
    work_bin      = convert_write_bin;

    case (pass_q)
      PASS_FILTER: begin
        ring_req     = running & ~n[12] & ~n[0];
        coef_rd_req  = running & ~filter_read_step[12];
        coef_rd_part = filter_read_step[5:1];
        coef_rd_bin  = {filter_read_step[11:6], filter_read_step[0]};
        work_wr_req  = running & ~filter_write_step[12] & (filter_write_step[5:1] == 5'd31);
        work_bin     = {filter_write_step[11:6], filter_write_step[0]};
      end
      PASS_UPDATE: begin
        ring_req     = running & ~n[12] & ~n[0];
        refm_req     = running & ~n[12] & (n[5:1] == 5'd0);
        coef_rd_req  = running & ~update_read_step[12];
        coef_rd_part = update_read_step[5:1];
        coef_rd_bin  = {update_read_step[11:6], update_read_step[0]};
        coef_wr_req  = running & ~update_write_step[12];
        coef_wr_part = update_write_step[5:1];
        coef_wr_bin  = {update_write_step[11:6], update_write_step[0]};
      end
      PASS_CONVERT: begin
        coef_rd_req = running & (n < 13'd128);
        work_wr_req = running & (n >= CONVERT_WRITE) & (n <= LAST_CONVERT);
      end
      default: begin
        work_rd_req = running & ~n[0] & (n < 13'd256);
        work_bin    = n[7:1];
        coef_rd_req = running & n[0] & (n < 13'd256);
        coef_rd_bin = n[7:1];
        coef_wr_req = running & ~n[0] & (n >= SUBTRACT_WRITE) & (n <= LAST_SUBTRACT);
        coef_wr_bin = subtract_write_bin;
      end
    endcase
  end

  // element entering the multiplier
  logic              multiply_valid;
  logic [4:0]        multiply_part;
  logic              multiply_odd;
  logic [4:0]        multiply_slot;
  logic signed [5:0] x_exp;
  logic signed [5:0] g_exp;
  logic signed [7:0] step_shift;
  logic signed [6:0] multiply_shift;

  assign multiply_valid = running & ~multiply_step[12] & uses_ring;
  assign multiply_part  = multiply_step[5:1];
  assign multiply_odd   = multiply_step[0];
  // part_exp is held by ring slot
  assign multiply_slot  = ring_ptr_q - multiply_part;
  assign x_exp          = part_exp[6 * multiply_slot +: 6];

  always_comb begin
    step_shift = 8'sd21 - 8'(x_exp) - 8'(g_exp);
    if (pass_q == PASS_FILTER) begin
      multiply_shift = 7'(x_exp) + 7'sd1;
    end else if (step_shift > 8'sd30) begin
      multiply_shift = 7'sd30;
    end else if (step_shift < -8'sd8) begin
      multiply_shift = -7'sd8;
    end else begin
      multiply_shift = 7'(step_shift);
    end
  end

  // stage A requests
  logic              ring_req_a;
  logic [10:0]       ring_addr_a;
  logic              refm_req_a;
  logic [8:0]        refm_addr_a;
  logic              coef_rd_a;
  logic [BANK_BITS-1:0] coef_rd_bank_a;
  logic [10:0]       coef_rd_addr_a;
  logic              coef_wr_a;
  logic [BANK_BITS-1:0] coef_wr_bank_a;
  logic [10:0]       coef_wr_addr_a;
  logic              work_rd_a;
  logic              work_wr_a;
  logic [7:0]        work_addr_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_req_a     <= 1'b0;
      ring_addr_a    <= '0;
      refm_req_a     <= 1'b0;
      refm_addr_a    <= '0;
      coef_rd_a      <= 1'b0;
      coef_rd_bank_a <= '0;
      coef_rd_addr_a <= '0;
      coef_wr_a      <= 1'b0;
      coef_wr_bank_a <= '0;
      coef_wr_addr_a <= '0;
      work_rd_a      <= 1'b0;
      work_wr_a      <= 1'b0;
      work_addr_a    <= '0;
    end else begin
      ring_req_a     <= ring_req;
      ring_addr_a    <= ring_req_addr;
      refm_req_a     <= refm_req;
      refm_addr_a    <= refm_req_addr;
      coef_rd_a      <= coef_rd_req;
      coef_rd_bank_a <= coef_rd_part[BANK_BITS-1:0];
      coef_rd_addr_a <= coef_addr(channel_q, coef_rd_part, coef_rd_bin);
      coef_wr_a      <= coef_wr_req;
      coef_wr_bank_a <= coef_wr_part[BANK_BITS-1:0];
      coef_wr_addr_a <= coef_addr(channel_q, coef_wr_part, coef_wr_bin);
      work_rd_a      <= work_rd_req;
      work_wr_a      <= work_wr_req;
      work_addr_a    <= {slot_q[1], rev(work_bin)};
    end
  end

  // transport stage to the ports
  logic [10:0]       coef_rd_addr_b;
  logic [10:0]       coef_wr_addr_b;
  logic [63:0]       coef_wr_data_b;
  logic signed [31:0] new_re;
  logic signed [31:0] new_im;
  logic signed [15:0] slot_re;
  logic signed [15:0] slot_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en     <= '0;
      bank_wr_en     <= '0;
      coef_rd_addr_b <= '0;
      coef_wr_addr_b <= '0;
      coef_wr_data_b <= '0;
      ring_rd_en     <= 1'b0;
      ring_rd_addr   <= '0;
      refm_rd_en     <= 1'b0;
      refm_rd_addr   <= '0;
      work_rd_en     <= 1'b0;
      work_wr_en     <= 1'b0;
      work_mem       <= 1'b0;
      work_addr      <= '0;
      work_wdata     <= '0;
    end else begin
      for (int b = 0; b < NBANK; b++) begin
        bank_rd_en[b] <= coef_rd_a & (coef_rd_bank_a == BANK_BITS'(b));
        bank_wr_en[b] <= coef_wr_a & (coef_wr_bank_a == BANK_BITS'(b));
      end
      coef_rd_addr_b <= coef_rd_addr_a;
      coef_wr_addr_b <= coef_wr_addr_a;
      coef_wr_data_b <= {new_re, new_im};
      ring_rd_en     <= ring_req_a;
      ring_rd_addr   <= ring_addr_a;
      refm_rd_en     <= refm_req_a;
      refm_rd_addr   <= refm_addr_a;
      work_rd_en     <= work_rd_a;
      work_wr_en     <= work_wr_a;
      work_mem       <= slot_q[0];
      work_addr      <= work_addr_a;
      work_wdata     <= {slot_re, slot_im};
    end
  end

  always_comb begin
    for (int b = 0; b < NBANK; b++) begin
      bank_rd_addr[b] = coef_rd_addr_b;
      bank_wr_addr[b] = coef_wr_addr_b;
      bank_wr_data[b] = coef_wr_data_b;
      bank_wr_mask[b] = '1;
    end
  end

  // read data returns two cycles after the port
  logic [NBANK-1:0]  bank_sel_1;
  logic [NBANK-1:0]  bank_sel_2;
  logic              ring_back_1;
  logic              ring_back_2;
  logic              refm_back_1;
  logic              refm_back_2;
  logic              refm_odd_1;
  logic              refm_odd_2;
  logic [63:0]       bank_data;

  always_comb begin
    bank_data = '0;
    for (int b = 0; b < NBANK; b++) begin
      bank_data = bank_data | (bank_rd_data[b] & {64{bank_sel_2[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_sel_1  <= '0;
      bank_sel_2  <= '0;
      ring_back_1 <= 1'b0;
      ring_back_2 <= 1'b0;
      refm_back_1 <= 1'b0;
      refm_back_2 <= 1'b0;
      refm_odd_1  <= 1'b0;
      refm_odd_2  <= 1'b0;
    end else begin
      bank_sel_1  <= bank_rd_en;
      bank_sel_2  <= bank_sel_1;
      ring_back_1 <= ring_rd_en;
      ring_back_2 <= ring_back_1;
      refm_back_1 <= refm_rd_en;
      refm_back_2 <= refm_back_1;
      refm_odd_1  <= refm_rd_addr[0];
      refm_odd_2  <= refm_odd_1;
    end
  end

  // read transport registers
  logic signed [31:0] w_re;
  logic signed [31:0] w_im;
  logic [63:0]        x_word;
  logic [31:0]        g_even;
  logic [31:0]        g_odd;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic [31:0]        work_data;

  assign work_data = slot_q[0] ? work_rdata1 : work_rdata0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_re   <= '0;
      w_im   <= '0;
      x_word <= '0;
      g_even <= '0;
      g_odd  <= '0;
      v_re   <= '0;
      v_im   <= '0;
    end else begin
      w_re <= bank_data[63:32];
      w_im <= bank_data[31:0];
      if (ring_back_2) begin
        x_word <= ring_rd_data;
      end
      if (refm_back_2 & ~refm_odd_2) begin
        g_even <= refm_rd_data;
      end
      if (refm_back_2 & refm_odd_2) begin
        g_odd <= refm_rd_data;
      end
      v_re <= work_data[31:16];
      v_im <= work_data[15:0];
    end
  end

  // multiplier operands
  logic [31:0]        g_word;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [12:0] g_re;
  logic signed [12:0] g_im;
  logic               pair_0;
  logic               odd_0;
  logic               valid_0;
  logic               first_0;
  logic               track_0;
  logic signed [6:0]  shift_0;

  assign g_word = multiply_odd ? g_odd : g_even;
  assign g_exp  = g_word[31:26];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re    <= '0;
      a_im    <= '0;
      g_re    <= '0;
      g_im    <= '0;
      pair_0  <= 1'b0;
      odd_0   <= 1'b0;
      valid_0 <= 1'b0;
      first_0 <= 1'b0;
      track_0 <= 1'b0;
      shift_0 <= '0;
    end else begin
      a_re    <= multiply_odd ? x_word[31:16] : x_word[63:48];
      a_im    <= multiply_odd ? x_word[15:0] : x_word[47:32];
      g_re    <= g_word[25:13];
      g_im    <= g_word[12:0];
      pair_0  <= (multiply_step[11:6] == 6'd0) & ~multiply_odd;
      odd_0   <= multiply_odd;
      valid_0 <= multiply_valid;
      first_0 <= multiply_part == 5'd0;
      track_0 <= multiply_valid & (multiply_part == q_q) & (pass_q == PASS_UPDATE);
      shift_0 <= multiply_shift;
    end
  end

  // complex multiply, filter X * W and update conj(X) * G
  logic signed [31:0] b_re;
  logic signed [31:0] b_im;
  logic signed [48:0] product_re;
  logic signed [48:0] product_im;

  assign b_re = (pass_q == PASS_FILTER) ? w_re : 32'(g_re);
  assign b_im = (pass_q == PASS_FILTER) ? w_im : 32'(g_im);

  aec_lane_cmul u_cmul (
    .clk   (clk),
    .rst_n (rst_n),
    .conj  (pass_q == PASS_UPDATE),
    .pair  (pair_0),
    .a_re  (a_re),
    .a_im  (a_im),
    .b_re  (b_re),
    .b_im  (b_im),
    .p_re  (product_re),
    .p_im  (product_im)
  );

  // element control along the multiplier
  logic               valid_1;
  logic               odd_1;
  logic               first_1;
  logic               track_1;
  logic signed [6:0]  shift_1;
  logic               valid_2;
  logic               odd_2;
  logic               first_2;
  logic               track_2;
  logic signed [6:0]  shift_2;
  logic               odd_3;
  logic               track_3;
  logic               track_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      odd_1   <= 1'b0;
      first_1 <= 1'b0;
      track_1 <= 1'b0;
      shift_1 <= '0;
      valid_2 <= 1'b0;
      odd_2   <= 1'b0;
      first_2 <= 1'b0;
      track_2 <= 1'b0;
      shift_2 <= '0;
      odd_3   <= 1'b0;
      track_3 <= 1'b0;
      track_4 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      odd_1   <= odd_0;
      first_1 <= first_0;
      track_1 <= track_0;
      shift_1 <= shift_0;
      valid_2 <= valid_1;
      odd_2   <= odd_1;
      first_2 <= first_1;
      track_2 <= track_1;
      shift_2 <= shift_1;
      odd_3   <= odd_2;
      track_3 <= track_2;
      track_4 <= track_3;
    end
  end

  // filter accumulators, one per bin of the pair
  logic signed [63:0] term_re;
  logic signed [63:0] term_im;
  logic signed [63:0] acc_even_re;
  logic signed [63:0] acc_even_im;
  logic signed [63:0] acc_odd_re;
  logic signed [63:0] acc_odd_im;
  logic               accumulate;

  // a partition exponent of -32 gives a negative scale, whose term is dropped
  assign term_re    = shift_2[6] ? '0 : 64'(product_re) <<< shift_2;
  assign term_im    = shift_2[6] ? '0 : 64'(product_im) <<< shift_2;
  assign accumulate = (pass_q == PASS_FILTER) & valid_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_even_re <= '0;
      acc_even_im <= '0;
      acc_odd_re  <= '0;
      acc_odd_im  <= '0;
    end else if (accumulate) begin
      if (odd_2) begin
        acc_odd_re <= (first_2 ? 64'sd0 : acc_odd_re) + term_re;
        acc_odd_im <= (first_2 ? 64'sd0 : acc_odd_im) + term_im;
      end else begin
        acc_even_re <= (first_2 ? 64'sd0 : acc_even_re) + term_re;
        acc_even_im <= (first_2 ? 64'sd0 : acc_even_im) + term_im;
      end
    end
  end

  // filter output rounding
  // With 26 + xmax at or below 0 every exponent is at most -26, every term is
  // dropped and the sum is 0, so the rounding never needs a left shift.
  logic signed [63:0] sum_re;
  logic signed [63:0] sum_im;
  logic signed [63:0] scaled_re;
  logic signed [63:0] scaled_im;
  logic signed [63:0] rounded_re;
  logic signed [63:0] rounded_im;

  assign sum_re     = odd_3 ? acc_odd_re : acc_even_re;
  assign sum_im     = odd_3 ? acc_odd_im : acc_even_im;
  assign scaled_re  = sum_re >>> round_amount;
  assign scaled_im  = sum_im >>> round_amount;
  assign rounded_re = (scaled_re + 64'sd1) >>> 1;
  assign rounded_im = (scaled_im + 64'sd1) >>> 1;

  // rounding shifter of the update, convert and subtract
  logic signed [47:0] shift_in_re;
  logic signed [47:0] shift_in_im;
  logic signed [5:0]  shift_amount;
  logic signed [47:0] shifted_re;
  logic signed [47:0] shifted_im;

  always_comb begin
    case (pass_q)
      PASS_CONVERT: begin
        shift_in_re  = 48'(w_re);
        shift_in_im  = 48'(w_im);
        shift_amount = $signed(conv_shift);
      end
      PASS_SUBTRACT: begin
        shift_in_re  = 48'(v_re);
        shift_in_im  = 48'(v_im);
        shift_amount = ev_shift;
      end
      default: begin
        shift_in_re  = product_re[47:0];
        shift_in_im  = product_im[47:0];
        shift_amount = shift_2[5:0];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_re <= '0;
      shifted_im <= '0;
    end else if (pass_q != PASS_FILTER) begin
      shifted_re <= round_shift(shift_in_re, shift_amount);
      shifted_im <= round_shift(shift_in_im, shift_amount);
    end
  end

  // coefficient write-back
  logic signed [49:0] delta_re;
  logic signed [49:0] delta_im;
  logic               writes_back;

  assign writes_back = (pass_q == PASS_UPDATE) | (pass_q == PASS_SUBTRACT);

  assign delta_re = (pass_q == PASS_SUBTRACT) ? -50'(shifted_re) : 50'(shifted_re);
  assign delta_im = (pass_q == PASS_SUBTRACT) ? -50'(shifted_im) : 50'(shifted_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_re <= '0;
      new_im <= '0;
    end else if (writes_back) begin
      new_re <= sat32(50'(w_re) + delta_re);
      new_im <= sat32(50'(w_im) + delta_im);
    end
  end

  // slot words, filter Y or converted partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_re <= '0;
      slot_im <= '0;
    end else if (pass_q == PASS_FILTER) begin
      slot_re <= sat16(rounded_re);
      slot_im <= sat16(rounded_im);
    end else begin
      slot_re <= sat16(64'(shifted_re));
      slot_im <= sat16(64'(shifted_im));
    end
  end

  // bounds
  logic [15:0] slot_mag_re;
  logic [15:0] slot_mag_im;
  logic [31:0] new_mag_re;
  logic [31:0] new_mag_im;

  assign slot_mag_re = magnitude16(slot_re);
  assign slot_mag_im = magnitude16(slot_im);
  assign new_mag_re  = magnitude32(new_re);
  assign new_mag_im  = magnitude32(new_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_bound <= '0;
    end else if (accept & ((pass == PASS_FILTER) | (pass == PASS_CONVERT))) begin
      y_bound <= '0;
    end else if (work_wr_a) begin
      if ((slot_mag_re >= slot_mag_im) & (slot_mag_re > y_bound)) begin
        y_bound <= slot_mag_re;
      end else if ((slot_mag_im > slot_mag_re) & (slot_mag_im > y_bound)) begin
        y_bound <= slot_mag_im;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mq <= '0;
    end else if (accept & (pass == PASS_UPDATE)) begin
      mq <= '0;
    end else if (track_4) begin
      if ((new_mag_re >= new_mag_im) & (new_mag_re > mq)) begin
        mq <= new_mag_re;
      end else if ((new_mag_im > new_mag_re) & (new_mag_im > mq)) begin
        mq <= new_mag_im;
      end
    end
  end

  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ((bank_rd_en & bank_wr_en) == '0) else $error("aec_lane: bank read and write in one cycle");
      assert (!ring_rd_en || ring_slot_ok) else $error("aec_lane: ring read outside the lane's cycles");
      assert (!(work_rd_en && work_wr_en)) else $error("aec_lane: work read and write in one cycle");
      assert (!(accept && LANES == 2 && int'(channel[0]) != LANE)) else $error("aec_lane: channel of the other lane");
    end
  end

endmodule
