module aec_stream_sink (
  input  logic        clk,
  input  longint      cycle,
  input  bit          drop_allowed,
  input  logic        valid,
  output logic        ready,
  input  logic [95:0] data
);

  import aec_tb_pkg::*;

  localparam int SHOWN_MISMATCHES = 12;

  logic [95:0] expected_a [MAX_FRAMES];
  logic [95:0] expected_b [MAX_FRAMES];
  logic [95:0] frames [MAX_FRAMES];
  choice_t     hop_choice [MAX_HOPS] = '{default: EXPECT_A};

  string  run_name = "";
  int     count = 0;
  int     stall_percent = 0;
  int     stall_max = 1;
  int     stall_remaining = 0;

  int     received = 0;
  int     received_total = 0;
  int     errors = 0;
  int     mismatches = 0;
  int     shown = 0;
  bit     stalled = 0;
  longint first_offer_cycle [MAX_HOPS] = '{default: -1};
  int     hop_mismatches [MAX_HOPS] = '{default: 0};
  string  hop_outcome [MAX_HOPS] = '{default: ""};

  bit          restart_request = 0;
  bit          held_last = 0;
  logic [95:0] data_last = '0;
  bit          follow_expected = 0;
  int          follow_slack = 0;
  int          gaps_in_hop = 0;
  event        frame_taken;
  bit          two_sets = 0;

  initial
    ready = 1'b0;

  task automatic load(input string path_a, input string path_b);
    $readmemh(path_a, expected_a);
    two_sets = path_b != "";
    if (two_sets)
      $readmemh(path_b, expected_b);
  endtask

  // The frame count starts again from zero at the next edge, as the ports do
  // after a reset of the core or a clear.
  task automatic restart(input int frames_expected, input int stalls, input int longest_stall);
    count = frames_expected;
    stall_percent = stalls;
    stall_max = longest_stall < 1 ? 1 : longest_stall;
    stall_remaining = 0;
    restart_request = 1;
  endtask

  function automatic string channels_differing(logic [95:0] expected, logic [95:0] got);
    string text = "";
    for (int c = 0; c < 4; c++)
      if (expected[24*c +: 24] !== got[24*c +: 24])
        text = {text, $sformatf(" %0d", c)};
    return text;
  endfunction

  function automatic bit hop_matches(int hop, bit use_b);
    for (int f = 0; f < FRAMES_PER_HOP; f++) begin
      int index = hop * FRAMES_PER_HOP + f;
      if (frames[index] !== (use_b ? expected_b[index] : expected_a[index]))
        return 0;
    end
    return 1;
  endfunction

  task automatic report_mismatch(int index, logic [95:0] expected, logic [95:0] got, string set);
    mismatches++;
    if (index / FRAMES_PER_HOP < MAX_HOPS)
      hop_mismatches[index / FRAMES_PER_HOP]++;
    if (shown < SHOWN_MISMATCHES) begin
      shown++;
      $display("BENCH ERROR %s: output hop %0d frame %0d (frame %0d of the run)%s: expected %h got %h, channels%s",
               run_name, index / FRAMES_PER_HOP, index % FRAMES_PER_HOP, index, set, expected, got,
               channels_differing(expected, got));
    end
  endtask

  task automatic judge_hop(int hop);
    bit as_a = hop_matches(hop, 0);
    bit as_b = hop_matches(hop, 1);
    if (as_a && as_b)
      hop_outcome[hop] = "A=B";
    else if (as_a)
      hop_outcome[hop] = "A";
    else if (as_b)
      hop_outcome[hop] = "B";
    else
      hop_outcome[hop] = "mixed";
    // hops held to one set were judged frame by frame as they came
    case (hop_choice[hop])
      EXPECT_A, EXPECT_B: ;
      default: if (!as_a && !as_b) begin
        int frames_a = 0;
        int frames_b = 0;
        for (int f = 0; f < FRAMES_PER_HOP; f++) begin
          int index = hop * FRAMES_PER_HOP + f;
          frames_a += int'(frames[index] === expected_a[index]);
          frames_b += int'(frames[index] === expected_b[index]);
        end
        mismatches++;
        hop_mismatches[hop]++;
        $display("BENCH ERROR %s: output hop %0d equals neither set: %0d frames as A, %0d as B",
                 run_name, hop, frames_a, frames_b);
      end
    endcase
  endtask

  function automatic bit stall_now();
    if (stall_remaining > 0) begin
      stall_remaining--;
      return 1;
    end
    if (stall_percent > 0 && $urandom_range(0, 999) < stall_percent) begin
      stall_remaining = $urandom_range(0, stall_max - 1);
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (restart_request) begin
      restart_request = 0;
      received = 0;
      held_last = 0;
      follow_expected = 0;
      follow_slack = 0;
      gaps_in_hop = 0;
      for (int h = 0; h < MAX_HOPS; h++) begin
        first_offer_cycle[h] = -1;
        hop_mismatches[h] = 0;
        hop_outcome[h] = "";
      end
    end
    else begin
      if (valid === 1'b1 && received < MAX_FRAMES && received % FRAMES_PER_HOP == 0
          && first_offer_cycle[received / FRAMES_PER_HOP] < 0) begin
        first_offer_cycle[received / FRAMES_PER_HOP] = cycle;
      end

      // protocol: an offered frame stays until taken, and each next frame of a hop
      // follows at most four cycles after the last was taken
      if (!drop_allowed && held_last && (valid !== 1'b1 || data !== data_last)) begin
        errors++;
        $display("BENCH ERROR %s: out_valid or out_data changed before the transfer of frame %0d at %0.3f ns",
                 run_name, received, $realtime);
      end
      if (!drop_allowed && follow_expected && valid !== 1'b1) begin
        if (follow_slack > 0) begin
          follow_slack--;
        end
        else begin
          follow_expected = 0;
          gaps_in_hop++;
          if (gaps_in_hop == 1) begin
            errors++;
            $display("BENCH ERROR %s: output hop %0d frame %0d not offered within four cycles after frame %0d was taken (at %0.3f ns)",
                     run_name, received / FRAMES_PER_HOP, received % FRAMES_PER_HOP,
                     received % FRAMES_PER_HOP - 1, $realtime);
          end
        end
      end
      else begin
        follow_expected = 0;
      end

      if (valid === 1'b1 && ready === 1'b1) begin
        if (received >= count || received >= MAX_FRAMES) begin
          errors++;
          $display("BENCH ERROR %s: extra output frame %0d (%0d expected) at %0.3f ns: %h",
                   run_name, received, count, $realtime, data);
        end
        else begin
          frames[received] = data;
          case (hop_choice[received / FRAMES_PER_HOP])
            EXPECT_A: if (data !== expected_a[received])
              report_mismatch(received, expected_a[received], data, "");
            EXPECT_B: if (data !== expected_b[received])
              report_mismatch(received, expected_b[received], data, " against set B");
            default: ;
          endcase
          if (received % FRAMES_PER_HOP == FRAMES_PER_HOP - 1) begin
            if (gaps_in_hop > 1)
              $display("%s: output hop %0d took %0d cycles for its 128 frames, with %0d frames late", run_name,
                       received / FRAMES_PER_HOP, cycle - first_offer_cycle[received / FRAMES_PER_HOP] + 1,
                       gaps_in_hop);
            gaps_in_hop = 0;
            if (two_sets)
              judge_hop(received / FRAMES_PER_HOP);
            else
              hop_outcome[received / FRAMES_PER_HOP] =
                  hop_mismatches[received / FRAMES_PER_HOP] == 0 ? "match" : "mismatch";
          end
          else begin
            follow_expected = 1;
            follow_slack = 3;
          end
        end
        received++;
        received_total++;
        -> frame_taken;
      end
      held_last = valid === 1'b1 && ready !== 1'b1;
      data_last = data;
    end

    if (stall_now()) begin
      ready <= 1'b0;
      if (valid === 1'b1)
        stalled = 1;
    end
    else begin
      ready <= 1'b1;
    end
  end

endmodule
