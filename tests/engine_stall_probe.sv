// Stalled cycles of the pass unit, by pass. The step unit advances only with the pass unit,
// so its state differs between a stall and an advance only if the step and suppression
// pass itself stalls; the probe fails the run where it does. It also gives the fewest
// cycles between a step pass and a lane access to the same work memory.
// +stall_probe_pass=N judges pass N instead, to see the probe fail on the output pass,
// which stalls by design.
module aec_engine_stall_probe (
  input logic       clk,
  input logic       busy,
  input logic       adv,
  input logic [2:0] pass_r,
  input logic       pass_mem,
  input logic [1:0] lane_uses_work
);

  localparam logic [2:0] PASS_STEP_SUPP = 3'd4;

  longint busy_cycles [8];
  longint stalled_cycles [8];
  int     judged;
  longint cycle = 0;
  longint last_use [2];
  longint step_end = -1;
  logic   step_mem = 1'b0;
  bit     in_step = 0;
  longint closest = -1;

  initial begin
    for (int k = 0; k < 8; k++) begin
      busy_cycles[k] = 0;
      stalled_cycles[k] = 0;
    end
    last_use[0] = -1;
    last_use[1] = -1;
    if (!$value$plusargs("stall_probe_pass=%d", judged))
      judged = PASS_STEP_SUPP;
  end

  function automatic void near(longint gap);
    if (closest < 0 || gap < closest)
      closest = gap;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (busy === 1'b1) begin
      busy_cycles[pass_r]++;
      if (adv !== 1'b1)
        stalled_cycles[pass_r]++;
    end

    // distance to a lane access of the step pass's memory, before and after the pass
    if (busy === 1'b1 && pass_r == PASS_STEP_SUPP) begin
      if (!in_step && last_use[pass_mem] >= 0)
        near(cycle - last_use[pass_mem]);
      if (lane_uses_work[pass_mem] === 1'b1)
        near(0);
      in_step = 1;
      step_mem = pass_mem;
    end else if (in_step) begin
      in_step = 0;
      step_end = cycle;
    end
    if (step_end >= 0 && !in_step && lane_uses_work[step_mem] === 1'b1) begin
      near(cycle - step_end);
      step_end = -1;
    end
    for (int m = 0; m < 2; m++)
      if (lane_uses_work[m] === 1'b1)
        last_use[m] = cycle;
  end

  final begin
    for (int k = 0; k < 7; k++)
      $display("engine stalls: pass %0d busy %0d cycles, stalled %0d", k, busy_cycles[k], stalled_cycles[k]);
    $display("engine stalls: closest lane access to a step pass's memory %0d cycles away", closest);
    if (busy_cycles[judged] == 0)
      $display("engine stalls FAIL: pass %0d never ran", judged);
    else if (stalled_cycles[judged] != 0)
      $display("engine stalls FAIL: pass %0d stalled in %0d cycles", judged, stalled_cycles[judged]);
    else
      $display("engine stalls PASS: pass %0d never stalled", judged);
  end

endmodule

bind aec aec_engine_stall_probe u_stall_probe (
  .clk            (clk),
  .busy           (u_pass.busy),
  .adv            (u_pass.adv),
  .pass_r         (u_pass.pass_r),
  .pass_mem       (pass_work_mem),
  .lane_uses_work (lane_uses_work)
);
