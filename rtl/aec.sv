module aec #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic [95:0] beam_data,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [23:0] ref_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after synthesis
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NBANK = 8 / LANES;
  localparam int SETTINGS = 143;

  // register defaults in snapshot order
  localparam logic [SETTINGS-1:0] SETTINGS_RESET = {1'b1, 1'b0, 1'b1, 16'h0800, 32'h0000_0400, 4'd5, 4'd2,
                                                    9'd128, 4'd2, 8'd2, 32'd16, 16'd0, 15'h1000};

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  aec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  aec_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // register file and crossing
  logic                adapt_en;
  logic                force_adapt;
  logic                supp_en;
  logic [15:0]         mu;
  logic [31:0]         delta;
  logic [3:0]          pshift;
  logic [3:0]          sshift;
  logic [8:0]          dtd_thresh;
  logic [3:0]          dtd_hang;
  logic [7:0]          freeze_max;
  logic [31:0]         ref_min;
  logic [15:0]         beta;
  logic [14:0]         gain_floor;
  logic [SETTINGS-1:0] settings_apb;
  logic [SETTINGS-1:0] settings_core;
  logic                hold_request;
  logic                clear_set;
  logic                clear_pending;
  logic                ready_apb;
  logic                status_valid;
  logic [31:0]         status_hops;
  logic [3:0]          status_freeze;
  logic                snapshot_start;
  logic                snapshot_done;
  logic                clear_request;
  logic                clear_take;
  logic                status_send;
  logic [31:0]         hops;
  logic [3:0]          freeze_status;
  logic                core_ready;

  aec_regs u_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .irq           (irq),
    .adapt_en      (adapt_en),
    .force_adapt   (force_adapt),
    .supp_en       (supp_en),
    .mu            (mu),
    .delta         (delta),
    .pshift        (pshift),
    .sshift        (sshift),
    .dtd_thresh    (dtd_thresh),
    .dtd_hang      (dtd_hang),
    .freeze_max    (freeze_max),
    .ref_min       (ref_min),
    .beta          (beta),
    .gain_floor    (gain_floor),
    .hold_request  (hold_request),
    .clear_set     (clear_set),
    .clear_pending (clear_pending),
    .core_ready    (ready_apb),
    .status_valid  (status_valid),
    .status_hops   (status_hops),
    .status_freeze (status_freeze)
  );

  assign settings_apb = {adapt_en, force_adapt, supp_en, mu, delta, pshift, sshift,
                         dtd_thresh, dtd_hang, freeze_max, ref_min, beta, gain_floor};

  aec_cdc #(
    .WIDTH    (SETTINGS),
    .DEFAULTS (SETTINGS_RESET)
  ) u_cdc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .snapshot_start (snapshot_start),
    .snapshot_done  (snapshot_done),
    .settings_core  (settings_core),
    .clear_request  (clear_request),
    .clear_take     (clear_take),
    .status_send    (status_send),
    .hops           (hops),
    .freeze         (freeze_status),
    .core_ready     (core_ready),
    .settings_apb   (settings_apb),
    .hold_request   (hold_request),
    .clear_set      (clear_set),
    .clear_pending  (clear_pending),
    .ready_apb      (ready_apb),
    .status_valid   (status_valid),
    .status_hops    (status_hops),
    .status_freeze  (status_freeze)
  );

  // snapshot fields
  logic        cfg_adapt_en;
  logic        cfg_force_adapt;
  logic        cfg_supp_en;
  logic [15:0] cfg_mu;
  logic [31:0] cfg_delta;
  logic [3:0]  cfg_pshift;
  logic [3:0]  cfg_sshift;
  logic [8:0]  cfg_dtd_thresh;
  logic [3:0]  cfg_dtd_hang;
  logic [7:0]  cfg_freeze_max;
  logic [31:0] cfg_ref_min;
  logic [15:0] cfg_beta;
  logic [14:0] cfg_gain_floor;

  assign {cfg_adapt_en, cfg_force_adapt, cfg_supp_en, cfg_mu, cfg_delta, cfg_pshift, cfg_sshift,
          cfg_dtd_thresh, cfg_dtd_hang, cfg_freeze_max, cfg_ref_min, cfg_beta, cfg_gain_floor} = settings_core;

  // sequencer
  logic                   stream_clear;
  logic                   stream_accept;
  logic                   beam_hop_done;
  logic                   ref_hop_done;
  logic                   ref_release;
  logic                   output_release;
  logic                   beam_release;
  logic                   clear_small;
  logic [7:0]             clear_banks;
  logic                   clear_ring;
  logic [10:0]            clear_addr;
  logic [LANES-1:0]       lane_start;
  logic [LANES-1:0][1:0]  lane_pass;
  logic [LANES-1:0][1:0]  lane_channel;
  logic [LANES-1:0][1:0]  lane_slot;
  logic [LANES-1:0][5:0]  lane_ev;
  logic [4:0]             q;
  logic [4:0]             ring_ptr;
  logic [191:0]           part_exp;
  logic [5:0]             xmax;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][15:0] lane_y_bound;
  logic [LANES-1:0][5:0]  lane_conv_shift;
  logic                   fft_start;
  logic                   fft_inverse;
  logic [1:0]             fft_slot;
  logic [15:0]            fft_bound;
  logic [5:0]             fft_exp;
  logic                   fft_busy;
  logic                   fft_done;
  logic [5:0]             fft_exp_out;
  logic                   pass_start;
  logic [2:0]             pass_code;
  logic [1:0]             pass_channel;
  logic [1:0]             pass_slot;
  logic [5:0]             pass_exp;
  logic                   pass_buffer;
  logic                   pass_ref_parity;
  logic [4:0]             pass_ring_ptr;
  logic                   pass_clear;
  logic                   pass_busy;
  logic                   pass_done;
  logic [15:0]            pass_bound;
  logic [5:0]             pass_exp_out;
  logic [3:0]             adapt;
  logic [3:0]             freeze;
  logic [LANES-1:0]       lane_clock_en;
  logic                   engine_clock_en;

  aec_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .snapshot_start  (snapshot_start),
    .snapshot_done   (snapshot_done),
    .clear_request   (clear_request),
    .clear_take      (clear_take),
    .status_send     (status_send),
    .hops            (hops),
    .freeze_status   (freeze_status),
    .core_ready      (core_ready),
    .stream_clear    (stream_clear),
    .stream_accept   (stream_accept),
    .beam_hop_done   (beam_hop_done),
    .ref_hop_done    (ref_hop_done),
    .ref_release     (ref_release),
    .output_release  (output_release),
    .clear_small     (clear_small),
    .clear_banks     (clear_banks),
    .clear_ring      (clear_ring),
    .clear_addr      (clear_addr),
    .lane_start      (lane_start),
    .lane_pass       (lane_pass),
    .lane_channel    (lane_channel),
    .lane_slot       (lane_slot),
    .lane_ev         (lane_ev),
    .q               (q),
    .ring_ptr        (ring_ptr),
    .part_exp        (part_exp),
    .xmax            (xmax),
    .lane_busy       (lane_busy),
    .lane_done       (lane_done),
    .lane_y_bound    (lane_y_bound),
    .lane_conv_shift (lane_conv_shift),
    .fft_start       (fft_start),
    .fft_inverse     (fft_inverse),
    .fft_slot        (fft_slot),
    .fft_bound       (fft_bound),
    .fft_exp         (fft_exp),
    .fft_busy        (fft_busy),
    .fft_done        (fft_done),
    .fft_exp_out     (fft_exp_out),
    .pass_start      (pass_start),
    .pass_code       (pass_code),
    .pass_channel    (pass_channel),
    .pass_slot       (pass_slot),
    .pass_exp        (pass_exp),
    .pass_buffer     (pass_buffer),
    .pass_ref_parity (pass_ref_parity),
    .pass_ring_ptr   (pass_ring_ptr),
    .pass_clear      (pass_clear),
    .pass_busy       (pass_busy),
    .pass_done       (pass_done),
    .pass_bound      (pass_bound),
    .pass_exp_out    (pass_exp_out),
    .adapt           (adapt),
    .freeze          (freeze),
    .lane_clock_en   (lane_clock_en),
    .engine_clock_en (engine_clock_en)
  );

  // streams
  logic        in_samp_wr_en;
  logic [8:0]  in_samp_wr_addr;
  logic [63:0] in_samp_wr_data;
  logic [63:0] in_samp_wr_mask;
  logic        in_samp_gnt;
  logic        in_refm_wr_en;
  logic [8:0]  in_refm_wr_addr;
  logic [31:0] in_refm_wr_data;
  logic [31:0] in_refm_wr_mask;
  logic        in_refm_gnt;
  logic        out_samp_rd_en;
  logic [8:0]  out_samp_rd_addr;
  logic        out_samp_gnt;
  logic [63:0] samp_rd_data;
  logic [31:0] refm_rd_data;

  aec_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (stream_clear),
    .accept        (stream_accept),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .beam_data     (beam_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .samp_wr_en    (in_samp_wr_en),
    .samp_wr_addr  (in_samp_wr_addr),
    .samp_wr_data  (in_samp_wr_data),
    .samp_wr_mask  (in_samp_wr_mask),
    .samp_gnt      (in_samp_gnt),
    .refm_wr_en    (in_refm_wr_en),
    .refm_wr_addr  (in_refm_wr_addr),
    .refm_wr_data  (in_refm_wr_data),
    .refm_wr_mask  (in_refm_wr_mask),
    .refm_gnt      (in_refm_gnt),
    .beam_hop_done (beam_hop_done),
    .ref_hop_done  (ref_hop_done),
    .beam_release  (beam_release),
    .ref_release   (ref_release)
  );

  aec_stream_out u_stream_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (stream_clear),
    .release_hop  (output_release),
    .buffer_free  (beam_release),
    .samp_rd_en   (out_samp_rd_en),
    .samp_rd_addr (out_samp_rd_addr),
    .samp_gnt     (out_samp_gnt),
    .samp_rd_data (samp_rd_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

  // gated clocks
  logic             engine_clk;
  logic [LANES-1:0] lane_clk;

  aec_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_clock_en),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // transform engine and element-wise passes
  logic        fft_work_req;
  logic        fft_work_we;
  logic        fft_work_mem;
  logic [7:0]  fft_work_addr;
  logic [31:0] fft_work_wdata;
  logic        pass_work_req;
  logic        pass_work_we;
  logic        pass_work_mem;
  logic [7:0]  pass_work_addr;
  logic [31:0] pass_work_wdata;
  logic        engine_work_gnt;
  logic [31:0] work0_rd_data;
  logic [31:0] work1_rd_data;
  logic        pass_refm_rd_en;
  logic [8:0]  pass_refm_rd_addr;
  logic        pass_refm_wr_en;
  logic [8:0]  pass_refm_wr_addr;
  logic [31:0] pass_refm_wr_data;
  logic [31:0] pass_refm_wr_mask;
  logic        pass_spec_rd_en;
  logic [8:0]  pass_spec_rd_addr;
  logic        pass_spec_wr_en;
  logic [8:0]  pass_spec_wr_addr;
  logic [31:0] pass_spec_wr_data;
  logic [31:0] pass_spec_wr_mask;
  logic [31:0] spec_rd_data;
  logic        pass_samp_rd_en;
  logic [8:0]  pass_samp_rd_addr;
  logic        pass_samp_wr_en;
  logic [8:0]  pass_samp_wr_addr;
  logic [63:0] pass_samp_wr_data;
  logic [63:0] pass_samp_wr_mask;
  logic        pass_ring_wr_en;
  logic [10:0] pass_ring_wr_addr;
  logic [63:0] pass_ring_wr_data;

  aec_fft u_fft (
    .clk         (engine_clk),
    .rst_n       (core_rst_n),
    .start       (fft_start),
    .inverse     (fft_inverse),
    .slot        (fft_slot),
    .bound_in    (fft_bound),
    .exp_in      (fft_exp),
    .busy        (fft_busy),
    .done        (fft_done),
    .exp_out     (fft_exp_out),
    .work_req    (fft_work_req),
    .work_we     (fft_work_we),
    .work_mem    (fft_work_mem),
    .work_addr   (fft_work_addr),
    .work_wdata  (fft_work_wdata),
    .work_gnt    (engine_work_gnt),
    .work_rdata0 (work0_rd_data),
    .work_rdata1 (work1_rd_data)
  );

  aec_pass u_pass (
    .clk          (engine_clk),
    .rst_n        (core_rst_n),
    .start        (pass_start),
    .pass         (pass_code),
    .channel      (pass_channel),
    .slot         (pass_slot),
    .exp_in       (pass_exp),
    .buffer       (pass_buffer),
    .ref_parity   (pass_ref_parity),
    .ring_ptr     (pass_ring_ptr),
    .busy         (pass_busy),
    .done         (pass_done),
    .bound_out    (pass_bound),
    .exp_out      (pass_exp_out),
    .clear        (pass_clear),
    .mu           (cfg_mu),
    .delta        (cfg_delta),
    .pshift       (cfg_pshift),
    .sshift       (cfg_sshift),
    .dtd_thresh   (cfg_dtd_thresh),
    .dtd_hang     (cfg_dtd_hang),
    .freeze_max   (cfg_freeze_max),
    .ref_min      (cfg_ref_min),
    .beta         (cfg_beta),
    .gain_floor   (cfg_gain_floor),
    .supp_en      (cfg_supp_en),
    .adapt_en     (cfg_adapt_en),
    .force_adapt  (cfg_force_adapt),
    .work_req     (pass_work_req),
    .work_we      (pass_work_we),
    .work_mem     (pass_work_mem),
    .work_addr    (pass_work_addr),
    .work_wdata   (pass_work_wdata),
    .work_gnt     (engine_work_gnt),
    .work_rdata0  (work0_rd_data),
    .work_rdata1  (work1_rd_data),
    .refm_rd_en   (pass_refm_rd_en),
    .refm_rd_addr (pass_refm_rd_addr),
    .refm_wr_en   (pass_refm_wr_en),
    .refm_wr_addr (pass_refm_wr_addr),
    .refm_wr_data (pass_refm_wr_data),
    .refm_wr_mask (pass_refm_wr_mask),
    .refm_rd_data (refm_rd_data),
    .spec_rd_en   (pass_spec_rd_en),
    .spec_rd_addr (pass_spec_rd_addr),
    .spec_wr_en   (pass_spec_wr_en),
    .spec_wr_addr (pass_spec_wr_addr),
    .spec_wr_data (pass_spec_wr_data),
    .spec_wr_mask (pass_spec_wr_mask),
    .spec_rd_data (spec_rd_data),
    .samp_rd_en   (pass_samp_rd_en),
    .samp_rd_addr (pass_samp_rd_addr),
    .samp_wr_en   (pass_samp_wr_en),
    .samp_wr_addr (pass_samp_wr_addr),
    .samp_wr_data (pass_samp_wr_data),
    .samp_wr_mask (pass_samp_wr_mask),
    .samp_rd_data (samp_rd_data),
    .ring_wr_en   (pass_ring_wr_en),
    .ring_wr_addr (pass_ring_wr_addr),
    .ring_wr_data (pass_ring_wr_data),
    .adapt        (adapt),
    .freeze       (freeze)
  );

  // lanes
  logic [LANES-1:0][NBANK-1:0]       lane_bank_rd_en;
  logic [LANES-1:0][NBANK-1:0][10:0] lane_bank_rd_addr;
  logic [LANES-1:0][NBANK-1:0]       lane_bank_wr_en;
  logic [LANES-1:0][NBANK-1:0][10:0] lane_bank_wr_addr;
  logic [LANES-1:0][NBANK-1:0][63:0] lane_bank_wr_data;
  logic [LANES-1:0][NBANK-1:0][63:0] lane_bank_wr_mask;
  logic [LANES-1:0][NBANK-1:0][63:0] lane_bank_rd_data;
  logic [LANES-1:0]                  ring_slot_ok;
  logic [LANES-1:0]                  lane_ring_rd_en;
  logic [LANES-1:0][10:0]            lane_ring_rd_addr;
  logic [LANES-1:0]                  lane_refm_rd_en;
  logic [LANES-1:0][8:0]             lane_refm_rd_addr;
  logic [LANES-1:0]                  lane_work_rd_en;
  logic [LANES-1:0]                  lane_work_wr_en;
  logic [LANES-1:0]                  lane_work_mem;
  logic [LANES-1:0][7:0]             lane_work_addr;
  logic [LANES-1:0][31:0]            lane_work_wdata;
  logic [63:0]                       ring_rd_data;
  logic                              ring_phase;

  // lane 0 reads the ring on even cycles and lane 1 on odd cycles
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_phase <= 1'b0;
    end else begin
      ring_phase <= ~ring_phase;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign ring_slot_ok[l] = (LANES == 1) || (ring_phase == 1'(l));

    aec_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_clock_en[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[l])
    );

    aec_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk          (lane_clk[l]),
      .rst_n        (core_rst_n),
      .start        (lane_start[l]),
      .pass         (lane_pass[l]),
      .channel      (lane_channel[l]),
      .q            (q),
      .ring_ptr     (ring_ptr),
      .part_exp     (part_exp),
      .xmax         (xmax),
      .slot         (lane_slot[l]),
      .ev           (lane_ev[l]),
      .busy         (lane_busy[l]),
      .done         (lane_done[l]),
      .y_bound      (lane_y_bound[l]),
      .conv_shift   (lane_conv_shift[l]),
      .bank_rd_en   (lane_bank_rd_en[l]),
      .bank_rd_addr (lane_bank_rd_addr[l]),
      .bank_wr_en   (lane_bank_wr_en[l]),
      .bank_wr_addr (lane_bank_wr_addr[l]),
      .bank_wr_data (lane_bank_wr_data[l]),
      .bank_wr_mask (lane_bank_wr_mask[l]),
      .bank_rd_data (lane_bank_rd_data[l]),
      .ring_slot_ok (ring_slot_ok[l]),
      .ring_rd_en   (lane_ring_rd_en[l]),
      .ring_rd_addr (lane_ring_rd_addr[l]),
      .ring_rd_data (ring_rd_data),
      .refm_rd_en   (lane_refm_rd_en[l]),
      .refm_rd_addr (lane_refm_rd_addr[l]),
      .refm_rd_data (refm_rd_data),
      .work_rd_en   (lane_work_rd_en[l]),
      .work_wr_en   (lane_work_wr_en[l]),
      .work_mem     (lane_work_mem[l]),
      .work_addr    (lane_work_addr[l]),
      .work_wdata   (lane_work_wdata[l]),
      .work_rdata0  (work0_rd_data),
      .work_rdata1  (work1_rd_data)
    );
  end

  // coefficient banks
  // Bank b belongs to lane b / NBANK. The memory clear overrides every lane request.
  logic [7:0]       bank_rd_en;
  logic [7:0][10:0] bank_rd_addr;
  logic [7:0]       bank_wr_en;
  logic [7:0][10:0] bank_wr_addr;
  logic [7:0][63:0] bank_wr_data;
  logic [7:0][63:0] bank_wr_mask;
  logic [7:0][63:0] bank_rd_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (clear_banks[b]) begin
        bank_rd_en[b]   = 1'b0;
        bank_rd_addr[b] = clear_addr;
        bank_wr_en[b]   = 1'b1;
        bank_wr_addr[b] = clear_addr;
        bank_wr_data[b] = '0;
        bank_wr_mask[b] = '1;
      end else begin
        bank_rd_en[b]   = lane_bank_rd_en[b / NBANK][b % NBANK];
        bank_rd_addr[b] = lane_bank_rd_addr[b / NBANK][b % NBANK];
        bank_wr_en[b]   = lane_bank_wr_en[b / NBANK][b % NBANK];
        bank_wr_addr[b] = lane_bank_wr_addr[b / NBANK][b % NBANK];
        bank_wr_data[b] = lane_bank_wr_data[b / NBANK][b % NBANK];
        bank_wr_mask[b] = lane_bank_wr_mask[b / NBANK][b % NBANK];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < NBANK; i++) begin
        lane_bank_rd_data[l][i] = bank_rd_data[l * NBANK + i];
      end
    end
  end

  // ring
  // Lanes read it during bursts and the ring store writes it between bursts, so the
  // two never meet; the clear comes first anyway.
  logic        ring_rd_en;
  logic [10:0] ring_rd_addr;
  logic        ring_wr_en;
  logic [10:0] ring_wr_addr;
  logic [63:0] ring_wr_data;

  always_comb begin
    ring_rd_en = 1'b0;
    ring_rd_addr = lane_ring_rd_addr[0];
    for (int l = 0; l < LANES; l++) begin
      if (lane_ring_rd_en[l] && ring_slot_ok[l]) begin
        ring_rd_en = 1'b1;
        ring_rd_addr = lane_ring_rd_addr[l];
      end
    end
    if (clear_ring) begin
      ring_rd_en = 1'b0;
      ring_wr_en = 1'b1;
      ring_wr_addr = clear_addr;
      ring_wr_data = '0;
    end else begin
      ring_wr_en = pass_ring_wr_en;
      ring_wr_addr = pass_ring_wr_addr;
      ring_wr_data = pass_ring_wr_data;
    end
  end

  // work memories
  // A lane access wins its memory; the engine then waits one cycle on work_gnt.
  logic [1:0]       lane_uses_work;
  logic [1:0]       work_rd_en;
  logic [1:0][7:0]  work_rd_addr;
  logic [1:0]       work_wr_en;
  logic [1:0][7:0]  work_wr_addr;
  logic [1:0][31:0] work_wr_data;
  logic             engine_work_req;
  logic             engine_work_we;
  logic             engine_work_mem;
  logic [7:0]       engine_work_addr;
  logic [31:0]      engine_work_wdata;

  assign engine_work_req   = fft_work_req | pass_work_req;
  assign engine_work_we    = fft_work_req ? fft_work_we : pass_work_we;
  assign engine_work_mem   = fft_work_req ? fft_work_mem : pass_work_mem;
  assign engine_work_addr  = fft_work_req ? fft_work_addr : pass_work_addr;
  assign engine_work_wdata = fft_work_req ? fft_work_wdata : pass_work_wdata;
  assign engine_work_gnt   = ~lane_uses_work[engine_work_mem];

  always_comb begin
    lane_uses_work = 2'b00;
    for (int m = 0; m < 2; m++) begin
      work_rd_en[m]   = engine_work_req & ~engine_work_we & (engine_work_mem == 1'(m));
      work_rd_addr[m] = engine_work_addr;
      work_wr_en[m]   = engine_work_req & engine_work_we & (engine_work_mem == 1'(m));
      work_wr_addr[m] = engine_work_addr;
      work_wr_data[m] = engine_work_wdata;
      for (int l = 0; l < LANES; l++) begin
        if ((lane_work_rd_en[l] || lane_work_wr_en[l]) && lane_work_mem[l] == 1'(m)) begin
          lane_uses_work[m] = 1'b1;
          work_rd_en[m]     = lane_work_rd_en[l];
          work_rd_addr[m]   = lane_work_addr[l];
          work_wr_en[m]     = lane_work_wr_en[l];
          work_wr_addr[m]   = lane_work_addr[l];
          work_wr_data[m]   = lane_work_wdata[l];
        end
      end
    end
  end

  // spectra memory
  logic        spec_wr_en;
  logic [8:0]  spec_wr_addr;
  logic [31:0] spec_wr_data;
  logic [31:0] spec_wr_mask;

  assign spec_wr_en   = clear_small | pass_spec_wr_en;
  assign spec_wr_addr = clear_small ? clear_addr[8:0] : pass_spec_wr_addr;
  assign spec_wr_data = clear_small ? 32'd0 : pass_spec_wr_data;
  assign spec_wr_mask = clear_small ? '1 : pass_spec_wr_mask;

  // reference memory: clear, lanes, engine, then stream in
  logic        lane_refm_read;
  logic [8:0]  lane_refm_addr;
  logic        refm_rd_en;
  logic [8:0]  refm_rd_addr;
  logic        refm_wr_en;
  logic [8:0]  refm_wr_addr;
  logic [31:0] refm_wr_data;
  logic [31:0] refm_wr_mask;

  always_comb begin
    lane_refm_read = 1'b0;
    lane_refm_addr = lane_refm_rd_addr[0];
    for (int l = 0; l < LANES; l++) begin
      if (lane_refm_rd_en[l]) begin
        lane_refm_read = 1'b1;
        lane_refm_addr = lane_refm_rd_addr[l];
      end
    end
  end

  assign in_refm_gnt = ~(clear_small | lane_refm_read | pass_refm_rd_en | pass_refm_wr_en);

  always_comb begin
    refm_rd_en   = lane_refm_read | pass_refm_rd_en;
    refm_rd_addr = lane_refm_read ? lane_refm_addr : pass_refm_rd_addr;
    refm_wr_en   = 1'b0;
    refm_wr_addr = pass_refm_wr_addr;
    refm_wr_data = pass_refm_wr_data;
    refm_wr_mask = pass_refm_wr_mask;
    if (clear_small) begin
      refm_rd_en   = 1'b0;
      refm_wr_en   = 1'b1;
      refm_wr_addr = clear_addr[8:0];
      refm_wr_data = '0;
      refm_wr_mask = '1;
    end else if (pass_refm_wr_en) begin
      refm_wr_en = 1'b1;
    end else if (in_refm_wr_en && in_refm_gnt) begin
      refm_wr_en   = 1'b1;
      refm_wr_addr = in_refm_wr_addr;
      refm_wr_data = in_refm_wr_data;
      refm_wr_mask = in_refm_wr_mask;
    end
  end

  // sample memory: engine, then the two streams
  // The streams take turns when both wait, because the output alone can fill every free
  // cycle for a whole hop and would hold beam_ready low meanwhile.
  logic        samp_rd_en;
  logic [8:0]  samp_rd_addr;
  logic        samp_wr_en;
  logic [8:0]  samp_wr_addr;
  logic [63:0] samp_wr_data;
  logic [63:0] samp_wr_mask;
  logic        pass_uses_samp;
  logic        output_turn;

  assign pass_uses_samp = pass_samp_rd_en | pass_samp_wr_en;
  assign out_samp_gnt = ~pass_uses_samp & (~in_samp_wr_en | output_turn);
  assign in_samp_gnt = ~pass_uses_samp & (~out_samp_rd_en | ~output_turn);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      output_turn <= 1'b1;
    end else if (!pass_uses_samp && out_samp_rd_en && in_samp_wr_en) begin
      output_turn <= ~output_turn;
    end
  end

  always_comb begin
    samp_rd_en   = pass_samp_rd_en;
    samp_rd_addr = pass_samp_rd_addr;
    samp_wr_en   = pass_samp_wr_en;
    samp_wr_addr = pass_samp_wr_addr;
    samp_wr_data = pass_samp_wr_data;
    samp_wr_mask = pass_samp_wr_mask;
    if (!pass_uses_samp) begin
      if (out_samp_rd_en && out_samp_gnt) begin
        samp_rd_en   = 1'b1;
        samp_rd_addr = out_samp_rd_addr;
      end else if (in_samp_wr_en && in_samp_gnt) begin
        samp_wr_en   = 1'b1;
        samp_wr_addr = in_samp_wr_addr;
        samp_wr_data = in_samp_wr_data;
        samp_wr_mask = in_samp_wr_mask;
      end
    end
  end

  // memories
  aec_sram_2048x64 u_coef0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[0]),
    .rd_addr   (bank_rd_addr[0]),
    .wr_en     (bank_wr_en[0]),
    .wr_addr   (bank_wr_addr[0]),
    .wr_data   (bank_wr_data[0]),
    .wr_mask   (bank_wr_mask[0]),
    .rd_data   (bank_rd_data[0])
  );

  aec_sram_2048x64 u_coef1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[1]),
    .rd_addr   (bank_rd_addr[1]),
    .wr_en     (bank_wr_en[1]),
    .wr_addr   (bank_wr_addr[1]),
    .wr_data   (bank_wr_data[1]),
    .wr_mask   (bank_wr_mask[1]),
    .rd_data   (bank_rd_data[1])
  );

  aec_sram_2048x64 u_coef2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[2]),
    .rd_addr   (bank_rd_addr[2]),
    .wr_en     (bank_wr_en[2]),
    .wr_addr   (bank_wr_addr[2]),
    .wr_data   (bank_wr_data[2]),
    .wr_mask   (bank_wr_mask[2]),
    .rd_data   (bank_rd_data[2])
  );

  aec_sram_2048x64 u_coef3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[3]),
    .rd_addr   (bank_rd_addr[3]),
    .wr_en     (bank_wr_en[3]),
    .wr_addr   (bank_wr_addr[3]),
    .wr_data   (bank_wr_data[3]),
    .wr_mask   (bank_wr_mask[3]),
    .rd_data   (bank_rd_data[3])
  );

  aec_sram_2048x64 u_coef4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[4]),
    .rd_addr   (bank_rd_addr[4]),
    .wr_en     (bank_wr_en[4]),
    .wr_addr   (bank_wr_addr[4]),
    .wr_data   (bank_wr_data[4]),
    .wr_mask   (bank_wr_mask[4]),
    .rd_data   (bank_rd_data[4])
  );

  aec_sram_2048x64 u_coef5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[5]),
    .rd_addr   (bank_rd_addr[5]),
    .wr_en     (bank_wr_en[5]),
    .wr_addr   (bank_wr_addr[5]),
    .wr_data   (bank_wr_data[5]),
    .wr_mask   (bank_wr_mask[5]),
    .rd_data   (bank_rd_data[5])
  );

  aec_sram_2048x64 u_coef6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[6]),
    .rd_addr   (bank_rd_addr[6]),
    .wr_en     (bank_wr_en[6]),
    .wr_addr   (bank_wr_addr[6]),
    .wr_data   (bank_wr_data[6]),
    .wr_mask   (bank_wr_mask[6]),
    .rd_data   (bank_rd_data[6])
  );

  aec_sram_2048x64 u_coef7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[7]),
    .rd_addr   (bank_rd_addr[7]),
    .wr_en     (bank_wr_en[7]),
    .wr_addr   (bank_wr_addr[7]),
    .wr_data   (bank_wr_data[7]),
    .wr_mask   (bank_wr_mask[7]),
    .rd_data   (bank_rd_data[7])
  );

  aec_sram_2048x64 u_ring (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (ring_rd_en),
    .rd_addr   (ring_rd_addr),
    .wr_en     (ring_wr_en),
    .wr_addr   (ring_wr_addr),
    .wr_data   (ring_wr_data),
    .wr_mask   ({64{1'b1}}),
    .rd_data   (ring_rd_data)
  );

  aec_sram_256x32 u_work0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (work_rd_en[0]),
    .rd_addr   (work_rd_addr[0]),
    .wr_en     (work_wr_en[0]),
    .wr_addr   (work_wr_addr[0]),
    .wr_data   (work_wr_data[0]),
    .wr_mask   ({32{1'b1}}),
    .rd_data   (work0_rd_data)
  );

  aec_sram_256x32 u_work1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (work_rd_en[1]),
    .rd_addr   (work_rd_addr[1]),
    .wr_en     (work_wr_en[1]),
    .wr_addr   (work_wr_addr[1]),
    .wr_data   (work_wr_data[1]),
    .wr_mask   ({32{1'b1}}),
    .rd_data   (work1_rd_data)
  );

  aec_sram_512x32 u_spec (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (pass_spec_rd_en & ~clear_small),
    .rd_addr   (pass_spec_rd_addr),
    .wr_en     (spec_wr_en),
    .wr_addr   (spec_wr_addr),
    .wr_data   (spec_wr_data),
    .wr_mask   (spec_wr_mask),
    .rd_data   (spec_rd_data)
  );

  aec_sram_512x64 u_samp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (samp_rd_en),
    .rd_addr   (samp_rd_addr),
    .wr_en     (samp_wr_en),
    .wr_addr   (samp_wr_addr),
    .wr_data   (samp_wr_data),
    .wr_mask   (samp_wr_mask),
    .rd_data   (samp_rd_data)
  );

  aec_sram_512x32 u_refm (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rd_en     (refm_rd_en),
    .rd_addr   (refm_rd_addr),
    .wr_en     (refm_wr_en),
    .wr_addr   (refm_wr_addr),
    .wr_data   (refm_wr_data),
    .wr_mask   (refm_wr_mask),
    .rd_data   (refm_rd_data)
  );

  // sharing checks
  // The schedule keeps these owners apart, so the priority order never has to decide.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(lane_refm_read && (pass_refm_rd_en || pass_refm_wr_en))) else $error("aec: lane and pass unit on u_refm in one cycle");
      assert (!(pass_ring_wr_en && ring_rd_en)) else $error("aec: ring store meets a lane read");
      for (int m = 0; m < 2; m++) begin
        int users;
        users = 0;
        for (int l = 0; l < LANES; l++) begin
          if ((lane_work_rd_en[l] || lane_work_wr_en[l]) && lane_work_mem[l] == 1'(m)) begin
            users++;
          end
        end
        assert (users <= 1) else $error("aec: two lanes on one work memory");
      end
    end
  end

  assign scan_out = 8'd0;

endmodule
