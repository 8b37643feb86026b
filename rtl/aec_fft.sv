module aec_fft (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              inverse,
  input  logic [1:0]        slot,
  input  logic [15:0]       bound_in,
  input  logic signed [5:0] exp_in,
  output logic              busy,
  output logic              done,
  output logic signed [5:0] exp_out,

  output logic              work_req,
  output logic              work_we,
  output logic              work_mem,
  output logic [7:0]        work_addr,
  output logic [31:0]       work_wdata,
  input  logic              work_gnt,
  input  logic [31:0]       work_rdata0,
  input  logic [31:0]       work_rdata1
);

  localparam logic [1:0]  KIND_RADIX4 = 2'd0;
  localparam logic [1:0]  KIND_RADIX2 = 2'd1;
  localparam logic [1:0]  KIND_REAL = 2'd2;
  localparam logic [7:0]  FRAMES = 8'd160;
  localparam logic [10:0] LAST_SLOT = 11'd1287;

  // pass 0..4 of a command: its kind and radix-4 span (0: 128, 1: 32, 2: 8)
  function automatic logic [1:0] pass_kind(input logic [2:0] pass, input logic backward);
    if (backward) begin
      pass_kind = (pass == 3'd0) ? KIND_REAL : (pass == 3'd1) ? KIND_RADIX2 : KIND_RADIX4;
    end else begin
      pass_kind = (pass == 3'd4) ? KIND_REAL : (pass == 3'd3) ? KIND_RADIX2 : KIND_RADIX4;
    end
  endfunction

  function automatic logic [1:0] pass_span(input logic [2:0] pass, input logic backward);
    pass_span = backward ? 2'(3'd4 - pass) : pass[1:0];
  endfunction

  // bin of output m in a split or merge frame: (j, 128 - j) and (32 + j, 96 - j), with bin 64 beside
  // word 0. This order keeps the first frame of the pass off the words that the radix-2 pass writes last.
  function automatic logic [6:0] pair_bin(input logic [4:0] j, input logic [1:0] m);
    case (m)
      2'd0: pair_bin = {2'b00, j};
      2'd1: pair_bin = (j == 5'd0) ? 7'd64 : 7'd0 - {2'b00, j};
      2'd2: pair_bin = 7'd32 + {2'b00, j};
      default: pair_bin = 7'd96 - {2'b00, j};
    endcase
  endfunction

  function automatic logic [6:0] digit_reverse(input logic [6:0] k);
    digit_reverse = {k[1:0], k[3:2], k[5:4], k[6]};
  endfunction

  function automatic logic [6:0] word_address(input logic [1:0] kind, input logic [1:0] span, input logic [4:0] j, input logic [1:0] m);
    if (kind == KIND_RADIX2) begin
      word_address = {j, m};
    end else if (kind == KIND_REAL) begin
      word_address = digit_reverse(pair_bin(j, m));
    end else if (span == 2'd0) begin
      word_address = {m, j};
    end else if (span == 2'd1) begin
      word_address = {j[4:3], m, j[2:0]};
    end else begin
      word_address = {j[4:1], m, j[0]};
    end
  endfunction

  // twiddle angle in units of 2 pi / 256
  function automatic logic [7:0] angle(input logic [1:0] kind, input logic [1:0] span, input logic [4:0] j, input logic [1:0] m);
    logic [6:0] product;
    product = 7'(m) * 7'(j);
    if (kind == KIND_RADIX2) begin
      angle = 8'd0;
    end else if (kind == KIND_REAL) begin
      angle = {1'b0, pair_bin(j, m)};
    end else if (span == 2'd0) begin
      angle = {product, 1'b0};
    end else if (span == 2'd1) begin
      angle = {5'(m) * 5'(j[2:0]), 3'b000};
    end else begin
      angle = j[0] ? {1'b0, m, 5'd0} : 8'd0;
    end
  endfunction

  // from the top four bits of the bound: bitlen 16 or 15, 14, 13
  function automatic logic [1:0] stage_shift(input logic [3:0] top, input logic [1:0] kind);
    if (kind == KIND_RADIX2) begin
      stage_shift = top[3:2] != 2'd0 ? 2'd2 : top[1] ? 2'd1 : 2'd0;
    end else begin
      stage_shift = top[3:2] != 2'd0 ? 2'd3 : top[1] ? 2'd2 : top[0] ? 2'd1 : 2'd0;
    end
  endfunction

  // command
  // every register of the schedule moves on advance, so a lost grant delays the command by one cycle
  // and changes nothing else; only the read returns follow the clock
  logic              backward;
  logic              half;
  logic signed [5:0] exp_base;
  logic [10:0]       slot_index;
  logic              advance;

  assign advance = busy && (!work_req || work_gnt);

  // slot decode
  // A command runs 161 frames of eight slots. Phases 0 to 3 read the four words of one butterfly (or
  // two pairs) and phases 4 to 7 write the results of the frame before. Passes follow without a gap,
  // because no pass starts by reading a word that the last frame of the pass before writes.
  logic [7:0]  frame;
  logic [2:0]  phase;
  logic [10:0] next_index;
  logic [7:0]  next_frame;
  logic [2:0]  next_phase;
  logic [7:0]  access_frame;
  logic        next_read;
  logic        next_write;
  logic [1:0]  access_kind;
  logic [1:0]  access_span;

  assign frame = slot_index[10:3];
  assign phase = slot_index[2:0];
  assign next_index = slot_index + 11'd1;
  assign next_frame = next_index[10:3];
  assign next_phase = next_index[2:0];
  assign next_read = !next_phase[2] && (next_frame < FRAMES);
  assign next_write = next_phase[2] && (next_frame != 8'd0) && (next_frame <= FRAMES);
  assign access_frame = next_phase[2] ? next_frame - 8'd1 : next_frame;
  assign access_kind = pass_kind(access_frame[7:5], backward);
  assign access_span = pass_span(access_frame[7:5], backward);

  // read data return, two cycles after a granted read
  logic        return_first;
  logic        return_second;
  logic [31:0] return_data;
  logic [31:0] queue [2];
  logic [1:0]  queue_count;
  logic        capture;
  logic [1:0]  capture_index;
  logic [31:0] capture_data;
  logic        capture_bypass;
  logic        queue_push;
  logic        queue_pop;
  logic [31:0] words [4];

  assign return_data = work_mem ? work_rdata1 : work_rdata0;
  assign capture = (phase >= 3'd2) && (phase <= 3'd5) && (frame < FRAMES);
  assign capture_index = 2'(phase - 3'd2);
  assign capture_data = (queue_count != 2'd0) ? queue[0] : return_data;
  assign capture_bypass = advance && capture && (queue_count == 2'd0);
  assign queue_pop = advance && capture && (queue_count != 2'd0);
  assign queue_push = return_second && !capture_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_first <= 1'b0;
      return_second <= 1'b0;
    end else begin
      return_first <= work_req && !work_we && work_gnt;
      return_second <= return_first;
    end
  end

  // a stalled slot can hold back the capture of returned words, which wait here meanwhile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue_count <= '0;
    end else begin
      assert (!capture_bypass || return_second) else $error("aec_fft: capture before the read data returned");
      assert (!(queue_push && !queue_pop && queue_count == 2'd2)) else $error("aec_fft: return queue overflow");
      if (queue_pop && queue_push) begin
        if (queue_count == 2'd1) begin
          queue[0] <= return_data;
        end else begin
          queue[0] <= queue[1];
          queue[1] <= return_data;
        end
      end else if (queue_pop) begin
        queue[0] <= queue[1];
        queue_count <= queue_count - 2'd1;
      end else if (queue_push) begin
        queue[queue_count[0]] <= return_data;
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        words[k] <= '0;
      end
    end else if (advance && capture) begin
      words[capture_index] <= capture_data;
    end
  end

  // operand stage: decimation in time takes word m at phase 3 + m, the others the four words at phase 7 + m
  logic [7:0] late_frame;
  logic [1:0] late_index;
  logic       late_valid;
  logic       early_valid;
  logic       operand_load;
  logic       operand_direct;
  logic [7:0] operand_frame;
  logic [1:0] operand_index;
  logic [1:0] operand_kind;
  logic [1:0] operand_span;
  logic [7:0] twiddle_index;

  assign early_valid = (phase >= 3'd3) && (phase <= 3'd6) && (frame < FRAMES) && backward && (frame[7:5] >= 3'd2);
  assign late_frame = (phase == 3'd7) ? frame : frame - 8'd1;
  assign late_index = (phase == 3'd7) ? 2'd0 : 2'(phase + 3'd1);
  assign late_valid = ((phase == 3'd7) && (frame < FRAMES) || (phase <= 3'd2) && (frame != 8'd0) && (frame <= FRAMES)) && !(backward && (late_frame[7:5] >= 3'd2));
  assign operand_load = early_valid || late_valid;
  assign operand_direct = early_valid;
  assign operand_frame = early_valid ? frame : late_frame;
  assign operand_index = early_valid ? 2'(phase - 3'd3) : late_index;
  assign operand_kind = pass_kind(operand_frame[7:5], backward);
  assign operand_span = pass_span(operand_frame[7:5], backward);
  assign twiddle_index = angle(operand_kind, operand_span, operand_frame[4:0], operand_index);

  // butterfly sum at phase 1 + m and rounding at phase 2 + m of the next frame
  logic       sum_load;
  logic [1:0] sum_index;
  logic       round_load;
  logic [1:0] stage_shift_now;
  logic [2:0] previous_pass;

  assign previous_pass = 3'((frame - 8'd1) >> 5);
  assign sum_load = (phase >= 3'd1) && (phase <= 3'd4) && (frame != 8'd0) && (frame <= FRAMES) && backward && (previous_pass >= 3'd2);
  assign sum_index = 2'(phase - 3'd1);
  assign round_load = (phase >= 3'd2) && (phase <= 3'd5) && (frame != 8'd0) && (frame <= FRAMES);

  logic [31:0] result;
  logic        result_valid;

  aec_fft_butterfly u_butterfly (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .inverse           (backward),
    .word0             (words[0]),
    .word1             (words[1]),
    .word2             (words[2]),
    .word3             (words[3]),
    .operand_load      (operand_load),
    .operand_direct    (operand_direct),
    .operand_kind      (operand_kind),
    .operand_index     (operand_index),
    .operand_pair_zero (operand_frame[4:0] == 5'd0),
    .twiddle_index     (twiddle_index),
    .sum_load          (sum_load),
    .sum_index         (sum_index),
    .stage_shift       (stage_shift_now),
    .round_load        (round_load),
    .result            (result),
    .result_valid      (result_valid)
  );

  // magnitude bound of each pass, and the shift of the next one
  // The shift is taken at phase 0 of the second frame of a pass, after the last result of the pass
  // before, and one slot ahead of the first sum of the new pass, which keeps its shift for rounding.
  logic [15:0] magnitude;
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;
  logic [3:0]  shift_sum;
  logic        shift_take;
  logic [1:0]  shift_kind;

  assign magnitude_re = result[31] ? 16'd0 - result[31:16] : result[31:16];
  assign magnitude_im = result[15] ? 16'd0 - result[15:0] : result[15:0];
  assign shift_take = (phase == 3'd0) && (frame[4:0] == 5'd1) && (frame[7:5] <= 3'd4);
  assign shift_kind = pass_kind(frame[7:5], backward);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      stage_shift_now <= '0;
      shift_sum <= '0;
    end else if (start && !busy) begin
      magnitude <= bound_in;
      stage_shift_now <= '0;
      shift_sum <= '0;
    end else if (advance) begin
      if (shift_take) begin
        stage_shift_now <= stage_shift(magnitude[15:12], shift_kind);
        shift_sum <= shift_sum + 4'(stage_shift(magnitude[15:12], shift_kind));
        magnitude <= '0;
      end else if (result_valid) begin
        magnitude <= magnitude | magnitude_re | magnitude_im;
      end
    end
  end

  // exponent of the result, saturated to six bits and held between commands
  logic signed [7:0] exp_total;

  assign exp_total = 8'(exp_base) + 8'(shift_sum) - (backward ? 8'sd0 : 8'sd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_out <= '0;
    end else if (advance && slot_index == LAST_SLOT) begin
      if (exp_total > 8'sd31) begin
        exp_out <= 6'sd31;
      end else if (exp_total < -8'sd32) begin
        exp_out <= -6'sd32;
      end else begin
        exp_out <= exp_total[5:0];
      end
    end
  end

  // command and slot sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      backward <= 1'b0;
      half <= 1'b0;
      work_mem <= 1'b0;
      exp_base <= '0;
      slot_index <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        backward <= inverse;
        work_mem <= slot[0];
        half <= slot[1];
        exp_base <= exp_in;
        slot_index <= '1;
      end else if (advance) begin
        slot_index <= next_index;
        if (slot_index == LAST_SLOT) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // memory port, loaded one slot ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_req <= 1'b0;
      work_we <= 1'b0;
      work_addr <= '0;
      work_wdata <= '0;
    end else if (start && !busy) begin
      work_req <= 1'b0;
      work_we <= 1'b0;
    end else if (advance) begin
      work_req <= (next_read || next_write) && (slot_index != LAST_SLOT);
      work_we <= next_write;
      if (next_read || next_write) begin
        work_addr <= {half, word_address(access_kind, access_span, access_frame[4:0], next_phase[1:0])};
      end
      if (next_write) begin
        work_wdata <= result;
      end
    end
  end

endmodule
