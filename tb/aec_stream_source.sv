module aec_stream_source #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  longint           cycle,
  input  int               limit,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  import aec_tb_pkg::*;

  logic [WIDTH-1:0] samples [MAX_FRAMES];

  // settings, taken at the next restart
  int     count = 0;
  longint pace = 0;
  int     gap_percent = 0;
  int     gap_max = 1;
  int     gap_remaining = 0;

  // commands from the test, served at the next clk edge
  bit restart_request = 0;
  bit stop_request = 0;

  bit     running = 0;
  longint start_cycle = 0;
  int     next_index = 0;
  int     taken = 0;
  int     taken_total = 0;

  longint hop_end_cycle [MAX_HOPS] = '{default: -1};
  real    hop_end_ns [MAX_HOPS] = '{default: 0.0};
  event   hop_taken;
  event   hop_nearly_taken;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  task automatic load(input string path);
    $readmemh(path, samples);
  endtask

  // Restarting offers sample 0 from the next edge on, whether or not the
  // port is ready, so that a port released from reset sees valid in its
  // first cycle.
  task automatic restart(input int samples_to_send, input longint cycles_per_hop,
                         input int gaps, input int longest_gap);
    count = samples_to_send;
    pace = cycles_per_hop;
    gap_percent = gaps;
    gap_max = longest_gap < 1 ? 1 : longest_gap;
    gap_remaining = 0;
    stop_request = 0;
    restart_request = 1;
  endtask

  task automatic stop();
    restart_request = 0;
    stop_request = 1;
  endtask

  function automatic bit done();
    return running && taken >= count;
  endfunction

  function automatic bit is_due(int index);
    return cycle - start_cycle >= longint'(index) * pace / FRAMES_PER_HOP;
  endfunction

  // a gap starts with gap_percent chance in a free cycle and lasts up to gap_max cycles
  function automatic bit in_gap();
    if (gap_remaining > 0) begin
      gap_remaining--;
      return 1;
    end
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      gap_remaining = $urandom_range(0, gap_max - 1);
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    if (restart_request || stop_request) begin
      running = restart_request;
      restart_request = 0;
      stop_request = 0;
      start_cycle = cycle;
      next_index = 0;
      taken = 0;
      for (int h = 0; h < MAX_HOPS; h++)
        hop_end_cycle[h] = -1;
      if (running && count > 0) begin
        valid <= 1'b1;
        data <= samples[0];
      end
      else begin
        valid <= 1'b0;
      end
    end
    else begin
      if (valid === 1'b1 && ready === 1'b1) begin
        if (taken % FRAMES_PER_HOP == FRAMES_PER_HOP - 1 && taken / FRAMES_PER_HOP < MAX_HOPS) begin
          hop_end_cycle[taken / FRAMES_PER_HOP] = cycle;
          hop_end_ns[taken / FRAMES_PER_HOP] = $realtime;
        end
        taken++;
        taken_total++;
        next_index++;
        if (taken % FRAMES_PER_HOP == 0)
          -> hop_taken;
        if (taken % FRAMES_PER_HOP == FRAMES_PER_HOP - 1)
          -> hop_nearly_taken;
      end
      if (valid === 1'b1 && ready !== 1'b1) begin
        valid <= 1'b1;
      end
      else if (running && next_index < count && next_index < limit && is_due(next_index)
               && !in_gap()) begin
        valid <= 1'b1;
        data <= samples[next_index];
      end
      else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
