module seq_miter #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   snapshot_done,
  input  logic                   clear_request,
  input  logic                   beam_hop_done,
  input  logic                   ref_hop_done,
  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0][15:0] lane_y_bound,
  input  logic [LANES-1:0][5:0]  lane_conv_shift,
  input  logic                   fft_busy,
  input  logic                   fft_done,
  input  logic [5:0]             fft_exp_out,
  input  logic                   pass_busy,
  input  logic                   pass_done,
  input  logic [15:0]            pass_bound,
  input  logic [5:0]             pass_exp_out,
  input  logic [3:0]             adapt,
  input  logic [3:0]             freeze
);

  localparam logic [1:0] TASK_LAUNCH = 2'd1;

  logic started = 1'b0;

  // outputs of the two copies
  logic                  snapshot_start, mutant_snapshot_start;
  logic                  clear_take, mutant_clear_take;
  logic                  status_send, mutant_status_send;
  logic [31:0]           hops, mutant_hops;
  logic [3:0]            freeze_status, mutant_freeze_status;
  logic                  core_ready, mutant_core_ready;
  logic                  stream_clear, mutant_stream_clear;
  logic                  stream_accept, mutant_stream_accept;
  logic                  ref_release, mutant_ref_release;
  logic                  output_release, mutant_output_release;
  logic                  clear_small, mutant_clear_small;
  logic [7:0]            clear_banks, mutant_clear_banks;
  logic                  clear_ring, mutant_clear_ring;
  logic [10:0]           clear_addr, mutant_clear_addr;
  logic [LANES-1:0]      lane_start, mutant_lane_start;
  logic [LANES-1:0][1:0] lane_pass, mutant_lane_pass;
  logic [LANES-1:0][1:0] lane_channel, mutant_lane_channel;
  logic [LANES-1:0][1:0] lane_slot, mutant_lane_slot;
  logic [LANES-1:0][5:0] lane_ev, mutant_lane_ev;
  logic [4:0]            q, mutant_q;
  logic [4:0]            ring_ptr, mutant_ring_ptr;
  logic [191:0]          part_exp, mutant_part_exp;
  logic [5:0]            xmax, mutant_xmax;
  logic [LANES-1:0]      lane_clock_en, mutant_lane_clock_en;
  logic                  fft_start, mutant_fft_start;
  logic                  fft_inverse, mutant_fft_inverse;
  logic [1:0]            fft_slot, mutant_fft_slot;
  logic [15:0]           fft_bound, mutant_fft_bound;
  logic [5:0]            fft_exp, mutant_fft_exp;
  logic                  pass_start, mutant_pass_start;
  logic [2:0]            pass_code, mutant_pass_code;
  logic [1:0]            pass_channel, mutant_pass_channel;
  logic [1:0]            pass_slot, mutant_pass_slot;
  logic [5:0]            pass_exp, mutant_pass_exp;
  logic                  pass_buffer, mutant_pass_buffer;
  logic                  pass_ref_parity, mutant_pass_ref_parity;
  logic [4:0]            pass_ring_ptr, mutant_pass_ring_ptr;
  logic                  pass_clear, mutant_pass_clear;
  logic                  engine_clock_en, mutant_engine_clock_en;

  always_ff @(posedge clk) started <= 1'b1;

  aec_seq #(.LANES(LANES)) u_design (.*);

  aec_seq_mutant #(.LANES(LANES)) u_mutant (
    .*,
    .snapshot_start  (mutant_snapshot_start),
    .clear_take      (mutant_clear_take),
    .status_send     (mutant_status_send),
    .hops            (mutant_hops),
    .freeze_status   (mutant_freeze_status),
    .core_ready      (mutant_core_ready),
    .stream_clear    (mutant_stream_clear),
    .stream_accept   (mutant_stream_accept),
    .ref_release     (mutant_ref_release),
    .output_release  (mutant_output_release),
    .clear_small     (mutant_clear_small),
    .clear_banks     (mutant_clear_banks),
    .clear_ring      (mutant_clear_ring),
    .clear_addr      (mutant_clear_addr),
    .lane_start      (mutant_lane_start),
    .lane_pass       (mutant_lane_pass),
    .lane_channel    (mutant_lane_channel),
    .lane_slot       (mutant_lane_slot),
    .lane_ev         (mutant_lane_ev),
    .q               (mutant_q),
    .ring_ptr        (mutant_ring_ptr),
    .part_exp        (mutant_part_exp),
    .xmax            (mutant_xmax),
    .lane_clock_en   (mutant_lane_clock_en),
    .fft_start       (mutant_fft_start),
    .fft_inverse     (mutant_fft_inverse),
    .fft_slot        (mutant_fft_slot),
    .fft_bound       (mutant_fft_bound),
    .fft_exp         (mutant_fft_exp),
    .pass_start      (mutant_pass_start),
    .pass_code       (mutant_pass_code),
    .pass_channel    (mutant_pass_channel),
    .pass_slot       (mutant_pass_slot),
    .pass_exp        (mutant_pass_exp),
    .pass_buffer     (mutant_pass_buffer),
    .pass_ref_parity (mutant_pass_ref_parity),
    .pass_ring_ptr   (mutant_pass_ring_ptr),
    .pass_clear      (mutant_pass_clear),
    .engine_clock_en (mutant_engine_clock_en)
  );

  always_comb begin
    // reset in the first cycle, free after it
    if (!started) begin
      assume (!rst_n);
    end else begin
      // hop control and clear
      assert (snapshot_start == mutant_snapshot_start);
      assert (clear_take == mutant_clear_take);
      assert (status_send == mutant_status_send);
      assert (hops == mutant_hops);
      assert (freeze_status == mutant_freeze_status);
      assert (core_ready == mutant_core_ready);
      assert (stream_clear == mutant_stream_clear);
      assert (stream_accept == mutant_stream_accept);
      assert (ref_release == mutant_ref_release);
      assert (output_release == mutant_output_release);
      assert (clear_small == mutant_clear_small);
      assert (clear_banks == mutant_clear_banks);
      assert (clear_ring == mutant_clear_ring);
      assert (clear_addr == mutant_clear_addr);

      // lanes
      assert (lane_start == mutant_lane_start);
      assert (lane_pass == mutant_lane_pass);
      assert (lane_channel == mutant_lane_channel);
      assert (lane_slot == mutant_lane_slot);
      assert (lane_ev == mutant_lane_ev);
      assert (q == mutant_q);
      assert (ring_ptr == mutant_ring_ptr);
      assert (part_exp == mutant_part_exp);
      assert (xmax == mutant_xmax);
      assert (lane_clock_en == mutant_lane_clock_en);

      // transform and pass unit
      assert (fft_start == mutant_fft_start);
      assert (fft_inverse == mutant_fft_inverse);
      assert (fft_slot == mutant_fft_slot);
      assert (fft_bound == mutant_fft_bound);
      assert (fft_exp == mutant_fft_exp);
      assert (pass_start == mutant_pass_start);
      assert (pass_code == mutant_pass_code);
      assert (pass_slot == mutant_pass_slot);
      assert (pass_exp == mutant_pass_exp);
      assert (pass_buffer == mutant_pass_buffer);
      assert (pass_ref_parity == mutant_pass_ref_parity);
      assert (pass_ring_ptr == mutant_pass_ring_ptr);
      assert (pass_clear == mutant_pass_clear);
      assert (engine_clock_en == mutant_engine_clock_en);

      // The pass unit copies pass_channel only in a cycle with start high, so the
      // copies need to agree in those cycles alone.
      if (pass_start) begin
        assert (pass_channel == mutant_pass_channel);
      end

      // The remaining registers are asserted equal too, so that induction closes.
      // None of them reads pass_channel.
      assert (u_design.main_state == u_mutant.main_state);
      assert (u_design.clear_phase == u_mutant.clear_phase);
      assert (u_design.clear_count == u_mutant.clear_count);
      assert (u_design.snapshot_asked == u_mutant.snapshot_asked);
      assert (u_design.snapshot_taken == u_mutant.snapshot_taken);
      assert (u_design.ref_ahead == u_mutant.ref_ahead);
      assert (u_design.beams_waiting == u_mutant.beams_waiting);
      assert (u_design.refs_waiting == u_mutant.refs_waiting);
      assert (u_design.xmax_settling == u_mutant.xmax_settling);
      assert (u_design.engine_state == u_mutant.engine_state);
      assert (u_design.engine_chain == u_mutant.engine_chain);
      assert (u_design.engine_step == u_mutant.engine_step);
      assert (u_design.engine_task == u_mutant.engine_task);
      assert (u_design.engine_tail == u_mutant.engine_tail);
      assert (u_design.lane_state == u_mutant.lane_state);
      assert (u_design.lane_index == u_mutant.lane_index);
      assert (u_design.lane_tail == u_mutant.lane_tail);
      assert (u_design.filtered == u_mutant.filtered);
      assert (u_design.stepped == u_mutant.stepped);
      assert (u_design.processed == u_mutant.processed);
      assert (u_design.updated == u_mutant.updated);
      assert (u_design.converted == u_mutant.converted);
      for (int g = 0; g < 4; g++) begin
        assert (u_design.group_max[g] == u_mutant.group_max[g]);
      end
      for (int s = 0; s < 4; s++) begin
        assert (u_design.slot_bound[s] == u_mutant.slot_bound[s]);
        assert (u_design.slot_exp[s] == u_mutant.slot_exp[s]);
      end

      // early load of the mutant
      if (u_mutant.engine_state == TASK_LAUNCH && !u_mutant.command_fft) begin
        assert (mutant_pass_channel == u_mutant.engine_channel);
      end
    end
  end

endmodule
