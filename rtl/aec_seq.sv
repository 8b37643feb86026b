module aec_seq #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    snapshot_start,
  input  logic                    snapshot_done,
  input  logic                    clear_request,
  output logic                    clear_take,
  output logic                    status_send,
  output logic [31:0]             hops,
  output logic [3:0]              freeze_status,
  output logic                    core_ready,

  output logic                    stream_clear,
  output logic                    stream_accept,
  input  logic                    beam_hop_done,
  input  logic                    ref_hop_done,
  output logic                    ref_release,
  output logic                    output_release,

  output logic                    clear_small,
  output logic [7:0]              clear_banks,
  output logic                    clear_ring,
  output logic [10:0]             clear_addr,

  output logic [LANES-1:0]        lane_start,
  output logic [LANES-1:0][1:0]   lane_pass,
  output logic [LANES-1:0][1:0]   lane_channel,
  output logic [LANES-1:0][1:0]   lane_slot,
  output logic [LANES-1:0][5:0]   lane_ev,
  output logic [4:0]              q,
  output logic [4:0]              ring_ptr,
  output logic [191:0]            part_exp,
  output logic [5:0]              xmax,
  input  logic [LANES-1:0]        lane_busy,
  input  logic [LANES-1:0]        lane_done,
  input  logic [LANES-1:0][15:0]  lane_y_bound,
  input  logic [LANES-1:0][5:0]   lane_conv_shift,

  output logic                    fft_start,
  output logic                    fft_inverse,
  output logic [1:0]              fft_slot,
  output logic [15:0]             fft_bound,
  output logic [5:0]              fft_exp,
  input  logic                    fft_busy,
  input  logic                    fft_done,
  input  logic [5:0]              fft_exp_out,

  output logic                    pass_start,
  output logic [2:0]              pass_code,
  output logic [1:0]              pass_channel,
  output logic [1:0]              pass_slot,
  output logic [5:0]              pass_exp,
  output logic                    pass_buffer,
  output logic                    pass_ref_parity,
  output logic [4:0]              pass_ring_ptr,
  output logic                    pass_clear,
  input  logic                    pass_busy,
  input  logic                    pass_done,
  input  logic [15:0]             pass_bound,
  input  logic [5:0]              pass_exp_out,
  input  logic [3:0]              adapt,
  input  logic [3:0]              freeze,

  output logic [LANES-1:0]        lane_clock_en,
  output logic                    engine_clock_en
);

  localparam int LANE_TASKS = 16 / LANES;

  // lane pass codes
  localparam logic [1:0] LANE_FILTER   = 2'd0;
  localparam logic [1:0] LANE_UPDATE   = 2'd1;
  localparam logic [1:0] LANE_CONVERT  = 2'd2;
  localparam logic [1:0] LANE_SUBTRACT = 2'd3;

  // engine pass codes
  localparam logic [2:0] PASS_REF_LOAD   = 3'd0;
  localparam logic [2:0] PASS_RING_STORE = 3'd1;
  localparam logic [2:0] PASS_ECHO_POWER = 3'd2;
  localparam logic [2:0] PASS_ERROR      = 3'd3;
  localparam logic [2:0] PASS_STEP_SUPP  = 3'd4;
  localparam logic [2:0] PASS_OUTPUT     = 3'd5;
  localparam logic [2:0] PASS_MASK       = 3'd6;

  // engine chains
  localparam logic [1:0] CHAIN_REFERENCE  = 2'd0;
  localparam logic [1:0] CHAIN_CHANNEL    = 2'd1;
  localparam logic [1:0] CHAIN_CONSTRAINT = 2'd2;

  // main states
  localparam logic [2:0] MAIN_CLEAR = 3'd0;
  localparam logic [2:0] MAIN_IDLE  = 3'd1;
  localparam logic [2:0] MAIN_REF   = 3'd2;
  localparam logic [2:0] MAIN_BURST = 3'd3;
  localparam logic [2:0] MAIN_END   = 3'd4;

  // dispatcher states
  localparam logic [1:0] TASK_WAIT   = 2'd0;
  localparam logic [1:0] TASK_LAUNCH = 2'd1;
  localparam logic [1:0] TASK_RUN    = 2'd2;
  localparam logic [1:0] TASK_END    = 2'd3;

  // One engine command: {fft, inverse, pass[2:0], waits for the previous update,
  // writes the slot, last of its chain}.
  function automatic logic [7:0] engine_command(input logic [1:0] chain, input logic [2:0] step);
    logic [7:0] command;
    command = 8'b0;
    case (chain)
      CHAIN_REFERENCE: begin
        case (step)
          3'd0:    command = {1'b0, 1'b0, PASS_REF_LOAD,   1'b0, 1'b1, 1'b0};
          3'd1:    command = {1'b1, 1'b0, 3'd0,            1'b0, 1'b0, 1'b0};
          default: command = {1'b0, 1'b0, PASS_RING_STORE, 1'b0, 1'b0, 1'b1};
        endcase
      end
      CHAIN_CHANNEL: begin
        case (step)
          3'd0:    command = {1'b0, 1'b0, PASS_ECHO_POWER, 1'b0, 1'b0, 1'b0};
          3'd1:    command = {1'b1, 1'b1, 3'd0,            1'b0, 1'b0, 1'b0};
          3'd2:    command = {1'b0, 1'b0, PASS_ERROR,      1'b0, 1'b1, 1'b0};
          3'd3:    command = {1'b1, 1'b0, 3'd0,            1'b0, 1'b0, 1'b0};
          3'd4:    command = {1'b0, 1'b0, PASS_STEP_SUPP,  1'b1, 1'b1, 1'b0};
          3'd5:    command = {1'b1, 1'b1, 3'd0,            1'b0, 1'b0, 1'b0};
          default: command = {1'b0, 1'b0, PASS_OUTPUT,     1'b0, 1'b0, 1'b1};
        endcase
      end
      default: begin
        case (step)
          3'd0:    command = {1'b1, 1'b1, 3'd0,            1'b0, 1'b0, 1'b0};
          3'd1:    command = {1'b0, 1'b0, PASS_MASK,       1'b0, 1'b1, 1'b0};
          default: command = {1'b1, 1'b0, 3'd0,            1'b0, 1'b0, 1'b1};
        endcase
      end
    endcase
    return command;
  endfunction

  // One lane task: {pass[1:0], channel[1:0]}.
  function automatic logic [3:0] lane_task(input int lane, input logic [3:0] index);
    logic [3:0] task_word;
    logic [1:0] first;
    logic [1:0] second;
    first = 2'(lane);
    second = 2'(lane + 2);
    task_word = 4'b0;
    if (LANES == 2) begin
      case (index[2:0])
        3'd0:    task_word = {LANE_FILTER,   first};
        3'd1:    task_word = {LANE_FILTER,   second};
        3'd2:    task_word = {LANE_UPDATE,   first};
        3'd3:    task_word = {LANE_CONVERT,  first};
        3'd4:    task_word = {LANE_UPDATE,   second};
        3'd5:    task_word = {LANE_CONVERT,  second};
        3'd6:    task_word = {LANE_SUBTRACT, first};
        default: task_word = {LANE_SUBTRACT, second};
      endcase
    end else begin
      if (index < 4'd4) begin
        task_word = {LANE_FILTER, index[1:0]};
      end else if (index < 4'd12) begin
        task_word = {(index[0] ? LANE_CONVERT : LANE_UPDATE), 2'(index[3:1] - 3'd2)};
      end else begin
        task_word = {LANE_SUBTRACT, index[1:0]};
      end
    end
    return task_word;
  endfunction

  logic [2:0]  main_state;
  logic [1:0]  clear_phase;
  logic [12:0] clear_count;
  logic        clear_starting;
  logic        ref_ahead;
  logic        snapshot_taken;
  logic        snapshot_asked;
  logic        snapshot_due;
  logic        ref_waiting;
  logic [1:0]  beams_waiting;
  logic [1:0]  refs_waiting;
  logic [5:0]  exponent [32];
  logic [15:0] slot_bound [4];
  logic [5:0]  slot_exp [4];
  logic [3:0]  filtered;
  logic [3:0]  stepped;
  logic [3:0]  processed;
  logic [3:0]  updated;
  logic [3:0]  converted;
  logic        engine_finished;
  logic        burst_start;
  logic        ref_start;
  logic        lanes_finished;

  // engine dispatcher
  logic [1:0]  engine_state;
  logic [1:0]  engine_chain;
  logic [2:0]  engine_step;
  logic [2:0]  engine_task;
  logic [1:0]  engine_channel;
  logic [7:0]  command;
  logic        command_fft;
  logic        command_inverse;
  logic [2:0]  command_pass;
  logic        command_waits;
  logic        command_writes;
  logic        command_last;
  logic        engine_ready;
  logic        engine_skip;
  logic        engine_launch;
  logic        engine_done;
  logic [3:0]  engine_tail;

  // lane dispatchers
  logic [LANES-1:0][1:0] lane_state;
  logic [LANES-1:0][3:0] lane_index;
  logic [LANES-1:0][3:0] lane_word;
  logic [LANES-1:0]      lane_ready;
  logic [LANES-1:0]      lane_skip;
  logic [LANES-1:0]      lane_launch;
  logic [LANES-1:0][3:0] lane_tail;

  // xmax tree
  logic [5:0]  group_max [4];
  logic [5:0]  group_next [4];
  logic [5:0]  xmax_next;
  logic [1:0]  xmax_settling;
  logic        exponent_write;

  // memory clear
  // Phase A writes the reference and spectra memories, phase B two coefficient banks
  // at a time, phase C the ring, so that no cycle writes more than two deep macros.
  // A clear may also start while the reference chain waits for the beams ahead of its
  // ring store, since the beams may never come; no snapshot is in flight then.
  assign ref_waiting = main_state == MAIN_REF && engine_state == TASK_WAIT && command_last && !snapshot_asked;
  assign clear_starting = (main_state == MAIN_IDLE || ref_waiting) && clear_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_phase <= 2'd0;
      clear_count <= '0;
    end else if (clear_starting) begin
      clear_phase <= 2'd0;
      clear_count <= '0;
    end else if (main_state == MAIN_CLEAR) begin
      if (clear_phase == 2'd0 && clear_count == 13'd511) begin
        clear_phase <= 2'd1;
        clear_count <= '0;
      end else if (clear_phase == 2'd1 && clear_count == 13'd8191) begin
        clear_phase <= 2'd2;
        clear_count <= '0;
      end else begin
        clear_count <= clear_count + 13'd1;
      end
    end
  end

  assign clear_addr = clear_count[10:0];

  always_comb begin
    clear_small = 1'b0;
    clear_banks = 8'b0;
    clear_ring = 1'b0;
    if (main_state == MAIN_CLEAR) begin
      case (clear_phase)
        2'd0: clear_small = 1'b1;
        2'd1: clear_banks = 8'b11 << {clear_count[12:11], 1'b0};
        default: clear_ring = 1'b1;
      endcase
    end
  end

  assign stream_accept = main_state != MAIN_CLEAR || clear_phase != 2'd0;
  assign pass_clear = main_state == MAIN_CLEAR && clear_phase == 2'd0;

  // A request that arrives while phase A runs is served by the clear in progress,
  // because nothing has been written since that clear began.
  assign clear_take = clear_request & (clear_starting | (main_state == MAIN_CLEAR && clear_phase == 2'd0));

  assign stream_clear = clear_starting;

  // The snapshot of hop h is requested once its beam frames are stored, which starts
  // its burst. The ring store waits for it, because its power update already applies
  // PSHIFT of hop h, and the burst follows the ring store.
  assign snapshot_due = main_state == MAIN_REF && !snapshot_asked && !clear_request && beams_waiting != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_asked <= 1'b0;
      snapshot_taken <= 1'b0;
    end else if (ref_start) begin
      snapshot_asked <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      if (snapshot_due) begin
        snapshot_asked <= 1'b1;
      end
      if (snapshot_done) begin
        snapshot_taken <= 1'b1;
      end
    end
  end

  // hop bookkeeping
  assign ref_start = main_state == MAIN_IDLE && !clear_request && !ref_ahead && refs_waiting != 2'd0;
  assign burst_start = main_state == MAIN_IDLE && !clear_request && ref_ahead && beams_waiting != 2'd0 && xmax_settling == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state     <= MAIN_CLEAR;
      core_ready     <= 1'b0;
      hops           <= '0;
      ref_ahead      <= 1'b0;
      beams_waiting  <= 2'd0;
      refs_waiting   <= 2'd0;
      snapshot_start <= 1'b0;
      status_send    <= 1'b0;
      freeze_status  <= '0;
    end else begin
      snapshot_start <= 1'b0;
      status_send    <= 1'b0;
      if (main_state == MAIN_CLEAR && clear_phase == 2'd0) begin
        beams_waiting <= 2'd0;
        refs_waiting  <= 2'd0;
      end else begin
        beams_waiting <= beams_waiting + {1'b0, beam_hop_done} - {1'b0, burst_start};
        refs_waiting  <= refs_waiting + {1'b0, ref_hop_done} - {1'b0, ref_start};
      end
      case (main_state)
        MAIN_CLEAR: begin
          if (clear_phase == 2'd2 && clear_count == 13'd2047) begin
            main_state <= MAIN_IDLE;
            core_ready <= 1'b1;
          end
        end
        MAIN_IDLE, MAIN_REF: begin
          if (clear_starting) begin
            main_state    <= MAIN_CLEAR;
            core_ready    <= 1'b0;
            hops          <= '0;
            ref_ahead     <= 1'b0;
            beams_waiting <= 2'd0;
            refs_waiting  <= 2'd0;
          end else if (ref_start) begin
            main_state <= MAIN_REF;
          end else if (burst_start) begin
            main_state <= MAIN_BURST;
          end else if (main_state == MAIN_REF && engine_done && command_last) begin
            main_state <= MAIN_IDLE;
            ref_ahead  <= 1'b1;
          end
          if (snapshot_due) begin
            snapshot_start <= 1'b1;
          end
        end
        MAIN_BURST: begin
          if (engine_finished && lanes_finished) begin
            main_state <= MAIN_END;
          end
        end
        MAIN_END: begin
          main_state    <= MAIN_IDLE;
          hops          <= hops + 32'd1;
          ref_ahead     <= 1'b0;
          status_send   <= 1'b1;
          freeze_status <= freeze;
        end
        default: begin
          main_state <= MAIN_IDLE;
        end
      endcase
    end
  end

  assign q = hops[4:0];
  assign ring_ptr = hops[4:0];

  // partition exponents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        exponent[s] <= '0;
      end
    end else if (main_state == MAIN_CLEAR) begin
      for (int s = 0; s < 32; s++) begin
        exponent[s] <= '0;
      end
    end else if (exponent_write) begin
      exponent[hops[4:0]] <= pass_exp_out;
    end
  end

  assign exponent_write = engine_done && engine_chain == CHAIN_REFERENCE && command_last;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      part_exp[6*s +: 6] = exponent[s];
    end
  end

  // xmax in two registered levels of a comparison tree, long settled before a burst
  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return ($signed(a) > $signed(b)) ? a : b;
  endfunction

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_next[g] = larger(larger(larger(exponent[8*g], exponent[8*g+1]), larger(exponent[8*g+2], exponent[8*g+3])),
                             larger(larger(exponent[8*g+4], exponent[8*g+5]), larger(exponent[8*g+6], exponent[8*g+7])));
    end
    xmax_next = larger(larger(group_max[0], group_max[1]), larger(group_max[2], group_max[3]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_max[g] <= '0;
      end
      xmax <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_max[g] <= group_next[g];
      end
      xmax <= xmax_next;
    end
  end

  // a burst waits until xmax holds the exponent just written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xmax_settling <= 2'b00;
    end else begin
      xmax_settling <= {xmax_settling[0], exponent_write};
    end
  end

  // task progress of the burst
  assign command = engine_command(engine_chain, engine_step);
  assign command_fft = command[7];
  assign command_inverse = command[6];
  assign command_pass = command[5:3];
  assign command_waits = command[2];
  assign command_writes = command[1];
  assign command_last = command[0];

  assign engine_channel = engine_task[1:0];
  assign engine_finished = engine_task == 3'd7 && engine_state == TASK_END;

  always_comb begin
    lanes_finished = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (lane_state[l] != TASK_END) begin
        lanes_finished = 1'b0;
      end
    end
  end

  // Skips are decided from adapt, which the error pass of the same channel set
  // earlier in this burst.
  always_comb begin
    engine_ready = 1'b0;
    engine_skip = 1'b0;
    case (engine_chain)
      CHAIN_REFERENCE: begin
        engine_ready = !command_last || snapshot_taken;
      end
      CHAIN_CHANNEL: begin
        if (engine_step == 3'd0) begin
          engine_ready = filtered[engine_channel];
        end else if (command_waits && engine_channel != 2'd0) begin
          engine_ready = updated[engine_channel - 2'd1] | ~adapt[engine_channel - 2'd1];
        end else begin
          engine_ready = 1'b1;
        end
      end
      default: begin
        if (!adapt[engine_channel]) begin
          engine_skip = engine_step == 3'd0;
        end else begin
          engine_ready = engine_step != 3'd0 || converted[engine_channel];
        end
      end
    endcase
  end

  assign engine_launch = engine_state == TASK_WAIT && engine_ready && !fft_busy && !pass_busy &&
                         (main_state == MAIN_REF || main_state == MAIN_BURST);
  assign engine_done = engine_state == TASK_RUN && (command_fft ? fft_done : pass_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state    <= TASK_END;
      engine_chain    <= CHAIN_REFERENCE;
      engine_step     <= '0;
      engine_task     <= '0;
      fft_start       <= 1'b0;
      fft_inverse     <= 1'b0;
      fft_slot        <= '0;
      fft_bound       <= '0;
      fft_exp         <= '0;
      pass_start      <= 1'b0;
      pass_code       <= '0;
      pass_channel    <= '0;
      pass_slot       <= '0;
      pass_exp        <= '0;
      pass_buffer     <= 1'b0;
      pass_ref_parity <= 1'b0;
      pass_ring_ptr   <= '0;
      ref_release     <= 1'b0;
      output_release  <= 1'b0;
    end else begin
      fft_start      <= 1'b0;
      pass_start     <= 1'b0;
      ref_release    <= 1'b0;
      output_release <= 1'b0;
      if (clear_starting) begin
        engine_state <= TASK_END;
      end else if (ref_start) begin
        engine_state <= TASK_WAIT;
        engine_chain <= CHAIN_REFERENCE;
        engine_step  <= '0;
        engine_task  <= '0;
      end else if (burst_start) begin
        engine_state <= TASK_WAIT;
        engine_chain <= CHAIN_CHANNEL;
        engine_step  <= '0;
        engine_task  <= '0;
      end else begin
        case (engine_state)
          TASK_WAIT: begin
            if (engine_skip) begin
              if (engine_task == 3'd7) begin
                engine_state <= TASK_END;
              end else begin
                engine_task <= engine_task + 3'd1;
              end
            end else if (engine_launch) begin
              engine_state <= TASK_LAUNCH;
            end
          end
          TASK_LAUNCH: begin
            engine_state <= TASK_RUN;
            if (command_fft) begin
              fft_start   <= 1'b1;
              fft_inverse <= command_inverse;
              fft_slot    <= engine_channel;
              fft_bound   <= slot_bound[engine_channel];
              fft_exp     <= slot_exp[engine_channel];
            end else begin
              pass_start      <= 1'b1;
              pass_code       <= command_pass;
              pass_channel    <= engine_channel;
              pass_slot       <= engine_channel;
              pass_exp        <= slot_exp[engine_channel];
              pass_buffer     <= hops[0];
              pass_ref_parity <= hops[0];
              pass_ring_ptr   <= hops[4:0];
            end
          end
          TASK_RUN: begin
            if (engine_done) begin
              if (engine_chain == CHAIN_REFERENCE && engine_step == 3'd0) begin
                ref_release <= 1'b1;
              end
              if (engine_chain == CHAIN_CHANNEL && command_last && engine_channel == 2'd3) begin
                output_release <= 1'b1;
              end
              if (!command_last) begin
                engine_state <= TASK_WAIT;
                engine_step  <= engine_step + 3'd1;
              end else if (engine_chain == CHAIN_REFERENCE || engine_task == 3'd7) begin
                engine_state <= TASK_END;
              end else begin
                engine_state <= TASK_WAIT;
                engine_step  <= '0;
                engine_task  <= engine_task + 3'd1;
                if (engine_task == 3'd3) begin
                  engine_chain <= CHAIN_CONSTRAINT;
                end
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // lane dispatchers
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] task_pass;
      logic [1:0] task_channel;
      lane_word[l] = lane_task(l, lane_index[l]);
      task_pass = lane_word[l][3:2];
      task_channel = lane_word[l][1:0];
      lane_ready[l] = 1'b0;
      lane_skip[l] = 1'b0;
      case (task_pass)
        LANE_FILTER: begin
          lane_ready[l] = 1'b1;
        end
        LANE_UPDATE: begin
          lane_ready[l] = stepped[task_channel] & adapt[task_channel];
          lane_skip[l] = stepped[task_channel] & ~adapt[task_channel];
        end
        LANE_CONVERT: begin
          lane_ready[l] = processed[task_channel] & adapt[task_channel];
          lane_skip[l] = processed[task_channel] & ~adapt[task_channel];
        end
        default: begin
          lane_ready[l] = engine_finished & adapt[task_channel];
          lane_skip[l] = engine_finished & ~adapt[task_channel];
        end
      endcase
      lane_launch[l] = lane_state[l] == TASK_WAIT && lane_ready[l] && !lane_busy[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_state   <= {LANES{TASK_END}};
      lane_index   <= '0;
      lane_start   <= '0;
      lane_pass    <= '0;
      lane_channel <= '0;
      lane_slot    <= '0;
      lane_ev      <= '0;
    end else begin
      lane_start <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (burst_start) begin
          lane_state[l] <= TASK_WAIT;
          lane_index[l] <= '0;
        end else begin
          case (lane_state[l])
            TASK_WAIT: begin
              if (lane_skip[l]) begin
                if (lane_index[l] == 4'(LANE_TASKS - 1)) begin
                  lane_state[l] <= TASK_END;
                end else begin
                  lane_index[l] <= lane_index[l] + 4'd1;
                end
              end else if (lane_launch[l]) begin
                lane_state[l] <= TASK_LAUNCH;
              end
            end
            TASK_LAUNCH: begin
              lane_state[l]   <= TASK_RUN;
              lane_start[l]   <= 1'b1;
              lane_pass[l]    <= lane_word[l][3:2];
              lane_channel[l] <= lane_word[l][1:0];
              lane_slot[l]    <= lane_word[l][1:0];
              lane_ev[l]      <= slot_exp[lane_word[l][1:0]];
            end
            TASK_RUN: begin
              if (lane_done[l]) begin
                if (lane_index[l] == 4'(LANE_TASKS - 1)) begin
                  lane_state[l] <= TASK_END;
                end else begin
                  lane_state[l] <= TASK_WAIT;
                  lane_index[l] <= lane_index[l] + 4'd1;
                end
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // channel progress and slot contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered  <= '0;
      stepped   <= '0;
      processed <= '0;
      updated   <= '0;
      converted <= '0;
      for (int s = 0; s < 4; s++) begin
        slot_bound[s] <= '0;
        slot_exp[s]   <= '0;
      end
    end else begin
      if (burst_start) begin
        filtered  <= '0;
        stepped   <= '0;
        processed <= '0;
        updated   <= '0;
        converted <= '0;
      end

      if (engine_done) begin
        if (command_fft) begin
          slot_exp[engine_channel] <= fft_exp_out;
        end else if (command_writes) begin
          slot_bound[engine_channel] <= pass_bound;
          slot_exp[engine_channel]   <= pass_exp_out;
        end
        if (engine_chain == CHAIN_CHANNEL && command_pass == PASS_STEP_SUPP && !command_fft) begin
          stepped[engine_channel] <= 1'b1;
        end
        if (engine_chain == CHAIN_CHANNEL && command_last) begin
          processed[engine_channel] <= 1'b1;
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (lane_done[l] && lane_state[l] == TASK_RUN) begin
          case (lane_pass[l])
            LANE_FILTER: begin
              filtered[lane_channel[l]]   <= 1'b1;
              slot_bound[lane_channel[l]] <= lane_y_bound[l];
              slot_exp[lane_channel[l]]   <= xmax + 6'd1;
            end
            LANE_UPDATE: begin
              updated[lane_channel[l]] <= 1'b1;
            end
            LANE_CONVERT: begin
              converted[lane_channel[l]]  <= 1'b1;
              slot_bound[lane_channel[l]] <= lane_y_bound[l];
              slot_exp[lane_channel[l]]   <= lane_conv_shift[l];
            end
            default: begin
            end
          endcase
        end
        if (lane_skip[l] && lane_state[l] == TASK_WAIT) begin
          case (lane_word[l][3:2])
            LANE_UPDATE: updated[lane_word[l][1:0]] <= 1'b1;
            LANE_CONVERT: converted[lane_word[l][1:0]] <= 1'b1;
            default: begin
            end
          endcase
        end
      end
    end
  end

  // clock enables
  // Each gated clock runs from the cycle before a start until sixteen cycles after the
  // unit went idle, which covers the write pipelines that drain after done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_tail <= '0;
    end else if (engine_launch || fft_start || pass_start || fft_busy || pass_busy || pass_clear || engine_state == TASK_LAUNCH) begin
      engine_tail <= 4'd15;
    end else if (engine_tail != 4'd0) begin
      engine_tail <= engine_tail - 4'd1;
    end
  end

  assign engine_clock_en = engine_state == TASK_LAUNCH || fft_start || pass_start || fft_busy || pass_busy || pass_clear || engine_tail != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tail <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_state[l] == TASK_LAUNCH || lane_start[l] || lane_busy[l]) begin
          lane_tail[l] <= 4'd15;
        end else if (lane_tail[l] != 4'd0) begin
          lane_tail[l] <= lane_tail[l] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_clock_en[l] = lane_state[l] == TASK_LAUNCH || lane_start[l] || lane_busy[l] || lane_tail[l] != 4'd0;
    end
  end

endmodule
