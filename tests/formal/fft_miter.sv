module fft_miter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              inverse,
  input  logic [1:0]        slot,
  input  logic [15:0]       bound_in,
  input  logic signed [5:0] exp_in,
  input  logic              work_gnt,
  input  logic [31:0]       work_rdata0,
  input  logic [31:0]       work_rdata1
);

  localparam logic [7:0]  FRAMES = 8'd160;
  localparam logic [10:0] LAST_SLOT = 11'd1287;

  logic started = 1'b0;

  // reset in the first cycle only
  always_ff @(posedge clk) started <= 1'b1;

  logic              busy;
  logic              done;
  logic signed [5:0] exp_out;
  logic              work_req;
  logic              work_we;
  logic              work_mem;
  logic [7:0]        work_addr;
  logic [31:0]       work_wdata;
  logic              mutant_busy;
  logic              mutant_done;
  logic signed [5:0] mutant_exp_out;
  logic              mutant_work_req;
  logic              mutant_work_we;
  logic              mutant_work_mem;
  logic [7:0]        mutant_work_addr;
  logic [31:0]       mutant_work_wdata;

  aec_fft u_design (
    .clk,
    .rst_n,
    .start,
    .inverse,
    .slot,
    .bound_in,
    .exp_in,
    .busy,
    .done,
    .exp_out,
    .work_req,
    .work_we,
    .work_mem,
    .work_addr,
    .work_wdata,
    .work_gnt,
    .work_rdata0,
    .work_rdata1
  );

  aec_fft_mutant u_mutant (
    .clk,
    .rst_n,
    .start,
    .inverse,
    .slot,
    .bound_in,
    .exp_in,
    .busy        (mutant_busy),
    .done        (mutant_done),
    .exp_out     (mutant_exp_out),
    .work_req    (mutant_work_req),
    .work_we     (mutant_work_we),
    .work_mem    (mutant_work_mem),
    .work_addr   (mutant_work_addr),
    .work_wdata  (mutant_work_wdata),
    .work_gnt,
    .work_rdata0,
    .work_rdata1
  );

  // mutant product stage
  // The script drives the mutant's product registers from these copies, which take the design's
  // product wherever both operand stages hold the same factors, so that no solver has to prove two
  // multipliers equal.
  logic               first_same;
  logic               second_same;
  logic               third_same;
  (* keep *) logic signed [35:0] mutant_product_first;
  (* keep *) logic signed [35:0] mutant_product_second;
  (* keep *) logic signed [35:0] mutant_product_third;

  assign first_same = u_mutant.u_butterfly.operand_sum == u_design.u_butterfly.operand_sum
                      && u_mutant.u_butterfly.twiddle_first == u_design.u_butterfly.twiddle_first;
  assign second_same = u_mutant.u_butterfly.operand_re == u_design.u_butterfly.operand_re
                       && u_mutant.u_butterfly.twiddle_second == u_design.u_butterfly.twiddle_second;
  assign third_same = u_mutant.u_butterfly.operand_im == u_design.u_butterfly.operand_im
                      && u_mutant.u_butterfly.twiddle_third == u_design.u_butterfly.twiddle_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_product_first <= '0;
      mutant_product_second <= '0;
      mutant_product_third <= '0;
    end else if (u_mutant.advance && u_mutant.u_butterfly.operand_valid) begin
      mutant_product_first <= first_same
                              ? 36'(u_design.u_butterfly.operand_sum) * 36'(u_design.u_butterfly.twiddle_first)
                              : 36'(u_mutant.u_butterfly.operand_sum) * 36'(u_mutant.u_butterfly.twiddle_first);
      mutant_product_second <= second_same
                               ? 36'(u_design.u_butterfly.operand_re) * 36'(u_design.u_butterfly.twiddle_second)
                               : 36'(u_mutant.u_butterfly.operand_re) * 36'(u_mutant.u_butterfly.twiddle_second);
      mutant_product_third <= third_same
                              ? 36'(u_design.u_butterfly.operand_im) * 36'(u_design.u_butterfly.twiddle_third)
                              : 36'(u_mutant.u_butterfly.operand_im) * 36'(u_mutant.u_butterfly.twiddle_third);
    end
  end

  // operand schedule of a slot
  function automatic logic early_at(input logic [10:0] index, input logic backward);
    logic [7:0] frame;
    logic [2:0] phase;
    frame = index[10:3];
    phase = index[2:0];
    early_at = (phase >= 3'd3) && (phase <= 3'd6) && (frame < FRAMES) && backward && (frame[7:5] >= 3'd2);
  endfunction

  function automatic logic late_at(input logic [10:0] index, input logic backward);
    logic [7:0] frame;
    logic [2:0] phase;
    logic [7:0] late_frame;
    frame = index[10:3];
    phase = index[2:0];
    late_frame = (phase == 3'd7) ? frame : frame - 8'd1;
    late_at = ((phase == 3'd7) && (frame < FRAMES) || (phase <= 3'd2) && (frame != 8'd0) && (frame <= FRAMES))
              && !(backward && (late_frame[7:5] >= 3'd2));
  endfunction

  logic [10:0] slot_index;
  logic [7:0]  frame;
  logic [2:0]  phase;
  logic        backward;
  logic        rounding;

  assign slot_index = u_design.slot_index;
  assign frame = slot_index[10:3];
  assign phase = slot_index[2:0];
  assign backward = u_design.backward;
  assign rounding = busy && (phase >= 3'd2) && (phase <= 3'd5) && (frame != 8'd0) && (frame <= FRAMES);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    assert ({busy, done, exp_out, work_req, work_we, work_mem, work_addr, work_wdata}
            == {mutant_busy, mutant_done, mutant_exp_out, mutant_work_req, mutant_work_we, mutant_work_mem,
                mutant_work_addr, mutant_work_wdata});

    // state outside the butterfly
    assert (u_design.return_first == u_mutant.return_first);
    assert (u_design.return_second == u_mutant.return_second);
    assert (u_design.queue[0] == u_mutant.queue[0]);
    assert (u_design.queue[1] == u_mutant.queue[1]);
    assert (u_design.queue_count == u_mutant.queue_count);
    assert (u_design.words[0] == u_mutant.words[0]);
    assert (u_design.words[1] == u_mutant.words[1]);
    assert (u_design.words[2] == u_mutant.words[2]);
    assert (u_design.words[3] == u_mutant.words[3]);
    assert (u_design.magnitude == u_mutant.magnitude);
    assert (u_design.stage_shift_now == u_mutant.stage_shift_now);
    assert (u_design.shift_sum == u_mutant.shift_sum);
    assert (u_design.exp_out == u_mutant.exp_out);
    assert (u_design.busy == u_mutant.busy);
    assert (u_design.done == u_mutant.done);
    assert (u_design.backward == u_mutant.backward);
    assert (u_design.half == u_mutant.half);
    assert (u_design.work_mem == u_mutant.work_mem);
    assert (u_design.exp_base == u_mutant.exp_base);
    assert (u_design.slot_index == u_mutant.slot_index);
    assert (u_design.work_req == u_mutant.work_req);
    assert (u_design.work_we == u_mutant.work_we);
    assert (u_design.work_addr == u_mutant.work_addr);
    assert (u_design.work_wdata == u_mutant.work_wdata);

    // butterfly registers that only true loads write
    assert (u_design.u_butterfly.first_re == u_mutant.u_butterfly.first_re);
    assert (u_design.u_butterfly.first_im == u_mutant.u_butterfly.first_im);
    assert (u_design.u_butterfly.terms_re[1] == u_mutant.u_butterfly.terms_re[1]);
    assert (u_design.u_butterfly.terms_re[2] == u_mutant.u_butterfly.terms_re[2]);
    assert (u_design.u_butterfly.terms_re[3] == u_mutant.u_butterfly.terms_re[3]);
    assert (u_design.u_butterfly.terms_im[1] == u_mutant.u_butterfly.terms_im[1]);
    assert (u_design.u_butterfly.terms_im[2] == u_mutant.u_butterfly.terms_im[2]);
    assert (u_design.u_butterfly.terms_im[3] == u_mutant.u_butterfly.terms_im[3]);
    assert (u_design.u_butterfly.result == u_mutant.u_butterfly.result);
    assert (u_design.u_butterfly.result_valid == u_mutant.u_butterfly.result_valid);

    // schedule
    assert (!busy || slot_index <= LAST_SLOT || slot_index == 11'h7ff);
    assert (u_design.u_butterfly.operand_valid == (busy && (early_at(slot_index - 11'd1, backward)
                                                            || late_at(slot_index - 11'd1, backward))));
    assert (u_design.u_butterfly.product_valid == (busy && (early_at(slot_index - 11'd2, backward)
                                                            || late_at(slot_index - 11'd2, backward))));
    assert ((u_design.u_butterfly.operand_valid && u_design.u_butterfly.operand_to_terms)
            == (busy && early_at(slot_index - 11'd1, backward)));
    assert ((u_design.u_butterfly.product_valid && u_design.u_butterfly.product_to_terms)
            == (busy && early_at(slot_index - 11'd2, backward)));
    assert ((u_mutant.u_butterfly.operand_valid && u_mutant.u_butterfly.operand_to_terms)
            == (u_design.u_butterfly.operand_valid && u_design.u_butterfly.operand_to_terms));
    assert ((u_mutant.u_butterfly.product_valid && u_mutant.u_butterfly.product_to_terms)
            == (u_design.u_butterfly.product_valid && u_design.u_butterfly.product_to_terms));

    // operand and product stages after a true load
    if (u_design.u_butterfly.operand_valid) begin
      assert (u_mutant.u_butterfly.operand_valid);
      assert (u_design.u_butterfly.operand_to_terms == u_mutant.u_butterfly.operand_to_terms);
      assert (u_design.u_butterfly.operand_extra == u_mutant.u_butterfly.operand_extra);
      assert (u_design.u_butterfly.operand_slot == u_mutant.u_butterfly.operand_slot);
      assert (u_design.u_butterfly.operand_re == u_mutant.u_butterfly.operand_re);
      assert (u_design.u_butterfly.operand_im == u_mutant.u_butterfly.operand_im);
      assert (u_design.u_butterfly.operand_sum == u_mutant.u_butterfly.operand_sum);
      assert (u_design.u_butterfly.addend_re == u_mutant.u_butterfly.addend_re);
      assert (u_design.u_butterfly.addend_im == u_mutant.u_butterfly.addend_im);
      assert (u_design.u_butterfly.twiddle_first == u_mutant.u_butterfly.twiddle_first);
      assert (u_design.u_butterfly.twiddle_second == u_mutant.u_butterfly.twiddle_second);
      assert (u_design.u_butterfly.twiddle_third == u_mutant.u_butterfly.twiddle_third);
    end
    if (u_design.u_butterfly.product_valid) begin
      assert (u_mutant.u_butterfly.product_valid);
      assert (u_design.u_butterfly.product_first == u_mutant.u_butterfly.product_first);
      assert (u_design.u_butterfly.product_second == u_mutant.u_butterfly.product_second);
      assert (u_design.u_butterfly.product_third == u_mutant.u_butterfly.product_third);
      assert (u_design.u_butterfly.carried_re == u_mutant.u_butterfly.carried_re);
      assert (u_design.u_butterfly.carried_im == u_mutant.u_butterfly.carried_im);
      assert (u_design.u_butterfly.product_to_terms == u_mutant.u_butterfly.product_to_terms);
      assert (u_design.u_butterfly.product_extra == u_mutant.u_butterfly.product_extra);
      assert (u_design.u_butterfly.product_slot == u_mutant.u_butterfly.product_slot);
    end

    // sum register while the rounding stage reads it
    if (rounding) begin
      assert (u_design.u_butterfly.total_re == u_mutant.u_butterfly.total_re);
      assert (u_design.u_butterfly.total_im == u_mutant.u_butterfly.total_im);
      assert (u_design.u_butterfly.total_shift == u_mutant.u_butterfly.total_shift);
    end
  end

endmodule
